#!/usr/bin/env python3
"""Compares an ECO's finished DEF with the DEF that it started from.

Prints the cells added, removed and moved, the nets added and routed again
with the layers of their wire before and after, and the box that holds every
change. Exits 1 when a clock net's wiring differs, when a cell of the start
moved or changed its master (filler cells aside), or when either file cannot
be read.
"""
import argparse
import re
import sys

FILLER = re.compile(r'^sky130_fd_sc_hd__fill_\d+$')
SEGMENT = re.compile(r'(?:ROUTED|NEW)\s+(\w+)\s+(?:\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\S+)\s+(\S+)[^)]*\)')
POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)')
PATCH = re.compile(r'RECT\s*\([^)]*\)')


def read_def(path):
    cells = {}
    nets = {}
    units = None
    section = None
    record = []
    try:
        source = open(path)
    except OSError as error:
        sys.exit(f'layout_delta: {error}')
    with source:
        for line in source:
            if units is None and line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            if line.startswith('COMPONENTS '):
                section = 'cells'
                continue
            if line.startswith('NETS '):
                section = 'nets'
                continue
            if line.startswith('END COMPONENTS') or line.startswith('END NETS'):
                section = None
                continue
            if section is None:
                continue
            text = line.strip()
            if text.startswith('- '):
                record = [text]
            elif record:
                record.append(text)
            if record and text.endswith(';'):
                whole = ' '.join(record)
                record = []
                if section == 'cells':
                    fields = whole.split()
                    place = re.search(r'\+ (?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)', whole)
                    cells[fields[1]] = (fields[2], place.groups() if place else None)
                else:
                    name = whole.split()[1]
                    route = whole[whole.find(' + ROUTED'):] if ' + ROUTED' in whole else ''
                    route = PATCH.sub('', route)
                    pins = tuple(sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', whole.split(' + ')[0])))
                    use = re.search(r'\+ USE (\w+)', whole)
                    nets[name] = (route, pins, use.group(1) if use else 'SIGNAL')
    if units is None or not cells or not nets:
        sys.exit(f'layout_delta: {path} has no units, components or nets')
    return units, cells, nets


def layer_lengths(route):
    """Wire length by layer of one net's routing text, in database units."""
    lengths = {}
    for part in re.split(r'\s(?=NEW\s)|(?<=\+)\s(?=ROUTED)', route):
        layer = re.match(r'\s*(?:\+\s*)?(?:ROUTED|NEW)\s+(\w+)', part)
        if not layer:
            continue
        points = POINT.findall(part)
        previous = None
        for x, y in points:
            if previous is not None:
                x = previous[0] if x == '*' else int(x)
                y = previous[1] if y == '*' else int(y)
                length = abs(x - previous[0]) + abs(y - previous[1])
                lengths[layer.group(1)] = lengths.get(layer.group(1), 0) + length
            else:
                x, y = int(x), int(y)
            previous = (x, y)
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('start')
    parser.add_argument('final')
    parser.add_argument('--nets', help='write the names of the nets routed again to this file')
    args = parser.parse_args()

    units, start_cells, start_nets = read_def(args.start)
    _, final_cells, final_nets = read_def(args.final)
    status = 0

    added = sorted(name for name in final_cells if name not in start_cells)
    removed = sorted(name for name in start_cells if name not in final_cells)
    moved = sorted(name for name in start_cells if name in final_cells
                   and start_cells[name] != final_cells[name])
    real = lambda names, cells: [name for name in names if not FILLER.match(cells[name][0])]
    print(f'cells: {len(real(added, final_cells))} added, {len(real(removed, start_cells))} removed, '
          f'{len(real(moved, start_cells))} moved or resized '
          f'(filler cells: {len(added) - len(real(added, final_cells))} added, '
          f'{len(removed) - len(real(removed, start_cells))} removed, '
          f'{len(moved) - len(real(moved, start_cells))} changed)')
    for name in real(added, final_cells):
        x, y, _ = final_cells[name][1]
        print(f'  added {final_cells[name][0]} {name} at {int(x) / units:.2f} {int(y) / units:.2f}')
    for name in real(removed, start_cells) + real(moved, start_cells):
        print(f'FAIL: start cell {name} removed, moved or resized')
        status = 1

    new_nets = sorted(name for name in final_nets if name not in start_nets)
    gone_nets = sorted(name for name in start_nets if name not in final_nets)
    rerouted = sorted(name for name in final_nets if name in start_nets
                      and final_nets[name][0] != start_nets[name][0])
    rewired = [name for name in rerouted if final_nets[name][1] != start_nets[name][1]]
    print(f'nets: {len(new_nets)} added, {len(gone_nets)} removed, {len(rerouted)} routed again '
          f'({len(rewired)} with changed pins, {len(rerouted) - len(rewired)} neighbours)')
    for name in rerouted:
        if start_nets[name][2] == 'CLOCK' or final_nets[name][2] == 'CLOCK':
            print(f'FAIL: clock net {name} routed again')
            status = 1

    before = {}
    after = {}
    for name in rerouted + new_nets:
        if name in start_nets:
            for layer, length in layer_lengths(start_nets[name][0]).items():
                before[layer] = before.get(layer, 0) + length
        for layer, length in layer_lengths(final_nets[name][0]).items():
            after[layer] = after.get(layer, 0) + length
    print('wire of the nets routed again and added, by layer (um): before, after')
    for layer in sorted(set(before) | set(after)):
        print(f'  {layer} {before.get(layer, 0) / units:.1f} {after.get(layer, 0) / units:.1f}')

    xs = []
    ys = []
    for name in rerouted + new_nets:
        for route in (final_nets[name][0], start_nets.get(name, ('',))[0]):
            for x, y in POINT.findall(route):
                if x != '*':
                    xs.append(int(x))
                if y != '*':
                    ys.append(int(y))
    if xs and ys:
        print(f'changes lie within x {min(xs) / units:.1f} to {max(xs) / units:.1f} um, '
              f'y {min(ys) / units:.1f} to {max(ys) / units:.1f} um')

    if args.nets:
        with open(args.nets, 'w') as out:
            out.write('\n'.join(rerouted + new_nets) + '\n')
    print('PASS' if status == 0 else 'FAIL')
    return status


if __name__ == '__main__':
    sys.exit(main())
