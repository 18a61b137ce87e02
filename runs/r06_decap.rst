..
   ----------------------------------------------------------------------------
   r06_decap.rst  Decap cells after routing and rule M1.b
   ----------------------------------------------------------------------------

===========================================
R06 Decap cells after routing and rule M1.b
===========================================

1 Run
=====

The routed database of the third ECO round (R05) carries no decap
cells. Its flow filled with plain fill cells only, because decap cells
inserted as fill after routing were held to break rule M1.b (minimum
Metal1 space or notch, 0.18 um). The claim was tested on that database,
which passed the whole sign-off with plain fill.

In a copy of that database, the plain fill cells were removed and the
free sites were filled again with ``filler_placement`` on
``sg13g2_decap_8``, ``sg13g2_decap_4``, ``sg13g2_fill_2`` and
``sg13g2_fill_1``, so that every gap of four sites or more took a decap
cell. This was done first in a window of 150 x 151.2 um at (1100, 699.3)
um in the standard-cell area, and then over the whole die. The GDS was
streamed with the flow's own merge script and technology file. The kit's
DRC (``run_drc.py``, main rules, density off) was run on the window cut
from both GDS files and on the whole die with decap cells. Its Metal1
table was also run alone on the whole die.

2 Result
========

The decap cells placed after routing are listed below.

=================== ============ ============
Cell                Window       Whole die
=================== ============ ============
``sg13g2_decap_8``  498          75,558
``sg13g2_decap_4``  182          12,094
Plain fill removed  1,173        113,367
=================== ============ ============

The Metal1 table on the whole die ended with::

    INFO    | ✅ --- KLayout DRC Check Passed: No DRC violations detected in the layout. --- ✅
    INFO    | Total DRC Run time: 211.89 seconds (including execution, analysis, and reporting)

The main rules on the whole die ended with::

    ERROR   | Violated rules are : {'metal1_pin_Offgrid'}
    INFO    | Total DRC Run time: 1800.49 seconds (including execution, analysis, and reporting)

Its 2560 markers all come from the Metal1 pin shapes of the SRAM cell
``RM_IHPSG13_1P_BLDRV``, whose 1920 off-grid pin polygons are found
exactly so in the flow's own GDS of the same database.

The window gave the same 1010 markers with plain fill and with decap
cells. Every one of them lies within 1 um of the cut edge (cut vias,
contacts and wires), and none is an M1.b marker::

    ERROR   | Violated rules are : {'V2.a', 'TV1.d', 'V1.a', 'TV1.c', 'Cnt.g2', 'V3.a', 'V2.c', 'M2.a', 'pSD.c1', 'M4.a', 'V1.c', 'M1.a', 'TV1.a', 'V4.c', 'Act.a', 'V4.a', 'Gat.a', 'Cnt.c', 'CntB.h1', 'V3.c', 'M3.a', 'Cnt.d'}

The DRC figures are compared below.

=================================== ============ ===============
Check                               Plain fill   Decap after
                                                 routing
=================================== ============ ===============
Window, main rules, all markers     1010         1010
Window, markers away from the edge  0            0
Window, M1.b                        0            0
Whole die, Metal1 table, M1.b       0 (R05)      0
Whole die, main rules, all markers  not run      2560 (SRAM)
Whole die, main rules, M1.b         0 (R05)      0
=================================== ============ ===============

3 Cause
=======

The failure does not occur on this database. Signal routing starts on
Metal2, so the only Metal1 added by routing is the 407 rail shapes of
the power grid, its Via1 arrays on the rails and the Via1 pads on cell
pins. The distances between these shapes and the Metal1 of the die-wide
decap cells were measured in the GDS. The 177,414 signal Via1 pads come
no closer than 0.18 um, and the closest of them faces the rail that
every cell in the row shares. Shapes closer than 0.18 um were found only
in the Via1 arrays of the power grid, which lie on the rails and merge
with the decap cell's own rail. The decap fingers stay at least 0.13 um
inside the cell outline. Apart from the rails they share, the Metal1 of
neighbouring cells comes no closer than 0.18 um either. No run record or sign-off report of the project holds an M1.b
marker, so the note in the flow settings rests on no run that can be
traced.

Nothing in the flow guarantees this margin, because the router keeps its
pads 0.18 um away only from the shapes that it knows, and a decap cell
inserted after routing is not among them.

4 Flow change
=============

Two placements were weighed. The first places a budget of decap cells
with ``insert_decap`` before detailed routing and fills with plain cells
after it, which needs every post-route step to remove only plain fill.
It was tried on a copy of the global-route database only. A target of
1,000 pF placed 25,102 ``sg13g2_decap_8`` and 6,082 ``sg13g2_decap_4``
(363,000 um2, 32% of the free row area) and bunched them where the
analysed drop was highest. The placer keeps the cell list of its first
command in a session, so plain fill placed straight after
``insert_decap`` overlapped 33,042 times until a ``check_placement`` made
it read the database again.

The flow takes the second, simpler placement. ``FILL_CELLS`` lists
``sg13g2_decap_8``, ``sg13g2_decap_4``, ``sg13g2_fill_2`` and
``sg13g2_fill_1``, so every gap of four sites or more takes a decap
cell. The first fill goes in ahead of detailed routing, and the router
treats the decap Metal1 as pins of VDD and VSS. The refills after the
antenna rounds, the routed repair round and any ECO round place decap
cells after routing, which section 2 found clean on this block (commit
c9fcbf1).

The Liberty gives no capacitance for the decap cells. Each cell's SPICE
netlist from the kit was simulated small-signal with the kit's typical
MOS models, which gave the values below.

=================== =========== =========== ===========
Cell                1.08 V      1.20 V      1.32 V
=================== =========== =========== ===========
``sg13g2_decap_4``  17.88 fF    17.92 fF    17.92 fF
``sg13g2_decap_8``  35.39 fF    35.46 fF    35.48 fF
=================== =========== =========== ===========

5 Result
========

The clean-checkout run R08 (commit 43f8b32) placed the decap cells
below in the final database, and its whole sign-off passed DRC and LVS
with them::

    PASS  lvs          13 of 13 items passed, 591 s
    PASS  routing      6 of 6 items passed, 709 s
    PASS  drc          3 of 3 items passed, 1750 s

=================== ============ ==================
Cell                Count        Capacitance, 1.2 V
=================== ============ ==================
``sg13g2_decap_8``  74,474       2,641 pF
``sg13g2_decap_4``  12,066       216 pF
``sg13g2_fill_2``   15,401       -
``sg13g2_fill_1``   16,879       -
Total decap                      2,857 pF
=================== ============ ==================

The decap capacitance is about 6.7 times the capacitance that the
workload switches in a cycle (73.3 mW at 1.2 V and 120 MHz gives
424 pF).

6 Not covered
=============

The capacitance was simulated at the typical process corner only. The
density rules were not run in any DRC of this record or of sign-off.
