#!/usr/bin/env python3
import re
import statistics
import sys

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
CUTS = {"L1M1_PR": "mcon", "M1M2_PR": "via", "M2M3_PR": "via2", "M3M4_PR": "via3", "M4M5_PR": "via4"}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
ROW = re.compile(r"^\s*((?:-?[\d.]+\s+)+)(\S.*)$")


def read_paths(path):
    paths = {}
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if line.startswith("ENDPOINT "):
                current = {"latency": None, "arrival": None, "pins": [], "nets": []}
                paths[line.split(None, 1)[1]] = current
                continue
            if current is None or current["arrival"] is not None:
                continue
            text = line.strip()
            if text.endswith("(net)"):
                current["nets"].append(text[:-5].strip().replace("\\", ""))
                continue
            if text.endswith("data arrival time"):
                current["arrival"] = float(text.split()[0])
                continue
            row = ROW.match(line)
            if not row:
                continue
            values = row.group(1).split()
            current["pins"].append(row.group(2))
            # the launching register's clock pin is the first row with a
            # slew but no load
            if current["latency"] is None and len(values) == 3:
                current["latency"] = float(values[-1])
    for name, found in paths.items():
        if found["arrival"] is None or found["latency"] is None:
            raise ValueError(f"{path}: no arrival or launch clock row for {name}")
    if not paths:
        raise ValueError(f"{path}: no endpoint")
    return paths


def read_def(path):
    nets = {}
    inside = False
    text = []
    with open(path) as layout:
        for line in layout:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text.append(line.strip())
            if line.rstrip().endswith(";"):
                net = " ".join(text)
                text = []
                name = net.split()[1].replace("\\", "")
                length = dict.fromkeys(LAYERS, 0.0)
                vias = 0
                routed = net.find("+ ROUTED")
                segments = re.split(r"\b(?:ROUTED|NEW)\s+", net[routed:])[1:] if routed >= 0 else []
                for segment in segments:
                    layer = segment.split()[0]
                    x0 = y0 = None
                    for x, y in POINT.findall(segment):
                        x = x0 if x == "*" else float(x)
                        y = y0 if y == "*" else float(y)
                        if x0 is not None and layer in length:
                            length[layer] += (abs(x - x0) + abs(y - y0)) / 1000.0
                        x0, y0 = x, y
                    tail = segment.rsplit(")", 1)[-1].split()
                    if tail and tail[0] in CUTS:
                        vias += 1
                nets[name] = {"clock": "USE CLOCK" in net, "length": length, "vias": vias}
    if not nets:
        raise ValueError(f"{path}: no NETS section")
    return nets


def main():
    if len(sys.argv) != 4:
        print("usage: layer_rc_split.py ESTIMATED.rpt EXTRACTED.rpt LAYOUT.def")
        return 1
    try:
        estimated = read_paths(sys.argv[1])
        extracted = read_paths(sys.argv[2])
        nets = read_def(sys.argv[3])
    except (OSError, ValueError) as error:
        print(f"FAIL layer_rc_split: {error}")
        return 1
    missing = [name for name in extracted if name not in estimated]
    if missing:
        print(f"FAIL layer_rc_split: {len(missing)} extracted endpoints without an estimate, such as {missing[0]}")
        return 1

    # arrival error split at the launching clock pin
    names = list(extracted)
    same = [name for name in names if estimated[name]["pins"] == extracted[name]["pins"]]
    for label, group in (("all endpoints", names), ("same path", same)):
        if not group:
            continue
        clock = [estimated[n]["latency"] - extracted[n]["latency"] for n in group]
        data = [(estimated[n]["arrival"] - estimated[n]["latency"]) - (extracted[n]["arrival"] - extracted[n]["latency"]) for n in group]
        total = [(estimated[n]["arrival"] - extracted[n]["arrival"]) / extracted[n]["arrival"] for n in group]
        clock_base = statistics.mean(extracted[n]["latency"] for n in group)
        data_base = statistics.mean(extracted[n]["arrival"] - extracted[n]["latency"] for n in group)
        print(f"{label}: {len(group)}, mean error {statistics.mean(total):+.2%}, "
              f"launch clock {statistics.mean(clock) * 1000:+.1f} ps ({statistics.mean(clock) / clock_base:+.2%} of {clock_base:.3f} ns), "
              f"data {statistics.mean(data) * 1000:+.1f} ps ({statistics.mean(data) / data_base:+.2%} of {data_base:.3f} ns)")

    # routed wire on the nets of the extracted paths
    used = {n for name in names for n in extracted[name]["nets"]}
    unknown = sorted(n for n in used if n not in nets)
    if unknown:
        print(f"FAIL layer_rc_split: {len(unknown)} path nets not in the layout, such as {unknown[0]}")
        return 1
    print(f"{'nets':12} {'count':>6} " + " ".join(f"{layer:>10}" for layer in LAYERS[1:5]) + f" {'vias':>8}")
    for label, clock in (("data", False), ("clock", True)):
        group = [n for n in used if nets[n]["clock"] == clock]
        length = {layer: sum(nets[n]["length"][layer] for n in group) for layer in LAYERS}
        total = sum(length.values()) or 1.0
        print(f"{label:12} {len(group):6} " + " ".join(f"{length[layer]:7.0f} um" for layer in LAYERS[1:5])
              + f" {sum(nets[n]['vias'] for n in group):8}")
        print(f"{'':12} {'':6} " + " ".join(f"{length[layer] / total:10.0%}" for layer in LAYERS[1:5]))
        other = length["li1"] + length["met5"]
        if other > 0:
            print(f"{'':12} {'':6} li1 and met5: {other:.0f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
