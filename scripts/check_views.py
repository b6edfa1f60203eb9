#!/usr/bin/env python3
import argparse
import re
import sys

TOLERANCE = 0.02
METAL_LAYERS = ["met1", "met2", "met3", "met4"]
STRAP_LAYER = "met5"
SUPPLIES = {"VPWR", "VGND"}
CHECK_TYPES = {"setup_rising": "setup", "hold_rising": "hold"}


class ViewError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ViewError(f"cannot read {path} ({error.strerror})")


# liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    pattern = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')
    return pattern.findall(text)


def parse_liberty(text):
    tokens = liberty_tokens(text)
    position = 0

    def group():
        nonlocal position
        items = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return items
            name = token
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                end = tokens.index(";", position)
                items.append(("attribute", name, " ".join(tokens[position + 1:end]).strip('"')))
                position = end + 1
            elif position < len(tokens) and tokens[position] == "(":
                end = tokens.index(")", position)
                arguments = [t.strip('"') for t in tokens[position + 1:end] if t != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    items.append(("group", name, arguments, group()))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    items.append(("complex", name, arguments))
            else:
                raise ViewError(f"liberty: unexpected token '{token}' after '{name}'")
        return items

    items = group()
    libraries = [item for item in items if item[0] == "group" and item[1] == "library"]
    if len(libraries) != 1:
        raise ViewError("liberty: no single library group")
    return libraries[0]


def attributes(items):
    return {item[1]: item[2] for item in items if item[0] == "attribute"}


def groups(items, name):
    return [item for item in items if item[0] == "group" and item[1] == name]


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(",") if value.strip()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


class Table:
    def __init__(self, template, items):
        self.variables = list(template["variables"])
        self.axes = list(template["axes"])
        for item in items:
            if item[0] == "complex" and item[1] in ("index_1", "index_2"):
                self.axes[int(item[1][-1]) - 1] = numbers(item[2])
        rows = [numbers([argument]) for item in items
                if item[0] == "complex" and item[1] == "values" for argument in item[2]]
        if not rows:
            raise ViewError("liberty: table without values")
        self.rows = rows

    def value(self, point):
        if len(self.variables) == 1:
            return interpolate(self.axes[0], self.rows[0] if len(self.rows) == 1 else [r[0] for r in self.rows],
                               point[self.variables[0]])
        column = [interpolate(self.axes[1], row, point[self.variables[1]]) for row in self.rows]
        return interpolate(self.axes[0], column, point[self.variables[0]])


def read_liberty(path, load):
    library = parse_liberty(read_text(path))
    templates = {}
    for _, _, arguments, items in groups(library[3], "lu_table_template"):
        fields = attributes(items)
        variables = [fields[key] for key in ("variable_1", "variable_2") if key in fields]
        axes = [numbers(item[2]) for key in ("index_1", "index_2")
                for item in items if item[0] == "complex" and item[1] == key]
        templates[arguments[0]] = {"variables": variables, "axes": axes}
    # Every slew at the ports is zero, since the views and the flat timing are
    # both made without a driving cell. An output's load counts its own pin
    # capacitance as well as the constraints' load.
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
             "input_net_transition": 0.0, "total_output_net_capacitance": load}
    cells = groups(library[3], "cell")
    if len(cells) != 1:
        raise ViewError(f"{path}: no single cell")
    pins = []
    for item in cells[0][3]:
        if item[0] == "group" and item[1] == "pin":
            pins.append(item)
        elif item[0] == "group" and item[1] == "bus":
            pins.extend(groups(item[3], "pin"))
    figures = {}
    for _, _, arguments, items in pins:
        port = arguments[0]
        for timing in groups(items, "timing"):
            fields = attributes(timing[3])
            kind = fields.get("timing_type", "")
            clock = fields.get("related_pin", "")
            if kind in CHECK_TYPES:
                for transition in ("rise", "fall"):
                    for table in groups(timing[3], f"{transition}_constraint"):
                        value = Table(templates[table[2][0]], table[3]).value(point)
                        figures[(port, CHECK_TYPES[kind], clock, transition)] = value
            elif kind == "rising_edge":
                check = "clock_to_output_min" if "sdf_cond" in fields else "clock_to_output_max"
                for transition in ("rise", "fall"):
                    own = float(attributes(items).get(f"{transition}_capacitance", attributes(items)["capacitance"]))
                    loaded = dict(point, total_output_net_capacitance=load + own)
                    for table in groups(timing[3], f"cell_{transition}"):
                        value = Table(templates[table[2][0]], table[3]).value(loaded)
                        figures[(port, check, clock, transition)] = value
    if not figures:
        raise ViewError(f"{path}: no port checks or clock-to-output arcs")
    return figures


