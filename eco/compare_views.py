#!/usr/bin/env python3
"""Compares the ECO's hand-off views with the base's.

The LEF abstracts must be equal line for line, comments aside. In each
corner's Liberty view every pin must have the same timing arcs, and every
value of every table and every pin capacitance must lie within the given
share of the base's (of the table's largest value where a value is near
zero). Prints the worst difference per corner and exits 1 on any
difference over the bound, or on a file that cannot be read.
"""
import argparse
import re
import sys



def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        sys.exit(f'compare_views: {error}')


def liberty_arcs(path):
    """{(pin, related, type, table): [values]} and {(pin, kind): value}."""
    text = read_text(path)
    arcs = {}
    capacitances = {}
    pin = related = kind = table = None
    in_timing = False
    tokens = re.finditer(r'pin\("?([^")]+)"?\)\s*\{|(timing)\s*\(\s*\)\s*\{|'
                         r'related_pin\s*:\s*"?([^";]+)"?;|timing_type\s*:\s*"?([^";]+)"?;|'
                         r'\b((?:rise_|fall_)?capacitance)\s*:\s*([-\d.eE]+);|'
                         r'(\w+)\s*\(\s*\w*\s*\)\s*\{|values\s*\((.*?)\);', text, re.S)
    for match in tokens:
        pin_name, timing, related_name, type_name, cap_kind, cap_value, table_name, values = match.groups()
        if pin_name:
            pin = pin_name
            in_timing = False
        elif timing:
            related = kind = table = None
            in_timing = True
        elif related_name:
            related = related_name
        elif type_name:
            kind = type_name
        elif cap_kind and pin is not None and not in_timing:
            capacitances[(pin, cap_kind)] = float(cap_value)
        elif table_name:
            table = table_name
        elif values is not None and in_timing and pin is not None and related is not None:
            numbers = [float(value) for value in re.findall(r'[-\d.eE]+', values.replace('\\', ' '))]
            arcs.setdefault((pin, related, kind or 'combinational', table), []).extend(numbers)
    if not arcs:
        sys.exit(f'compare_views: {path} holds no timing arc')
    return arcs, capacitances


def worst_share(base, other):
    scale = max(abs(value) for value in base) or 1.0
    worst = 0.0
    for before, after in zip(base, other):
        reference = max(abs(before), 0.05 * scale)
        worst = max(worst, abs(after - before) / reference)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lef', nargs=2, metavar=('BASE', 'ECO'), required=True)
    parser.add_argument('--lib', nargs=3, action='append', metavar=('CORNER', 'BASE', 'ECO'), required=True)
    parser.add_argument('--share', type=float, default=0.02)
    args = parser.parse_args()
    status = 0

    strip = lambda text: [line for line in text.splitlines() if not line.lstrip().startswith('#')]
    base_lef, eco_lef = (strip(read_text(path)) for path in args.lef)
    if base_lef != eco_lef:
        changed = sum(1 for a, b in zip(base_lef, eco_lef) if a != b) + abs(len(base_lef) - len(eco_lef))
        print(f'FAIL: the LEF abstracts differ in {changed} lines')
        status = 1
    else:
        print(f'LEF: {len(base_lef)} lines, equal')

    for corner, base_path, eco_path in args.lib:
        base_arcs, base_caps = liberty_arcs(base_path)
        eco_arcs, eco_caps = liberty_arcs(eco_path)
        if set(base_arcs) != set(eco_arcs):
            print(f'FAIL {corner}: {len(set(base_arcs) ^ set(eco_arcs))} arcs in one view only')
            status = 1
        worst = (0.0, None)
        for key in sorted(set(base_arcs) & set(eco_arcs)):
            if len(base_arcs[key]) != len(eco_arcs[key]):
                print(f'FAIL {corner}: table {key} changed size')
                status = 1
                continue
            share = worst_share(base_arcs[key], eco_arcs[key])
            if share > worst[0]:
                worst = (share, key)
        cap_worst = 0.0
        for key in base_caps:
            if key not in eco_caps:
                print(f'FAIL {corner}: {key} missing')
                status = 1
                continue
            if base_caps[key]:
                cap_worst = max(cap_worst, abs(eco_caps[key] - base_caps[key]) / abs(base_caps[key]))
        where = ' '.join(str(part) for part in worst[1]) if worst[1] else '-'
        print(f'{corner}: {len(base_arcs)} tables, worst {100 * worst[0]:.3f}% ({where}), '
              f'capacitance worst {100 * cap_worst:.3f}%')
        if worst[0] > args.share or cap_worst > args.share:
            print(f'FAIL {corner}: over {100 * args.share:.1f}%')
            status = 1
    print('PASS' if status == 0 else 'FAIL')
    return status


if __name__ == '__main__':
    sys.exit(main())
