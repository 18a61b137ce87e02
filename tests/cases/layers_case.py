# -----------------------------------------------------------------------------
# layers_case.py  Builds small layer-check inputs, good and bad
# -----------------------------------------------------------------------------

import os
import sys


def build_database(tech_lef, out, extra):
    database = odb.dbDatabase.create()
    odb.read_lef(database, tech_lef)
    tech = database.getTech()
    chip = odb.dbChip.create(database, tech)
    block = odb.dbBlock.create(chip, "layers_case")
    block.setDieArea(odb.Rect(0, 0, 200000, 200000))

    def via_onto(layer_name):
        for via in tech.getVias():
            if via.getTopLayer() is not None and via.getTopLayer().getName() == layer_name:
                return via
        raise SystemExit(f"no via onto {layer_name}")

    # Each wire runs one layer below, then steps up through a via.
    def path(net, layer_name, y):
        via = via_onto(layer_name)
        wire = odb.dbWire.create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        encoder.newPath(via.getBottomLayer(), "ROUTED")
        encoder.addPoint(10000, y)
        encoder.addPoint(100000, y)
        encoder.addTechVia(via)
        encoder.addPoint(190000, y)
        encoder.end()

    signal = odb.dbNet.create(block, "signal")
    path(signal, "Metal3", 50000)

    supply = odb.dbNet.create(block, "VDD")
    supply.setSigType("POWER")
    supply.setSpecial()
    strap = odb.dbSWire.create(supply, "ROUTED")
    odb.dbSBox_create(strap, tech.findLayer("TopMetal1"), 0, 90000, 200000, 110000, "STRIPE")

    if extra:
        path(odb.dbNet.create(block, "signal_high"), extra, 150000)
    odb.write_db(database, out)


def build_gds(map_path, out, extra):
    numbers = {}
    with open(map_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[1].startswith("NET") and fields[3] == "0":
                numbers.setdefault(fields[0], int(fields[2]))
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("layers_case")
    top.shapes(layout.layer(numbers["Metal2"], 0)).insert(kdb.Box(10000, 50000, 190000, 50300))
    top.shapes(layout.layer(numbers["TopMetal1"], 0)).insert(kdb.Box(0, 90000, 200000, 110000))
    if extra:
        top.shapes(layout.layer(numbers[extra], 0)).insert(kdb.Box(10000, 150000, 190000, 160000))
    layout.write(out)


extra = sys.argv[3] if len(sys.argv) > 3 else ""
if sys.argv[2].endswith(".odb"):
    import odb
    build_database(sys.argv[1], sys.argv[2], extra)
else:
    import klayout.db as kdb
    build_gds(sys.argv[1], sys.argv[2], extra)
sys.stdout.flush()
os._exit(0)
