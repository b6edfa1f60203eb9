#!/usr/bin/env python3
"""Power breakdown of a signed-off layout, as tables for a run record."""

import argparse
import collections
import csv
import json
import os
import re
import sys
import tomllib

CLOCK_PORTS = ("core_clk", "fabric_clk")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "SUM", "COUT", "HI", "LO"}
BUFFER_KINDS = re.compile(r"(clk)?(buf|inv|invlp|dlybuf4s\d+|dlygate4sd\d+|dlymetal6s\d+s)$")
GATE_KINDS = {"sdlclkp", "dlclkp"}
SEQUENTIAL_KINDS = re.compile(r"(s?e?df|dl[xr])")
PHYSICAL_KINDS = re.compile(r"(fill|tapvpwrvgnd|diode|decap)$")
FLOP_CLOCK_PINS = ("CLK", "CLK_N", "GATE", "GATE_N")
MACRO_CLOCK_PINS = ("clk0", "clk1")

# unit rows in the order of the tables
UNITS = [
    (r"u_proj_array/", "projection array"),
    (r"u_engine/value\[\d+\]\.place\[0\]\.", "engine: value chains, first places"),
    (r"u_engine/value\[\d+\]\.place\[\d+\]\.", "engine: value chains, later places"),
    (r"u_engine/lane\[\d+\]\.u_lane/u_mul/", "engine: lane multipliers"),
    (r"u_engine/lane\[\d+\]\.u_lane/", "engine: lanes, other"),
    (r"u_engine/(lane\[\d+\]\.)?u_select_", "engine: operand selects"),
    (r"u_engine/u_func/", "engine: function unit"),
    (r"u_engine/queue(_entry|\[\d+\]\.)", "engine: measurement queue"),
    (r"u_engine/", "engine: the rest"),
    (r"u_ahb_slave/", "host: AHB slave"),
    (r"u_(req|rsp)_fifo/", "host: FIFOs"),
    (r"u_cfg_regs/", "host: configuration registers"),
    (r"u_mem_host/", "host: memory host"),
    (r"u_probe_in/", "probe input"),
    (r"u_est_out/", "output unit"),
    (r"u_(mat\d|state_ram|noise_ram|ring_ram)/(g_port1\.)?rdata\d_q", "wrappers: capture stage"),
    (r"u_(mat\d|state_ram|noise_ram|ring_ram)/(g_port1\.)?(csb|web|addr|din)\d_q", "wrappers: input stage"),
    (r"u_(mat\d|state_ram|noise_ram|ring_ram)/", "wrappers: other cells"),
    (r"u_(core_reset|fabric_alive|core_ready)/", "reset synchronizers"),
    (r"(FILLER|TAP_|ANTENNA)", "fill, taps and diodes"),
    (r"", "top level: repair and port buffers"),
]
UNIT_PATTERNS = [(re.compile(pattern), label) for pattern, label in UNITS]
CLOCK_TREE = "clock tree buffers"

# clock gate families, matched against the gate's instance without /u_cell
GATE_FAMILIES = [
    (r"u_mat\d+/u_clk0_gate", "u_mat*/u_clk0_gate"),
    (r"u_(state|noise|ring)_ram/u_clk0_gate", "u_{state,noise,ring}_ram/u_clk0_gate"),
    (r"u_state_ram/g_port1\.u_clk1_gate", "u_state_ram/g_port1.u_clk1_gate"),
    (r"u_engine/value\[\d+\]\.place\[0\]\.load\.u_gate", "u_engine/value[*].place[0].load.u_gate"),
    (r"u_engine/u_chain_gate", "u_engine/u_chain_gate"),
    (r"u_engine/queue\[\d+\]\.u_gate", "u_engine/queue[*].u_gate"),
    (r"u_engine/lane\[\d+\]\.u_lane/u_term_gate", "u_engine/lane[*].u_lane/u_term_gate"),
    (r"u_engine/u_func/u_(cordic|divisor)_gate", "u_engine/u_func/u_{cordic,divisor}_gate"),
    (r"u_proj_array/u_mac_gate", "u_proj_array/u_mac_gate"),
    (r"u_est_out/g_entry\[\d+\]\.u_gate", "u_est_out/g_entry[*].u_gate"),
    (r"u_est_out/u_out_gate", "u_est_out/u_out_gate"),
    (r"u_probe_in/u_fifo/g_entry\[\d+\]\.u_gate", "u_probe_in/u_fifo/g_entry[*].u_gate"),
]
FAMILY_PATTERNS = [(re.compile(pattern), family) for pattern, family in GATE_FAMILIES]
FAMILY_ORDER = [family for _, family in GATE_FAMILIES]

