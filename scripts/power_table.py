#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_table.py  Sign-off instance power by kind and unit
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

UNITS = ["u_ingress", "u_decoder", "u_replica", "u_twiddle", "u_sequencer",
         "u_engine_u", "u_engine_d", "u_estimator", "u_canceller", "u_egress"]
TOP = "top/clock tree"
PHYSICAL_UNIT = "physical cells"
UNATTRIBUTED = "unattributed"

KINDS = ["SRAM macro", "flip-flop", "clock gate", "clock tree buffer", "dummy load",
         "other logic", "physical (fill/decap/tap/antenna)"]
MACRO, FLOP, GATE, TREE, LOAD, LOGIC, PHYSICAL = KINDS

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Sign-off prints power_mw with full precision, and the record quotes it to
# 0.01 mW, so the sum may differ from a quoted figure by half of that.
TOLERANCE_MW = 0.005


class Failure(Exception):
    pass


# =============================================================================
# Liberty pin directions and cell classes
# =============================================================================

GROUP = re.compile(r'^\s*(cell|pin|bus|ff|latch|clock_gating_integrated_cell|statetable)\s*\(([^)]*)\)\s*\{')
DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
GATING = re.compile(r'^\s*clock_gating_integrated_cell\s*:')
GATE_CLOCK = re.compile(r'^\s*clock_gate_clock_pin\s*:\s*"?true"?')


def read_liberty(path, macro, cells):
    text = Path(path).read_text(errors="replace")
    depth = 0
    cell = None
    cell_depth = 0
    pin = None
    pin_depth = 0
    for line in text.splitlines():
        match = GROUP.match(line)
        if match:
            group, name = match.groups()
            if group == "cell":
                cell = {"pins": {}, "flop": False, "gate": False, "latch": False, "macro": macro, "clock": set()}
                cells[name.strip(' "')] = cell
                cell_depth = depth
            elif cell is not None and group in ("pin", "bus") and pin is None:
                pin = name.strip(' "')
                pin_depth = depth
            elif cell is not None and group == "ff":
                cell["flop"] = True
            elif cell is not None and group == "latch":
                cell["latch"] = True
        elif cell is not None and GATING.match(line):
            cell["gate"] = True
        elif cell is not None and pin is not None:
            direction = DIRECTION.match(line)
            if direction:
                cell["pins"].setdefault(pin, direction.group(1))
            if GATE_CLOCK.match(line):
                cell["clock"].add(pin)
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    return cells


# =============================================================================
# Netlist
# =============================================================================

NAME = r'(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)'
INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(' + NAME + r')\s*\((.*)\)\s*$', re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)', re.S)
NET = re.compile(NAME + r"|\d+'[bh][0-9a-fA-F]+")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}


def clean(name):
    return name.strip().lstrip("\\")


def read_netlist(path, cells):
    text = Path(path).read_text()
    if re.search(r'^\s*assign\b', text, re.M):
        raise Failure(f"{path}: assign statements are not read")
    instances = {}
    for statement in text.split(";"):
        body = statement.strip()
        if not body or body.startswith("//"):
            continue
        word = body.split(None, 1)[0]
        if word in KEYWORDS or word.startswith("`"):
            continue
        match = INSTANCE.match(body)
        if not match:
            raise Failure(f"{path}: unparsed statement: {body[:120]}")
        master, name, ports = match.groups()
        if master not in cells:
            raise Failure(f"{path}: no Liberty cell for {master} ({clean(name)})")
        pins = {}
        for pin, net in CONNECTION.findall(ports):
            nets = [clean(n) for n in NET.findall(net)] if net.startswith("{") else ([clean(net)] if net else [])
            if nets:
                pins[pin] = nets
        instances[clean(name)] = (master, pins)
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances


# =============================================================================
# Instance power
# =============================================================================

