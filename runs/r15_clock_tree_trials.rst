..
   ----------------------------------------------------------------------------
   r15_clock_tree_trials.rst  Release 2.0 clock tree trials
   ----------------------------------------------------------------------------

=========================================
R15 Release 2.0 clock tree trials
=========================================

1 Tree
======

The release 2.0 tree is built by the project's own scripts in the
PRE_CTS_TCL hook (``cts_pre.tcl``, ``clock_tree.tcl``). Each clock gets a
trunk of ``sg13g2_buf_16`` from its port to a root buffer at the centroid
of its registers, carrying the non-default rule ``ros_clock_trunk`` (double
width and spacing). Below the root, registers are cut by recursive
bisection into clusters of at most 8, each driven by a ``buf_2`` or
``buf_4`` at its centroid, and the levels above are built the same way
from ``buf_8`` and ``buf_16``. Every clock gate is moved to the centroid of
its registers, gets a subtree of its own, and joins the ungated tree at
the level that gives its registers the same number of cells from the port
as the ungated ones. The stock builder is then called on the port nets
alone and adds nothing (``CTS-0041 Net "clk_core" has 1 sinks.
Skipping...``). The SRAM clock taps, port budgets and repair of
``cts_post.tcl`` are unchanged.

The trunk spacing is measured. The trunk starts as one span and gains a
repeater while the worst input slew, estimated on Metal5 at double width
at the slow corner, is over 0.15 ns. Trial 3 logged::

    clock_tree: clk_core trunk 1486 um in 1 spans of 1486 um, worst input slew 0.190 ns (slow, target 0.150)
    clock_tree: clk_core trunk 1486 um in 2 spans of 743 um, worst input slew 0.090 ns (slow, target 0.150)
    clock_tree: clk_ddc trunk 476 um in 1 spans of 476 um, worst input slew 0.064 ns (slow, target 0.150)

The clk_core root lands at (1275.5, 775.0) um. The gates join at levels 3
(fill), 4 (estimator, both butterflies) and 5 (canceller), so the root
drives the canceller gate and one ungated buffer, and every clk_core
register sits 8 cells from the port.

2 Trials
========

Every trial started from the release 1.0 placed database (``3_place.odb``)
and ran the ORFS ``do-cts`` step at 8 threads, about 2 minutes each, and
``do-5_1_grt``, about 5 minutes. The figures come from
``clock_measure.tcl`` (levels, insertion, cells) and ``stage_report.tcl``
(slack, overflow) on each saved database. The stock tree was measured the
same way on the release 1.0 databases of the same start.

Trial 1 was the builder above, except that the trunk's slew was read as the
worst over both corners while only the slow corner had the Metal5 wire.
The fast corner kept the flow's clock wire, so the trunk took three spans
where two hold the target. Trial 2 added a split of every cluster whose
estimated load was over 150 fF, to shorten the long upper nets. It raised
the levels to 11 and the clk_core cells to 715 without lowering the
insertion much, so it was taken out again and not routed. Trial 3 is trial
1 with the trunk measured on the same wire at both corners.

3 Figures
=========

The figures at the tree are given below. Insertion is the latest clock
arrival at a register clock pin at the slow corner, with the 5% late
derate, on the flow's placement estimate. Slack is after the step's own
repair.

=============================== ============ ========= ========= =========== ==========
Figure (clock tree step)        Stock        Trial 1   Trial 2   Trial 3     Target
=============================== ============ ========= ========= =========== ==========
clk_core levels, registers      16 to 20     9         11        8           10
clk_core levels, SRAM pins      17 to 18     9         9 to 12   8           10
Insertion, worst (ns)           2.989        2.949     2.884     2.931       1.5
Insertion, mean (ns)            2.753        2.228     2.483     2.210
Register arrival spread (ns)    0.484        1.125     0.842     1.125
clk_core buffers                1,213        621       715       620         700
Dummy loads                     227          0         0         0           0
clk_ddc buffers, levels         55, 5        47, 4     47, 4     47, 4
Setup, slow (ns)                +0.002       -0.116    +0.026    -0.116      stock
Hold, fast (ns)                 +0.049       +0.050    +0.052    +0.050      stock
Hold buffers added              367          151       390       151
=============================== ============ ========= ========= =========== ==========

The clk_core buffer counts include the 12 SRAM clock taps. The stock count
includes its 227 dummy loads, and its levels count the 25 delay buffers.

The figures at global route follow, for the two trials that were routed.

=============================== ============ ========= =========
Figure (global route)           Stock        Trial 1   Trial 3
=============================== ============ ========= =========
Insertion, worst (ns)           3.006        2.608     2.570
Insertion, mean (ns)            2.842        2.011     1.935
Register arrival spread (ns)    0.443        0.834     0.874
Setup, slow (ns)                +0.011       +0.012    +0.009
Hold, fast (ns)                 +0.051       +0.050    +0.050
Overflow                        0            0         0
SRAM lead, least to most (ns)   -0.018/0.253 -         0.034/0.238
=============================== ============ ========= =========

4 Misses and causes
===================

