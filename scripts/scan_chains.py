#!/usr/bin/env python3
"""Trace the scan chains of a placed netlist and write what the shift simulation expects."""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}.,;=\[\]:]")
MODULE_HEAD = re.compile(r"^\s*(module|primitive)\s+(\w+)")
OUTPUT_DECL = re.compile(r"^\s*output\b(?:\s+(?:reg|wire|logic))?(?:\s*\[[^\]]*\])?\s*([\w\s,]*?)[,;)]*\s*$")

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^(DLL|DHL)")


class NetlistError(Exception):
    pass


def output_pins(model_files):
    """Output pin names of every cell and macro model, by module name."""
    outputs = defaultdict(set)
    for path in model_files:
        module = None
        with open(path) as handle:
            for line in handle:
                head = MODULE_HEAD.match(line)
                if head:
                    module = head.group(2)
                    continue
                decl = OUTPUT_DECL.match(line)
                if module and decl:
                    for name in decl.group(1).split(","):
                        if name.strip():
                            outputs[module].add(name.strip())
    return outputs


class Module:
    """One flat module of the router's netlist: ports, instances and the driver of each net bit."""

    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, width or None)
        self.instances = {}      # instance -> (cell, {pin: [bits, msb first]})
        self.aliases = {}        # net bit -> net bit it is assigned from


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def tokens_of(path):
    with open(path) as handle:
        for line in handle:
            comment = line.find("//")
            if comment >= 0:
                line = line[:comment]
            yield from TOKEN.findall(line)


def read_netlist(path):
    modules = {}
    stream = tokens_of(path)
    statement = []
    module = None
    for token in stream:
        if token == "endmodule":
            module = None
            statement = []
            continue
        statement.append(token)
        if token != ";":
            continue
        if statement[0] == "module":
            module = Module(statement[1])
            modules[module.name] = module
        elif module is not None:
            parse_statement(module, statement)
        statement = []
    return modules


