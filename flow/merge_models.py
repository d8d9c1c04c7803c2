#!/usr/bin/env python3
"""Merge a level's functional and shift-mode timing models into one Liberty view.

The functional model is kept whole. From the shift model come the scan_clk
pin (its pulse width, period and clock tree path arcs) and, for every other
pin, the arcs related to scan_clk. The shift model's table templates are
renamed so that the two sets can stand in one library.
"""

import argparse
import re
import sys

SCAN_CLOCK = "scan_clk"
WRITER_NOTE = re.compile(r"\s*/\*\s*generated-by:.*\*/\s*$")


def blocks(lines, opener):
    """Start and end line of each group whose first line matches opener, by name."""
    found = {}
    stack = []
    for number, line in enumerate(lines):
        match = opener.match(line)
        if match:
            stack.append((match.group(1), number, len(stack)))
        depth_change = line.count("{") - line.count("}")
        if match and depth_change <= 0:
            raise ValueError(f"line {number + 1}: group opens and closes on one line")
        for _ in range(depth_change - (1 if match else 0)):
            stack.append((None, number, len(stack)))
        for _ in range(-depth_change):
            if not stack:
                raise ValueError(f"line {number + 1}: unbalanced braces")
            name, start, _depth = stack.pop()
            if name is not None:
                if name in found:
                    raise ValueError(f"line {start + 1}: {name} appears twice")
                found[name] = (start, number)
    if stack:
        raise ValueError("unbalanced braces at the end of the file")
    return found


def timing_groups(lines, start, end):
    """The timing() groups directly inside lines[start..end], each as (first, last)."""
    groups = []
    number = start + 1
    while number < end:
        if lines[number].strip() == "timing() {":
            depth = 0
            first = number
            while True:
                depth += lines[number].count("{") - lines[number].count("}")
                if depth == 0:
                    break
                number += 1
            groups.append((first, number))
        number += 1
    return groups


def related_pin(lines, first, last):
    for line in lines[first:last + 1]:
        match = re.match(r'\s*related_pin\s*:\s*"([^"]+)"\s*;', line)
        if match:
            return match.group(1)
    return None


def merge(functional, shift):
    pin_opener = re.compile(r'\s*pin\("([^"]+)"\)\s*\{\s*$')
    template_opener = re.compile(r"\s*lu_table_template\((\w+)\)\s*\{\s*$")

    shift = [re.sub(r"\btemplate_(\d+)\b", r"shift_template_\1", line) for line in shift]
    functional_pins = blocks(functional, pin_opener)
    shift_pins = blocks(shift, pin_opener)
    if SCAN_CLOCK not in shift_pins or SCAN_CLOCK not in functional_pins:
        raise ValueError(f"both models must have the pin {SCAN_CLOCK}")
    if set(functional_pins) != set(shift_pins):
        missing = sorted(set(functional_pins) ^ set(shift_pins))
        raise ValueError(f"the models have different pins: {', '.join(missing[:5])}")
    scan_start, scan_end = shift_pins[SCAN_CLOCK]
    if not any('max_clock_tree_path' in line for line in shift[scan_start:scan_end + 1]):
        raise ValueError(f"the shift model gives {SCAN_CLOCK} no clock tree path")

    # What each functional pin gets, keyed by the line that closes it
    replace = {}
    append = {}
    added = 0
    for name, (start, end) in shift_pins.items():
        if name == SCAN_CLOCK:
            replace[functional_pins[name]] = shift[start:end + 1]
            continue
        extra = []
        for first, last in timing_groups(shift, start, end):
            if related_pin(shift, first, last) == SCAN_CLOCK:
                extra.extend(shift[first:last + 1])
                added += 1
        if extra:
            append[functional_pins[name][1]] = extra

    templates = blocks(shift, template_opener)
    template_lines = []
    for start, end in sorted(templates.values()):
        template_lines.extend(shift[start:end + 1])
    functional_templates = blocks(functional, template_opener)
    if not functional_templates:
        raise ValueError("the functional model has no table template")
    after_templates = max(end for _start, end in functional_templates.values())

    merged = []
    skip_until = -1
    replaced_starts = {start: (end, lines) for (start, end), lines in replace.items()}
    for number, line in enumerate(functional):
        if number <= skip_until:
            continue
        if number in replaced_starts:
            end, lines = replaced_starts[number]
            merged.extend(lines)
            skip_until = end
            continue
        if number in append:
            merged.extend(append[number])
        merged.append(line)
        if number == after_templates:
            merged.extend(template_lines)
    return merged, added


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("functional")
    parser.add_argument("shift")
    parser.add_argument("output")
    args = parser.parse_args()
    # The writer's own first comment names the program and its build, which
    # would differ between machines; the view says instead what made it.
    with open(args.functional) as handle:
        functional = [line for line in handle.read().splitlines() if not WRITER_NOTE.match(line)]
    with open(args.shift) as handle:
        shift = [line for line in handle.read().splitlines() if not WRITER_NOTE.match(line)]
    try:
        merged, added = merge(functional, shift)
    except ValueError as error:
        sys.exit(f"merge_models: {error}")
    with open(args.output, "w") as handle:
        handle.write(f"/* Hand-off view, generated by flow/merge_models.py (make views-slice, views-top) from\n"
                     f"   {args.functional} and {args.shift}, the functional and shift-mode\n"
                     f"   models that flow/timing_model.tcl writes from the routed layout. Regenerate it; never edit it. */\n")
        handle.write("\n".join(merged) + "\n")
    print(f"merge_models: {args.output}: {added} arcs against {SCAN_CLOCK} added to the functional model")


if __name__ == "__main__":
    main()
