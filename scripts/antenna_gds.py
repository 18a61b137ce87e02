"""Judge the report of the strict antenna deck on a GDS.

The deck is the kit's antenna deck with one change (see scripts/checks.mk,
check-antennas-gds): a diode counts for a metal or via level only where the
wires up to that level join it to the gate. It is run on the merged GDS, so
the metal and gates inside the SRAMs count, which the router's check reads
only from the LEF.

Each reported gate is printed with its rule, its cumulative ratio and, with
--odb, the instance that holds it. A cumulative metal ratio (Ant.b) above the
kit's limit but at most --allow stands and is listed; one above --allow, or
any item of another rule, fails the check.

Exit status: 0 pass, 1 fail, 2 the check could not be made (a missing or
unfinished run, an unreadable report, or an item without its ratio).

Usage: antenna_gds.py --report R.lyrdb --log RUN.log [--odb DB.odb]
                      [--allow 220] [--out GATES.tsv]
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# The deck's last rule; a log without it is an unfinished run
LAST_RULE = "Executing rule Ant.i"

# The cumulative ratio that each Ant.b level is judged on
RATIO_TAG = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
LEVELS = list(RATIO_TAG)


def fail(message):
    print(f"ANTENNA GDS ERROR {message}")
    sys.exit(2)


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail(f"{path} has no categories or items section")

    limits = {}
    for category in categories.iter("category"):
        name = category.findtext("name", "").strip("'")
        description = category.findtext("description", "")
        found = re.search(r"= ([0-9]+(?:\.[0-9]+)?)\.?$", description.strip())
        if name.startswith("Ant.b_"):
            if not found:
                fail(f"category {name} gives no limit: {description!r}")
            limits[name] = float(found.group(1))

    gates = []
    for item in items.iter("item"):
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        values = [value.text or "" for value in item.iter("value")]
        polygon = None
        ratios = {}
        for value in values:
            if value.startswith("polygon: "):
                polygon = value[len("polygon: "):]
                continue
            found = re.match(r"\[#(\w+)\] float: (\S+)$", value)
            if found:
                ratios[found.group(1)] = float(found.group(2))
        if polygon is None:
            fail(f"an item of {category} has no polygon")
        gates.append((category, cell, polygon, ratios))
    return limits, gates


def centre(polygon):
    points = [tuple(float(v) for v in point.split(",")) for point in polygon.strip("()").split(";")]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def holders(points, odb_path):
    """Instance and master under each point, from the database"""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    boxes = []
    for inst in block.getInsts():
        box = inst.getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), inst))
    found = {}
    for point in points:
        x, y = round(point[0] * dbu), round(point[1] * dbu)
        names = [f"{inst.getName()} ({inst.getMaster().getName()})"
                 for x1, y1, x2, y2, inst in boxes if x1 <= x <= x2 and y1 <= y <= y2]
        found[point] = ", ".join(names) if names else "no instance"
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--odb")
    parser.add_argument("--allow", type=float, default=220.0)
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        log = open(args.log, encoding="utf-8", errors="replace").read()
    except OSError as error:
        fail(f"cannot read {args.log}: {error}")
    if LAST_RULE not in log:
        fail(f"{args.log} does not reach its last rule: the run did not finish")

    limits, items = read_report(args.report)

    # One row a gate: its lowest failing level, its highest ratio, its rules
    gates = {}
    others = []
    for category, cell, polygon, ratios in items:
        if not category.startswith("Ant.b_"):
            others.append((category, cell, polygon))
            continue
        level = category[len("Ant.b_"):]
        if level not in RATIO_TAG or RATIO_TAG[level] not in ratios:
            fail(f"an item of {category} carries no {RATIO_TAG.get(level, 'known')} ratio")
        if category not in limits:
            fail(f"category {category} is not declared")
        ratio = ratios[RATIO_TAG[level]]
        gate = gates.setdefault((cell, polygon), {"levels": [], "ratio": 0.0, "limit": limits[category]})
        gate["levels"].append(level)
        gate["ratio"] = max(gate["ratio"], ratio)

    points = {key: centre(key[1]) for key in gates}
    points.update({(cell, polygon): centre(polygon) for _, cell, polygon in others})
    where = holders(set(points.values()), args.odb) if args.odb and points else {}

    rows = []
    over = 0
    standing = 0
    for (cell, polygon), gate in gates.items():
        first = min(gate["levels"], key=LEVELS.index)
        point = points[(cell, polygon)]
        if gate["ratio"] > args.allow:
            verdict = "FAIL"
            over += 1
        else:
            verdict = "STANDS"
            standing += 1
        rows.append((verdict, f"Ant.b_{first}", gate["ratio"], gate["limit"], cell, point,
                     where.get(point, "")))
    for category, cell, polygon in others:
        point = points[(cell, polygon)]
        rows.append(("FAIL", category, float("nan"), float("nan"), cell, point, where.get(point, "")))
    rows.sort(key=lambda row: (row[0] != "FAIL", -row[2] if row[2] == row[2] else 0))

    for verdict, rule, ratio, limit, cell, point, holder in rows:
        figure = f"ratio {ratio:.1f} against {limit:g}" if ratio == ratio else "no ratio"
        print(f"{verdict:6s} {rule:16s} {figure:26s} at {point[0]:.3f} {point[1]:.3f} in {cell}"
              + (f": {holder}" if holder else ""))
    if args.out:
        with open(args.out, "w", encoding="utf-8") as out:
            out.write("verdict\trule\tratio\tlimit\tcell\tx_um\ty_um\tinstance\n")
            for verdict, rule, ratio, limit, cell, point, holder in rows:
                out.write(f"{verdict}\t{rule}\t{ratio:.2f}\t{limit:g}\t{cell}\t{point[0]:.3f}\t{point[1]:.3f}\t{holder}\n")

    failed = over + len(others)
    summary = (f"{len(gates)} gates over a cumulative metal limit, {over} of them above {args.allow:g}, "
               f"{standing} at most {args.allow:g}; {len(others)} items of other rules")
    if failed:
        print(f"ANTENNA GDS FAIL {summary}")
        return 1
    print(f"ANTENNA GDS PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
