..
   ----------------------------------------------------------------------------
   r16_release20_signoff.rst  Release 2.0 sign-off from a clean clone
   ----------------------------------------------------------------------------

===============================================
R16 Release 2.0 sign-off from a clean clone
===============================================

1 Run
=====

``make signoff JOBS=8 ROS_SIGNOFF_ARGS=--record`` ran in a clean clone of
commit b56ad4f (``/work/rel20``, empty build folder, empty home folder,
8 threads), beside the project's shared folder so that the lock was
compared. That first pass (R16a) routed the design and measured it clean
of setup and hold, but its ECO stage made the design worse in every round
and was stopped in round 3 (section 3). Commit ba16488 changed only
``flow/scripts/eco.tcl``. It was pulled into the same clone, and ``make
signoff`` was run again (R16b). The stage digests left synthesis to GDS
as they were, so the ECO stage, the project's checks, the whole sign-off
run, the power table, the clock report and the views ran at ba16488.
A second clean clone of ba16488 (R16c, ``/work/rel20b``) then ran ``make
signoff`` from start to end in one pass: SIGNOFF PASS with the same
figures, every own check passing and the views read back, in 103.0
minutes at 8 threads. Its signed ``6_final.odb`` has the same MD5 as
R16b's (``9d4a61b8...``).

The verdict::

    SIGNOFF PASS ros: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_pulse_cycles=16447 synth_cells=83958 die_area_um2=3.4639e+06 core_area_um2=3.3251e+06
             cell_area_um2=8.5123e+05 wire_length_um=2.8817e+06 power_mw=61.377 period_ns=8.333
             setup_slack_ns=0.32544 hold_slack_ns=0.050831 ...

The record check is not applicable because the run wrote its figures to
``runs/signoff.csv`` (``--record``), which is committed. The project's
own checks all passed in the run::

    OFFLIST PASS ... (14 netlists and databases, 0 off-list)
    LAYERS PASS signal and clock wiring stays on Metal5 and below
    LAYERS PASS no TopMetal2 or TopVia2 shape
    SCAN PASS 8 chains flushed, every closed gate held its registers in capture
    FOURSTATE PASS control outputs and 39 gate enables known for 800 clk_core cycles after reset
    LATENCY PASS read-to-write-back latency 6 cycles (minimum 6), limit 6
    GATE STUCK PASS 53 of 78 stuck enables fail a run, 25 listed survivors
    power_table: PASS
    views_compare: PASS, every mode and corner within 10 ps of sign-off, and the model within 10 ps of the flat paths

2 Figures against release 1.1
=============================

The release 1.1 figures come from R12 (timing, cells, area, IR) and R14
(power by kind and unit, clock figures).

=================================== ===================== =====================
Figure                              Release 1.1           Release 2.0 (R16b)
=================================== ===================== =====================
Setup, func, slow / typ / fast (ns) +0.311 +1.239 +1.769  +0.325 +1.422 +1.873
Setup, shift, slow (ns)             +16.67                +18.36
Hold, func, slow / typ / fast (ns)  +0.066 +0.063 +0.049  +0.166 +0.100 +0.051
Workload power (mW)                 73.39                 61.38 (goal 66.0)
Logic cells, flip-flops             42,495, 4,500         40,913, 4,473
Cell area (um2)                     878,242               851,231
Wire length (um)                    2,931,970             2,881,710
Die (um)                            2,279.52 x 1,519.56   2,279.52 x 1,519.56
Static IR drop, worst rail          0.13%                 0.25% (VDD, 2.99 mV)
Clock slew at typical               111 ps                103 ps
DRC markers, LVS                    0, pass               0, pass
Coverage, lines and branches        99.2%, 98.9%          99.2%, 98.9%
Mutants, all and control            30/30, 17/20 (R12)    30/30, 18/20
Pulse time, two iterations          16,447 cycles         16,447 cycles
=================================== ===================== =====================

Power by kind (``make power-table``; the kinds add up to sign-off's
61.3771 mW):

=================================== ======== ========== ==========
Kind                                Count    1.1 (mW)   2.0 (mW)
=================================== ======== ========== ==========
SRAM macro                          8        32.312     31.307
Flip-flop                           4,473    17.802     12.624
Clock gate                          39       0.016      0.116
Clock tree buffer                   842      10.896     5.243
Dummy load                          0        0.451      0
Other logic                         49,726   11.853     12.021
Physical (fill, decap, antenna)     120,143  0.064      0.065
Total                                        73.394     61.377
=================================== ======== ========== ==========

Power by unit (logic cells by their nearest registers, as in R14):

