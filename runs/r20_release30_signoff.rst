..
   ----------------------------------------------------------------------------
   r20_release30_signoff.rst  Release 3.0 sign-off at 7.5 ns from a clean clone
   ----------------------------------------------------------------------------

=====================================================
R20 Release 3.0 sign-off at 7.5 ns from a clean clone
=====================================================

1 First run and its open trunks (R20a)
======================================

``make signoff JOBS=8 ROS_SIGNOFF_ARGS=--record`` ran in a clean clone of
commit 59091a4 (empty build and home folders, 8 threads), beside the
project's shared folder so that the lock was compared. The flow closed
timing without an ECO round (setup +0.126 ns at the slow corner on
sign-off's parasitics), but the whole sign-off failed three items::

    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 2 of 48974 loaded nets have no or partial parasitics
                 (unrouted or open?): clknet_clk_core_trunk_1, clknet_clk_ddc_trunk_0
    FAIL  lvs          12 of 13 items passed
            fail opens: 2 opens: clknet_clk_core_trunk_1 is in 2 pieces, ...
    FAIL  routing      4 of 6 items passed
            fail opens: 2 of 48974 signal nets open: ...
            fail rules/Min_Area/Metal5: 2 ... clknet_clk_core_trunk_1, clknet_clk_ddc_trunk_0

The two nets are clock trunks with a non-default rule. Their extracted
resistor networks were whole after the first detailed route and in two
pieces after the routed repair round (``route_eco.tcl``). That round
rerouted 364 nets around 88 hold buffers and resized cells, with no cell
on a trunk changed, and the router's repair around them left each trunk with a
gap on Metal5 and no error. The ECO rounds had met the same fault in R17,
where the router stopped with DRT-0206, and route every net with a
non-default rule again whole since then. The routed repair round now
does the same (3d35295). The round was run again on R20a's routed
database with that change alone: it rerouted 367 nets, and the extracted
networks of all 48,974 nets were whole, where R20a's final database had
these two in two pieces each (checked with a scratch script, not kept).
The run was stopped in the sign-off's DRC. Its other items passed (power
64.05 mW, mutants 30 of 30 and 18 of 20).

2 Release run (R20b)
====================

``make signoff JOBS=8 ROS_SIGNOFF_ARGS=--record`` then ran in another
clean clone, of 3d35295, in the same way. It ended with exit 0 after
86.8 minutes. The verdict::

    SIGNOFF PASS ros: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_pulse_cycles=16558 synth_cells=74373 die_area_um2=3.4639e+06 core_area_um2=3.3251e+06
             cell_area_um2=7.4789e+05 wire_length_um=2.6868e+06 power_mw=64.071 period_ns=7.5
             setup_slack_ns=0.12637 hold_slack_ns=0.050693 ...

The project's own checks all passed in the run::

    OFFLIST PASS ... (11 netlists and databases of the flow, 0 off-list)
    LAYERS PASS signal and clock wiring stays on Metal5 and below
    SCAN PASS 8 chains flushed, every closed gate held its registers in capture
    FOURSTATE PASS control outputs and 48 gate enables known for 800 clk_core cycles after reset
    LATENCY PASS read-to-write-back latency 6 cycles (minimum 6), limit 6
    GATE STUCK PASS 71 of 96 stuck enables fail a run, 25 listed survivors
    power_table: PASS
    clock_report: PASS
    views_compare: PASS, every mode and corner within 10 ps of sign-off, and the model within 10 ps of the flat paths

The last step of ``make signoff``, the self-test of the views' read-back,
then stopped the run with exit 2: its doctored SDC was made by replacing
the literal setup uncertainty of the 8.333 ns grade (0.250000), which the
7.5 ns views no longer carry, so the edit changed nothing and the
self-test refused to run on it. b8bd719 adds 50 ps to whatever value the
view carries. Pulled into the same clone, ``make views-check-selftest``
then failed the doctored SDC (setup 50.0 ps off) and the missing report,
as expected. The off-list check passed on all 11 netlists and databases
of the flow.

The ECO stage measured the routed database with sign-off's timing,
electrical and antenna groups and found nothing to repair, so the signed
database is the flow's own (0 rounds). The path classes of run record
R19 are all closed: no clk_core setup endpoint fails, and the nearest
are the canceller multiplier's first cycle from the replica
register ``u_canceller.replica_q[32]`` into ``u_multiply_k.sum_im[17]``
(+0.126 ns) and ``res_ready`` into ``u_egress.skid_count[0]`` at the
typical and fast corners (+1.277 and +1.651 ns). The gating checks of
the ten output-register gates have +0.775 to +1.003 ns at the slow corner.

