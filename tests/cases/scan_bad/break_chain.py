#!/usr/bin/env python3
"""Write a copy of a placed slice netlist with one scan connection moved."""

import argparse
import pathlib
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "scripts"))
import scan_chains  # noqa: E402


def instance_span(lines, name):
    """First and last line of an instance statement."""
    head = re.compile(r"^\s*\S+\s+\\?" + re.escape(name) + r"\s+\(")
    for first, line in enumerate(lines):
        if head.match(line):
            last = first
            while not lines[last].rstrip().endswith(");"):
                last += 1
            return first, last
    raise SystemExit(f"instance {name} not found")


def pin_text(lines, name, pin):
    first, last = instance_span(lines, name)
    text = "".join(lines[first:last + 1])
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text)
    if not match:
        raise SystemExit(f"{name} has no pin {pin}")
    return match.group(1)


def set_pin(lines, name, pin, connection):
    first, last = instance_span(lines, name)
    pattern = re.compile(r"(\." + pin + r"\()([^()]*)(\))")
    for index in range(first, last + 1):
        if pattern.search(lines[index]):
            lines[index] = pattern.sub(lambda match: match.group(1) + connection + match.group(3), lines[index])
            return
    raise SystemExit(f"{name} has no pin {pin}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--fault", choices=["bypass", "cross", "enable"], required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    model_files = []
    for path in args.models:
        if path.endswith(".f"):
            model_files += [line.strip() for line in open(path) if line.strip()]
        else:
            model_files.append(path)
    module = scan_chains.read_netlist(args.netlist)["b2c_slice"]
    chains, _, errors = scan_chains.trace_level(module, scan_chains.output_pins(model_files), {}, {}, 4)
    if errors:
        raise SystemExit(f"the netlist is broken already: {errors[0]}")
    lines = pathlib.Path(args.netlist).read_text().splitlines(keepends=True)

    # Flops are listed from the scan output back to the input
    if args.fault == "bypass":
        flops = chains[2]["flops"]
        middle = len(flops) // 2
        target, skipped = flops[middle], flops[middle + 1]
        set_pin(lines, target, "SI", pin_text(lines, skipped, "SI"))
        print(f"chain 2: SI of {target} moved to the scan input of {skipped}, which drops out")
    elif args.fault == "cross":
        target = chains[1]["flops"][len(chains[1]["flops"]) // 2]
        source = chains[3]["flops"][len(chains[3]["flops"]) // 2]
        set_pin(lines, target, "SI", pin_text(lines, source, "QN"))
        print(f"chain 1: SI of {target} moved to QN of {source} in chain 3")
    else:
        target = chains[0]["flops"][len(chains[0]["flops"]) // 2]
        ties = [name for name, (cell, _) in module.instances.items() if cell.startswith("TIELO")]
        if not ties:
            raise SystemExit("no tie-low cell in the netlist")
        set_pin(lines, target, "SE", pin_text(lines, ties[0], "L"))
        print(f"chain 0: SE of {target} moved to the tie-low output of {ties[0]}")

    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text("".join(lines))


if __name__ == "__main__":
    main()