# The released layout's ungated macros drew 0.5 to 1.1% over the every-edge
# figure, and gated macros match their duty to within a cycle, so 2% passes
# both and fails a port charged at the wrong select or count.
MACRO_TOLERANCE = 0.02
MACRO_FLOOR_MW = 0.002


def fail(message):
    print("power_breakdown: " + message, file=sys.stderr)
    sys.exit(1)


def need_file(path):
    if not os.path.isfile(path):
        fail("missing input " + path)
    return path


def kind_of(cell):
    base = cell.split("__", 1)[-1]
    return re.sub(r"_\d+$", "", base)


def size_of(cell):
    found = re.search(r"_(\d+)$", cell)
    return int(found.group(1)) if found else 0


def unit_of(name):
    for pattern, label in UNIT_PATTERNS:
        if pattern.match(name):
            return label
    return UNITS[-1][1]


def mw(value):
    return "%.2f" % value


def table(header, rows):
    cells = [header] + [[str(c) for c in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    for row in cells[1:]:
        lines.append("  ".join(c.ljust(w) for c, w in zip(row, widths)))
    lines.append(rule)
    print("\n".join(lines))
    print()


# inputs

def read_report(path):
    try:
        with open(need_file(path)) as handle:
            report = json.load(handle)
        power = report["checks"]["power"]
        figures = {name: entry["value"] for name, entry in power["figures"].items()}
    except (ValueError, KeyError, TypeError) as error:
        fail("%s: no power check with figures (%s)" % (path, error))
    for name in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                 "macro_power_mw", "workload_ns"):
        if name not in figures:
            fail("%s: figure %s is absent" % (path, name))
    periods = {}
    for item in power.get("items", []):
        found = re.match(r"period/(\S+)$", item.get("name", ""))
        if found:
            value = re.search(r"at ([0-9.]+) ns", item.get("text", ""))
            if not value:
                fail("%s: cannot read the period of %s" % (path, found.group(1)))
            periods[found.group(1)] = float(value.group(1))
    for clock in CLOCK_PORTS:
        if clock not in periods:
            fail("%s: no workload period for %s" % (path, clock))
    return figures, periods


def read_instances(path):
    columns = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
    instances = {}
    with open(need_file(path), newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            fail(path + ": empty")
        for column in columns:
            if column not in header:
                fail("%s: column %s is absent" % (path, column))
        index = [header.index(c) for c in columns]
        for number, row in enumerate(reader, 2):
            if len(row) != len(header):
                fail("%s:%d: %d fields, expected %d" % (path, number, len(row), len(header)))
            try:
                values = [float(row[i]) * 1e3 for i in index[2:]]
            except ValueError:
                fail("%s:%d: cannot parse %r" % (path, number, row))
            instances[row[index[0]]] = (row[index[1]], *values)
    if not instances:
        fail(path + ": no instances")
    return instances


def read_netlist(path):
    """Flat netlist: instance -> (cell, {pin: net}); bus connections are left out."""
    with open(need_file(path)) as handle:
        text = handle.read()
    body = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not body:
        fail(path + ": no module")
    ports = set()
    instances = {}
    name = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
    for statement in body.group(2).split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("//"):
            continue
        head = re.match(r"(input|output|inout|wire)\b\s*(\[[^\]]*\])?\s*(.*)$", statement, re.S)
        if head:
            if head.group(1) in ("input", "output"):
                ports.update(n.strip() for n in head.group(3).split(","))
            continue
        found = re.match(r"(\w+)\s+" + name + r"\s*\((.*)\)$", statement, re.S)
        if not found:
            fail("%s: cannot parse %r" % (path, statement[:80]))
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},\s]*)\s*\)", found.group(3)):
            net = net.strip()
            if net:
                pins[pin] = net.lstrip("\\")
        instances[found.group(2).lstrip("\\")] = (found.group(1), pins)
    if not instances:
        fail(path + ": no instances")
    return ports, instances