A third clean clone, of b8bd719 (R20c), then ran the same command from
start to end. It exited 0 after 84.3 minutes with SIGNOFF PASS (29
passed), the same figures (setup +0.126 ns, hold +0.051 ns, 64.071 mW,
16,558 cycles), every own check passing, the views read back and their
self-test failing the doctored SDC and the missing report as expected.
Its signed ``6_final.odb`` has the same MD5 as R20b's (``87bb886f...``);
the GDS files differ in their header only by the time they were written
(not compared further). Its ``runs/signoff.csv`` is byte-equal to R20b's.

3 Figures against release 2.0
=============================

The figures of R20b are given below beside release 2.0's (R18c, at
8.333 ns). Clock figures come from ``make clock-report`` and power from
``make power-table``.

=================================== ===================== =====================
Figure                              Release 2.0 (R18c)    Release 3.0 (R20b)
=================================== ===================== =====================
Verdict                             SIGNOFF PASS, 29      SIGNOFF PASS, 29
clk_core period                     8.333 ns              7.5 ns
Setup, func, slow / typ / fast (ns) +0.348 +1.241 +1.732  +0.126 +1.277 +1.651
Setup, shift, slow (ns)             +18.11                +18.88
Hold, func, slow / typ / fast (ns)  +0.143 +0.085 +0.033  +0.116 +0.096 +0.051
Pulse time (cycles)                 16,447                16,558
Workload power (mW)                 60.897                64.071
Logic cells (sign-off)              40,913                36,277
Flip-flops                          4,473                 4,127
Clock gates                         39                    48
Cell area (um2)                     850,121               747,894
Wire length (um)                    2,883,674             2,686,832
clk_core tree cells                 688 (9 delay cells)   643 (none)
Levels, registers and macros        6 to 8                5 to 8
Insertion, slow (ns)                1.32 to 1.99          1.05 to 2.10
Insertion, typical / fast (ns)      0.86-1.30 / 0.59-0.91 0.68-1.38 / 0.48-0.97
Register arrivals, slow (ns)        1.501 to 1.986        1.442 to 2.097
Mean port register arrival, slow    1.629 ns              1.645 ns
SRAM leads, slow (ns)               +0.146 to +0.246      +0.421 to +0.710
Clock slew, typical (ps)            102                   96
Static IR drop, worst rail          0.083%                0.076%
DRC markers, LVS                    0, pass               0, pass
Coverage, lines and branches        99.2%, 98.9%          99.2%, 98.9%
Mutants, all and control            30 of 30, 18 of 20    30 of 30, 18 of 20
Gate enables stuck, failing a run   53 of 78              71 of 96
Scan chains                         306, 593 to 594       306, 544 x 7
=================================== ===================== =====================

The path classes of run record R19, read at global route with the flow's
estimate and at sign-off on extracted parasitics:

=============== ============================ ===========================
Class           Release 2.0 RTL at 7.5 ns    Release 3.0, sign-off
                (R19a, global route)         (R20b, slow corner)
=============== ============================ ===========================
SRAM read       0 failing (+0.075 ns)        0 failing
Multiplier      113 failing, -0.528 ns       0 failing, +0.126 ns
Estimator       0 failing                    0 failing
Output gate     1 failing, -0.123 ns         0 failing, +0.775 ns
Other           4 failing, -0.243 ns         0 failing
=============== ============================ ===========================

4 Power
=======

Sign-off runs the workload at the SDC's period, so release 3.0 is
measured at 133.3 MHz and release 2.0 at 120 MHz. The table gives both,
with release 2.0's dynamic power also scaled by 133.3 / 120 for
comparison (an estimate, not a run):

=================================== ========= ============== =========
Kind (mW)                           2.0       2.0 scaled     3.0
=================================== ========= ============== =========
SRAM macros                         31.31     34.78          34.14
Flip-flops                          12.62     14.02          12.93
Clock gates                         0.11      0.12           0.14
Clock tree buffers                  4.82      5.36           5.09
Other logic                         11.97     13.29          11.71
Physical cells (leakage)            0.07      0.07           0.07
Total                               60.90     67.64          64.07
=================================== ========= ============== =========

