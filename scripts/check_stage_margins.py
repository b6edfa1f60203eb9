#!/usr/bin/env python3
import re
import sys

MARGINS = {"place": 0.10, "cts": 0.06, "grt": 0.03}
CLOCKS = ["core_clk", "fabric_clk"]
SUMMARY = re.compile(r"^func slow setup_wns \S+ setup_tns \S+ hold_wns \S+ hold_tns \S+$")
CLOCK = re.compile(r"^func slow clock (\S+) period ([-0-9.]+) setup_wns ([-0-9.]+)$")


# worst setup slack of each clock in func at ss, against the stage's share of its period
def check_stage(work, stage):
    path = f"{work}/{stage}/timing/func_slow.txt"
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return [f"FAIL {stage}: cannot read {path} ({error.strerror})"]
    results = []
    found = {}
    for line in lines:
        match = CLOCK.match(line)
        if match:
            found[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        elif not SUMMARY.match(line):
            results.append(f"FAIL {stage}: unparsed line '{line}'")
    for clock in CLOCKS:
        if clock not in found:
            results.append(f"FAIL {stage} {clock}: no setup slack reported")
            continue
        period, slack = found[clock]
        margin = MARGINS[stage] * period
        verdict = "PASS" if slack >= margin else "FAIL"
        results.append(f"{verdict} {stage} {clock}: worst setup slack {slack:.3f} ns, "
                       f"margin {MARGINS[stage]:.0%} of {period:.2f} ns = {margin:.3f} ns")
    return results


def main():
    if len(sys.argv) < 2:
        print("FAIL check_stage_margins: usage: check_stage_margins.py WORK_DIR [STAGE ...]")
        return 1
    work = sys.argv[1]
    stages = sys.argv[2:] or list(MARGINS)
    results = []
    for stage in stages:
        if stage not in MARGINS:
            results.append(f"FAIL {stage}: no margin for this stage")
            continue
        results.extend(check_stage(work, stage))
    failed = sum(line.startswith("FAIL") for line in results)
    print("\n".join(results))
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