=================== ========== ==========
Unit                1.1 (mW)   2.0 (mW)
=================== ========== ==========
u_ingress           1.085      1.151
u_decoder           1.114      0.256
u_replica           0.570      0.266
u_twiddle           1.917      0.896
u_sequencer         4.580      3.359
u_engine_u          23.521     23.453
u_engine_d          24.120     23.710
u_estimator         0.348      0.372
u_canceller         1.893      1.782
u_egress            2.731      0.801
top, clock tree     11.452     5.264
physical cells      0.064      0.065
=================== ========== ==========

The clock tree (5.2 mW against 11.4), the flip-flops behind closed gates
(12.6 mW against 17.8) and the twiddle macro (0.9 mW against 1.9) give
the saving. The engines' banks are unchanged, because every bank access
is used, and the butterflies are busy in almost every cycle of a pass.

3 ECO stage
===========

The routed database of R16a measured setup +0.315 ns and hold +0.051 ns
at sign-off, with four slew pins and one macro pin load over their
limits::

    electrical slew/func/slow_1p08V_125C: 4 pins over; worst _150150_/B1 2.584 ns (at most 2.507)
    electrical capacitance/func/slow_1p08V_125C: 1 pins over; worst u_engine_u.u_bank1.u_sram/B_DOUT[4] 64.41 fF (at most 64)

Round 1 mended them, and then its general ``repair_design`` buffered three
nets that it took for over-fanout, because it counts antenna diodes as
fanout where sign-off does not. Routed, one of them sat on a canceller
multiplier path::

    slack setup/func/slow_1p08V_125C: -0.13052 ns (at least 0), u_canceller.replica_q[33]$_DFF_P_/Q to u_canceller.u_multiply_k.im_re_low[21]$_DFF_P_/D

Round 2 left -0.419 ns, and the run was stopped in round 3. Without the
general ``repair_design`` (ba16488), round 1 mended the same five items
with 4 cells and 8 rerouted nets, and the measurement came out clean::

    ECO CLEAN /work/rel20/build/signoff/eco/round1/report.json: slack, electrical, antenna pass, margins kept

4 Clock
=======

``make clock-report`` on the signed database with sign-off's parasitics,
one OpenROAD session per corner:

=================================== ===================== =====================
Figure                              Release 1.1 (R14)     Release 2.0 (R16b)
=================================== ===================== =====================
Levels, clk_core                    16 to 20              7 to 8
Insertion, clk_core, slow (ns)      2.295 to 2.744        1.411 to 1.980
Insertion, clk_core, typ (ns)       1.432 to 1.706        0.893 to 1.304
Insertion, clk_core, fast (ns)      0.964 to 1.145        0.598 to 0.902
Tree cells, clk_core                986 + 227 dummy       788 (54 buf_16, 89
                                                          buf_8, 523 buf_4,
                                                          122 buf_2), no dummy
Tree cells, clk_ddc                 53 + 2 dummy          54, no dummy
Gates                               5                     39
Registers gated / ungated, clk_core 2,377 / 1,810         3,509 / 651
SRAM leads, slow (ns)               -0.019 to 0.233       -0.007 to 0.171
=================================== ===================== =====================

The levels and the dummy loads meet the release 2.0 targets. The
insertion (target 1.5 ns at the slow corner) and the tree cell count
(target 700) do not; both stand in ``signoff/pending`` with their cause
(run record R15). Ten SRAM clock pins lead their capture registers by
less than 0.15 ns. Sign-off's setup and hold pass with these leads, and
the routed-database re-tap of off-target macros is not implemented.

5 Wall time
===========

The stages of R16a, from the clean clone (minutes at 8 threads):
synthesis 0.8, floorplan and placement 6.7, clock tree 1.8, global route
5.0, detailed route 15.5, routed repair and fill 6.2, finish and GDS 4.7.
R16b: ECO stage (one measurement, one round, one measurement) 9.6,
project checks including the gate stuck-at sweep 4.6, the whole sign-off
32.1 (its DRC alone 32), power table and clock report 0.9, views and
their read-back 5.3. ``make signoff`` of R16b took 52.5 minutes, and R16a
took 40.7 minutes from the clean clone to GDS.

6 Not checked
=============

The density rules of the DRC deck were not run, and the SRAMs are black
boxes in DRC and LVS. The IR drop rests on the assumed chip feed points
of release 1.0. The rebuild of releases 1.0 and 1.1 from their commits
was run only to its first steps (README). The GDS files of R16b and R16c
differ by MD5 and were not compared further; their databases are equal.