By unit, the engines (the butterfly multipliers) fell from 26.1 and 26.3
mW scaled to 24.6 and 24.9 mW, and the canceller from 1.98 to 1.84 mW,
because the carry-save multipliers have fewer cells and 62 fewer
registers each. Of the fixes that add cells, the estimator's compare tree
(432 more logic cells in synthesis) leaves the estimator at 0.33 mW
against 0.41 mW scaled, so no cost shows at the unit, and the nine
added output-register gates take 0.014 mW more than the release 2.0
gates scaled (gates 0.138 mW, the egress unit 0.896 against 0.890 mW).
No gate was undone. The workload power is 64.07 mW against the locked
72.8 mW, 7.96 uJ per pulse (16,558 cycles of 7.5 ns) against release
2.0's 8.35 uJ at 120 MHz and the goal's 9.05 uJ.

5 Clock tree
============

The SRAM leads at the slow corner on sign-off's parasitics, all within
0.4 to 0.8 ns, with buffer taps only::

    u_egress.u_trip_first.u_sram/A_CLK    capture 1.650  pin 1.056  lead 0.594
    u_egress.u_trip_second.u_sram/A_CLK   capture 1.768  pin 1.083  lead 0.685
    u_engine_d.u_bank0.u_sram/A_CLK       capture 1.793  pin 1.225  lead 0.568
    u_engine_d.u_bank0.u_sram/B_CLK       capture 1.783  pin 1.228  lead 0.555
    u_engine_d.u_bank1.u_sram/A_CLK       capture 1.605  pin 1.097  lead 0.507
    u_engine_d.u_bank1.u_sram/B_CLK       capture 1.611  pin 1.100  lead 0.511
    u_engine_u.u_bank0.u_sram/A_CLK       capture 1.572  pin 1.133  lead 0.439
    u_engine_u.u_bank0.u_sram/B_CLK       capture 1.572  pin 1.128  lead 0.444
    u_engine_u.u_bank1.u_sram/A_CLK       capture 1.474  pin 1.048  lead 0.426
    u_engine_u.u_bank1.u_sram/B_CLK       capture 1.469  pin 1.048  lead 0.421
    u_replica.u_sram/A_CLK                capture 1.953  pin 1.418  lead 0.535
    u_twiddle.u_sram/A_CLK                capture 1.812  pin 1.102  lead 0.710

The tree has 643 clk_core cells (53 ``sg13g2_buf_16``, 67 ``buf_8``, 480
``buf_4``, 43 ``buf_2``) and no delay cell or dummy load. Each of the ten
output-register gates drives its 7 or 3 registers directly. The register
arrivals spread over 0.655 ns at the slow corner (1.442 to 2.097 ns,
0.451 ns at typical, 0.324 ns at fast), against the target of 0.4 ns.
The ungated registers are now the earliest (from 1.442 ns) and three
gated groups the latest: ``u_sequencer.u_gate_coef`` (2.10 ns),
``u_decoder.u_gate_word`` (2.04 ns) and ``u_replica.u_gate_rdata`` (1.98
ns). Joining every gate one level lower delayed the large, deep gated
groups beyond the sparse ungated leaves. A join level chosen gate by gate
from its subtree's depth is the next step, and was not tried. The miss
stands in ``signoff/pending`` with the insertion (2.10 ns against release
2.0's 1.5 ns).

The replica's capture registers sit in a row just outside the macro's
halo, 43 to 115 um (Manhattan) from their data pins, each driven by its
pin with no repeater between (release 2.0 had three ``buf_8`` repeaters
on that path). Of the flip-flops that launch the
multipliers' first cycle, 254 of the 256 bank capture registers drive at
most four loads after repair, but 32 of the canceller's 64 replica
registers (``u_canceller.replica_q``) drive more than four, 26 of them at
drive 1, and one of those starts the worst path.

6 Wall time
===========

From the log files of R20b (minutes at 8 threads, beside the end of
R20a's sign-off and a 4-thread test in its first 15 minutes): synthesis
0.9, floorplan and placement 8.4, clock tree 2.1, global route 4.0,
detailed route 16.0, routed repair and fill 6.8, finish and GDS 4.9, ECO
stage (one measurement, no round) 1.2, project checks including the gate
stuck-at sweep 6.6, the whole sign-off 30.2, power table and clock
report 0.7, views and their read-back 5.2. In all, 86.8 minutes.

7 Not checked
=============

The density rules of the DRC deck were not run, and the SRAMs are black
boxes in DRC and LVS. The arrival spread and the insertion miss their
targets (section 5). R20a's stopped sign-off did not reach DRC, so its
layout was not judged there.