def parse_expression(tokens, position):
    """Bits of one connection expression, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if token == ")":
        return [], position
    if "'" in token:
        size, value = token.split("'")
        radix = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        number = int(value[1:].replace("_", ""), radix)
        bits = [f"1'b{(number >> index) & 1}" for index in range(int(size) - 1, -1, -1)]
        return bits, position + 1
    name = token[1:] if token.startswith("\\") else token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        index = tokens[position + 1]
        if tokens[position + 2] == ":":
            raise NetlistError(f"part select {name}[{index}:...] is not read")
        return [f"{name}[{index}]"], position + 3
    return [name], position


def parse_statement(module, tokens):
    keyword = tokens[0]
    if keyword in ("input", "output", "inout", "wire"):
        width = None
        position = 1
        if tokens[1] == "[":
            width = (int(tokens[2]), int(tokens[4]))
            position = 6
        if keyword != "wire":
            for name in tokens[position:-1]:
                if name != ",":
                    module.ports[name.lstrip("\\")] = (keyword, width)
        return
    if keyword == "assign":
        target, position = parse_expression(tokens, 1)
        source, _ = parse_expression(tokens, position + 1)
        for target_bit, source_bit in zip(target, source):
            module.aliases[target_bit] = source_bit
        return
    cell, instance = tokens[0], tokens[1].lstrip("\\")
    pins = {}
    position = 3
    while position < len(tokens) and tokens[position] == ".":
        pin = tokens[position + 1]
        bits, position = parse_expression(tokens, position + 3)
        pins[pin] = bits
        position += 1
        if tokens[position] == ",":
            position += 1
    module.instances[instance] = (cell, pins)


def drivers_of(module, outputs, blocks):
    drivers = {}
    for instance, (cell, pins) in module.instances.items():
        if cell in blocks:
            driving = {name for name, (direction, _) in blocks[cell].ports.items() if direction == "output"}
        else:
            driving = outputs.get(cell)
            if driving is None:
                raise NetlistError(f"no model gives the pins of {cell} ({instance})")
        for pin, bits in pins.items():
            if pin not in driving:
                continue
            width = len(bits)
            for offset, bit in enumerate(bits):
                index = width - 1 - offset
                drivers[bit] = (instance, cell, pin if width == 1 else f"{pin}[{index}]")
    return drivers


def trace_level(module, outputs, blocks, block_chains, chain_count):
    """Follow each chain back from its scan output, through buffers, inverters, flops and blocks."""
    drivers = drivers_of(module, outputs, blocks)
    scan_flops = {name for name, (cell, pins) in module.instances.items()
                  if SCAN_FLOP.match(cell) and "SI" in pins}
    owner = {}
    chains = []
    errors = []

    def pin_bit(instance, pin, index=None):
        bits = module.instances[instance][1].get(pin)
        if not bits:
            return None
        return bits[len(bits) - 1 - index] if index is not None else bits[0]

    for chain in range(chain_count):
        net = f"scan_out[{chain}]"
        length = 0
        inverted = 0
        latches = 0
        flops = []
        blocks_passed = []
        broken = None
        seen = set()
        while True:
            if net in seen:
                broken = f"loops back to {net}"
                break
            seen.add(net)
            if net in module.aliases:
                net = module.aliases[net]
                continue
            if net.startswith("1'b"):
                broken = f"is tied to {net}"
                break
            driver = drivers.get(net)
            if driver is None:
                port = re.match(r"(\w+)(?:\[(\d+)\])?$", net)
                if port and module.ports.get(port.group(1), ("",))[0] == "input":
                    if net != f"scan_in[{chain}]":
                        broken = f"starts at {net}"
                    break
                broken = f"reaches undriven net {net}"
                break
            instance, cell, pin = driver
            if BUFFER.match(cell) and pin == "Y":
                net = pin_bit(instance, "A")
            elif INVERTER.match(cell) and pin == "Y":
                inverted ^= 1
                net = pin_bit(instance, "A")
            elif LATCH.match(cell) and pin == "Q":
                # Lockup latches pass the bit on within the cycle
                latches += 1
                net = pin_bit(instance, "D")
            elif instance in scan_flops and pin == "QN":
                if instance in owner:
                    broken = f"passes {instance}, which chain {owner[instance]} holds already"
                    break
                owner[instance] = chain
                flops.append(instance)
                length += 1
                inverted ^= 1
                net = pin_bit(instance, "SI")
            elif cell in block_chains and pin.startswith("scan_out["):
                index = int(pin[len("scan_out["):-1])
                block_length, block_inverted = block_chains[cell]["chains"][index]
                length += block_length
                inverted ^= block_inverted
                blocks_passed.append(f"{instance}/{index}")
                net = pin_bit(instance, "scan_in", index)
            else:
                broken = f"is driven by {cell} {instance}/{pin}, which is no scan path"
                break
            if net is None:
                broken = f"ends at an open input of {instance}"
                break
        chains.append({"chain": chain, "length": length, "inverted": inverted, "latches": latches,
                       "flops": flops, "blocks": blocks_passed, "broken": broken})
        if broken:
            errors.append(f"chain {chain} {broken} (after {length} flops from the output)")

    unchained = sorted(scan_flops - owner.keys())
    if len(unchained) > 5:
        errors.append(f"{len(unchained)} scan flops are on no chain, among them {', '.join(unchained[:3])}")
    else:
        errors += [f"scan flop {name} is on no chain" for name in unchained]

    # Chains 4N to 4N+3 pass block N, in the order of the instance names
    block_instances = sorted((name for name, (cell, _) in module.instances.items() if cell in block_chains),
                             key=natural_key)
    for entry in chains:
        chain = entry["chain"]
        expected = []
        if block_instances:
            per_block = len(block_chains[module.instances[block_instances[0]][0]]["chains"])
            if chain < per_block * len(block_instances):
                expected = [f"{block_instances[chain // per_block]}/{chain % per_block}"]
        if not entry["broken"] and entry["blocks"] != expected:
            errors.append(f"chain {chain} passes {entry['blocks'] or 'no block'}, not {expected or 'no block'}")

    block_flops = sum(block_chains[module.instances[name][0]]["flops"] for name in block_instances)
    return chains, len(scan_flops) + block_flops, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block", action="append", default=[],
                        help="NETLIST:MODULE:CHAINS of a hardened block inside the level")
    parser.add_argument("--models", nargs="+", required=True,
                        help="cell and macro models, as Verilog files or lists of them (.f)")
    parser.add_argument("--expect", required=True, help="expectations for the simulation")
    args = parser.parse_args()

    model_files = []
    for path in args.models:
        if path.endswith(".f"):
            with open(path) as handle:
                model_files += [line.strip() for line in handle if line.strip()]
        else:
            model_files.append(path)
    outputs = output_pins(model_files)

    blocks = {}
    block_chains = {}
    errors = []
    for spec in args.block:
        path, name, count = spec.rsplit(":", 2)
        block = read_netlist(path)[name]
        blocks[name] = block
        chains, flops, block_errors = trace_level(block, outputs, {}, {}, int(count))
        block_chains[name] = {"chains": {chain["chain"]: (chain["length"], chain["inverted"]) for chain in chains},
                              "flops": flops}
        errors += [f"{name}: {error}" for error in block_errors]
        for chain in chains:
            print(f"{name} chain {chain['chain']:2d}: {chain['length']:6d} flops, "
                  f"{chain['latches']} lockup latches, {'inverted' if chain['inverted'] else 'true'}")

    level = read_netlist(args.netlist)[args.top]
    chains, flops, level_errors = trace_level(level, outputs, blocks, block_chains, args.chains)
    errors += [f"{args.top}: {error}" for error in level_errors]

    with open(args.expect, "w") as handle:
        handle.write(f"{args.chains} {flops}\n")
        for chain in chains:
            handle.write(f"{chain['chain']} {chain['length']} {chain['inverted']}\n")
    for chain in chains:
        through = f", through {' '.join(chain['blocks'])}" if chain["blocks"] else ""
        print(f"{args.top} chain {chain['chain']:2d}: {chain['length']:6d} flops, "
              f"{chain['latches']} lockup latches, {'inverted' if chain['inverted'] else 'true'}{through}")
    print(f"{args.top}: {flops} scan flops, {sum(c['length'] for c in chains)} on the chains")

    for error in errors:
        print(f"SCAN TRACE ERROR {error}")
    if errors:
        print(f"SCAN TRACE FAIL {len(errors)} errors")
        return 1
    print("SCAN TRACE PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NetlistError as error:
        print(f"SCAN TRACE FAIL {error}")
        sys.exit(1)
