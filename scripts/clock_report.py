#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# clock_report.py  Clock tree tables from the per-corner traces
# -----------------------------------------------------------------------------

import argparse
import sys
from collections import Counter, defaultdict
from pathlib import Path

FIELDS = {"corner": 2, "sink": 9, "gate": 7, "tree": 6, "lead": 7, "end": 1}

# Targets, judged at one corner
TARGET_CORNER = "slow"
LEAD_RANGE    = (0.4, 0.8)
SPREAD_CLOCK  = "clk_core"
SPREAD_LIMIT  = 0.4

# Any clock tree master with this in its name is a delay cell
DELAY_MARK = "dly"


class Failure(Exception):
    pass


# =============================================================================
# Trace files
# =============================================================================

def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: {text!r} is not a number")


def read_trace(name, path):
    trace = {"sinks": {}, "gates": {}, "tree": {}, "leads": {}}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != f"corner\t{name}":
        raise Failure(f"{path}:1: expected 'corner\\t{name}'")
    if lines[-1] != "end":
        raise Failure(f"{path}: ends without 'end', the trace was cut short")
    for index, line in enumerate(lines[1:-1], start=2):
        where = f"{path}:{index}"
        fields = line.split("\t")
        if fields[0] not in FIELDS or len(fields) != FIELDS[fields[0]] or fields[0] in ("corner", "end"):
            raise Failure(f"{where}: unparsed line {line!r}")
        record = fields[0]
        if record == "sink":
            _, clock, pin, kind, level, gates, gate, driver, time = fields
            if kind not in ("register", "macro"):
                raise Failure(f"{where}: unknown sink kind {kind!r}")
            trace["sinks"][pin] = (clock, kind, int(level), int(gates), gate, driver, number(time, where))
        elif record == "gate":
            _, clock, inst, master, level, driver, time = fields
            trace["gates"][inst] = (clock, master, int(level), driver, number(time, where))
        elif record == "tree":
            _, clock, inst, master, level, driver = fields
            trace["tree"][inst] = (clock, master, int(level), driver)
        elif record == "lead":
            _, clock, pin, capture, time, lead, registers = fields
            trace["leads"][pin] = (clock, number(capture, where), number(time, where),
                                   number(lead, where), int(registers))
    if not trace["sinks"]:
        raise Failure(f"{path}: no sinks")
    return trace


def structure(trace):
    return ({pin: value[:6] for pin, value in trace["sinks"].items()},
            {inst: value[:4] for inst, value in trace["gates"].items()},
            trace["tree"])