def read_flat(path):
    figures = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0] != "port\tcheck\tclock\ttransition\tns":
        raise ViewError(f"{path}: no header line")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 5:
            raise ViewError(f"{path}: unparsed line '{line}'")
        try:
            figures[tuple(fields[:4])] = float(fields[4])
        except ValueError:
            raise ViewError(f"{path}: unparsed line '{line}'")
    if not figures:
        raise ViewError(f"{path}: no figures")
    return figures


def compare_timing(corner, view, flat):
    results = []
    bounds = {key[0] for key in flat if key[1] == "bound"}
    flat = {key: value for key, value in flat.items() if key[1] != "bound"}
    bounded = sorted(key for key in set(view) - set(flat) if key[0] in bounds)
    for key in bounded:
        results.append(f"NOTE {corner}: {' '.join(key)} is {view[key]:.4f} ns in the view, a one-cycle arc; "
                       f"flat it is under a delay bound and not compared")
    view = {key: value for key, value in view.items() if key not in bounded}
    missing = sorted(set(flat) - set(view))
    extra = sorted(set(view) - set(flat))
    for key in missing[:5]:
        results.append(f"FAIL {corner}: {' '.join(key)} timed flat at {flat[key]:.4f} ns but not in the view")
    for key in extra[:5]:
        results.append(f"FAIL {corner}: {' '.join(key)} in the view at {view[key]:.4f} ns but not timed flat")
    if len(missing) > 5 or len(extra) > 5:
        results.append(f"FAIL {corner}: {len(missing)} arcs only flat, {len(extra)} only in the view")
    worst = {}
    for key in sorted(set(view) & set(flat)):
        error = abs(view[key] - flat[key])
        allowed = TOLERANCE * abs(flat[key])
        check = key[1]
        share = error / abs(flat[key]) if flat[key] else (0.0 if error == 0 else float("inf"))
        if error > allowed:
            results.append(f"FAIL {corner} {check}: {key[0]} {key[3]} to {key[2]} is {view[key]:.4f} ns "
                           f"in the view against {flat[key]:.4f} ns flat ({share:.2%})")
        if check not in worst or share > worst[check][0]:
            worst[check] = (share, key)
    for check in ("setup", "hold", "clock_to_output_max", "clock_to_output_min"):
        count = sum(1 for key in set(view) & set(flat) if key[1] == check)
        if check not in worst:
            results.append(f"FAIL {corner} {check}: no arc to compare")
            continue
        share, key = worst[check]
        failed = any(line.startswith(f"FAIL {corner} {check}:") for line in results)
        results.append(f"{'FAIL' if failed else 'PASS'} {corner} {check}: {count} arcs, worst {share:.3%} "
                       f"({key[0]} {key[3]}: {view[key]:.4f} ns against {flat[key]:.4f} ns flat)")
    return results


# lef and def