The insertion target is missed by 1.07 ns at global route (2.570 ns). The
worst branch of trial 1, which trial 3 shares below the trunk, reads::

     7    0.393    0.140    0.607    1.902 ^ clkbuf_clk_core_l3_2/X (sg13g2_buf_16)
     8    0.302    0.137    0.441    2.343 ^ clkbuf_clk_core_l2_15/X (sg13g2_buf_16)
     8    0.142    0.238    0.526    2.868 ^ clkbuf_clk_core_l1_104/X (sg13g2_buf_4)

The ungated registers are sparse outside the engines, so their clusters
and the nets above them span hundreds of micrometres. The flow estimates
every clock net at about 2.5 ohm/um, so such a net costs 0.4 to 0.6 ns,
against 0.2 ns for a compact one. The trunk adds about 0.2 ns more than
planned, because it is estimated on the same wire (0.636 ns at the root
input against 0.426 ns on Metal5 at double width). At global route its
guides lie on Metal1 to Metal3, since the router's layer range holds for
every net and the non-default rule does not bind a layer. The spread of
register arrivals is about twice the stock tree's, which costs setup at the
tree step (-0.116 ns after repair against +0.002 ns). At global route
setup is 2 ps short of the stock tree's and hold is equal.

The number of levels and the cell count meet their targets, and no dummy
load or delay buffer is used.

5 Trials on the release 2.0 netlist
===================================

The builder was then run on the release 2.0 netlist (47 gates, later 39)
in flow folders of their own, from one synthesis and placement of commit
40ba266 (placement: setup -0.002 ns at the slow corner).

Trial A kept the stock tree and ran to the ECO stage (``build/flow2``).
It routed with setup +0.079 ns and hold +0.041 ns and no router marker,
but every ECO round stopped on the same item, which no round can mend::

    electrical fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_15_clk_core_regs/X 9 (at most 8)

The SRAM clock tap of ``cts_post.tcl`` had been hung on a full leaf net.

Trial B was trial 3's builder, routed to GDS (``build/flow3``) and then
measured by the whole sign-off command without ECO rounds. Its workload
power was 59.66 mW, against 73.39 mW for release 1.1 (clock tree 4.23 mW
against 11.35, flip-flops 12.06 against 17.80). Five items failed, each
with its own cause:

- fanout: the SRAM taps had been put on upper tree nets with 8 loads
  already, up to 11 loads (``clkbuf_clk_core_l4_0/X 11 (at most 8)``).
- routing, parasitics and LVS: ``clknet_clk_core_trunk_1 is in 2
  pieces``. At double width on Metal2 the router's jogs at the root
  buffer's pin left two shapes 0.32 um apart.
- clocks: ``244.01 ps (at most 150), u_canceller.replica_q[20]$_DFF_P_/CLK;
  79 of 4477 pins over`` at the typical corner. Leaf clusters made by
  count alone spanned up to 970 um among sparse registers.
- ir: the committed chip feed points lay on no wire, because the smaller
  netlist had shrunk the die to 2,268 x 1,512 um.
- electrical: 10 data pins over the slew limit at the slow corner, which
  the ECO rounds repair and which trial B did not run.

The fixes were committed before the release run. The SRAM taps are made
by the builder, one buffer beside each macro joining the free-running
tree as a sibling of the leaf buffers, and every tree net keeps one load
free (``ROS_CLOCK_SPARE``) so that a tap may move within the limit. The
bank read captures went back to the free-running clock: behind their own
gates (about 0.47 mW by estimate) no free-running branch ran beside the
banks, and the leads came out at -0.22 to +0.43 ns. The trunk's double
width covers Metal3 to Metal5 only. Leaf clusters are halved while wider
than 250 um, and drivers are sized at 30 fF a unit of drive (was 45).
The outline is held at release 1.0's core (``ROS_CORE_SIZE``).

Each fix was tried at the tree and global route on the release 2.0
placement (``build/flow4``) before the release run, with the figures
below. Clock slew is the worst at a register clock pin at the slow
corner on the global route's estimate (sign-off's limit is 150 ps at the
typical corner).

======================================== ============ ============ ============
Figure (2.0 placement)                   Trial B      Span 0,      Span 250,
                                                      30 fF        30 fF
======================================== ============ ============ ============
clk_core tree cells                      653          665          790
Levels, registers                        8            8            8
Worst register clock slew, slow (ns)     0.525        0.628        0.163
Pins over 0.25 ns, slow                  125          112          0
Largest load on a tree net               11           8            8
SRAM leads, least to most (ns)           -            -0.045/0.374 -0.111/0.174
======================================== ============ ============ ============

Two other tries were dropped. The stock builder below the trunk's root
(``-clk_nets`` with the root and gate nets) put 869 ``sg13g2_buf_16`` on
clk_core at 8 to 13 levels. A clock layer range of Metal4 to Metal5 for
the global router left the trunk's guides on Metal1 to Metal3, so the
trunk is not held to an upper layer.

The 790 tree cells miss the target of 700 (release note, section 6.3): the sparse registers outside the
engines need short leaves to hold the clock slew limit, which binds. The
insertion target (1.5 ns) is missed as in section 4.

6 Not checked
=============

Trials 1 to 3 were not routed in detail, and only trials A and B of
section 5 reached sign-off. The figures of the fixes in section 5 are the
flow's estimates at global route; the release run's sign-off gives the
routed ones. The picture of the routed tree is drawn from the release
database (``make pictures``).
