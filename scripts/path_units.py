#!/usr/bin/env python3
"""Summarize the worst setup paths of a timing report by RTL unit."""
import collections
import json
import sys


def unit(name):
    if "/" not in name:
        return "port"
    return name.split("/")[0]


def main():
    report = json.load(open(sys.argv[1]))
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 50
    paths = sorted(report["checks"], key=lambda path: path["slack"])[:count]
    by_pair = collections.defaultdict(list)
    for path in paths:
        start = unit(path["startpoint"])
        end = unit(path["endpoint"])
        levels = sum(1 for step in path["source_path"] if step["pin"].endswith(("/X", "/Y", "/Q", "/COUT", "/SUM", "/Q_N")))
        by_pair[(start, end)].append((path["slack"] * 1e9, levels, path["startpoint"], path["endpoint"]))
    print(f"{len(paths)} worst setup paths")
    print(f"{'from unit':<16} {'to unit':<16} {'paths':>5} {'worst ns':>9} {'cells':>6}  worst path")
    for (start, end), items in sorted(by_pair.items(), key=lambda item: min(i[0] for i in item[1])):
        worst = min(items)
        print(f"{start:<16} {end:<16} {len(items):>5} {worst[0]:>9.3f} {worst[1]:>6}  {worst[2]} -> {worst[3]}")


if __name__ == "__main__":
    main()
