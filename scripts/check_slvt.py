#!/usr/bin/env python3
"""SLVT share of the standard cells of one level or of the whole design, from netlists or DEFs."""

import argparse
import gzip
import re
import sys
from collections import Counter

LIMIT_PCT = 28.0

CELL = re.compile(r"^\w+_ASAP7_75t_([A-Z]+)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def verilog_masters(path):
    masters = []
    modules = 0
    with open_text(path) as netlist:
        for line in netlist:
            if line.lstrip().startswith("module "):
                modules += 1
            found = VERILOG_INSTANCE.match(line)
            if found and found.group(1) not in VERILOG_KEYWORDS:
                masters.append(found.group(1))
    if modules != 1:
        raise ValueError(f"{path} holds {modules} modules; a flat netlist of one level is expected")
    return masters


def def_masters(path):
    masters = []
    expected = None
    inside = False
    with open_text(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                expected = int(line.split()[1])
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                found = DEF_COMPONENT.match(line)
                if found:
                    masters.append(found.group(2))
    if expected is None:
        raise ValueError(f"{path} has no COMPONENTS section")
    if expected != len(masters):
        raise ValueError(f"{path} declares {expected} components, {len(masters)} were read")
    return masters


def count(path):
    """Returns the Vt flavours of the standard cells, and the numbers left out."""
    name = path.removesuffix(".gz")
    masters = def_masters(path) if name.endswith(".def") else verilog_masters(path)
    flavours = Counter()
    physical = 0
    others = 0
    for master in masters:
        found = CELL.match(master)
        if not found:
            others += 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            flavours[found.group(1)] += 1
    return flavours, physical, others


def share(flavours):
    cells = sum(flavours.values())
    return 100.0 * flavours["SL"] / cells if cells else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layouts", nargs="+",
                        help="final netlist (.v) or DEF (.def) of each level, optionally gzipped, "
                             "with :N for a level placed N times")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    total = Counter()
    for layout in args.layouts:
        path, _, copies = layout.partition(":")
        try:
            copies = int(copies) if copies else 1
            flavours, physical, others = count(path)
        except (OSError, ValueError) as error:
            print(f"FAIL slvt_share: {error}")
            return 1
        cells = sum(flavours.values())
        if cells == 0:
            print(f"FAIL slvt_share: no standard cell in {path}")
            return 1
        print(f"{path}: {cells} standard cells, {share(flavours):.1f}% SLVT, placed {copies} times "
              f"({physical} fill, decap and tap cells and {others} macros and blocks left out)")
        for flavour, number in sorted(flavours.items()):
            print(f"  {flavour:5s} {number:8d}  {100.0 * number / cells:5.1f}%")
        for flavour, number in flavours.items():
            total[flavour] += copies * number

    cells = sum(total.values())
    verdict = "PASS" if share(total) <= args.limit else "FAIL"
    print(f"{verdict} slvt_share: {total['SL']} of {cells} standard cells are SLVT, "
          f"{share(total):.1f}% against at most {args.limit:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
