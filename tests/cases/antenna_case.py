"""Small layouts for the self-test of the GDS antenna check.

Written by this script at run time, not committed as GDS. Each layout has
one gate, 1.0 x 0.13 um of GatPoly over Activ, whose poly ends in a contact
to a Metal1 pad, a Via1 and a Metal2 strip 0.2 um wide. The strip's length
sets the cumulative metal ratio at Metal2 (strip area over 0.13 um2 of
gate, plus the pads):

  good     the 310 um strip with an n-diffusion diode of 1 um2 on the pad,
           which joins at Metal1, so the strict deck counts no ratio
  allowed  a 137 um strip, a ratio between the limit of 200 and 220
  bad      a 200 um strip and no diode, a ratio of about 310

Usage: python antenna_case.py KIND OUT.gds
"""

import sys

import klayout.db as kdb

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)

STRIP_UM = {"good": 310.0, "allowed": 137.0, "bad": 200.0}


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    cell.shapes(index).insert(kdb.DBox(x1, y1, x2, y2))


def build(kind, path):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")

    # Gate: Activ 1.0 um tall, GatPoly 0.13 um wide across it
    box(top, layout, ACTIV, 0.0, 0.0, 1.0, 1.0)
    box(top, layout, GATPOLY, 0.435, -0.2, 0.565, 1.6)
    # Poly pad with a contact, a Metal1 pad and a Via1 to Metal2
    box(top, layout, GATPOLY, 0.3, 1.6, 0.7, 2.0)
    box(top, layout, CONT, 0.42, 1.72, 0.58, 1.88)
    box(top, layout, METAL1, 0.3, 1.6, 0.7, 3.0)
    box(top, layout, VIA1, 0.405, 2.6, 0.595, 2.79)
    length = STRIP_UM[kind]
    box(top, layout, METAL2, 0.4, 2.5, 0.6, 2.5 + length)

    if kind == "good":
        # n-diffusion diode of 1 um2 beside the pad, joined on Metal1
        box(top, layout, ACTIV, 2.0, 2.0, 3.0, 3.0)
        box(top, layout, CONT, 2.42, 2.42, 2.58, 2.58)
        box(top, layout, METAL1, 0.3, 2.3, 3.0, 2.7)

    layout.write(path)


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in STRIP_UM:
        sys.exit("usage: antenna_case.py good|allowed|bad OUT.gds")
    build(sys.argv[1], sys.argv[2])
