..
   ----------------------------------------------------------------------------
   r08_clean_signoff.rst  make signoff from a clean checkout (release run)
   ----------------------------------------------------------------------------

===================================================
R08 make signoff from a clean checkout, release 1.0
===================================================

1 Run
=====

Commit 43f8b32 was cloned into an empty folder, and ``make signoff`` was
run there with an empty build folder, an empty home folder and 8 threads
for the flow and for sign-off::

    make signoff JOBS=8 ROS_SIGNOFF_ARGS=--record

The run started at 07:08:16 and ended at 08:36:47 (88.5 minutes) with
``make signoff exit 0``. ``runs/signoff.csv`` was written by this run.
Files changed after 43f8b32 are documents, run records and pictures,
none of which the build reads, so this run also serves as the release
run of 1.0.

2 Stages
========

The wall time of each stage is given below, from the tools' own logs.

=============================================== ==========
Stage                                           Wall time
=============================================== ==========
Synthesis                                       0:41
Floorplan, macros, taps, grid, scan swap        0:25
Global placement, pins, scan stitch             3:06
Placement repair and detailed placement         2:43
Clock tree and repair                           1:42
Global route and repair                         5:47
Detailed route and antenna rounds               19:24
Routed repair round and fill                    10:33
Final report and GDS                            4:14
Stage figures (five stages)                     about 1:30
ECO stage (one measurement, no round)           about 1:30
Own checks (off-list, layers, scan, RTL)        about 0:30
Whole ``signoff`` run                           29:10
Views, with a second measurement                3:00
Views read-back and its self-test               about 3:30
=============================================== ==========

The flow's own figures by stage, at sign-off's RC, equal those of R07's
second run to the last digit.

====== ========= ========= ========= ========= ======== ======= ============
Stage  WNS slow  TNS slow  Hold slow Hold fast Overflow Util.   Cells
====== ========= ========= ========= ========= ======== ======= ============
place  -0.122    -0.14     -0.496    -0.194    -        54.1%   54,953
cts    +0.002    0         +0.069    +0.049    -        55.1%   56,590
grt    +0.011    0         +0.059    +0.051    0        55.2%   57,052
route  +0.032    0         +0.069    +0.050    -        55.3%   57,157
====== ========= ========= ========= ========= ======== ======= ============

3 ECO stage
===========

Sign-off's timing groups measured the routed database clean, with the
margins of R05 kept, so the stage made no round and linked the routed
database as ``signed``::

    ECO CLEAN .../build/signoff/eco/round0/report.json: slack, electrical, antenna pass, margins kept
    eco: 0 rounds; the signed database is .../build/flow/results/ihp-sg13g2/ros/base

The measurement gave setup +0.3109 ns (func, slow), hold +0.0499 ns
(fast), and no slew, load, fanout or antenna miss. These are also the
figures after the stage, since it changed nothing.

4 Own checks
============

Every own check of ``make signoff`` passed::

    OFFLIST PASS .../base/1_2_yosys.v: 87867 instances, 0 off-list
    OFFLIST PASS .../base/6_final.odb: 175985 instances, 0 off-list
    LAYERS PASS signal and clock wiring stays on Metal5 and below
    LAYERS PASS no TopMetal2 or TopVia2 shape
    SCAN PASS 8 chains flushed
    FOURSTATE PASS control outputs known for 800 clk_core cycles after reset
    LATENCY PASS read-to-write-back latency 6 cycles (minimum 6), limit 6
    views_compare: PASS, every mode and corner within 10 ps of sign-off, and the model within 10 ps of the flat paths

The off-list check covered the 11 netlists and databases below.

=========================== ========== =========
File                        Instances  Off-list
=========================== ========== =========
``1_2_yosys.v``             87,867     0
``2_1_floorplan.odb``       48,056     0
``3_place.odb``             54,961     0
``4_cts.odb``               56,598     0
``5_1_grt.odb``             57,060     0
``5_2_route.odb``           175,980    0
``5_3_fillcell.odb``        175,985    0
``5_route.odb``             175,985    0
``6_1_fill.odb``            175,985    0
``6_final.odb``             175,985    0
``6_final.v``               57,012     0
=========================== ========== =========

The databases from detailed routing on count the fill and decap cells,
and the synthesized netlist counts the buffers that the floorplan
removes.

5 Sign-off
==========

The whole run ended with::

    PASS  drc          3 of 3 items passed, 1750 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ros: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check is not applicable in a clone outside the project's working
folder, which holds no locked copy to compare. The locked limits file in
the clone is the one that the lock check passes in the working folder.
The main figures are listed below.

=================================== =========================
Figure                              Value
=================================== =========================
Setup slack, func, slow             +0.311 ns
Setup slack, shift, slow            +16.674 ns
Hold slack, fast                    +0.050 ns
Hold slack, slow                    +0.069 ns
Clock slew at typical               110.9 ps
Port register spread, clk_core      0.114 ns (slow)
Power, workload                     73.3 mW
Static IR drop                      0.13% (1.6 mV)
DRC markers, router markers         0, 0
LVS                                 pass
Logic cells                         42,470
Placed cells                        57,157
Utilization                         55.3%
Die area                            3,463,867 um2 (goal 3,464,000)
Coverage, lines and branches        98.9%, 98.7%
Mutants, all and control            93.3% (28 of 30), 90% (18 of 20)
Pulse time, workload                16,447 cycles
=================================== =========================

The figures are compared with R05 below. Every R05 margin is kept.

=================================== ============ ============
Figure                              R05          R08
=================================== ============ ============
Setup slack, func, slow             +0.113 ns    +0.311 ns
Hold slack, fast                    +0.031 ns    +0.050 ns
ECO rounds                          3            0
Power                               74.0 mW      73.3 mW
IR drop                             0.09%        0.13%
Cell area                           864,230 um2  876,430 um2
Wire length                         2,904,915 um 2,909,014 um
=================================== ============ ============

The IR drop is higher than in R05. Its cause was not analysed, and it
stays far below the 3% limit.

6 Not covered
=============

The density rules of the kit's DRC were not run, and the SRAM macros are
black boxes in DRC and LVS. ``make views`` measured the signed database
a second time (the stage's link is older than its input digest), which
cost a minute and changed nothing.
