..
   ----------------------------------------------------------------------------
   r19_trials_7p5ns.rst  Release 3.0 trials at 7.5 ns to global route
   ----------------------------------------------------------------------------

==================================================
R19 Release 3.0 trials at 7.5 ns to global route
==================================================

1 Release 2.0 RTL at 7.5 ns (R19a)
==================================

Commit cc00fcd sets clk_core to 7.5 ns with 0.225 ns of setup uncertainty
in ``design.json``, the SDC and synthesis, on the release 2.0 RTL and flow.
It was run with ``make grt`` at 7 threads in a work folder of its own. The
failing clk_core setup endpoints were read by ``make classes-STAGE``
(``flow/scripts/path_classes.tcl``), which times the saved stage at the
slow corner with the flow's estimate at sign-off's corner RC.

=============== ========= ================ ================ ================ ================
Stage           WNS (ns)  SRAM read        Multiplier       Estimator        Output gate
=============== ========= ================ ================ ================ ================
placement       -0.557    18, -0.097       46, -0.557       0                0
clock tree      -0.224    0                15, -0.224       0                1, -0.126
global route    -0.528    0                113, -0.528      0                1, -0.123
=============== ========= ================ ================ ================ ================

Each cell gives the failing endpoints and the worst slack of the class.
Four more endpoints failed at global route outside these classes (worst
-0.243 ns, TNS -0.71 ns). At
placement the clocks are ideal, so the multiplier's first cycle misses on
its logic alone: the worst path runs from a bank capture register
(clock to output 0.80 ns at drive 1) through the Booth rows and their
carry-save adders to a 13-gate carry chain that ends at 7.29 ns. With the
tree built, the worst path ran from a bank capture register clocked at
2.03 ns into a canceller multiplier register clocked at 1.92 ns
(placement parasitics). The release 2.0 taps led the capture registers by
0.07 to 0.38 ns at the tree stage.

Global routing at 7.5 ns repaired the design to -0.372 ns (TNS -12.1 ns)
in the stage's own repair. The flow's second repair then added buffers, and
its incremental routes took ten read-data nets of the replica straight over
the macro (285 GCells of zero capacity); the stage stopped::

    [ERROR GRT-0116] Global routing finished with congestion.

The first global route of the same stage had found the way round the
macro with no overflow. ``grt_post.tcl`` (11f791f) now routes every net
again when its incremental routes leave overflow. The stage was run again
from the saved tree database with that change alone (4 threads): the
incremental routes failed in the same way, the full route that followed
left no overflow, and the stage ended at -0.528 ns (TNS -16.68 ns, hold
-0.030 ns at the fast corner, 59,424 cells). The SRAM reads passed with
+0.075 to +0.255 ns at leads of 0.115 to 0.392 ns, and the register
arrivals spread over 0.467 ns (1.438 to 1.905 ns) on the estimate.

2 Clock tree trials on the same placement (R19b)
================================================

The tree stage was run again on R19a's placement with the SRAM taps two
levels above the leaf buffers, a target lead of 0.6 ns, buffer masters only
in the re-tap and leaf clusters cut at 150 um instead of 300 um. The leads
came out at 0.18 to 0.86 ns at the tree stage, 10 of 12 within 0.4 to 0.8
ns (0.07 to 0.38 ns with the release 2.0 taps). The worst path, -0.869 ns,
ran through 55 ``rebuffer`` cells of ``sg13g2_buf_2`` in a row that the
tree stage's repair had strung from a bank capture register. Removing the
runs of more than eight rebuffers (167 cells) lifted that database from
-0.87 to -0.50 ns. ``chains.tcl`` now does this after each repair of the
tree and global route stages.

The shorter leaves spread the register arrivals further, from 0.745 to
0.802 ns on the tree stage's estimate, because they sped up the gated
leaves, which were already the earliest, as much as the ungated ones. The
leaf span went back to 300 um. In this tree the bank capture registers
were clocked at 2.19 ns and the butterfly's operand registers behind
their gate at 1.70 ns.

The latest registers at the tree stage were ungated leaves under the upper
levels of the ungated tree, whose nets spanned 0.8 to 1.7 mm among sparse
registers (buf_16 stages of 0.27 to 0.38 ns), while the gated subtrees are
compact. Three ways to narrow the spread were tried on the tree alone,
without repair, by building it on the placement and timing the register
clock pins:

============================================= ================= =========
Tree                                          Arrivals (ns)     Spread
============================================= ================= =========
gates join at their own level                 1.808 to 2.707    0.899
gates join one level below their own          1.997 to 2.592    0.595
gates join two levels below their own         1.784 to 2.853    1.069
============================================= ================= =========

Each gate now joins one level below its own (``ROS_CLOCK_GATE_DROP``,
f925b03). Two scripted moves after the tree were also tried on the R19b
tree database and dropped. Moving the 22 latest ungated leaf buffers to
earlier tree nets loaded those upper nets and widened the arrivals from
1.763 to 2.565 ns to 1.688 to 2.634 ns. Moving the six earliest gates to
later nets raised the earliest arrival from 1.763 to 1.796 ns and left the
latest where it was.

3 Release 3.0 RTL (R19c, R19d)
==============================

R19c (0ec1ce7) added the estimator's compare tree, the ten output-register
gates and the gate join level to the release 2.0 multiplier. Its
synthesis came out with the old multiplier's first cycle 1.0 ns slower
than R19a's (-1.571 ns at placement), and the run was stopped at the tree
stage once the carry-save multiplier was ready.

R19d (11f791f) is the release 3.0 RTL and flow: carry-save multiplier,
estimator tree, split output gate, taps two levels up, gates one level
down, rebuffer runs removed, and the full global route after a failed
incremental one. It was run with ``make grt`` at 8 threads from a clean
clone.

========= ========= ========= ========= ========= ========= ======= ===========
Stage     WNS (ns)  TNS (ns)  Hold slow Hold fast Overflow  Cells   Cell area
========= ========= ========= ========= ========= ========= ======= ===========
placement +0.007    0         -0.526    -0.230    -         48,182  737,590
tree      +0.028    0         +0.117    +0.051    -         49,132  754,150
global    +0.056    0         +0.190    +0.050    0         49,238  755,133
========= ========= ========= ========= ========= ========= ======= ===========

No clk_core setup endpoint fails at global route, so every class of
section 1 is closed there. The nearest paths are the multiplier's first
cycle into its sum and carry registers (+0.06 ns) and the output
register's gates (+0.12 ns). The cell area is 12% below R19a's at
placement, mostly from the multipliers (62,645 against 79,130 um2 each in
a synthesis of the module alone).

The SRAM clock pins led their capture registers by 0.414 to 0.766 ns at
the tree stage and 0.445 to 0.733 ns at global route, all 12 within 0.4 to
0.8 ns, with no delay cell in the tree. The read paths had +0.31 to +0.78
ns of slack at global route. The register arrivals spread over 0.585 ns at
the tree stage (1.921 to 2.507 ns) and 0.515 ns at global route (1.380 to
1.895 ns), on the flow's estimate at the slow corner. At global route
that is wider than R19a's 0.467 ns. The two runs differ in RTL and taps
as well, so the gate join level's effect after repair and routing is not
isolated.

4 Not checked
=============

These trials stopped at global route and were not signed off. Their
slacks come from the flow's estimate, not from extracted parasitics. The
balancing moves of section 2 were timed on the tree stage's estimate
only.
