..
   ----------------------------------------------------------------------------
   r10_ir_feeds.rst  Static IR drop at coarser chip feeds
   ----------------------------------------------------------------------------

=========================================
R10 Static IR drop at coarser chip feeds
=========================================

1 Run
=====

The signed-off IR drop of 0.09% (R05) assumes chip TopMetal2 straps at
151.2 um for each net, with a feed point at every crossing with a block
TopMetal1 strap or ring side. The chip grid is not fixed, so the same
analysis was repeated on the R05 database
(``build/flow/results/ihp-sg13g2/ros/eco3``) with coarser feeds. Each feed
keeps a subset of those chip straps:

- ``base``: every strap, 151.2 um for each net (the signed-off feed).
- ``step2``: every second strap, 302.4 um.
- ``step4``: every fourth strap, 604.8 um.
- ``step8``: every eighth strap, 1,209.6 um (two straps for each net).
- ``middle``: one strap for each net across the middle of the block
  (VDD at y = 793.8 um, VSS at 869.4 um).
- ``ring``: the ring sides alone, at the crossings of all 151.2 um straps
  with them. No strap feeds the block inside the ring.

The ring has only its west and east sides on TopMetal1 (5 um wide, VDD
outside VSS), so the ring feed enters the block at those two edges only.

``scripts/power_sources.tcl`` writes the feed points of each variant
(``ROS_POWER_STEP``, ``ROS_POWER_FIRST`` and ``ROS_POWER_RING``). Unset, it
still writes the committed ``signoff/ros_power.toml`` byte for byte from
this database. Because included files can't override each other, each
variant has its own copy of ``signoff/ros.toml`` under ``build/ir_feeds``,
which includes the variant's power file and points ``results`` at the R05
database. ``make ir-feeds`` (``scripts/ir.mk``) generates them and runs::

    signoff run build/ir_feeds/<feed>.toml -v -j 2 --only parasitics,power,ir --out build/signoff/ir_<feed>

The power check reads the run's own extracted parasitics, so
``parasitics`` joins the run. The first four runs (base, step2, step4,
ring) were made without ``-v``, and their drop lines below come from each
run's ``report.json``. Every run gave the same workload power::

    PASS  power        4 of 4 items passed, 269 s
    figures: power_mw=74.045

2 Result
========

The baseline reproduced the signed-off figures::

    pass drop/VSS 0.077583 % (at most 3), 0.931 mV at clkbuf_6_7_0_clk_core_regs (662.357, 623.397)
    pass drop/VDD 0.09225 % (at most 3), 1.11 mV at clkbuf_6_4_0_clk_core_regs (845.717, 687.507)

The ring feed gave the largest drop::

    pass drop/VSS 2.1868 % (at most 3), 26.2 mV at place26086 (1288.5, 1183.44)
    pass drop/VDD 2.2874 % (at most 3), 27.4 mV at u_engine_u.wdata0[5]$_DFFE_PP__4486 (1243.33, 1171.92)
    note: static, with ideal supplies: VSS at the 20 points of power.sources; VDD at the 20 points of power.sources

The table lists the worst drop of each rail and where it lies.

========= ============ ========= ================= ================= ===============================
Feed      Chip pitch   Points    VDD drop          VSS drop          Worst place (VDD, VSS), um
========= ============ ========= ================= ================= ===============================
base      151.2 um     320       0.092% (1.11 mV)  0.078% (0.93 mV)  (845.7, 687.5), (662.4, 623.4)
step2     302.4 um     160       0.100% (1.20 mV)  0.097% (1.17 mV)  (845.7, 687.5), (925.4, 1183.4)
step4     604.8 um     96        0.143% (1.72 mV)  0.136% (1.63 mV)  (846.7, 876.5), (1150.5, 1001.4)
step8     1,209.6 um   64        0.342% (4.10 mV)  0.303% (3.63 mV)  (845.7, 687.5), (845.7, 699.6)
middle    one strap    32        0.443% (5.32 mV)  0.510% (6.12 mV)  (1422.4, 102.1), (1422.4, 128.8)
ring      ring only    20        2.287% (27.4 mV)  2.187% (26.2 mV)  (1243.3, 1171.9), (1288.5, 1183.4)
========= ============ ========= ================= ================= ===============================

