# -----------------------------------------------------------------------------
# check_layers.py  Routing layers of signals and TopMetal2 use
# -----------------------------------------------------------------------------

import os
import sys

FORBIDDEN_GDS_LAYERS = ("TopMetal2", "TopVia2")


def fail(message):
    print(f"LAYERS FAIL {message}")
    sys.stdout.flush()
    os._exit(1)


# =============================================================================
# Database
# =============================================================================

def via_top(via):
    layer = via.getTopLayer()
    return layer.getName(), layer.getRoutingLevel()


def wire_layers(net, add):
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        on_layer = (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE, decoder.RECT)
        operation = decoder.next()
        while operation != decoder.END_DECODE:
            if operation in on_layer:
                layer = decoder.getLayer()
                add(layer.getName(), layer.getRoutingLevel())
            elif operation == decoder.TECH_VIA:
                add(*via_top(decoder.getTechVia()))
            elif operation == decoder.VIA:
                add(*via_top(decoder.getVia()))
            operation = decoder.next()
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                add(*via_top(via))
            else:
                layer = box.getTechLayer()
                add(layer.getName(), layer.getRoutingLevel())


def check_database(path, top_name):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        fail(f"cannot read {path}")
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        fail(f"{path} holds no block")
    top_layer = database.getTech().findLayer(top_name)
    if top_layer is None or top_layer.getRoutingLevel() == 0:
        fail(f"{top_name} is not a routing layer")
    top_level = top_layer.getRoutingLevel()

    usage = {}
    offenders = {}
    nets = 0
    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        nets += 1
        found = []
        wire_layers(net, lambda name, level: found.append((name, level)))
        if found:
            routed += 1
        for name, level in found:
            usage[(level, name)] = usage.get((level, name), 0) + 1
            if level > top_level:
                offenders.setdefault(net.getName(), set()).add(name)

    print(f"check_layers: {path}")
    print(f"check_layers: {routed} of {nets} signal and clock nets carry wiring")
    for (level, name), count in sorted(usage.items()):
        print(f"check_layers:   {name:10s} {count:9d} shapes")
    if routed == 0:
        fail(f"no signal or clock wiring in {path}")
    for name in sorted(offenders)[:10]:
        print(f"check_layers: net {name} uses {', '.join(sorted(offenders[name]))}")
    if offenders:
        fail(f"{len(offenders)} signal or clock nets wired above {top_name}")
    print(f"LAYERS PASS signal and clock wiring stays on {top_name} and below")


# =============================================================================
# GDS
# =============================================================================

def read_layer_map(path):
    numbers = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[0] in FORBIDDEN_GDS_LAYERS and fields[2].isdigit():
                numbers.setdefault(fields[0], int(fields[2]))
    for name in FORBIDDEN_GDS_LAYERS:
        if name not in numbers:
            fail(f"no GDS layer for {name} in {path}")
    return numbers


def check_gds(path, map_path):
    numbers = read_layer_map(map_path)
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if not tops:
        fail(f"{path} holds no cell")

    # Every datatype of the layer counts, pins and labels included.
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for name, number in numbers.items():
            if info.layer != number:
                continue
            for top in tops:
                shapes = top.begin_shapes_rec(index)
                while not shapes.at_end():
                    found.setdefault(f"{name} {info.layer}/{info.datatype}", []).append(
                        (shapes.cell().name, shapes.shape().bbox().transformed(shapes.trans())))
                    shapes.next()

    print(f"check_layers: {path}, top cell {', '.join(top.name for top in tops)}")
    for key, shapes in sorted(found.items()):
        cell, box = shapes[0]
        print(f"check_layers:   {key}: {len(shapes)} shapes, first in {cell} at {box}")
    if found:
        fail(f"{sum(len(shapes) for shapes in found.values())} shapes on TopMetal2 or TopVia2 in {path}")
    print("check_layers: TopMetal2 is empty, so its 5 um wide-line spacing rule (TM2.bR) holds trivially")
    print("LAYERS PASS no TopMetal2 or TopVia2 shape")


# =============================================================================
# Entry
# =============================================================================

if len(sys.argv) < 2:
    fail("no input given")
design = sys.argv[1]
if not os.path.isfile(design):
    fail(f"missing {design}")

if design.endswith(".odb"):
    import odb
    check_database(design, sys.argv[2] if len(sys.argv) > 2 else "Metal5")
elif design.endswith(".gds") or design.endswith(".gds.gz"):
    import klayout.db as kdb
    if len(sys.argv) < 3:
        fail("no layer map given")
    check_gds(design, sys.argv[2])
else:
    fail(f"{design} is neither a database nor a GDS")
sys.stdout.flush()
os._exit(0)