# =============================================================================
# Tables
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=2, action="append", metavar=("NAME", "TRACE"), required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk_core", "clk_ddc"])
    parser.add_argument("--text", required=True)
    parser.add_argument("--tsv", required=True)
    arguments = parser.parse_args()

    try:
        traces = {name: read_trace(name, path) for name, path in arguments.corner}
        if TARGET_CORNER not in traces:
            raise Failure(f"no {TARGET_CORNER} corner, which the SRAM leads and arrival spread are judged at")
        base = traces[TARGET_CORNER]
        for name, trace in traces.items():
            if structure(trace) != structure(base):
                raise Failure(f"the {name} trace differs in structure from the {TARGET_CORNER} trace")
        for clock in arguments.clocks:
            if not any(sink[0] == clock for sink in base["sinks"].values()):
                raise Failure(f"no sink on clock {clock}")
        if not any(sink[0] == SPREAD_CLOCK and sink[1] == "register" for sink in base["sinks"].values()):
            raise Failure(f"no register on {SPREAD_CLOCK}")

        # Fail on any delay cell, because its delay tracks supply and
        # temperature unlike the buffers beside it and the flat OCV derate
        # does not cover the difference.
        tree_cells = {inst: value[1] for inst, value in [*base["tree"].items(), *base["gates"].items()]}
        delays = sorted(inst for inst, master in tree_cells.items() if DELAY_MARK in master.lower())
        if delays:
            raise Failure(f"delay cells in clock paths ({len(delays)}): "
                          + ", ".join(f"{inst} ({tree_cells[inst]})" for inst in delays))
    except (Failure, OSError) as error:
        print(f"clock_report: FAIL {error}")
        return 1

    sinks, gates, tree = base["sinks"], base["gates"], base["tree"]
    corners = [name for name, _ in arguments.corner]
    lines = []
    rows = []

    # Dummy loads: tree cells with no register, macro or gate behind them
    children = defaultdict(list)
    for inst, (_, _, _, driver) in tree.items():
        children[driver].append(inst)
    feeds = set(sink[5] for sink in sinks.values()) | set(gate[3] for gate in gates.values())
    live = {}

    def reaches(inst):
        if inst not in live:
            live[inst] = inst in feeds or any(reaches(child) for child in children[inst])
        return live[inst]

    sys.setrecursionlimit(100000)
    loads = {inst for inst in tree if not reaches(inst)}

    # Levels
    lines += ["Buffer and gate levels from the clock port to each register and macro clock pin", ""]
    lines.append(f"{'clock':10s} {'registers':>10s} {'macro pins':>10s} {'min':>5s} {'max':>5s}   histogram (levels: pins)")
    for clock in arguments.clocks:
        mine = [sink for sink in sinks.values() if sink[0] == clock]
        levels = Counter(sink[2] for sink in mine)
        registers = sum(1 for sink in mine if sink[1] == "register")
        macros = len(mine) - registers
        histogram = "  ".join(f"{level}: {count}" for level, count in sorted(levels.items()))
        lines.append(f"{clock:10s} {registers:10d} {macros:10d} {min(levels):5d} {max(levels):5d}   {histogram}")
        rows += [("levels", clock, "min", "", min(levels)), ("levels", clock, "max", "", max(levels))]
        rows += [("levels", clock, f"histogram_{level}", "", count) for level, count in sorted(levels.items())]

    # Insertion
    lines += ["", "Insertion delay, latest rise arrival at the register and macro clock pins (ns, OCV derate of the SDC)", ""]
    lines.append(f"{'clock':10s} " + " ".join(f"{corner + ' min':>10s} {corner + ' max':>10s}" for corner in corners))
    for clock in arguments.clocks:
        cells = []
        for corner in corners:
            times = [sink[6] for sink in traces[corner]["sinks"].values() if sink[0] == clock]
            cells.append(f"{min(times):10.3f} {max(times):10.3f}")
            rows += [("insertion", clock, "min", corner, f"{min(times):.4f}"),
                     ("insertion", clock, "max", corner, f"{max(times):.4f}")]
        lines.append(f"{clock:10s} " + " ".join(cells))

    # Register arrivals by top-level unit
    # A register whose name has no hierarchy prefix is counted under top.
    units = defaultdict(list)
    for pin, sink in sinks.items():
        if sink[0] == SPREAD_CLOCK and sink[1] == "register":
            inst = pin.rsplit("/", 1)[0]
            units[inst.split(".", 1)[0] if "." in inst else "top"].append(pin)
    groups = [("all", [pin for pins in units.values() for pin in pins])] + sorted(units.items())

    lines += ["", f"{SPREAD_CLOCK} register clock pin arrivals by unit, SRAM pins aside (latest rise, ns)", ""]
    lines.append(f"{'unit':14s} {'registers':>10s} "
                 + " ".join(f"{corner + ' min':>11s} {corner + ' max':>11s} {corner + ' spread':>11s}" for corner in corners))
    for unit, pins in groups:
        cells = []
        for corner in corners:
            times = [traces[corner]["sinks"][pin][6] for pin in pins]
            low, high = min(times), max(times)
            cells.append(f"{low:11.3f} {high:11.3f} {high - low:11.3f}")
            rows += [("arrival_min", SPREAD_CLOCK, unit, corner, f"{low:.4f}"),
                     ("arrival_max", SPREAD_CLOCK, unit, corner, f"{high:.4f}"),
                     ("arrival_spread", SPREAD_CLOCK, unit, corner, f"{high - low:.4f}")]
        rows.append(("arrival_registers", SPREAD_CLOCK, unit, "", len(pins)))
        lines.append(f"{unit:14s} {len(pins):10d} " + " ".join(cells))

    # Spread against its limit
    # A spread over the limit is reported, not failed, because it is a design
    # target and not a fault of the trace.
    times = [base["sinks"][pin][6] for pin in groups[0][1]]
    spread = max(times) - min(times)
    within = "yes" if spread <= SPREAD_LIMIT else "no"
    lines += ["", f"Spread at the {TARGET_CORNER} corner {spread:.3f} ns, limit {SPREAD_LIMIT:.3f} ns, within {within}"]
    rows += [("arrival_limit", SPREAD_CLOCK, "all", TARGET_CORNER, f"{SPREAD_LIMIT:.4f}"),
             ("arrival_within", SPREAD_CLOCK, "all", TARGET_CORNER, within)]

    # Tree cells by master
    lines += ["", "Clock tree cells by master (a dummy load drives no register, macro or gate)", ""]
    masters = sorted(set(value[1] for value in tree.values()))
    lines.append(f"{'clock':10s} {'master':24s} {'driving':>8s} {'dummy':>8s}")
    for clock in arguments.clocks:
        total = [0, 0]
        for master in masters:
            driving = sum(1 for inst, value in tree.items() if value[0] == clock and value[1] == master and inst not in loads)
            dummy = sum(1 for inst, value in tree.items() if value[0] == clock and value[1] == master and inst in loads)
            if driving or dummy:
                lines.append(f"{clock:10s} {master:24s} {driving:8d} {dummy:8d}")
                rows += [("tree", clock, master, "", driving), ("dummy", clock, master, "", dummy)]
            total = [total[0] + driving, total[1] + dummy]
        lines.append(f"{clock:10s} {'all':24s} {total[0]:8d} {total[1]:8d}")
        rows += [("tree", clock, "all", "", total[0]), ("dummy", clock, "all", "", total[1])]

    # Gates and the registers behind them
    lines += ["", "Clock gates", ""]
    lines.append(f"{'clock':10s} {'gate':34s} {'master':16s} {'level':>6s} {'registers':>10s} {'macro pins':>10s}")
    for inst, (clock, master, level, _, _) in sorted(gates.items()):
        registers = sum(1 for sink in sinks.values() if sink[4] == inst and sink[1] == "register")
        macros = sum(1 for sink in sinks.values() if sink[4] == inst and sink[1] == "macro")
        lines.append(f"{clock:10s} {inst:34s} {master:16s} {level:6d} {registers:10d} {macros:10d}")
        rows.append(("gate", clock, inst, "", registers))

    lines += ["", "Registers gated and ungated by clock", ""]
    lines.append(f"{'clock':10s} {'gates':>6s} {'gated':>8s} {'ungated':>8s} {'macro pins':>10s}")
    for clock in arguments.clocks:
        mine = [sink for sink in sinks.values() if sink[0] == clock]
        gated = sum(1 for sink in mine if sink[1] == "register" and sink[3] > 0)
        ungated = sum(1 for sink in mine if sink[1] == "register" and sink[3] == 0)
        macros = sum(1 for sink in mine if sink[1] == "macro")
        count = sum(1 for gate in gates.values() if gate[0] == clock)
        lines.append(f"{clock:10s} {count:6d} {gated:8d} {ungated:8d} {macros:10d}")
        rows += [("registers", clock, "gated", "", gated), ("registers", clock, "ungated", "", ungated),
                 ("registers", clock, "macro_pins", "", macros)]

    # SRAM leads
    low, high = LEAD_RANGE
    lines += ["", f"SRAM clock pin lead on its capture registers ({TARGET_CORNER} corner, ns, "
                  f"within {low:g} to {high:g} ns)", ""]
    lines.append(f"{'macro clock pin':40s} {'capture':>8s} {'pin':>8s} {'lead':>8s} {'registers':>10s} {'within':>7s}")
    leads = base["leads"]
    macro_pins = sorted(pin for pin, sink in sinks.items() if sink[1] == "macro")
    if sorted(leads) != macro_pins:
        print("clock_report: FAIL the leads do not cover every macro clock pin")
        return 1
    inside = Counter()
    for pin in macro_pins:
        clock, capture, time, lead, registers = leads[pin]
        within = "yes" if low <= lead <= high else "no"
        inside[clock] += within == "yes"
        lines.append(f"{pin:40s} {capture:8.3f} {time:8.3f} {lead:8.3f} {registers:10d} {within:>7s}")
        for corner in corners:
            rows.append(("lead", traces[corner]["leads"][pin][0], pin, corner, f"{traces[corner]['leads'][pin][3]:.4f}"))
        rows.append(("lead_within", clock, pin, TARGET_CORNER, within))
    lines += ["", f"{sum(inside.values())} of {len(macro_pins)} SRAM clock pins lead by {low:g} to {high:g} ns"]
    for clock in arguments.clocks:
        pins = sum(1 for pin in macro_pins if leads[pin][0] == clock)
        rows += [("lead_count", clock, "within", TARGET_CORNER, inside[clock]),
                 ("lead_count", clock, "pins", TARGET_CORNER, pins)]

    Path(arguments.text).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.text).write_text("\n".join(lines) + "\n")
    with open(arguments.tsv, "w") as stream:
        stream.write("table\tclock\tkey\tcorner\tvalue\n")
        for row in rows:
            stream.write("\t".join(str(field) for field in row) + "\n")
    print("\n".join(lines))
    print("clock_report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
