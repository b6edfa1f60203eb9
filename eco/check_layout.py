#!/usr/bin/env python3
"""Judges the ECO's layout from the corner tables of eco/layout_check.tcl.

Fails on negative setup or hold slack at any corner, on any slew, load or
fanout limit exceeded, and on a missing or unreadable table. The SRAMs'
address and mask pins carry a 0.04 ns slew limit that no cell meets; they
are held to the constraints' 0.75 ns instead, as sign-off holds them.
"""
import argparse
import fnmatch
import sys

MACRO_PINS = ['u_*/u_macro/addr0*', 'u_*/u_macro/wmask0*', 'u_*/u_macro/addr1*']
MACRO_SLEW_NS = 0.75


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('tables', nargs='+')
    parser.add_argument('--misses', help='write each miss as check and pin, one a line')
    args = parser.parse_args()

    misses = set()
    slacks = {}
    for path in args.tables:
        try:
            rows = [line.rstrip('\n').split('\t') for line in open(path)]
        except OSError as error:
            print(f'FAIL: {error}')
            return 1
        if not rows or rows[0] != ['corner', 'check', 'object', 'value', 'slack']:
            print(f'FAIL: {path} has no header')
            return 1
        seen = set()
        for row in rows[1:]:
            if len(row) != 5:
                print(f'FAIL: {path}: unparsed line {row}')
                return 1
            corner, check, pin, value, slack = row
            seen.add(check)
            if check in ('setup', 'hold'):
                slacks[(corner, check)] = float(slack)
                continue
            if check == 'slew' and any(fnmatch.fnmatchcase(pin, pattern) for pattern in MACRO_PINS):
                if float(value) <= MACRO_SLEW_NS:
                    continue
            misses.add((corner, check, pin, value, slack))
        if not {'setup', 'hold'} <= seen:
            print(f'FAIL: {path} lacks setup or hold slack')
            return 1

    status = 0
    for (corner, check), slack in sorted(slacks.items()):
        print(f'{corner} {check} {slack:+.3f} ns')
        if slack < 0:
            status = 1
    for corner, check, pin, value, slack in sorted(misses):
        print(f'FAIL: {corner} {check} {pin} {value} (slack {slack})')
        status = 1
    print(f'{len(misses)} slew, load or fanout misses')
    if args.misses:
        with open(args.misses, 'w') as out:
            for corner, check, pin, value, slack in sorted(misses):
                out.write(f'{check}\t{pin}\n')
            for (corner, check), slack in sorted(slacks.items()):
                if slack < 0:
                    out.write(f'{check}\t-\n')
    print('PASS' if status == 0 else 'FAIL')
    return status


if __name__ == '__main__':
    sys.exit(main())
