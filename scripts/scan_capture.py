#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_capture.py  Clock gate groups of a netlist for the capture case
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import ASSIGN, CHAINS, INSTANCE, PASS_CELL, PIN, SCAN_CELL, net_name, read_netlist, trace  # noqa: E402

GATE_CELL = "sg13g2_slgcp_1"
CLOCK_PORT = "clk_core"
OUTPUT_PINS = ("Q", "X", "Y", "GCLK")
INVERTER = re.compile(r"^sg13g2_inv")
UNGATED_SAMPLE = 256


def read_cells(path):
    cells = {}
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
        connections = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}
        cells[net_name(match.group(2))] = (match.group(1), connections)
    return cells, aliases


def connectivity(cells, aliases):
    def canonical(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    sinks = {}
    drivers = {}
    for name, (cell, connections) in cells.items():
        for pin, net in connections.items():
            net = canonical(net)
            connections[pin] = net
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                sinks.setdefault(net, []).append((name, pin))
    return sinks, drivers, canonical


def clocked_flops(net, cells, sinks):
    """Scan flip-flops whose clock comes from the net through buffers, delay cells and inverters."""
    flops = []
    pending = [net]
    visited = set()
    while pending:
        current = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        for name, pin in sinks.get(current, []):
            cell, connections = cells[name]
            if SCAN_CELL.match(cell) and pin == "CLK":
                flops.append(name)
            elif PASS_CELL.match(cell) and pin == "A":
                pending.append(connections.get("X", connections.get("Y")))
    return sorted(flops)


def enable_source(net, cells, drivers):
    """The scan flip-flop behind an enable through buffers and inverters, and the inversion."""
    inverted = 0
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return None, 0
        name, pin = driver
        cell, connections = cells[name]
        if SCAN_CELL.match(cell) and pin == "Q":
            return name, inverted
        if not PASS_CELL.match(cell) or "A" not in connections:
            return None, 0
        if INVERTER.match(cell):
            inverted ^= 1
        net = connections["A"]
    return None, 0


def reference(name):
    return f"dut.\\{name} "


def write_include(path, gates, groups, ungated, positions, settings):
    flops = [(flop, index) for index, group in enumerate(groups) for flop in group]
    flops += [(flop, -1) for flop in ungated]
    lines = [
        "// " + "-" * 77,
        f"// {os.path.basename(path)}  Written by scripts/scan_capture.py, do not edit",
        "// " + "-" * 77,
        "",
        f"localparam int CAPTURE_GATES    = {len(gates)};",
        f"localparam int CAPTURE_FLOPS    = {len(flops)};",
        f"localparam int CAPTURE_SETTINGS = {len(settings)};",
        "",
        "string gate_name      [CAPTURE_GATES];",
        "logic  gate_enable    [CAPTURE_GATES];",
        "logic  gate_test      [CAPTURE_GATES];",
        "int    flop_chain     [CAPTURE_FLOPS];",
        "int    flop_position  [CAPTURE_FLOPS];",
        "int    flop_group     [CAPTURE_FLOPS];",
        "logic  flop_data      [CAPTURE_FLOPS];",
        "int    setting_chain    [CAPTURE_SETTINGS];",
        "int    setting_position [CAPTURE_SETTINGS];",
        "logic  setting_value    [CAPTURE_SETTINGS];",
        "",
        "task automatic load_capture_tables();",
    ]
    for index, gate in enumerate(gates):
        lines.append(f'  gate_name[{index}] = "{gate}";')
    for index, (flop, group) in enumerate(flops):
        chain, position = positions[flop]
        lines.append(f"  flop_chain[{index}] = {chain}; flop_position[{index}] = {position}; "
                     f"flop_group[{index}] = {group};")
    for index, (chain, position, value) in enumerate(settings):
        lines.append(f"  setting_chain[{index}] = {chain}; setting_position[{index}] = {position}; "
                     f"setting_value[{index}] = 1'b{value};")
    lines += ["endtask", "", "task automatic sample_capture_inputs();"]
    for index, gate in enumerate(gates):
        lines.append(f"  gate_enable[{index}] = {reference(gate)}.GATE;")
        lines.append(f"  gate_test[{index}] = {reference(gate)}.SCE;")
    for index, (flop, _) in enumerate(flops):
        lines.append(f"  flop_data[{index}] = {reference(flop)}.D;")
    lines.append("endtask")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--include", required=True, help="tables for the capture case of scan_tb")
    args = parser.parse_args()

    cells, aliases = read_cells(args.netlist)
    sinks, drivers, canonical = connectivity(cells, aliases)

    # Chain positions, counted from scan_in
    # A broken chain is left out here, because the flush reports it and the
    # testbench then makes no capture case.
    chain_sinks, flops, passes, chain_aliases = read_netlist(args.netlist)
    positions = {}
    for index in range(CHAINS):
        order, problem = trace(index, chain_sinks, flops, passes, chain_aliases)
        if problem:
            print(f"scan_capture: chain {index} left out, broken after {len(order)} flip-flops")
            continue
        for position, flop in enumerate(order):
            positions[flop] = (index, position)

    # Gates, their groups and the registers behind their enables
    gates = sorted(name for name, (cell, _) in cells.items() if cell == GATE_CELL)
    if not gates:
        print(f"SCAN FAIL capture tables: no {GATE_CELL} in {args.netlist}")
        return 1
    groups = []
    settings = []
    for gate in gates:
        connections = cells[gate][1]
        group = [flop for flop in clocked_flops(connections["GCLK"], cells, sinks) if flop in positions]
        groups.append(group)
        source, inverted = enable_source(connections["GATE"], cells, drivers)
        if source in positions:
            chain, position = positions[source]
            settings.append((chain, position, inverted))
        print(f"scan_capture: {gate}  {len(group)} flip-flops, enable from "
              f"{source + (' inverted' if inverted else '') if source else 'logic'}")

    # Ungated registers on the clk_core tree, evenly spaced
    ungated = [flop for flop in clocked_flops(canonical(CLOCK_PORT), cells, sinks) if flop in positions]
    if not ungated:
        print(f"SCAN FAIL capture tables: no ungated scan flip-flop on {CLOCK_PORT}")
        return 1
    step = max(1, len(ungated) // UNGATED_SAMPLE)
    sample = ungated[::step][:UNGATED_SAMPLE]
    print(f"scan_capture: {len(ungated)} ungated flip-flops on {CLOCK_PORT}, {len(sample)} watched")

    write_include(args.include, gates, groups, sample, positions, settings)
    return 0


if __name__ == "__main__":
    sys.exit(main())
