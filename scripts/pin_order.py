#!/usr/bin/env python3
"""Pin order of a routed level by edge, and its check against the interface specification."""

import argparse
import os
import re
import sys
from collections import defaultdict

EDGES = ("north", "east", "south", "west")
LANES = range(8)
SCRIPT = "scripts/pin_order.py"


class InputError(Exception):
    pass


# Routed DEF

def def_statements(path):
    """Yield the statements of the DEF's PINS section as token lists, with the die and units first."""
    design = units = die = None
    in_pins = False
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            if not in_pins:
                words = text.split()
                if words[0] == "DESIGN" and len(words) > 1:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(value) for value in re.findall(r"-?\d+", text)]
                    xs, ys = points[0::2], points[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "PINS":
                    if design is None or units is None or die is None:
                        raise InputError(f"{path}:{number}: PINS before DESIGN, UNITS or DIEAREA")
                    yield ("header", design, units, die)
                    in_pins = True
                continue
            if text.startswith("END PINS"):
                if statement:
                    raise InputError(f"{path}:{number}: pin statement without its ';'")
                return
            for token in text.replace("(", " ( ").replace(")", " ) ").split():
                if token == ";":
                    yield ("pin", number, statement)
                    statement = []
                elif token.endswith(";"):
                    statement.append(token[:-1])
                    yield ("pin", number, statement)
                    statement = []
                else:
                    statement.append(token)
    raise InputError(f"{path}: no complete PINS section")


def transform(rect, origin, orient):
    (x0, y0, x1, y1), (ox, oy) = rect, origin
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    if orient not in turn:
        raise InputError(f"orientation {orient}")
    corners = [turn[orient](x, y) for x, y in ((x0, y0), (x1, y1))]
    xs = [ox + x for x, _ in corners]
    ys = [oy + y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def parse_pin(tokens, number):
    """Name, use and placed shapes (layer, rect in DEF units) of one pin statement."""
    if len(tokens) < 2 or tokens[0] != "-":
        raise InputError(f"line {number}: unparsed pin statement {' '.join(tokens[:6])}")
    name = tokens[1].replace("\\", "")
    use = "SIGNAL"
    ports = []
    shapes = []
    place = None
    index = 2

    def numbers(count):
        nonlocal index
        values = []
        while len(values) < count:
            token = tokens[index]
            index += 1
            if token in "()":
                continue
            values.append(int(token))
        while index < len(tokens) and tokens[index] == ")":
            index += 1
        return values

    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token in ("+", "(", ")"):
            continue
        if token == "USE":
            use = tokens[index]
            index += 1
        elif token == "PORT":
            if shapes or place:
                ports.append((shapes, place))
            shapes, place = [], None
        elif token == "LAYER":
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            shapes.append((layer, tuple(numbers(4))))
        elif token in ("PLACED", "FIXED", "COVER"):
            x, y = numbers(2)
            place = ((x, y), tokens[index])
            index += 1
        elif token in ("NET", "DIRECTION"):
            index += 1
        elif token == "SPECIAL":
            continue
        elif token in ("POLYGON", "VIA"):
            raise InputError(f"line {number}: {name} has a {token} shape, which this script does not read")
        else:
            raise InputError(f"line {number}: {name}: unparsed '{token}'")
    ports.append((shapes, place))

    placed = []
    for shapes, place in ports:
        if shapes and place is None:
            raise InputError(f"line {number}: {name} has a shape but no placement")
        for layer, rect in shapes:
            placed.append((layer, transform(rect, *place)))
    return name, use, placed


def edge_of(rect, die):
    found = []
    if rect[3] >= die[3]:
        found.append("north")
    if rect[2] >= die[2]:
        found.append("east")
    if rect[1] <= die[1]:
        found.append("south")
    if rect[0] <= die[0]:
        found.append("west")
    return "/".join(found) if found else "inside"


def write_pins(def_path, level, out_path):
    rows = []
    units = die = None
    for kind, *rest in def_statements(def_path):
        if kind == "header":
            design, units, die = rest
            if design != level:
                raise InputError(f"{def_path} holds {design}, not {level}")
            continue
        number, tokens = rest
        name, use, shapes = parse_pin(tokens, number)
        if use in ("POWER", "GROUND"):
            continue
        if not shapes:
            rows.append(("unplaced", 0.0, "-", name))
        for layer, rect in shapes:
            edge = edge_of(rect, die)
            along = (rect[1] + rect[3]) / 2 - die[1] if edge in ("east", "west") else (rect[0] + rect[2]) / 2 - die[0]
            rows.append((edge, along / units, layer, name))

    rank = {edge: position for position, edge in enumerate(EDGES)}
    rows.sort(key=lambda row: (rank.get(row[0], len(EDGES)), row[0], row[1], row[3]))
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    os.makedirs(os.path.dirname(out_path) or ".", exist_ok=True)
    with open(out_path, "w") as out:
        out.write(f"# Generated by {SCRIPT} from {def_path}; regenerate it from the final layout, never edit it\n")
        out.write("# Level in R0. Positions are pin centres in um, from the west end of the north and south\n")
        out.write("# edges and from the south end of the east and west edges. Supply pins are left out.\n")
        out.write(f"level {level}\n")
        out.write(f"die {width:.3f} {height:.3f}\n")
        for edge, along, layer, name in rows:
            out.write(f"{edge:<8} {along:9.3f}  {layer:<4} {name}\n")
    counts = defaultdict(int)
    for row in rows:
        counts[row[0]] += 1
    print(f"{out_path}: " + ", ".join(f"{counts[edge]} {edge}" for edge in sorted(counts, key=lambda e: rank.get(e, 9))))


# Interface specification

def spec_ports(spec_path, level):
    """Port bits of a level and their edges, from the port table of its section."""
    title = {"b2c_top": "Top ports", "b2c_slice": "Slice ports"}.get(level)
    if title is None:
        raise InputError(f"no port table is known for level {level}")
    with open(spec_path) as handle:
        lines = handle.read().splitlines()
    try:
        start = next(i for i, line in enumerate(lines[:-1]) if line == title and set(lines[i + 1]) == {"-"})
    except StopIteration:
        raise InputError(f"{spec_path} has no section {title}")
    borders = [i for i in range(start + 2, len(lines))
               if lines[i].startswith("=") and set(lines[i]) <= {"=", " "}]
    if len(borders) < 3:
        raise InputError(f"{spec_path}: no port table under {title}")
    columns = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[borders[0]])]
    header = [lines[borders[0] + 1][a:b if k + 1 < len(columns) else None].strip()
              for k, (a, b) in enumerate(columns)]
    if header[:3] != ["Port", "Dir", "Edge"]:
        raise InputError(f"{spec_path}: the table under {title} has columns {header}, not Port, Dir, Edge")

    ports = {}
    for number in range(borders[1] + 1, borders[2]):
        line = lines[number]
        port = line[columns[0][0]:columns[0][1]].strip()
        edge = line[columns[2][0]:columns[2][1]].strip()
        if not port:
            continue
        found = re.fullmatch(r"``([A-Za-z_N]+[A-Za-z0-9_N]*)(?:\[(\d+):(\d+)\])?``", port)
        if not found or edge not in EDGES:
            raise InputError(f"{spec_path}:{number + 1}: unparsed port row '{line.strip()}'")
        base, high, low = found.groups()
        names = [base.replace("N", str(lane)) for lane in LANES] if "N" in base else [base]
        for name in names:
            if high is None:
                ports[name] = edge
            else:
                for bit in range(int(low), int(high) + 1):
                    ports[f"{name}[{bit}]"] = edge
    return ports


