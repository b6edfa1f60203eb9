#!/usr/bin/env python3
import math
import statistics
import sys

WITHIN = 0.08
SHARE = 0.95
MEAN = 0.03
COUNT = 1000
CORE_PERIOD = 12.5
SLACK = 0.01


def read(path):
    endpoints = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or not fields[4]:
                raise ValueError(f"{path}:{number}: unparsed line, {len(fields)} of 5 columns")
            try:
                arrival, slack, launch = (float(field) for field in fields[1:4])
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed line") from None
            if not all(map(math.isfinite, (arrival, slack, launch))):
                raise ValueError(f"{path}:{number}: value out of range")
            endpoints[fields[0]] = {"arrival": arrival, "slack": slack, "launch": launch, "data": arrival - launch,
                                    "start": fields[4]}
    return endpoints


def main():
    if len(sys.argv) != 4:
        print("FAIL rc_correlation: usage: check_rc_correlation.py ESTIMATED.tsv EXTRACTED.tsv PAIRED.tsv")
        return 1
    try:
        estimated = read(sys.argv[1])
        extracted = read(sys.argv[2])
        paired = read(sys.argv[3])
    except (OSError, ValueError) as error:
        print(f"FAIL rc_correlation: {error}")
        return 1
    missing = [pin for pin in extracted if pin not in estimated]
    if len(extracted) < COUNT or missing:
        print(f"FAIL rc_correlation: {len(extracted)} extracted endpoints, {len(missing)} without an estimate")
        return 1
    # PAIRED holds the estimate of each extracted worst path, from its start
    unpaired = [pin for pin in extracted if pin not in paired or paired[pin]["start"] != extracted[pin]["start"]]
    if unpaired:
        print(f"FAIL rc_correlation: {len(unpaired)} extracted worst paths without an estimate from their start, "
              f"first {unpaired[0]}")
        return 1

    # arrivals, endpoint by endpoint
    pins = list(extracted)
    errors = [(estimated[pin]["arrival"] - extracted[pin]["arrival"]) / extracted[pin]["arrival"] for pin in pins]
    share = sum(abs(error) <= WITHIN for error in errors) / len(errors)
    mean = statistics.mean(errors)
    worst = max(errors, key=abs)

    # Each part's error is the mean difference over the mean extracted part,
    # because a launching clock part can be near zero at a single endpoint.
    # The estimate's worst path to an endpoint can start at another register
    # than the extracted one, so the same parts are also compared path for
    # path.
    def part_errors(estimate):
        parts = {}
        for part in ("launch", "data"):
            difference = statistics.mean(estimate[pin][part] - extracted[pin][part] for pin in pins)
            base = statistics.mean(extracted[pin][part] for pin in pins)
            parts[part] = (difference, base, difference / base if base > 0 else math.inf)
        return parts

    parts = part_errors(estimated)
    path_parts = part_errors(paired)
    moved = sum(estimated[pin]["start"] != extracted[pin]["start"] for pin in pins)
    slack = statistics.mean(estimated[pin]["slack"] - extracted[pin]["slack"] for pin in pins)
    slack_bound = SLACK * CORE_PERIOD

    print(f"endpoints {len(errors)}, within {WITHIN:.0%}: {share:.1%} (at least {SHARE:.0%}), "
          f"mean error {mean:+.2%} (within {MEAN:.0%}), mean absolute {statistics.mean(map(abs, errors)):.2%}, "
          f"worst {worst:+.2%}")
    print(f"launch clock {parts['launch'][0] * 1000:+.1f} ps, {parts['launch'][2]:+.2%} of {parts['launch'][1]:.3f} ns, "
          f"data {parts['data'][0] * 1000:+.1f} ps, {parts['data'][2]:+.2%} of {parts['data'][1]:.3f} ns (each within {MEAN:.0%}), "
          f"slack error {slack * 1000:+.1f} ps (within {slack_bound * 1000:.0f} ps)")
    print(f"worst path from another start at {moved} of {len(pins)} endpoints; "
          f"the extracted worst paths: launch clock {path_parts['launch'][0] * 1000:+.1f} ps, "
          f"{path_parts['launch'][2]:+.2%}, data {path_parts['data'][0] * 1000:+.1f} ps, "
          f"{path_parts['data'][2]:+.2%} (each within {MEAN:.0%})")
    misses = []
    if share < SHARE:
        misses.append("within 8%")
    if abs(mean) > MEAN:
        misses.append("mean error")
    if abs(parts["launch"][2]) > MEAN:
        misses.append("launch clock")
    if abs(parts["data"][2]) > MEAN:
        misses.append("data")
    if abs(slack) > slack_bound:
        misses.append("slack error")
    if abs(path_parts["launch"][2]) > MEAN:
        misses.append("launch clock of the extracted worst paths")
    if abs(path_parts["data"][2]) > MEAN:
        misses.append("data of the extracted worst paths")
    if misses:
        print(f"FAIL rc_correlation: {', '.join(misses)}")
        return 1
    print("PASS rc_correlation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
