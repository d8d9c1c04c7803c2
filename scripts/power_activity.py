#!/usr/bin/env python3
"""Activity of a design in a simulation window, for the power check.

Reads a SAIF file written from RTL simulation with the window's start given,
and writes two files: a SAIF of the nets at the scope's own level, ports
among them, whose duration and low times are cut to the window, and a Tcl
list of each register's activity at its netlist flop, found through the
synthesis register records. A record covers the scope's own registers, or
those of one instance below it (INSTANCE=RECORD), such as each slice of the
top, and the flops of an instance are named with its path.
"""

import argparse
import re
import sys

NET_LINE = re.compile(r"^\((\S+)((?:\s+\((?:T0|T1|TZ|TX|TB|TC|IG)\s+\d+\))+)\)$")
FIELD = re.compile(r"\((T0|T1|TZ|TX|TB|TC|IG)\s+(\d+)\)")
HEADER = re.compile(r"^\((SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)\b.*\)$")
TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


class SaifError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_saif(path, scope):
    """Returns (timescale in s, duration in units, {hierarchical name below scope: fields})."""
    timescale = None
    duration = None
    stack = []
    nets = {}
    in_net = []
    with open(path) as saif:
        for number, raw in enumerate(saif, 1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            if line == "(SAIFILE":
                stack.append(("file", None))
            elif line.startswith("(TIMESCALE"):
                found = re.match(r"^\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)$", line)
                if not found:
                    raise SaifError(f"{path}:{number}: unread timescale: {line}")
                timescale = int(found.group(1)) * TIME_UNITS[found.group(2)]
            elif line.startswith("(DURATION"):
                found = re.match(r"^\(DURATION\s+(\d+)\)$", line)
                if not found:
                    raise SaifError(f"{path}:{number}: unread duration: {line}")
                duration = int(found.group(1))
            elif HEADER.match(line):
                pass
            elif line.startswith("(INSTANCE"):
                parts = line.split()
                if len(parts) != 2:
                    raise SaifError(f"{path}:{number}: unread instance: {line}")
                stack.append(("instance", unescape(parts[1])))
            elif line == "(NET":
                stack.append(("net", None))
            elif line == ")":
                if not stack:
                    raise SaifError(f"{path}:{number}: unbalanced parenthesis")
                stack.pop()
            else:
                found = NET_LINE.match(line)
                if not found or not stack or stack[-1][0] != "net":
                    raise SaifError(f"{path}:{number}: unread line: {line[:120]}")
                path_names = [name for kind, name in stack if kind == "instance"]
                if path_names[:len(scope)] == scope:
                    fields = {key: int(value) for key, value in FIELD.findall(found.group(2))}
                    name = ".".join(path_names[len(scope):] + [unescape(found.group(1))])
                    nets[name] = fields
    if stack:
        raise SaifError(f"{path}: {len(stack)} parentheses left open")
    if timescale is None or duration is None:
        raise SaifError(f"{path}: no TIMESCALE or DURATION")
    return timescale, duration, nets


def cut_to_window(fields, start, window):
    """The simulator counts the time before the window as low time.

    It also counts a net that is high when the window opens as one toggle,
    which overstates each such net by one toggle a window (1 in about 2,100
    core cycles for a 2 us window). That makes a quiet run look slightly
    busier, never quieter.
    """
    cut = dict(fields)
    cut["T0"] = fields.get("T0", 0) - start
    total = cut["T0"] + cut.get("T1", 0) + cut.get("TZ", 0) + cut.get("TX", 0)
    if cut["T0"] < 0 or total != window:
        raise SaifError(f"times {fields} do not cover a window of {window} units from {start}")
    return cut


def saif_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_record(path, prefix, cut, window, timescale):
    """Returns (kept, [(instance, pin, per_second, duty)], [sources not simulated]) of one register record."""
    kept = 0
    mapped = []
    missing = []
    with open(path) as record:
        for line in record:
            if line.startswith("#") or not line.strip():
                continue
            columns = line.rstrip("\n").split("\t")
            if len(columns) < 5:
                raise SaifError(f"{path}: unread register record line: {line.strip()}")
            source, fate, instance, pin, polarity = columns[:5]
            if fate != "kept":
                continue
            kept += 1
            fields = cut.get(prefix + source)
            if fields is None:
                missing.append(source)
                continue
            duty = fields.get("T1", 0) / window
            if polarity == "inverted":
                duty = 1.0 - duty
            per_second = fields.get("TC", 0) / (window * timescale)
            mapped.append((instance, pin, per_second, duty))
    return kept, mapped, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the design, such as tb/dut")
    parser.add_argument("--start-ns", type=float, required=True)
    parser.add_argument("--window-ns", type=float, required=True)
    parser.add_argument("--registers", required=True, action="append",
                        help="synthesis register record (TSV) of the scope, or INSTANCE=RECORD of an instance below it")
    parser.add_argument("--window-saif", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    blocks = []
    for entry in args.registers:
        instance, _, record = entry.rpartition("=")
        blocks.append((instance, record))

    scope = args.scope.split("/")
    try:
        timescale, duration, nets = read_saif(args.saif, scope)
        start = round(args.start_ns * 1e-9 / timescale)
        window = round(args.window_ns * 1e-9 / timescale)
        if duration != start + window:
            raise SaifError(f"duration {duration} is not the window's end {start + window}")
        if not nets:
            raise SaifError(f"no net under {args.scope}")
        cut = {name: cut_to_window(fields, start, window) for name, fields in nets.items()}
        records = []
        for instance, record in blocks:
            prefix = instance.replace("/", ".") + "." if instance else ""
            records.append((instance, record) + read_record(record, prefix, cut, window, timescale))
    except (OSError, SaifError) as error:
        print(f"FAIL power_activity: {error}")
        return 1

    # The nets at the scope's own level, which hold its ports
    ports = {name: fields for name, fields in cut.items() if "." not in name}
    with open(args.window_saif, "w") as out:
        out.write(f"(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n")
        out.write(f"(TIMESCALE {round(timescale * 1e12)} ps)\n(DURATION {window})\n")
        for level in scope:
            out.write(f"(INSTANCE {saif_name(level)}\n")
        out.write("(NET\n")
        for name, fields in sorted(ports.items()):
            times = " ".join(f"({key} {value})" for key, value in fields.items())
            out.write(f"({saif_name(name)} {times})\n")
        out.write(")\n" + ")\n" * len(scope) + ")\n")

    # Registers: block, flop instance, output pin, toggle rate and duty
    with open(args.tcl, "w") as out:
        out.write(f"# Register activity from {args.saif}, {args.window_ns} ns from {args.start_ns} ns\n")
        out.write(f"set activity_window_ns {args.window_ns}\n")
        out.write("set activity_blocks {\n")
        for instance, record, kept, mapped, missing in records:
            out.write(f"    {{{{{instance}}} {{{record}}} {kept} {len(mapped)}}}\n")
        out.write("}\n")
        out.write("set activity_registers {\n")
        for instance, record, kept, mapped, missing in records:
            for flop, pin, per_second, duty in mapped:
                out.write(f"    {{{{{instance}}} {{{flop}}} {pin} {per_second:.6g} {duty:.6f}}}\n")
        out.write("}\n")

    print(f"{args.saif}: {len(nets)} nets under {args.scope}, {len(ports)} of them at its own level")
    failed = False
    for instance, record, kept, mapped, missing in records:
        name = instance or args.scope
        print(f"{name} ({record}): registers kept by synthesis: {kept}, found in the simulation: {len(mapped)}, not found: {len(missing)}")
        for source in missing[:5]:
            print(f"  not found: {source}")
        if not mapped:
            print(f"FAIL power_activity: no register of {record} is in the simulation under {name}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