# Pin file

def read_pins(path):
    level = die = None
    pins = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith(f"# Generated by {SCRIPT} "):
        raise InputError(f"{path} does not begin with the line of {SCRIPT}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "level" and len(words) == 2:
            level = words[1]
        elif words[0] == "die" and len(words) == 3:
            die = (float(words[1]), float(words[2]))
        elif len(words) == 4 and re.fullmatch(r"-?\d+(\.\d+)?", words[1]):
            pins.append((words[0], float(words[1]), words[2], words[3]))
        else:
            raise InputError(f"{path}:{number}: unparsed line '{line}'")
    if level is None or die is None:
        raise InputError(f"{path} gives no level or no die")
    return level, die, pins


def layer_number(name):
    found = re.fullmatch(r"M(\d+)", name)
    return int(found.group(1)) if found else None


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def __call__(self, ok, name, detail):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def some(items):
    items = list(items)
    shown = ", ".join(items[:5])
    return shown + (f" and {len(items) - 5} more" if len(items) > 5 else "")


def span(pins, edge, pattern):
    positions = [along for side, along, _, name in pins if side == edge and re.fullmatch(pattern, name)]
    return (min(positions), max(positions)) if positions else None


def check_order(report, pins, edge, name, patterns, what):
    """Groups of pins in the order given, from the edge's west end, none overlapping the next."""
    spans = [(label, span(pins, edge, pattern)) for label, pattern in patterns]
    missing = [label for label, found in spans if found is None]
    faults = []
    for (left, left_span), (right, right_span) in zip(spans, spans[1:]):
        if left_span and right_span and left_span[1] >= right_span[0]:
            faults.append(f"{left} reaches {left_span[1]:.3f} um, {right} starts at {right_span[0]:.3f} um")
    if missing:
        report(False, name, f"no {edge} pins for {some(missing)}")
    else:
        report(not faults, name, f"out of order on the {edge} edge: {some(faults)}" if faults else what)


def check_pins(path, level, spec_path, bottom_layer, top_layer):
    file_level, (width, height), pins = read_pins(path)
    if file_level != level:
        raise InputError(f"{path} is the pin file of {file_level}, not of {level}")
    planned = spec_ports(spec_path, level)
    low, high = layer_number(bottom_layer), layer_number(top_layer)
    if low is None or high is None:
        raise InputError(f"routing layers {bottom_layer} to {top_layer} are not metal layers")
    report = Report()

    names = [name for _, _, _, name in pins]
    seen = defaultdict(int)
    for name in names:
        seen[name] += 1
    missing = sorted(set(planned) - set(seen))
    unplanned = sorted(set(seen) - set(planned))
    repeated = sorted(name for name, count in seen.items() if count > 1)
    report(not missing, "pins_present", f"no pin for {len(missing)} port bits of the specification: {some(missing)}"
           if missing else f"all {len(planned)} port bits of the specification have a pin")
    report(not unplanned, "pins_specified", f"pins that are no port of the specification ({len(unplanned)}): {some(unplanned)}"
           if unplanned else "every pin is a port of the specification")
    report(not repeated, "pins_unique", f"ports with more than one pin ({len(repeated)}): {some(repeated)}"
           if repeated else "every port has one pin")

    wrong_edge = [f"{name} ({edge}, specified {planned[name]})" for edge, _, _, name in pins
                  if name in planned and edge != planned[name]]
    report(not wrong_edge, "pin_edges", f"pins off their edge ({len(wrong_edge)}): {some(wrong_edge)}"
           if wrong_edge else "every pin is on the edge that the specification gives")

    lengths = {"north": width, "south": width, "east": height, "west": height}
    outside = [f"{name} at {along:.3f} um" for edge, along, _, name in pins
               if edge in lengths and not 0 <= along <= lengths[edge]]
    wrong_layer = [f"{name} ({layer})" for _, _, layer, name in pins
                   if layer_number(layer) is None or not low <= layer_number(layer) <= high]
    report(not wrong_layer, "pin_layers", f"pins outside {bottom_layer} to {top_layer} ({len(wrong_layer)}): {some(wrong_layer)}"
           if wrong_layer else f"every pin is on a layer from {bottom_layer} to {top_layer}")
    places = defaultdict(list)
    for edge, along, layer, name in pins:
        places[(edge, layer, round(along, 3))].append(name)
    stacked = [" and ".join(group) for group in places.values() if len(group) > 1]
    faults = ([f"beyond their edge ({len(outside)}): {some(outside)}"] if outside else []) + \
        ([f"sharing a place ({len(stacked)}): {some(stacked)}"] if stacked else [])
    report(not faults, "pin_places", "pins " + "; pins ".join(faults) if faults
           else "every pin lies on its edge's length, each at a place of its own")

    if level == "b2c_top":
        check_order(report, pins, "south", "lane_order",
                    [(f"lane {lane}", rf"lane_clk{lane}|lane{lane}_\w+(\[\d+\])?") for lane in LANES],
                    "lanes 0 to 7 follow each other from west to east on the south edge")
        check_order(report, pins, "north", "cpri_order",
                    [(f"cpri {lane}", rf"cpri{lane}_\w+(\[\d+\])?") for lane in LANES],
                    "CPRI outputs 0 to 7 follow each other from west to east on the north edge")
        check_order(report, pins, "south", "core_clk_centre",
                    [("lane 3", r"lane_clk3|lane3_\w+(\[\d+\])?"), ("core_clk", "core_clk"),
                     ("lane 4", r"lane_clk4|lane4_\w+(\[\d+\])?")],
                    "core_clk lies between lanes 3 and 4, at the middle of the south edge")
        check_order(report, pins, "north", "cpri_clk_centre",
                    [("cpri 3", r"cpri3_\w+(\[\d+\])?"), ("cpri_clk", "cpri_clk"), ("cpri 4", r"cpri4_\w+(\[\d+\])?")],
                    "cpri_clk lies between CPRI outputs 3 and 4, at the middle of the north edge")

    print(f"pin order check of {level}: {report.passed} passed, {report.failed} failed")
    return report.failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the pin file of a routed DEF")
    write.add_argument("--def", dest="def_path", required=True)
    write.add_argument("--level", required=True)
    write.add_argument("--out", required=True)
    check = commands.add_parser("check", help="hold a pin file to the interface specification")
    check.add_argument("--level", required=True)
    check.add_argument("--spec", required=True, help="the interface specification")
    check.add_argument("--layers", nargs=2, required=True, metavar=("BOTTOM", "TOP"))
    check.add_argument("pins")
    args = parser.parse_args()

    try:
        if args.command == "write":
            write_pins(args.def_path, args.level, args.out)
            return 0
        return 0 if check_pins(args.pins, args.level, args.spec, *args.layers) else 1
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"FAIL input: {error}")
        if args.command == "check":
            print(f"pin order check of {args.level}: 0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
