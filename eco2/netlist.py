#!/usr/bin/env python3
"""Applies the connection changes of eco2/changes.tsv to a synthesized netlist.

usage: eco2/netlist.py CHANGES NETLIST_IN NETLIST_OUT

Each change moves one input pin of a cell, in the named module, from its net
to the net on a register's pin. The script stops with an error, and writes
nothing, when the module, the cell, the pin or the register is not found
exactly once, when the pin is not on the named net, or when the named net is
not the register's output; so it applies only to the netlist that it was
written for.
"""
import re
import sys


def fail(text):
    print(f"netlist.py: {text}", file=sys.stderr)
    sys.exit(1)


def read_changes(path):
    changes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 7:
                fail(f"{path}:{number}: {len(fields)} columns, expected 7")
            changes.append(dict(zip(("module", "path", "cell", "pin", "from_net", "register", "register_pin"), fields)))
    if not changes:
        fail(f"{path}: no change listed")
    return changes


def module_span(lines, module):
    starts = [i for i, line in enumerate(lines) if re.match(rf"^module\s+{re.escape(module)}\s*\(", line)]
    if len(starts) != 1:
        fail(f"module {module} found {len(starts)} times")
    for end in range(starts[0], len(lines)):
        if lines[end].startswith("endmodule"):
            return starts[0], end
    fail(f"module {module} has no endmodule")


def instance_pins(lines, start, end, name):
    """Line numbers of the instance's pin connections, by pin name."""
    headers = [i for i in range(start, end)
               if re.match(rf"^\s+\S+\s+\\?{re.escape(name)}\s*\($", lines[i])]
    if len(headers) != 1:
        fail(f"instance {name} found {len(headers)} times")
    pins = {}
    for i in range(headers[0] + 1, end):
        match = re.match(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$", lines[i])
        if match:
            pins[match.group(1)] = (i, match.group(2).strip())
        if lines[i].strip() == ");":
            return pins
    fail(f"instance {name} is not closed")


def main():
    if len(sys.argv) != 4:
        fail("usage: netlist.py CHANGES NETLIST_IN NETLIST_OUT")
    changes = read_changes(sys.argv[1])
    with open(sys.argv[2]) as handle:
        lines = handle.read().split("\n")
    for change in changes:
        start, end = module_span(lines, change["module"])
        cell = instance_pins(lines, start, end, change["cell"])
        register = instance_pins(lines, start, end, change["register"])
        if change["pin"] not in cell:
            fail(f"{change['cell']} has no pin {change['pin']}")
        if change["register_pin"] not in register:
            fail(f"{change['register']} has no pin {change['register_pin']}")
        line, net = cell[change["pin"]]
        if net != change["from_net"]:
            fail(f"{change['cell']}/{change['pin']} is on net {net}, not {change['from_net']}")
        if register.get("Q", (None, None))[1] != change["from_net"]:
            fail(f"{change['from_net']} is not the output of {change['register']}")
        new_net = register[change["register_pin"]][1]
        lines[line] = lines[line].replace(f".{change['pin']}({net})", f".{change['pin']}({new_net})", 1)
        print(f"{change['module']}: {change['cell']}/{change['pin']} moved from {net} to {new_net}"
              f" ({change['register']}/{change['register_pin']})")
    with open(sys.argv[3], "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
