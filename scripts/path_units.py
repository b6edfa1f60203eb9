#!/usr/bin/env python3
"""Summarize the worst setup paths of a timing report by RTL unit."""
import collections
import json
import sys


def unit(name, depth=1):
    """Module instance path of a pin, generate indices left out."""
    if "/" not in name:
        return "port"
    parts = name.split("/")[:-2]
    if not parts:
        return "top"
    return "/".join(part.split(".")[-1].split("[")[0] for part in parts[:depth])


def main():
    report = json.load(open(sys.argv[1]))
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 50
    depth = int(sys.argv[3]) if len(sys.argv) > 3 else 1
    paths = sorted(report["checks"], key=lambda path: path["slack"])[:count]
    by_pair = collections.defaultdict(list)
    for path in paths:
        start = unit(path["startpoint"], depth)
        end = unit(path["endpoint"], depth)
        levels = sum(1 for step in path["source_path"] if step["pin"].endswith(("/X", "/Y", "/Q", "/COUT", "/SUM", "/Q_N")))
        by_pair[(start, end)].append((path["slack"] * 1e9, levels, path["startpoint"], path["endpoint"]))
    print(f"{len(paths)} worst setup paths")
    print(f"{'from unit':<28} {'to unit':<28} {'paths':>5} {'worst ns':>9} {'cells':>6}  worst path")
    for (start, end), items in sorted(by_pair.items(), key=lambda item: min(i[0] for i in item[1])):
        worst = min(items)
        print(f"{start:<28} {end:<28} {len(items):>5} {worst[0]:>9.3f} {worst[1]:>6}  {worst[2]} -> {worst[3]}")


if __name__ == "__main__":
    main()
