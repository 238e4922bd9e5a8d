#!/usr/bin/env python3
"""Scan chains of a flat netlist, traced from each scan input to its scan output."""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)?\s*\)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx|HB\d)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^INVx\w*_ASAP7_75t_")


def read_netlist(path, top):
    with open(path) as source:
        text = source.read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if start is None:
        sys.exit(f"scan_chains: module {top} not found in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    body = body[body.index(";") + 1:]

    # Count the chains by the width of the scan input port
    declaration = re.search(r"^\s*input\s+\[(\d+):(\d+)\]\s+scan_in\s*;", body, re.M)
    if declaration is None:
        sys.exit(f"scan_chains: no scan_in bus in {top}")
    chain_count = abs(int(declaration.group(1)) - int(declaration.group(2))) + 1

    # Map each net to the pins that read it and each instance to its pins
    loads = defaultdict(list)
    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: (net or "").strip() for pin, net in PIN.findall(connections)}
        instances[name.strip()] = (cell, pins)
        for pin, net in pins.items():
            if net and pin not in ("Y", "QN", "Q", "GCLK"):
                loads[net].append((name.strip(), pin))

    # Follow assigns as buffers
    aliases = defaultdict(list)
    for left, right in re.findall(r"assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]]+)\s*;", body):
        aliases[right.strip()].append(left.strip())
    return instances, loads, aliases, chain_count


def next_stops(net, instances, loads, aliases, outputs):
    """Scan inputs and scan outputs reached from a net through buffers and inverters, with parity."""
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in outputs:
            stops.append(("port", current, parity))
        for alias in aliases.get(current, []):
            pending.append((alias, parity))
        for name, pin in loads.get(current, []):
            cell, pins = instances[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                stops.append(("flop", name, parity))
            elif BUFFER.match(cell):
                pending.append((pins.get("Y", ""), parity))
            elif INVERTER.match(cell):
                pending.append((pins.get("Y", ""), parity ^ 1))
    return stops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="kodiak_eca")
    parser.add_argument("--table", required=True, help="hex table for the testbench")
    parser.add_argument("--max-length", type=int, default=500)
    args = parser.parse_args()

    instances, loads, aliases, chain_count = read_netlist(args.netlist, args.top)
    flop_count = sum(1 for cell, _ in instances.values() if SCAN_FLOP.match(cell))
    outputs = {f"scan_out[{chain}]" for chain in range(chain_count)}
    print(f"scan_chains: {len(instances)} cells, {flop_count} scan flops, {chain_count} scan inputs")

    # Walk each chain, counting flops and inversions
    chains = []
    failures = 0
    visited = set()
    for chain in range(chain_count):
        net = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        end = None
        while end is None:
            stops = next_stops(net, instances, loads, aliases, outputs)
            if len(stops) != 1:
                print(f"scan_chains: chain {chain} forks or stops after {length} flops at {net}: {stops[:4]}")
                break
            kind, name, parity = stops[0]
            inversions += parity
            if kind == "port":
                end = name
                break
            if name in visited:
                print(f"scan_chains: chain {chain} meets {name} a second time")
                break
            visited.add(name)
            length += 1
            inversions += 1
            net = instances[name][1].get("QN", "")
        if end != f"scan_out[{chain}]":
            failures += 1
            continue
        if length > args.max_length:
            print(f"scan_chains: chain {chain} holds {length} flops, over {args.max_length}")
            failures += 1
        chains.append((length, inversions % 2))
        print(f"scan_chains: chain {chain:2d} {length:4d} flops, {'inverting' if inversions % 2 else 'true'}")

    if len(visited) != flop_count:
        print(f"scan_chains: {flop_count - len(visited)} scan flops are on no chain")
        failures += 1
    if failures or chain_count == 0:
        sys.exit(f"scan_chains: FAIL, {failures} faults")

    # Table: chain count, then length and polarity of each chain
    with open(args.table, "w") as table:
        table.write(f"{chain_count:x}\n")
        for length, inverting in chains:
            table.write(f"{length:x}\n{inverting:x}\n")
    print(f"scan_chains: {chain_count} chains, {len(visited)} flops, longest {max(length for length, _ in chains)}")


if __name__ == "__main__":
    main()