def read_limits(path):
    try:
        with open(need_file(path), "rb") as handle:
            return tomllib.load(handle)["power"]["macro_mw"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        fail("%s: no power.macro_mw (%s)" % (path, error))


def read_clock_energy(paths):
    """Per macro cell and clock pin, the mean of its rise and fall internal energy (pJ)."""
    energy = {}
    for path in paths:
        text = open(need_file(path)).read()
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        if not cell:
            fail(path + ": no cell")
        for pin in MACRO_CLOCK_PINS:
            block = re.search(r"pin\s*\(\s*%s\s*\)\s*\{(.*?)\n    \}" % pin, text, re.S)
            if not block:
                fail("%s: no pin %s" % (path, pin))
            values = [float(v) for v in re.findall(
                r"(?:rise|fall)_power\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*\"([-0-9.eE+]+)\"", block.group(1))]
            if not values:
                fail("%s: pin %s has no internal energy" % (path, pin))
            if max(values) - min(values) > 1e-6 * max(values):
                fail("%s: pin %s energy depends on state; this script takes one value" % (path, pin))
            energy[(cell.group(1), pin)] = values[0]
    return energy


def read_accesses(path):
    ports = None
    frames = []
    total = None
    with open(need_file(path)) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("MACRO_ACCESS "):
                continue
            words = line.split()
            if len(words) < 3:
                fail("%s:%d: cannot parse %r" % (path, number, line.strip()))
            if words[1] == "ports":
                ports = words[2:]
                continue
            try:
                counts = [int(w) for w in words[2:]]
            except ValueError:
                fail("%s:%d: cannot parse %r" % (path, number, line.strip()))
            if ports is None or len(counts) != len(ports) + 1:
                fail("%s:%d: counts do not match the port list" % (path, number))
            if any(count < 0 or count > counts[0] for count in counts[1:]):
                fail("%s:%d: a count outside 0 to %d cycles" % (path, number, counts[0]))
            if words[1] == "frame":
                frames.append(counts)
            elif words[1] == "total":
                total = counts
            else:
                fail("%s:%d: unknown line %r" % (path, number, line.strip()))
    if total is None:
        fail(path + ": no closing count (the run did not finish)")
    if len(frames) < 9:
        fail(path + ": fewer than 9 estimate frames")
    return ports, frames, total


def read_program(path, lanes):
    """Load slots of the value chains and used slots of each lane, for this many lanes."""
    text = open(need_file(path)).read()

    def scalar(name):
        found = re.search(r"localparam %s = \(ENGINE_MULTIPLIERS == 5\) \? (\d+) : (\d+);" % name, text)
        if found:
            return int(found.group(2 if lanes == 4 else 1))
        found = re.search(r"localparam %s = (\d+);" % name, text)
        if not found:
            fail("%s: no %s" % (path, name))
        return int(found.group(1))

    def packed(name):
        found = re.search(r"localparam \[\d+:0\] %s = \(ENGINE_MULTIPLIERS == 5\) \? \{(.*?)\} : \{(.*?)\};"
                          % name, text, re.S)
        if not found:
            fail("%s: no %s" % (path, name))
        return [int(v) for v in re.findall(r"\d+'d(\d+)", found.group(2 if lanes == 4 else 1))][::-1]

    interval = scalar("INTERVAL")
    slots = scalar("TABLE_SLOTS")
    no_place = (1 << scalar("PLACE_BITS")) - 1
    load_slots = packed("VALUE_LOAD_SLOT")[:scalar("VALUES")]
    sources = packed("LANE_A_SOURCE")
    used = [sum(1 for slot in range(interval) if sources[slots * lane + slot] != no_place)
            for lane in range(lanes)]
    return interval, load_slots, used


# the clock network

class Network:
    def __init__(self, ports, instances):
        self.instances = instances
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or (pin.startswith("dout")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for clock in CLOCK_PORTS:
            if clock not in ports:
                fail("netlist has no port " + clock)
        self.clock_of = {}
        pending = [(c, c) for c in CLOCK_PORTS]
        while pending:
            net, clock = pending.pop()
            if net in self.clock_of:
                continue
            self.clock_of[net] = clock
            for name, pin in self.loads.get(net, []):
                cell, pins = instances[name]
                kind = kind_of(cell)
                if BUFFER_KINDS.match(kind) and pin == "A":
                    out = pins.get("X", pins.get("Y"))
                elif kind in GATE_KINDS and pin == "CLK":
                    out = pins.get("GCLK")
                else:
                    continue
                if out:
                    pending.append((out, clock))

    def is_clock_cell(self, name):
        cell, pins = self.instances[name]
        outputs = [n for p, n in pins.items() if p in OUTPUT_PINS]
        return bool(outputs) and all(n in self.clock_of for n in outputs)

    def trace(self, net):
        """From a clock pin's net back to the root: (first gate or None, levels)."""
        gate = None
        levels = 0
        seen = set()
        while net in self.driver:
            if net in seen:
                fail("clock loop at net " + net)
            seen.add(net)
            name, _ = self.driver[net]
            cell, pins = self.instances[name]
            kind = kind_of(cell)
            levels += 1
            if kind in GATE_KINDS:
                if gate is None:
                    gate = name
                net = pins.get("CLK")
            elif BUFFER_KINDS.match(kind):
                net = pins.get("A")
            else:
                fail("clock net %s is driven by %s (%s)" % (net, name, cell))
        return gate, levels

    def sinks(self):
        """Clock pins of flops, latches and macros on the clock network."""
        for name, (cell, pins) in self.instances.items():
            kind = kind_of(cell)
            if "sram" in cell:
                for pin in MACRO_CLOCK_PINS:
                    if pins.get(pin) in self.clock_of:
                        yield name, pin, pins[pin]
            elif SEQUENTIAL_KINDS.match(kind):
                for pin in FLOP_CLOCK_PINS:
                    if pin in pins:
                        if pins[pin] not in self.clock_of:
                            fail("%s.%s is not on a clock net" % (name, pin))
                        yield name, pin, pins[pin]
                        break


def gate_label(gate):
    return re.sub(r"/u_cell$", "", gate)


def gate_family(gate):
    label = gate_label(gate)
    for pattern, family in FAMILY_PATTERNS:
        if pattern.fullmatch(label):
            return family
    return "other: " + re.sub(r"\[\d+\]", "[*]", label)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True, help="sign-off's folder of the design")
    parser.add_argument("--netlist", required=True, help="finished netlist (flat Verilog)")
    parser.add_argument("--limits", required=True, help="sign-off limits with power.macro_mw")
    parser.add_argument("--liberty", action="append", required=True, help="macro Liberty, once each")
    parser.add_argument("--accesses", help="log of the macro access monitor on the workload")
    parser.add_argument("--program", help="the engine's generated program tables, for --planned")
    parser.add_argument("--planned", action="store_true",
                        help="estimate the planned clock gating fixes (layout without macro clock gates)")
    args = parser.parse_args()
    if args.planned and not (args.accesses and args.program):
        fail("--planned needs --accesses and --program")

    figures, periods = read_report(os.path.join(args.signoff, "report.json"))
    power = read_instances(os.path.join(args.signoff, "power", "instances.tsv"))
    ports, netlist = read_netlist(args.netlist)
    fixed_mw = read_limits(args.limits)
    energy = read_clock_energy(args.liberty)
    network = Network(ports, netlist)

    # the netlist leaves out cells without logic
    missing = [n for n in power if n not in netlist and not PHYSICAL_KINDS.match(kind_of(power[n][0]))]
    if missing:
        fail("%d instances of the power table are not in the netlist, such as %s" % (len(missing), missing[0]))
    unpowered = [n for n in netlist if n not in power]
    if unpowered:
        fail("%d instances of the netlist have no power, such as %s" % (len(unpowered), unpowered[0]))

    core_mhz = 1e3 / periods["core_clk"]
    total_mw = figures["power_mw"]
    listed_mw = sum(p[4] for p in power.values())

    # access counts
    duty = None
    if args.accesses:
        names, frames, total = read_accesses(args.accesses)
        cycles = total[0]
        run_cycles = figures["workload_ns"] / periods["core_clk"]
        if abs(cycles - run_cycles) > 2:
            fail("the monitor counted %d cycles, the power run %.0f" % (cycles, run_cycles))
        duty = {name: total[index + 1] / cycles for index, name in enumerate(names)}

    # macros
    macros = sorted(n for n, p in power.items() if p[0] in fixed_mw)
    fixed = sum(fixed_mw[power[n][0]] for n in macros)
    if abs(total_mw - listed_mw - fixed) > 0.05:
        fail("power %.2f mW is not the listed %.2f mW plus %.2f mW fixed" % (total_mw, listed_mw, fixed))
    macro_liberty = sum(power[n][4] for n in macros)
    logic = listed_mw - macro_liberty

    print("Figure")
    print()
    table(["part", "mW"], [
        ["fixed macro power (%d macros)" % len(macros), mw(fixed)],
        ["macros, Liberty", mw(macro_liberty)],
        ["logic", mw(logic)],
        ["total", mw(fixed + macro_liberty + logic)],
        ["report: power_mw", mw(total_mw)],
        ["report: macro_power_mw", mw(figures["macro_power_mw"])],
    ])
    print("The SRAM models are typical only, so the macro figures are estimates.")
    print()

    # Each clocked macro port is charged its every-edge energy times the share
    # of cycles its gate passes. Port 0 of a two-port macro is enabled by
    # either select, which the monitor counts as its own column.
    port_mw = {}
    gated = []
    rows = []
    off = []
    sums = [0.0, 0.0, 0.0, 0.0]
    for name in macros:
        cell, internal, switching, leakage, total_w = power[name]
        wrapper = name.split("/")[0]
        pins = netlist[name][1]
        clocked = [pin for pin in MACRO_CLOCK_PINS if pins.get(pin) in network.clock_of]
        expected = 0.0
        duties = []
        for pin in clocked:
            if network.clock_of[pins[pin]] != "core_clk":
                fail("%s.%s is not on core_clk" % (name, pin))
            every_edge = 2 * energy[(cell, pin)] * core_mhz * 1e-3
            port_mw[(wrapper, pin[-1])] = every_edge
            gate, _ = network.trace(pins[pin])
            if gate is None:
                share = 1.0
            else:
                if not gate.startswith(wrapper + "/"):
                    fail("%s.%s is gated by %s, outside its wrapper, whose duty is not counted" % (name, pin, gate))
                gated.append((name, pin))
                if duty is None:
                    fail("%s.%s is clocked through %s, so its clock power depends on the access duty; "
                         "the macro check needs --accesses" % (name, pin, gate_label(gate)))
                column = wrapper + (".either" if pin == "clk0" and len(clocked) == 2 else "." + pin[-1])
                if column not in duty:
                    fail("%s: no count for %s" % (args.accesses, column))
                share = duty[column]
            expected += every_edge * share
            duties.append("%s %.1f" % (pin, 100 * share))
        limit = max(MACRO_TOLERANCE * expected, MACRO_FLOOR_MW)
        if abs(internal - expected) > limit:
            off.append("%s internal %.3f mW, expected %.3f mW" % (wrapper, internal, expected))
        sums = [a + b for a, b in zip(sums, [fixed_mw[cell], expected, internal, total_w])]
        rows.append([wrapper, "%.0f" % fixed_mw[cell], ", ".join(duties) or "none", "%.3f" % expected,
                     "%.3f" % internal, "%+.1f" % (100 * (internal - expected) / expected) if expected else "",
                     "%.3f" % total_w])
    rows.append(["all", mw(sums[0]), "", "%.3f" % sums[1], "%.3f" % sums[2],
                 "%+.1f" % (100 * (sums[2] - sums[1]) / sums[1]) if sums[1] else "", mw(sums[3])])
    print("Macros: clock pin power at the clocked duty against Liberty internal power (within %.0f%%, "
          "at least %.3f mW)" % (100 * MACRO_TOLERANCE, MACRO_FLOOR_MW))
    print()
    table(["macro", "fixed mW", "clocked duty %", "expected clock pin mW", "Liberty internal mW", "off %",
           "Liberty mW"], rows)
    if off:
        fail("macro internal power is not its clock pins' at the clocked duty: " + "; ".join(off))

    # logic by unit and group
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    tree = {}
    for name, (cell, internal, switching, leakage, total_w) in power.items():
        if cell in fixed_mw:
            continue
        kind = kind_of(cell)
        clock = name in netlist and network.is_clock_cell(name)
        if clock and BUFFER_KINDS.match(kind):
            unit = CLOCK_TREE
            tree[name] = total_w
        else:
            unit = unit_of(name)
        entry = groups[unit]
        entry[0] += 1
        column = 1 if clock else 2 if SEQUENTIAL_KINDS.match(kind) else 3
        entry[column] += total_w

    print("Logic by unit and group (mW)")
    print()
    rows = []
    order = [label for _, label in UNITS] + [CLOCK_TREE]
    sums = [0, 0.0, 0.0, 0.0]
    for label in order:
        if label not in groups:
            continue
        count, clock, sequential, combinational = groups[label]
        sums = [a + b for a, b in zip(sums, groups[label])]
        rows.append([label, count, mw(clock), mw(sequential), mw(combinational),
                     mw(clock + sequential + combinational)])
    rows.append(["all logic", sums[0], mw(sums[1]), mw(sums[2]), mw(sums[3]), mw(sum(sums[1:]))])
    rows.append(["report", "", mw(figures["clock_power_mw"]), mw(figures["sequential_power_mw"]),
                 mw(figures["combinational_power_mw"]),
                 mw(figures["clock_power_mw"] + figures["sequential_power_mw"]
                    + figures["combinational_power_mw"])])
    table(["unit", "cells", "clock", "sequential", "combinational", "total"], rows)

    # clock tree
    sinks = list(network.sinks())
    traced = {}
    for name, pin, net in sinks:
        traced[(name, pin)] = network.trace(net)
    gates = sorted(n for n, (c, _) in netlist.items() if kind_of(c) in GATE_KINDS
                   and netlist[n][1].get("CLK") in network.clock_of)
    sink_nets = set(net for _, _, net in sinks)
    gate_clock_nets = set(netlist[g][1].get("CLK") for g in gates)
    above = {}

    def tree_part(name):
        if name not in above:
            above[name] = network.trace(netlist[name][1].get("A"))[0]
        out = netlist[name][1].get("X", netlist[name][1].get("Y"))
        clock = network.clock_of[out]
        if above[name]:
            return clock, "under gates"
        if out in sink_nets or out in gate_clock_nets:
            return clock, "leaves"
        return clock, "root and trunk"

    parts = collections.defaultdict(lambda: [0, 0.0, 0])
    for name, value in tree.items():
        key = tree_part(name)
        parts[key][0] += 1
        parts[key][1] += value
    for name, pin, net in sinks:
        driver = network.driver.get(net)
        if driver and BUFFER_KINDS.match(kind_of(netlist[driver[0]][0])):
            parts[tree_part(driver[0])][2] += 1

    print("Clock tree buffers by part")
    print()
    rows = []
    ranks = {"root and trunk": 0, "leaves": 1, "under gates": 2}
    for key in sorted(parts, key=lambda k: (k[0], ranks[k[1]])):
        count, value, driven = parts[key]
        rows.append([key[0], key[1], count, driven, "%.3f" % value,
                     "%.1f" % (100 * value / total_mw)])
    tree_mw = sum(tree.values())
    rows.append(["all", "", len(tree), "", "%.3f" % tree_mw, "%.1f" % (100 * tree_mw / total_mw)])
    table(["clock", "part", "buffers", "sinks driven", "mW", "% of figure"], rows)

    print("Clock tree buffers by cell")
    print()
    cells = collections.defaultdict(lambda: [0, 0.0])
    for name, value in tree.items():
        cells[power[name][0].split("__", 1)[-1]][0] += 1
        cells[power[name][0].split("__", 1)[-1]][1] += value
    rows = [[cell, count, "%.3f" % value, "%.1f" % (100 * value / tree_mw)]
            for cell, (count, value) in sorted(cells.items(), key=lambda i: (kind_of(i[0]), size_of(i[0])))]
    table(["cell", "count", "mW", "% of tree"], rows)

    print("Levels from the clock port to a flop or macro clock pin (buffers, inverters and gates)")
    print()
    levels = collections.defaultdict(collections.Counter)
    for (name, pin), (gate, depth) in traced.items():
        clock = network.clock_of[netlist[name][1][pin]]
        levels[clock][depth] += 1
    rows = []
    for clock in CLOCK_PORTS:
        counter = levels[clock]
        count = sum(counter.values())
        mean = sum(k * v for k, v in counter.items()) / count
        spread = ", ".join("%d: %d" % (k, counter[k]) for k in sorted(counter))
        rows.append([clock, count, min(counter), max(counter), "%.2f" % mean, spread])
    table(["clock", "sinks", "fewest", "most", "mean", "sinks by level"], rows)

    # gates by family; a gate that no rule names keeps a family of its own
    behind = collections.Counter(gate for gate, _ in traced.values() if gate)
    families = collections.defaultdict(lambda: [[], 0, 0.0])
    for gate in gates:
        key = (network.clock_of[netlist[gate][1]["CLK"]], gate_family(gate))
        families[key][0].append(gate)
    family_key = {gate: key for key, (members, _, _) in families.items() for gate in members}
    for name in tree:
        gate = above[name]
        if gate:
            families[family_key[gate]][1] += 1
            families[family_key[gate]][2] += tree[name]

    def family_rank(key):
        clock, family = key
        rank = FAMILY_ORDER.index(family) if family in FAMILY_ORDER else len(FAMILY_ORDER)
        return clock, rank, family

    print("Clock gates by family (sinks are the clock pins whose nearest gate is in the family)")
    print()
    rows = []
    sums = [0, 0, 0, 0.0, 0.0]
    for key in sorted(families, key=family_rank):
        members, buffers, buffer_mw = families[key]
        counts = sorted(behind[g] for g in members)
        cells = collections.Counter(netlist[g][0].split("__", 1)[-1] for g in members)
        gate_mw = sum(power[g][4] for g in members)
        sums = [a + b for a, b in zip(sums, [len(members), buffers, sum(counts), gate_mw, buffer_mw])]
        rows.append([key[0], key[1], len(members), ", ".join("%s %d" % i for i in sorted(cells.items())),
                     buffers, sum(counts),
                     "%d" % counts[0] if counts[0] == counts[-1] else "%d to %d" % (counts[0], counts[-1]),
                     "%.4f" % gate_mw, "%.3f" % buffer_mw, "%.3f" % (gate_mw + buffer_mw)])
    rows.append(["all", "", sums[0], "", sums[1], sums[2], "", "%.4f" % sums[3], "%.3f" % sums[4],
                 "%.3f" % (sums[3] + sums[4])])
    table(["clock", "family", "gates", "cells", "buffers under", "sinks", "sinks each", "gate mW",
           "buffer mW", "mW"], rows)

    # flops behind a gate, by unit
    print("Flops behind a clock gate, by unit")
    print()
    share = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for (name, pin), (gate, _) in traced.items():
        cell = netlist[name][0]
        if cell in fixed_mw:
            continue
        entry = share[unit_of(name)]
        entry[0] += 1
        entry[2] += power[name][4]
        if gate:
            entry[1] += 1
            entry[3] += power[name][4]
    rows = []
    sums = [0, 0, 0.0, 0.0]
    for label in order:
        if label not in share:
            continue
        flops, gated_flops, flop_mw, gated_mw = share[label]
        sums = [a + b for a, b in zip(sums, share[label])]
        rows.append([label, flops, gated_flops, "%.0f" % (100.0 * gated_flops / flops), "%.2f" % flop_mw,
                     "%.2f" % gated_mw])
    rows.append(["all", sums[0], sums[1], "%.0f" % (100.0 * sums[1] / sums[0]), mw(sums[2]), mw(sums[3])])
    table(["unit", "flops", "gated", "% gated", "flop mW", "gated flop mW"], rows)

    if duty is None:
        return

    # the longest run of consecutive frames closer than 400 cycles is the sustained stream
    best = (0, 0)
    start = 0
    for index in range(1, len(frames)):
        if frames[index][0] - frames[index - 1][0] >= 400:
            start = index
        elif index - start > best[1] - best[0]:
            best = (start, index)
    first, last = frames[best[0]], frames[best[1]]
    stream_frames = best[1] - best[0]
    frame_cycles = (last[0] - first[0]) / stream_frames

    print("Macro port accesses on the workload (%d cycles; sustained stream of %d frames, %.1f cycles a frame)"
          % (cycles, stream_frames, frame_cycles))
    print()
    rows = []
    saving = 0.0
    for index, port in enumerate(names):
        macro, which = port.split(".")
        count = total[index + 1]
        per_frame = (last[index + 1] - first[index + 1]) / stream_frames
        clock_mw = port_mw.get((macro, which))
        if macro == "u_engine":
            continue
        if which == "either":
            clock_mw = port_mw[(macro, "0")]
            label = macro + ".0 clocked on either"
        elif macro == "u_state_ram" and which == "0":
            rows.append([port, count, "%.1f" % (100 * duty[port]), "%.1f" % per_frame,
                         "%.1f" % (100 * per_frame / frame_cycles), "%.3f" % clock_mw, "(below)"])
            continue
        else:
            label = port
        if clock_mw is None:
            fail("port %s has no clock power" % port)
        cut = clock_mw * (1 - duty[port])
        saving += cut
        rows.append([label, count, "%.1f" % (100 * duty[port]), "%.1f" % per_frame,
                     "%.1f" % (100 * per_frame / frame_cycles), "%.3f" % clock_mw, "%.3f" % cut])
    rows.append(["all", "", "", "", "", "%.3f" % sum(port_mw.values()), "%.2f" % saving])
    table(["port", "accesses", "duty %", "a frame", "frame duty %", "clock mW", "saving mW"], rows)

    if not args.planned:
        return

    # The fixes are estimated against every-edge macro clocks and the released
    # gates, so a layout that already gates its macros would count them twice.
    if gated:
        fail("--planned needs a layout without macro clock gates, and %s.%s is gated" % gated[0])

    # planned fixes: the power behind each group times the share of edges removed
    lanes = len(set(re.findall(r"u_engine/lane\[(\d+)\]", " ".join(power))))
    interval, load_slots, used = read_program(args.program, lanes)
    leaf_mw, leaf_sinks = 0.0, 0
    for key, (count, value, driven) in parts.items():
        if key == ("core_clk", "leaves"):
            leaf_mw, leaf_sinks = value, driven
    per_sink = leaf_mw / leaf_sinks
    gate_mw = sum(power[g][4] for g in gates) / len(gates)

    def flops_of(pattern):
        chosen = collections.defaultdict(lambda: [0, 0.0])
        for (name, pin), _ in traced.items():
            found = re.match(pattern, name)
            if found and netlist[name][0] not in fixed_mw:
                chosen[found.group(1)][0] += 1
                chosen[found.group(1)][1] += power[name][4]
        if not chosen:
            fail("no flops match " + pattern)
        return chosen

    def fix(label, groups, duty_of, gates_added=None):
        if gates_added is None:
            gates_added = len(groups)
        flops = sum(g[0] for g in groups.values())
        flop_mw = sum(g[1] for g in groups.values())
        tree_mw = flops * per_sink
        cut = sum((g[1] + g[0] * per_sink) * (1 - duty_of(key)) for key, g in groups.items())
        mean_duty = 1 - cut / (flop_mw + tree_mw)
        cut -= gates_added * gate_mw
        return [label, flops, "%.2f" % flop_mw, "%.2f" % tree_mw, "%.1f" % (100 * mean_duty),
                gates_added, "%.2f" % cut], cut

    print("Planned fixes (leaf tree %.2f uW a sink, a gate cell %.4f mW)" % (1e3 * per_sink, gate_mw))
    print()
    clock_total = sum(port_mw.values())
    macro_row = ["(a) macro clocks at their duty", "10 ports", "%.2f" % clock_total, "",
                 "%.1f" % (100 * (1 - saving / clock_total)), 9, "%.2f" % (saving - 9 * gate_mw)]
    rows = [macro_row]
    fixes = saving - 9 * gate_mw
    port_duty = {m: duty[m + ".0"] for m in (n.split(".")[0] for n in names) if m + ".0" in duty}
    row, cut = fix("(b) capture registers at the port's duty",
                   flops_of(r"(u_\w+/(?:g_port1\.)?rdata\d)_q"),
                   lambda key: duty[key.split("/")[0] + "." + key[-1]])
    rows.append(row)
    fixes += cut
    row, cut = fix("(c) first places, a gate per load slot",
                   flops_of(r"(u_engine/value\[\d+\]\.place\[0\])\."),
                   lambda key: 1 / interval, len(set(load_slots)))
    rows.append(row)
    fixes += cut
    row, cut = fix("(d) lane operands in unused slots",
                   flops_of(r"u_engine/lane\[(\d+)\]\.u_lane/u_mul/[ab]_q"),
                   lambda key: used[int(key)] / interval, lanes)
    rows.append(row)
    fixes += cut
    writes = duty["u_engine.meas_valid"] / 4
    row, cut = fix("(e) measurement queue, a gate per entry",
                   flops_of(r"(u_engine/queue)(?:_entry|\[\d+\]\.)"), lambda key: writes, 4)
    rows.append(row)
    fixes += cut
    row, cut = fix("(e) wrappers' address and data registers",
                   flops_of(r"(u_\w+/(?:g_port1\.)?)(?:addr|din)\d_q"),
                   lambda key: port_duty[key.split("/")[0]] if "g_port1" not in key
                   else duty["u_state_ram.1"])
    rows.append(row)
    fixes += cut
    rows.append(["all", "", "", "", "", "", "%.2f" % fixes])
    rows.append(["figure after the fixes", "", "", "", "", "", "%.2f" % (total_mw - fixes)])
    table(["fix", "sinks", "sink mW", "leaf mW", "duty %", "gates", "saving mW"], rows)
    print("lane slots used of %d: %s; %d load slots; %d measurements"
          % (interval, ", ".join(str(u) for u in used), len(set(load_slots)), total[-1]))


if __name__ == "__main__":
    main()
