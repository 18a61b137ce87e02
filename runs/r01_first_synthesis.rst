..
   ----------------------------------------------------------------------------
   r01_first_synthesis.rst  First synthesis of the full design
   ----------------------------------------------------------------------------

======================================
R01 First synthesis of the full design
======================================

1 Run
=====

The complete RTL with two butterflies and a separate canceller (K
multiplier and two lanes) was synthesized at 120 MHz with the approved
cell list (ORFS synthesis, ABC_AREA = 1). A second, hierarchical synthesis
of the same RTL gave the size of each unit. The figures come from
``signoff run --only size`` on the flat netlist and from the synthesis
statistics.

2 Result
========

The flat netlist has the counts below.

=============================== ==========
Figure                          Count
=============================== ==========
Cells, macros included          99,826
Buffers (buf_2 to buf_16)       50,548
Logic cells, buffers and ties   49,264
aside (signoff logic_cells)
Registers                       4,491
=============================== ==========

The hierarchical run shows where the cells are. Each complex multiplier
(four 16 x 16 products and their sums) maps to about 7,700 logic cells,
and the design has five of them: one in each butterfly, the K multiplier
and one in each canceller lane. Together they hold about 38,600 of the
49,264 logic cells.

3 Booth mapping
===============

The multipliers were mapped as plain arrays. A second synthesis of the
same RTL with Yosys's radix-4 Booth mapping (``SYNTH_ARGS = -booth``) gave
the counts below. Booth recoding halves the partial products, so the
multipliers shrink and their adder trees become shallower.

=============================== ========== ==========
Figure                          Array      Booth
=============================== ========== ==========
Cells, macros included          99,826     88,914
Buffers                         50,548     46,246
Logic cells                     49,264     42,657
Cell area (um2, macros          1,315,000  1,166,000
excluded)
=============================== ========== ==========

4 Decision
==========

With Booth mapping the design is 42,657 logic cells, below the switch
point of 48,000 (1.5 times the planned 32,000), so the canceller keeps
its own lanes and both butterflies stay as planned. Booth mapping is kept
for every later run. The canceller fold (Y = XR - E K' as the butterfly's
a - W b with W = K') remains the first lever if a later synthesis goes
above the switch point, and it would remove two complex multipliers.
