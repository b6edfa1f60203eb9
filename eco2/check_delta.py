#!/usr/bin/env python3
"""Compares the registers that differ between two netlists with the expected list.

usage: eco2/check_delta.py EXPECTED FOUND

EXPECTED is eco2/delta.txt; FOUND is the points file that the delta proof
writes, one differing register a line. Passes only when both name the same
registers; a missing or empty file fails.
"""
import sys


def read(path):
    try:
        with open(path) as handle:
            return {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    except OSError as error:
        print(f"check_delta.py: {error}")
        sys.exit(1)


def main():
    if len(sys.argv) != 3:
        print("usage: check_delta.py EXPECTED FOUND")
        sys.exit(2)
    expected = read(sys.argv[1])
    found = read(sys.argv[2])
    if not expected:
        print(f"FAIL delta: {sys.argv[1]} lists no register")
        sys.exit(1)
    missing = sorted(expected - found)
    extra = sorted(found - expected)
    for name in missing:
        print(f"  expected, not found: {name}")
    for name in extra:
        print(f"  found, not expected: {name}")
    if missing or extra:
        print(f"FAIL delta: {len(found)} registers differ, {len(missing)} expected ones missing, {len(extra)} others")
        sys.exit(1)
    print(f"PASS delta: {len(found)} registers differ, as expected: {', '.join(sorted(found))}")


if __name__ == "__main__":
    main()