Points are counted for each net. Up to 604.8 um the drop hardly moves
(0.09% to 0.14%), while every TopMetal1 strap is still fed at three
points or more. With one chip strap for each net the worst place moves
to the SRAM bank ``u_engine_d.u_bank1.u_sram`` near the south edge, some
700 um from the strap, and the drop reaches 0.51%. Every strap feed keeps the block within 1.5%,
so the coarsest feed within that share is a single chip strap for each
net across the middle of the block. The ring feed stays within the
specification's 3% but not within 1.5%, because the middle of the block
then lies about 1,100 um from the nearest feed point. It is the coarsest
feed within 3%.

3 Current at the feed points
============================

Sign-off does not judge current density. The figures below are the
project's own reading of ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``
of each run: the highest current through a TopMetal1 segment or a TopVia1
via with a node within 8 um of a feed point. They are compared with the
average-current figures of the kit's technology LEF (``DCCURRENTDENSITY
AVERAGE``): 15 mA per um of TopMetal1 width (33 mA for a 2.2 um strap,
75 mA for the 5 um ring) and 1.4 mA/um2 of TopVia1 cut (0.247 mA for each
0.42 um cut).

========= ============================ =====================================
Feed      TopMetal1 segment, mA        TopVia1 via, mA
========= ============================ =====================================
base      0.38 (1.1% of 33)            0.19, 4 cuts (19% of 0.99)
step2     0.72 (2.2% of 33)            0.21, 4 cuts (22% of 0.99)
step4     0.82 (2.5% of 33)            0.31, 4 cuts (31% of 0.99)
step8     1.23 (3.7% of 33)            0.49, 4 cuts (49% of 0.99)
middle    1.69 (5.1% of 33)            0.19, 4 cuts (19% of 0.99)
ring      3.63, ring (4.8% of 75)      0.42, 5 cuts (34% of 1.23)
========= ============================ =====================================

Away from the feed points the ring feed loads the first strap inside
each ring side heavily. The four-cut TopVia1 vias there carry 1.64 mA
(VDD at 68.4, 678.3 um) and 1.66 mA (VSS at 31.4, 1105.5 um), about
1.7 times the LEF figure. With the strap feeds no TopVia1 via carries
more than 0.57 mA (58% of the figure).

4 Release database
==================

The study was repeated on the database of the release run R08 with
``make -j 3 ir-feeds ROS_IR_RESULTS=<R08 signed database>
ROS_IR_DIR=build/ir_feeds_r08``. Its workload power is 73.3 mW, and its
base feed reproduces the release figure of sign-off::

    pass drop/VDD 0.13458 % (at most 3), 1.61 mV at ANTENNA_11 (843.12, 703.08)
    pass drop/VSS 0.066083 % (at most 3), 0.793 mV at clkbuf_4_5_0_u_engine_d.butterfly_clk (845.717, 669.362)

The table lists the worst drop of each rail on the R08 database.

========= ============ ========= ================= =================
Feed      Chip pitch   Points    VDD drop          VSS drop
========= ============ ========= ================= =================
base      151.2 um     320       0.135% (1.61 mV)  0.066% (0.79 mV)
step2     302.4 um     160       0.146% (1.75 mV)  0.086% (1.03 mV)
step4     604.8 um     96        0.185% (2.22 mV)  0.138% (1.65 mV)
step8     1,209.6 um   64        0.391% (4.69 mV)  0.299% (3.59 mV)
middle    one strap    32        0.436% (5.23 mV)  0.496% (5.95 mV)
ring      ring only    20        1.840% (22.1 mV)  1.346% (16.2 mV)
========= ============ ========= ================= =================

The conclusions of section 2 hold. Every strap feed keeps the block
within 1.5%, and the ring alone keeps it within 3% but not within 1.5%.
The currents of section 3 were not read again on this database.

5 Not checked
=============

The analysis is static and assumes ideal chip supplies at the feed
points, so the drop in the chip's own TopMetal2 straps and TopVia2 arrays
is not included. The current figures are read at the typical corner's
workload power on the R05 database only, and are not judged against a
temperature or lifetime target. No other check of sign-off ran in these
runs.
