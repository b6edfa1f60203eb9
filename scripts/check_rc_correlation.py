#!/usr/bin/env python3
import statistics
import sys

WITHIN = 0.08
SHARE = 0.95
MEAN = 0.03
COUNT = 1000


def read(path):
    arrivals = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: unparsed line")
            arrivals[fields[0]] = float(fields[1])
    return arrivals


def main():
    if len(sys.argv) != 3:
        print("FAIL rc_correlation: usage: check_rc_correlation.py ESTIMATED.tsv EXTRACTED.tsv")
        return 1
    try:
        estimated = read(sys.argv[1])
        extracted = read(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"FAIL rc_correlation: {error}")
        return 1
    missing = [pin for pin in extracted if pin not in estimated]
    if len(extracted) < COUNT or missing:
        print(f"FAIL rc_correlation: {len(extracted)} extracted endpoints, {len(missing)} without an estimate")
        return 1
    errors = [(estimated[pin] - extracted[pin]) / extracted[pin] for pin in extracted]
    share = sum(abs(error) <= WITHIN for error in errors) / len(errors)
    mean = statistics.mean(errors)
    worst = max(errors, key=abs)
    print(f"endpoints {len(errors)}, within {WITHIN:.0%}: {share:.1%} (at least {SHARE:.0%}), "
          f"mean error {mean:+.2%} (within {MEAN:.0%}), mean absolute {statistics.mean(map(abs, errors)):.2%}, "
          f"worst {worst:+.2%}")
    passed = share >= SHARE and abs(mean) <= MEAN
    print(f"{'PASS' if passed else 'FAIL'} rc_correlation")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
