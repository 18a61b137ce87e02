..
   ----------------------------------------------------------------------------
   r04_eco.rst  ECO rounds on the routed database
   ----------------------------------------------------------------------------

=====================================
R04 ECO rounds on the routed database
=====================================

1 Run
=====

The misses of R03 were repaired by the scripted ECO stage
(``flow/scripts/eco.tcl``, make targets ``eco`` and ``eco2``) on the
routed database of commit 5d2f8c3. Each round reads the parasitics that
sign-off extracted (maximum RC at the slow corner, minimum RC at the fast
corner), mends each net that breaks a slew or load limit on the extracted
wires, repairs setup and hold, legalizes only the changed cells, reroutes
the touched nets incrementally, repairs antennas and writes a new GDS.

2 Cause and fix
===============

``repair_design`` judges a net by its own estimate, and in the first
attempt it left all 77 extracted slew misses in place. The script
therefore reads the violators of the extracted wires and sizes each
driver up within the approved list, or places a ``sg13g2_buf_4`` beside
it. For an SRAM output the buffer goes just outside the 40 um halo on the
macro edge nearest the pin, so the capture register keeps its place and
the buffer drives the long wire to it.

The first round judged its own rerouted nets without parasitics, and two
hold paths into the replica memory's data inputs came out short. A
second round starts from the first round's database with the parasitics
that sign-off extracted from it. It also sizes up one capture register
whose escaped name the first round had failed to find.

3 Result
========

Sign-off's timing and electrical checks gave the figures below (runs
``full1`` and ``eco_timing``).

================================= ===================== =====================
Item                              Before (R03)          After round one
================================= ===================== =====================
Setup func slow                   -0.109 ns (4 ends)    +0.119 ns
Hold func fast                    +0.031 ns             -0.031 ns (2 ends)
Slew over, slow                   77 pins               0
Capacitance over, slow            18 pins               1 pin (301.5 fF)
Capacitance over, typ and fast    9 and 3 pins          0
================================= ===================== =====================

Round one changed 61 cells and rerouted 127 nets. Round two changed 8
cells and rerouted 18 nets, and the flow's own timing after it reads
setup +0.12 ns and hold +0.03 ns. The off-list check finds 0 of 55,964
instances in the final netlist. The whole sign-off run on the result of
round two is recorded in the run table.
