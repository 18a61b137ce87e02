#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_chains.py  Traces scan chains through a gate-level netlist
# -----------------------------------------------------------------------------

import argparse
import re
import sys

CHAINS = 8
SCAN_CELL = re.compile(r"^sg13g2_sdf")
# Buffers, inverters and delay cells that repair may put on a scan path
PASS_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate|dlyb)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    sinks = {}
    flops = {}
    passes = {}
    aliases = {}
    with open(path) as handle:
        body = handle.read()
    for statement in body.split(";"):
        match = ASSIGN.match(statement)
        if match:
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match or not match.group(1).startswith("sg13g2_"):
            continue
        cell, name, pins = match.group(1), net_name(match.group(2)), match.group(3)
        connections = {pin: net_name(net) for pin, net in PIN.findall(pins)}
        for pin, net in connections.items():
            sinks.setdefault(net, []).append((name, pin))
        if SCAN_CELL.match(cell):
            flops[name] = connections
        elif PASS_CELL.match(cell) and "A" in connections and ("X" in connections or "Y" in connections):
            passes[name] = connections.get("X", connections.get("Y"))
    return sinks, flops, passes, aliases


def next_flops(net, sinks, flops, passes):
    found = []
    pending = [net]
    visited = set()
    while pending:
        current = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        for name, pin in sinks.get(current, []):
            if pin == "SCD" and name in flops:
                found.append(name)
            elif pin == "A" and name in passes:
                pending.append(passes[name])
    return found, visited


def trace(index, sinks, flops, passes, aliases):
    out_net = aliases.get(f"scan_out[{index}]", f"scan_out[{index}]")
    net = f"scan_in[{index}]"
    order = []
    seen = set()
    while True:
        following, reached = next_flops(net, sinks, flops, passes)
        if out_net in reached:
            if following:
                return order, f"net {net} reaches scan_out[{index}] and {len(following)} scan inputs"
            return order, None
        if len(following) != 1:
            return order, f"{len(following)} scan inputs reached from net {net}"
        name = following[0]
        if name in seen:
            return order, f"loop at {name}"
        seen.add(name)
        order.append(name)
        net = flops[name].get("Q", "")


def read_chain_file(path):
    chains = {index: [] for index in range(CHAINS)}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2 or not fields[0].isdigit() or int(fields[0]) >= CHAINS:
                raise SystemExit(f"SCAN FAIL {path}:{number}: cannot parse '{line.rstrip()}'")
            chains[int(fields[0])].append(net_name(fields[1].replace("\\", "")))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", help="chain file written by the flow")
    parser.add_argument("--lengths", required=True, help="plusarg file for the testbench")
    args = parser.parse_args()

    sinks, flops, passes, aliases = read_netlist(args.netlist)
    if not flops:
        raise SystemExit(f"SCAN FAIL no scan flip-flops in {args.netlist}")
    recorded = read_chain_file(args.chains) if args.chains else None

    failures = 0
    lengths = []
    stitched = 0
    for index in range(CHAINS):
        order, problem = trace(index, sinks, flops, passes, aliases)
        length = len(order)
        if problem:
            failures += 1
            print(f"SCAN FAIL chain {index} broken after {length} flip-flops: {problem}")
        if recorded is not None:
            if not recorded[index]:
                failures += 1
                print(f"SCAN FAIL chain {index} is empty in {args.chains}")
            elif not problem and order != recorded[index]:
                failures += 1
                print(f"SCAN FAIL chain {index} differs from {args.chains}")
            length = len(recorded[index])
        print(f"scan_chains: chain {index}  {length:5d} flip-flops")
        lengths.append(length)
        stitched += length

    if stitched != len(flops):
        failures += 1
        print(f"SCAN FAIL {stitched} flip-flops in chains, {len(flops)} scan flip-flops in the netlist")

    with open(args.lengths, "w") as handle:
        for index, length in enumerate(lengths):
            handle.write(f"+length{index}={length}\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