def lef_macro(text):
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ViewError("lef: no SIZE")
    pins = {}
    for match in re.finditer(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*\n(.*?)^[ \t]*END[ \t]+(\S+)[ \t]*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        if match.group(3) != name:
            raise ViewError(f"lef: pin {name} ends as {match.group(3)}")
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if found:
                shapes.append((layer, tuple(round(float(v), 3) for v in found.groups())))
        pins[name] = {"direction": direction.group(1) if direction else "", "shapes": sorted(shapes)}
    obstructions = {}
    block = re.search(r"^[ \t]*OBS[ \t]*\n(.*?)^[ \t]*END[ \t]*$", text, re.M | re.S)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
                obstructions.setdefault(layer, [])
                continue
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if found:
                obstructions[layer].append(tuple(round(float(v), 3) for v in found.groups()))
            elif line.strip():
                raise ViewError(f"lef: unparsed obstruction line '{line.strip()}'")
    return (round(float(size.group(1)), 3), round(float(size.group(2)), 3)), pins, obstructions


def def_design(text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    nets = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not (units and die and section and nets):
        raise ViewError("def: no UNITS, DIEAREA, PINS or SPECIALNETS")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (float(value) / scale for value in die.groups())
    pins = {}
    for entry in section.group(1).split(";"):
        head = re.search(r"-\s+(\S+)\s+\+\s+NET\s+\S+(.*)", entry, re.S)
        if not head:
            continue
        name, body = head.groups()
        if "+ SPECIAL" in body:
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", body)
        layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", body)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)", body)
        if not (direction and layer and place):
            raise ViewError(f"def: pin {name} without direction, layer or placement")
        if place.group(3) != "N":
            raise ViewError(f"def: pin {name} in orientation {place.group(3)}")
        px, py = float(place.group(1)), float(place.group(2))
        lx0, ly0, lx1, ly1 = (float(layer.group(i)) for i in range(2, 6))
        rect = tuple(round(v / scale, 3) for v in (px + lx0, py + ly0, px + lx1, py + ly1))
        pins[name] = {"direction": direction.group(1), "shapes": [(layer.group(1), rect)]}
    straps = {net: [] for net in SUPPLIES}
    net = None
    for line in nets.group(1).splitlines():
        found = re.match(r"\s*-\s+(\S+)", line)
        if found:
            net = found.group(1)
        found = re.search(r"(?:ROUTED|NEW) " + STRAP_LAYER + r" (\d+) \+ SHAPE STRIPE "
                          r"\( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
        if found and net in straps:
            width = float(found.group(1))
            xa, ya, xb, yb = found.group(2), found.group(3), found.group(4), found.group(5)
            yb = ya if yb == "*" else yb
            if ya != yb:
                continue
            xa, xb, y = float(xa), float(xb), float(ya)
            straps[net].append((STRAP_LAYER, tuple(round(v / scale, 3) for v in
                                                   (xa, y - width / 2, xb, y + width / 2))))
    return (round(x1 - x0, 3), round(y1 - y0, 3)), pins, {net: sorted(s) for net, s in straps.items()}


def covers(rects, width, height):
    return len(rects) == 1 and rects[0] == (0.0, 0.0, width, height)


def compare_abstract(lef_path, def_path):
    results = []
    size, lef_pins, obstructions = lef_macro(read_text(lef_path))
    die, def_pins, straps = def_design(read_text(def_path))
    width, height = die
    results.append(f"{'PASS' if size == die else 'FAIL'} abstract size: {size[0]:g} x {size[1]:g} um "
                   f"against the die's {width:g} x {height:g} um")

    signals = {name: pin for name, pin in lef_pins.items() if name not in SUPPLIES}
    faults = []
    for name in sorted(set(def_pins) | set(signals)):
        if name not in signals:
            faults.append(f"{name} missing from the abstract")
        elif name not in def_pins:
            faults.append(f"{name} not in the layout")
        elif signals[name] != def_pins[name]:
            faults.append(f"{name} {signals[name]['shapes']} {signals[name]['direction']} against "
                          f"{def_pins[name]['shapes']} {def_pins[name]['direction']}")
    south = [name for name, pin in signals.items() if any(rect[1] != 0 for _, rect in pin["shapes"])]
    layers = sorted({layer for pin in signals.values() for layer, _ in pin["shapes"]})
    for fault in faults[:10]:
        results.append(f"FAIL abstract pin: {fault}")
    if south:
        results.append(f"FAIL abstract pin: {len(south)} pins off the south edge, first {south[0]}")
    results.append(f"{'FAIL' if faults or south or not signals else 'PASS'} abstract pins: {len(signals)} signal pins "
                   f"on {', '.join(layers)} against {len(def_pins)} in the layout, {len(faults)} differ")

    for net in sorted(SUPPLIES):
        shapes = lef_pins.get(net, {}).get("shapes", [])
        verdict = "PASS" if shapes and shapes == straps[net] else "FAIL"
        results.append(f"{verdict} abstract supply {net}: {len(shapes)} {STRAP_LAYER} pin shapes against "
                       f"{len(straps[net])} full-width straps in the layout")

    for layer in METAL_LAYERS:
        verdict = "PASS" if covers(obstructions.get(layer, []), width, height) else "FAIL"
        results.append(f"{verdict} abstract obstruction {layer}: {obstructions.get(layer, [])[:2]}")
    strap_rects = sorted(rect for net in SUPPLIES for _, rect in straps[net])
    bands = sorted(obstructions.get(STRAP_LAYER, []))
    pieces = sorted(bands + strap_rects, key=lambda rect: rect[1])
    bottom = 0.0
    tiled = bool(pieces)
    for rect in pieces:
        if rect[0] != 0 or rect[2] != width or abs(rect[1] - bottom) > 1e-3:
            tiled = False
        bottom = rect[3]
    tiled = tiled and abs(bottom - height) <= 1e-3
    results.append(f"{'PASS' if tiled else 'FAIL'} abstract {STRAP_LAYER}: {len(bands)} obstruction bands and "
                   f"{len(strap_rects)} strap pins tile the block without overlap")
    above = [layer for layer in obstructions if layer.startswith("met") and layer not in METAL_LAYERS + [STRAP_LAYER]]
    if above:
        results.append(f"FAIL abstract obstruction: layers above {STRAP_LAYER}: {above}")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--load", type=float, required=True, help="output load of the constraints, pF")
    parser.add_argument("--corner", nargs=3, action="append", metavar=("NAME", "LIBERTY", "FLAT"), default=[])
    arguments = parser.parse_args()
    results = []
    try:
        results.extend(compare_abstract(arguments.lef, arguments.def_path))
    except ViewError as error:
        results.append(f"FAIL abstract: {error}")
    if not arguments.corner:
        results.append("FAIL timing: no corner given")
    for name, liberty, flat in arguments.corner:
        try:
            results.extend(compare_timing(name, read_liberty(liberty, arguments.load), read_flat(flat)))
        except (ViewError, KeyError, ValueError, IndexError) as error:
            results.append(f"FAIL {name}: {error!r}")
    failed = sum(line.startswith("FAIL") for line in results)
    passed = sum(line.startswith("PASS") for line in results)
    print("\n".join(results))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