def read_power(path):
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Failure(f"{path}: header {header} is not {COLUMNS}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise Failure(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed power value in {fields[2:]}")
            if any(value != value or abs(value) == float("inf") for value in values):
                raise Failure(f"{path}:{number}: undefined power {values}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 * max(1.0, values[3]) + 1e-15:
                raise Failure(f"{path}:{number}: total_w is not the sum of its parts")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


# =============================================================================
# Classification
# =============================================================================

def signal_pins(cell, pins, direction):
    return [(pin, nets) for pin, nets in pins.items() if cell["pins"].get(pin) == direction]


def classify(instances, cells, clocks):
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        cell = cells[master]
        for pin, nets in pins.items():
            direction = cell["pins"].get(pin)
            if direction is None:
                raise Failure(f"{name}: pin {pin} is not in the Liberty of {master}")
            for net in nets:
                (drivers if direction == "output" else loads)[net].append((name, pin))

    for clock in clocks:
        if clock not in loads:
            raise Failure(f"clock net {clock} has no loads in the netlist")

    kind = {}
    for name, (master, pins) in instances.items():
        cell = cells[master]
        if cell["macro"]:
            kind[name] = MACRO
        elif cell["gate"]:
            if not cell["clock"]:
                raise Failure(f"{master}: the Liberty marks no clock pin of this clock gate")
            kind[name] = GATE
        elif cell["flop"] or cell["latch"]:
            kind[name] = FLOP
        elif not any(direction == "output" for direction in cell["pins"].values()):
            kind[name] = PHYSICAL

    # Clock nets run from the clock ports through single-input cells, and
    # from a gate's output. A logic cell with a clock and a data input is
    # counted as logic and named here, because it belongs to neither tree.
    clock_nets = set()
    tree = set()
    mixed = set()
    queue = list(clocks)
    while queue:
        net = queue.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for name, pin in loads[net]:
            master, pins = instances[name]
            cell = cells[master]
            if kind.get(name) == GATE and pin in cell["clock"]:
                queue.extend(net for _, nets in signal_pins(cell, pins, "output") for net in nets)
                continue
            if name in kind:
                continue
            inputs = signal_pins(cell, pins, "input")
            if len(inputs) != 1:
                mixed.add(name)
                continue
            tree.add(name)
            queue.extend(net for _, nets in signal_pins(cell, pins, "output") for net in nets)

    # Dummy loads reach no register, macro or gate
    reaches = {}

    def reaches_sink(name):
        if name in reaches:
            return reaches[name]
        reaches[name] = False
        master, pins = instances[name]
        found = False
        for _, nets in signal_pins(cells[master], pins, "output"):
            for net in nets:
                for load, _ in loads[net]:
                    if kind.get(load) != PHYSICAL and (load not in tree or reaches_sink(load)):
                        found = True
        reaches[name] = found
        return found

    sys.setrecursionlimit(100000)
    for name in tree:
        kind[name] = TREE if reaches_sink(name) else LOAD
    for name in instances:
        kind.setdefault(name, LOGIC)
    return kind, clock_nets, drivers, loads, mixed


# =============================================================================
# Units
# =============================================================================

def unit_by_name(name):
    head = name.split(".", 1)[0]
    return head if head in UNITS and "." in name else None


def attribute(instances, cells, kind, clock_nets, drivers, loads):
    unit = {}
    how = Counter()
    for name in instances:
        if kind[name] in (TREE, LOAD):
            unit[name] = TOP
            how["clock tree cells"] += 1
        elif kind[name] == PHYSICAL:
            unit[name] = PHYSICAL_UNIT
            how["physical cells"] += 1
        elif kind[name] in (MACRO, FLOP, GATE):
            unit[name] = unit_by_name(name) or TOP
            how["registers, macros and gates by hierarchy"] += 1
        elif unit_by_name(name):
            unit[name] = unit_by_name(name)
            how["logic by hierarchy"] += 1

    # Logic without hierarchy takes the unit of its nearest registers,
    # counted in cells through its fan-in and fan-out nets. At equal distance
    # the unit with the most neighbours wins.
    def neighbours(name):
        master, pins = instances[name]
        for pin, nets in pins.items():
            for net in nets:
                if net in clock_nets:
                    continue
                for other, _ in drivers[net] + loads[net]:
                    if other != name:
                        yield other

    level = [name for name in unit if kind[name] in (MACRO, FLOP, GATE) or unit[name] in UNITS and kind[name] == LOGIC]
    distance = 0
    while level:
        distance += 1
        votes = defaultdict(Counter)
        for name in level:
            for other in neighbours(name):
                if other not in unit and kind[other] == LOGIC:
                    votes[other][unit[name]] += 1
        for other, counter in votes.items():
            best = max(counter.values())
            unit[other] = next(u for u in UNITS + [TOP] if counter[u] == best)
            how[f"logic by nearest register, {distance} cells away" if distance < 4
                else "logic by nearest register, 4 or more cells away"] += 1
        level = list(votes)

    for name in instances:
        if name not in unit:
            unit[name] = UNATTRIBUTED
            how["left unattributed"] += 1
    return unit, how


# =============================================================================
# Tables
# =============================================================================

def add(table, key, values):
    row = table.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
    row[0] += 1
    for index, value in enumerate(values):
        row[index + 1] += value


def milliwatts(value):
    return f"{round(value * 1e3, 3) + 0.0:10.3f}"


def text_table(title, keys, table):
    lines = [title, "",
             f"{'':34s} {'count':>8s} {'internal':>10s} {'switching':>10s} {'leakage':>10s} {'total':>10s}",
             f"{'':34s} {'':>8s} {'(mW)':>10s} {'(mW)':>10s} {'(mW)':>10s} {'(mW)':>10s}"]
    total = [0, 0.0, 0.0, 0.0, 0.0]
    for key in keys:
        row = table.get(key, [0, 0.0, 0.0, 0.0, 0.0])
        total = [a + b for a, b in zip(total, row)]
        lines.append(f"{key:34s} {row[0]:8d} " + " ".join(milliwatts(value) for value in row[1:]))
    lines.append(f"{'total':34s} {total[0]:8d} " + " ".join(milliwatts(value) for value in total[1:]))
    return lines, total


def signoff_figure(arguments):
    if arguments.signoff_mw is not None:
        return arguments.signoff_mw, "given"
    report = Path(arguments.instances).parent.parent / "report.json"
    if not report.is_file():
        raise Failure(f"no sign-off power figure: {report} is missing and --signoff-mw is not given")
    figure = json.loads(report.read_text()).get("figures", {}).get("power_mw")
    if figure is None:
        raise Failure(f"{report}: no power_mw figure")
    return float(figure), str(report)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--clocks", nargs="+", default=["clk_core", "clk_ddc"])
    parser.add_argument("--signoff-mw", type=float)
    parser.add_argument("--text", required=True)
    parser.add_argument("--tsv", required=True)
    arguments = parser.parse_args()

    try:
        figure, source = signoff_figure(arguments)
        cells = {}
        for path in arguments.liberty:
            read_liberty(path, False, cells)
        for path in arguments.macro_liberty:
            read_liberty(path, True, cells)
        rows = read_power(arguments.instances)
        instances = read_netlist(arguments.netlist, cells)

        missing = sorted(set(rows) - set(instances))
        extra = sorted(set(instances) - set(rows))
        if missing or extra:
            raise Failure(f"{len(missing)} power rows have no netlist instance (first {missing[:3]}), "
                          f"{len(extra)} instances have no power row (first {extra[:3]})")
        for name, (master, _) in instances.items():
            if rows[name][0] != master:
                raise Failure(f"{name}: {rows[name][0]} in the power table, {master} in the netlist")

        kind, clock_nets, drivers, loads, mixed = classify(instances, cells, arguments.clocks)
        unit, how = attribute(instances, cells, kind, clock_nets, drivers, loads)
    except (Failure, OSError) as error:
        print(f"power_table: FAIL {error}")
        return 1

    by_kind = {}
    by_unit = {}
    by_both = {}
    for name, (master, values) in rows.items():
        add(by_kind, kind[name], values)
        add(by_unit, unit[name], values)
        add(by_both, (unit[name], kind[name]), values)

    unit_keys = UNITS + [TOP, PHYSICAL_UNIT, UNATTRIBUTED]
    kind_lines, kind_total = text_table("Power by kind", KINDS, by_kind)
    unit_lines, unit_total = text_table("Power by unit", unit_keys, by_unit)

    lines = [f"power_table: {arguments.instances}", f"power_table: netlist {arguments.netlist}", ""]
    lines += kind_lines + [""] + unit_lines + [""]
    lines.append("Attribution of instances to units")
    lines.append("")
    for key, count in sorted(how.items()):
        lines.append(f"  {key:52s} {count:8d}")
    lines.append("")
    lines.append(f"Clock nets traced from {', '.join(arguments.clocks)}: {len(clock_nets)}")
    lines.append(f"Logic cells with a clock and a data input, counted as logic: {len(mixed)}")
    for name in sorted(mixed)[:20]:
        lines.append(f"  {name} ({instances[name][0]})")

    total_mw = kind_total[4] * 1e3
    lines.append("")
    lines.append(f"Sum of {len(rows)} rows: {total_mw:.4f} mW, sign-off power_mw {figure:.4f} mW ({source})")
    failed = abs(total_mw - figure) > TOLERANCE_MW or kind_total[0] != len(rows) or unit_total[0] != len(rows)
    lines.append("power_table: FAIL the kinds do not add up to sign-off's figure" if failed else "power_table: PASS")

    Path(arguments.text).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.text).write_text("\n".join(lines) + "\n")
    with open(arguments.tsv, "w") as stream:
        stream.write("table\tkey\tcount\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for table, keys, data in (("kind", KINDS, by_kind), ("unit", unit_keys, by_unit)):
            for key in keys:
                row = data.get(key, [0, 0.0, 0.0, 0.0, 0.0])
                stream.write(f"{table}\t{key}\t{row[0]}\t" + "\t".join(f"{v * 1e3:.6f}" for v in row[1:]) + "\n")
        for (unit_name, kind_name), row in sorted(by_both.items()):
            stream.write(f"unit_kind\t{unit_name}|{kind_name}\t{row[0]}\t"
                         + "\t".join(f"{v * 1e3:.6f}" for v in row[1:]) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
