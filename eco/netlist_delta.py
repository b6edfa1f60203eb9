#!/usr/bin/env python3
"""The logic delta of release 1.3 between two synthesized netlists.

Takes the base's and the patched netlist and the compare points at which a
proof found them to differ (one a line). Prints the cell count of each
module in both, and the differing points by register. Exits 1 when a point
lies outside the two error counts of cfg_regs and the two read data bits
that capture its register read, when one of those is missing, or when an
input cannot be read.
"""
import argparse
import re
import sys

MODULE = re.compile(r'^module\s+(\S+?)\s*\(.*?^endmodule', re.M | re.S)
CELL = re.compile(r'^\s*sky130_\w+\s+(?:\\\S+|\S+)\s*\(', re.M)

# the registers whose next state release 1.3 changes
EXPECTED = [f'u_cfg_regs.{counter}[{bit}]' for counter in ('framing_errors', 'estimates_dropped')
            for bit in range(16)] + ['u_mem_host.rsp_rdata_q[0]', 'u_mem_host.rsp_rdata_q[1]']


def read_modules(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f'netlist_delta: {error}')
    modules = {match.group(1): match.group(0) for match in MODULE.finditer(text)}
    if not modules:
        sys.exit(f'netlist_delta: {path} holds no module')
    return modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('base')
    parser.add_argument('patched')
    parser.add_argument('--points', required=True, help='compare points that differ, one a line')
    args = parser.parse_args()

    base = read_modules(args.base)
    patched = read_modules(args.patched)
    same = [name for name in base if patched.get(name) == base[name]]
    print(f'modules: {len(base)} in the base, {len(patched)} patched, {len(same)} identical')
    for name in sorted(set(base) | set(patched)):
        before = len(CELL.findall(base[name])) if name in base else '-'
        after = len(CELL.findall(patched[name])) if name in patched else '-'
        print(f'  {name} {before} {after}')

    try:
        lines = [line.strip() for line in open(args.points) if line.strip()]
    except OSError as error:
        sys.exit(f'netlist_delta: {error}')
    registers = []
    for line in lines:
        match = re.match(r'^(.+\])\$\w+:data$', line)
        if not match:
            print(f'FAIL: point {line} is not the data input of a register')
            return 1
        registers.append(match.group(1))

    status = 0
    print(f'registers whose next state differs: {len(registers)}')
    for register in registers:
        print(f'  {register}')
        if register not in EXPECTED:
            print(f'FAIL: {register} lies outside the delta of cfg_regs')
            status = 1
    for register in EXPECTED:
        if register not in registers:
            print(f'FAIL: {register} does not differ')
            status = 1
    print('PASS' if status == 0 else 'FAIL')
    return status


if __name__ == '__main__':
    sys.exit(main())
