..
   ----------------------------------------------------------------------------
   r18_retap_candidates.rst  Release 2.0 SRAM clock leads: re-tap candidates
   ----------------------------------------------------------------------------

======================================================
R18 Release 2.0 SRAM clock leads: re-tap candidates
======================================================

1 Cause
=======

Release 2.0 as signed off in R17c (28d37f8) left three SRAM clock pins
off the planned lead of 0.2 ns within 0.05 ns at the slow corner:
``u_engine_u.u_bank1`` port A at +0.145, the replica at +0.093 and the
twiddle memory at -0.046 ns, the last clocked after its capture
registers against the rule of the specification (section 5.1). The
routed re-tap had found "no better tap" for each.

2 Candidate nets
================

The trees of the R17c signed database were read at the slow corner on
sign-off's parasitics with a scratch OpenROAD script (not kept): every net
of the ungated clk_core tree, its level, its load count, its driver's
arrival and the distance of its driver from each of the three taps. Each
of the three pins had an earlier net with a free load at about 300 um::

    u_twiddle A_CLK          tap on clknet_clk_core_l3_0, tap input 1.544 ns (slew 0.306), pin 1.765
                             clknet_clk_core_l4_0  driver 1.096 ns, 7 loads, drives buffers and gates
    u_replica A_CLK          tap on clknet_clk_core_l3_0, tap input 1.541 ns, pin 1.762
                             clknet_clk_core_l3_1  driver 1.326 ns, 6 loads, drives buffers and gates
    u_engine_u.u_bank1 A_CLK tap on clknet_clk_core_l2_11, pin 1.589
                             clknet_clk_core_l3_4  driver 1.260 ns, 4 loads, drives buffers and gates

The re-tap took as candidates only nets whose loads were all
``sg13g2_buf`` cells. A net that also drove a clock gate was never one,
and neither was a net whose own tap had become a delay cell in an
earlier round. The tree stage (``cts_post.tcl``) already allowed
nets that drive buffers and clock gates. ``retap.tcl`` (79ac4f0) now uses
that rule as well: every load, whether buffer, delay-cell tap or clock
gate, must drive a clock net. The port net and the trunk nets, which
carry a non-default rule, are left out. A dry run on the R17c database
found 26 such nets and a move for each of the three pins, within the
reach of 400 um::

    retap: u_twiddle.u_sram/A_CLK          lead -0.046, sg13g2_dlygate4sd1_1 on clknet_clk_core_l4_0 (318 um), expected lead 0.166
    retap: u_replica.u_sram/A_CLK          lead  0.093, sg13g2_buf_16 on clknet_clk_core_l3_1 (309 um), expected lead 0.213
    retap: u_engine_u.u_bank1.u_sram/A_CLK lead  0.145, sg13g2_dlygate4sd1_1 on clknet_clk_core_l3_4 (29 um), expected lead 0.184

3 Rounds on the R17c database (R18a)
====================================

Two more ECO rounds (``make eco-round`` at 6 threads in a work folder of
their own) were run on R17c's signed database with the new rule. Each was
measured with sign-off's timing groups and the clock trace at the slow
corner:

==================================== ========= ========= =========
SRAM clock pin                       R17c      Round 4   Round 5
==================================== ========= ========= =========
u_egress.u_trip_first A_CLK          +0.197    +0.197    +0.197
u_egress.u_trip_second A_CLK         +0.248    +0.248    +0.248
u_engine_d.u_bank0 A_CLK             +0.211    +0.250    +0.250
u_engine_d.u_bank0 B_CLK             +0.227    +0.254    +0.149
u_engine_d.u_bank1 A_CLK             +0.164    +0.172    +0.172
u_engine_d.u_bank1 B_CLK             +0.172    +0.177    +0.177
u_engine_u.u_bank0 A_CLK             +0.240    +0.202    +0.210
u_engine_u.u_bank0 B_CLK             +0.158    +0.113    +0.220
u_engine_u.u_bank1 A_CLK             +0.145    +0.181    +0.181
u_engine_u.u_bank1 B_CLK             +0.242    +0.236    +0.236
u_replica A_CLK                      +0.093    +0.271    +0.149
u_twiddle A_CLK                      -0.046    +0.299    +0.213
Sign-off slack                       pass      hold miss pass
==================================== ========= ========= =========

Round 4 moved the three taps. ``u_engine_u.u_bank1`` A landed within 3
ps of its estimate. The twiddle and replica taps, moved about 300 um, led
by 0.13 and 0.06 ns more than estimated. At the new place the twiddle
tap's input arrived 0.043 ns after its net's driver (1.114 and 1.157
ns), where the estimate had counted 0.08 ns of branch beyond the net's
nearest pin, and the delay cell met a sharper input slew (0.18 against
0.31 ns); the replica tap's input arrived 0.020 ns after its driver.
The replica's new ``buf_16`` tap loaded ``clknet_clk_core_l3_1``, which
also drives the tap of ``u_engine_u.u_bank0`` port B. That pin came
0.098 ns later and its capture registers 0.053 ns later, so its lead
fell to 0.113 ns, and hold at its data inputs missed by 4 ps at the fast
corner.

Round 5 repaired that hold and trimmed four taps in place. Three landed
within 0.001 to 0.006 ns of their estimates; the fourth,
``u_engine_u.u_bank0`` B, whose net also carried the replica's trimmed
tap, landed 0.018 ns from it. The round left two pins just
outside: ``u_engine_d.u_bank0`` B at +0.149, from a move estimated 0.045
ns off the plan, and the replica at +0.149. The tap masters give steps
of 0 to 0.035 ns among the buffers and then about 0.1 ns to the first
delay cell, so a pin that needs a step inside that gap lands near one
edge of the tolerance.

From that, 0e57d82:

- takes a move only where its estimate lands within the tolerance less
  ``ROS_RETAP_MARGIN`` (0.015 ns, the error of an in-place trim), or
  comes closer by that margin without clocking the macro late;
- adds ``sg13g2_buf_2`` to the tap masters (in a dry run on the round 5
  database it came out between ``buf_8`` and ``buf_4`` on the three pins
  it was tried on, so it fills no part of the gap);
- lets the ECO stage run a fourth round, since a tap moved to another
  net is trimmed in place by the round after it.

4 ECO stage trial (R18b)
========================

The ECO stage of 0e57d82 (``make eco`` at 6 threads) was run on a copy of
R17c's routed database before any ECO round. The stages before it take
the same settings at both commits (0e57d82 changes only the re-tap's
settings in ``flow/config_route.mk``). It was stopped
during its fourth round, once the third round's measurement was in:

==================================== ========= ========= ========= =========
SRAM clock pin                       Routed    Round 1   Round 2   Round 3
==================================== ========= ========= ========= =========
u_egress.u_trip_first A_CLK          +0.413    +0.197    +0.197    +0.197
u_egress.u_trip_second A_CLK         +0.380    +0.246    +0.246    +0.246
u_engine_d.u_bank0 A_CLK             +0.248    +0.298    +0.161    +0.161
u_engine_d.u_bank0 B_CLK             +0.265    +0.261    +0.159    +0.159
u_engine_d.u_bank1 A_CLK             +0.303    +0.177    +0.177    +0.177
u_engine_d.u_bank1 B_CLK             +0.312    +0.180    +0.180    +0.180
u_engine_u.u_bank0 A_CLK             +0.268    +0.213    +0.211    +0.212
u_engine_u.u_bank0 B_CLK             +0.284    +0.224    +0.223    +0.223
u_engine_u.u_bank1 A_CLK             +0.148    +0.183    +0.183    +0.183
u_engine_u.u_bank1 B_CLK             +0.242    +0.236    +0.236    +0.236
u_replica A_CLK                      +0.091    +0.272    +0.273    +0.146
u_twiddle A_CLK                      -0.051    +0.299    +0.213    +0.213
Taps moved in the round              -         10        3         1
Cells changed in the round           -         24        14        2
Sign-off slack after the round       pass      hold miss pass      pass
==================================== ========= ========= ========= =========

Round 1's hold miss (-0.023 ns at the fast corner, two endpoints at the
data inputs of ``u_engine_u.u_bank0`` B) came from its taps moving to
``clknet_clk_core_l3_2``. Round 2 repaired it to +0.028 ns, below the
stage's own hold margin of 0.031 ns, and round 3 restored that margin. After round 3, 11 of
12 pins were within the tolerance. The replica, at +0.146, misses by
4 ps: it sits in the gap between the buffers and the first delay cell.

5 Release run (R18c)
====================

``make signoff JOBS=8 ROS_SIGNOFF_ARGS=--record`` ran in a clean clone of
commit 0e57d82 (``/work/rel24``, empty build and home folders, 8
threads), in a folder where sign-off finds the locked limits and
compares them. For its first 50 minutes it shared the cores with R18b (6
threads), and for 14 minutes of its ECO stage with a CI rehearsal at low
priority. It ended with exit 0 after 146 minutes.

The flow's stage figures equal R17c's, and its routed database before the
ECO stage is byte-equal to R17c's (``6_final.def``, MD5)::

    stage  wns_slow   tns_slow wns_fast hold_slow hold_fast overflow    drc   util   cell_um2   cells
    cts       0.059       0.00    1.708    0.218    0.049        -      -   54.3     844442   54665
    grt       0.009       0.00    1.712    0.217    0.050        0      -   54.4     847726   54967
    route     0.096       0.00    1.763    0.212    0.048        -      0   54.5     849680   55111

Its ECO stage ran four rounds, and the leads after rounds 1 to 3 equal
R18b's (section 4) to the last digit, although R18b ran at 6 threads::

    ECO LEFT .../round0/report.json: 10 items in lead
    retap: 10 of 12 SRAM clock pins tapped again          eco: 24 cells changed, 49 nets routed again
    ECO LEFT .../round1/report.json: 7 items in hold, lead, margin hold_slack_ns
    retap: 3 of 12 SRAM clock pins tapped again           eco: 14 cells changed, 30 nets routed again
    ECO LEFT .../round2/report.json: 2 items in lead, margin hold_slack_ns
    retap: 1 of 12 SRAM clock pins tapped again           eco: 2 cells changed, 7 nets routed again
    ECO LEFT .../round3/report.json: 1 items in lead
    retap: u_replica.u_sram/A_CLK  lead 0.146, no better tap
    retap: 0 of 12 SRAM clock pins tapped again           eco: 0 cells changed, 3 nets routed again
    ECO LEFT .../round4/report.json: 1 items in lead
    eco: SRAM clock leads are left off after 4 rounds on .../eco_4 (listed above)

The fourth round moved nothing and routed only the three trunk nets
again. The stage stops early only after a round that moved nothing, so a
round that finds no move still runs whole.

The replica's tap sits on ``clknet_clk_core_l3_1`` as
``sg13g2_dlygate4sd1_1``. A dry run of the re-tap on the signed database
measured the other tap masters in place (slow corner, sign-off's
parasitics). They would give leads of 0.249 ns (``buf_4``), 0.267 ns
(``buf_2``), 0.274 ns (``buf_16``), 0.280 ns (``buf_8``) and 0.062 ns
(``dlygate4sd2_1``). No master lands inside 0.15 to 0.25 ns with the
margin, and no other net with a free load within reach comes closer.

6 Figures
=========

6.1 Against release 1.1
-----------------------

The release 1.1 figures come from R12 (timing, cells, area, IR) and R14
(power by kind and unit, clock figures), as in run record R16.

=================================== ===================== =====================
Figure                              Release 1.1           Release 2.0 (R18c)
=================================== ===================== =====================
Setup, func, slow / typ / fast (ns) +0.311 +1.239 +1.769  +0.348 +1.241 +1.732
Setup, shift, slow / typ / fast     +16.67 (slow)         +18.11 +19.91 +20.96
Hold, func, slow / typ / fast (ns)  +0.066 +0.063 +0.049  +0.143 +0.085 +0.033
Hold, shift, slow / typ / fast (ns) -                     +0.143 +0.084 +0.033
Workload power (mW)                 73.39                 60.90 (goal 66.0)
Logic cells, flip-flops             42,495, 4,500         40,913, 4,473
Cell area (um2)                     878,242               850,121
Wire length (um)                    2,931,970             2,883,674
Die (um)                            2,279.52 x 1,519.56   2,279.52 x 1,519.56
Static IR drop, worst rail          0.13%                 0.083% (0.99 mV)
Clock slew at typical               111 ps                102 ps
DRC markers, LVS                    0, pass               0, pass
Coverage, lines and branches        99.2%, 98.9%          99.2%, 98.9%
Mutants, all and control            29/30, 17/20          30/30, 18/20
Pulse time, two iterations          16,447 cycles         16,447 cycles
=================================== ===================== =====================

The release 1.1 mutant figure is the corrected one (README). Shift hold
and the shift setup of the typical and fast corners are not in R12's
record.

Power by kind (``make power-table``; the kinds add up to sign-off's
60.8973 mW):

=================================== ======== ========== ==========
Kind                                Count    1.1 (mW)   2.0 (mW)
=================================== ======== ========== ==========
SRAM macro                          8        32.312     31.309
Flip-flop                           4,473    17.802     12.617
Clock gate                          39       0.016      0.112
Clock tree buffer                   736      10.896     4.824
Dummy load                          0        0.451      0
Other logic                         49,724   11.853     11.970
Physical (fill, decap, antenna)     120,235  0.064      0.066
Total                                        73.394     60.897
=================================== ======== ========== ==========

Power by unit (logic cells by their nearest registers, as in R14):

=================== ========== ==========
Unit                1.1 (mW)   2.0 (mW)
=================== ========== ==========
u_ingress           1.085      1.147
u_decoder           1.114      0.209
u_replica           0.570      0.265
u_twiddle           1.917      0.897
u_sequencer         4.580      3.341
u_engine_u          23.521     23.502
u_engine_d          24.120     23.672
u_estimator         0.348      0.372
u_canceller         1.893      1.781
u_egress            2.731      0.801
top, clock tree     11.452     4.844
physical cells      0.064      0.066
=================== ========== ==========

Clock figures (``make clock-report`` on the signed database with
sign-off's parasitics, one OpenROAD session per corner):

=================================== ===================== =====================
Figure                              Release 1.1 (R14)     Release 2.0 (R18c)
=================================== ===================== =====================
Levels, clk_core                    16 to 20              6 to 8
Insertion, clk_core, slow (ns)      2.295 to 2.744        1.323 to 1.986
Insertion, clk_core, typ (ns)       1.432 to 1.706        0.857 to 1.304
Insertion, clk_core, fast (ns)      0.964 to 1.145        0.592 to 0.908
Tree cells, clk_core                986 + 227 dummy       688 (51 buf_16, 68
                                                          buf_8, 523 buf_4, 37
                                                          buf_2, 9 delay
                                                          cells), no dummy
Tree cells, clk_ddc                 53 + 2 dummy          48, no dummy
Gates                               5                     39
Registers gated / ungated, clk_core 2,377 / 1,810         3,509 / 651
SRAM leads, slow (ns)               -0.019 to 0.233       +0.146 to +0.246
=================================== ===================== =====================

6.2 Against R17c
----------------

The figures of the whole sign-off run of R18c are given below beside
R17c's. Clock figures come from ``make clock-report`` and power by kind
from ``make power-table``.

=================================== ===================== =====================
Figure                              R17c (28d37f8)        R18c (0e57d82)
=================================== ===================== =====================
Verdict                             SIGNOFF PASS, 29      SIGNOFF PASS, 29
Setup, func, slow / typ / fast (ns) +0.339 +1.247 +1.736  +0.348 +1.241 +1.732
Setup, shift, slow (ns)             +18.37                +18.11
Hold, func, slow / typ / fast (ns)  +0.136 +0.090 +0.037  +0.143 +0.085 +0.033
Workload power (mW)                 60.879                60.897
Macros, flip-flops, gates (mW)      31.31, 12.62, 0.11    31.31, 12.62, 0.11
Clock tree buffers (mW)             4.81                  4.82
Other logic (mW)                    11.96                 11.97
clk_core tree cells                 688                   688
Delay cells among them (SRAM taps)  5                     9
Levels, registers and macros        6 to 8                6 to 8
Insertion, slow (ns)                1.32 to 2.00          1.32 to 1.99
Insertion, typical / fast (ns)      0.85-1.33 / 0.59-0.95 0.86-1.30 / 0.59-0.91
Mean port register arrival, slow    1.621 ns              1.629 ns
Clock slew, typical (ps)            102                   102
Cell area (um2)                     849,923               850,121
Wire length (um)                    2,883,170             2,883,674
Logic cells                         40,913                40,913
Static IR drop, worst rail          0.083%                0.083%
DRC markers, LVS                    0, pass               0, pass
Coverage, lines and branches        99.2%, 98.9%          99.2%, 98.9%
Mutants, all and control            30 of 30, 18 of 20    30 of 30, 18 of 20
SRAM leads (ns)                     -0.046 to +0.248      +0.146 to +0.246
SRAM leads within 0.05 ns           9 of 12               11 of 12
=================================== ===================== =====================

The SRAM leads of R18c at the slow corner, on sign-off's parasitics::

    u_egress.u_trip_first.u_sram/A_CLK      capture 1.587  pin 1.391  lead 0.197
    u_egress.u_trip_second.u_sram/A_CLK     capture 1.568  pin 1.323  lead 0.246
    u_engine_d.u_bank0.u_sram/A_CLK         capture 1.935  pin 1.774  lead 0.161
    u_engine_d.u_bank0.u_sram/B_CLK         capture 1.936  pin 1.776  lead 0.159
    u_engine_d.u_bank1.u_sram/A_CLK         capture 1.826  pin 1.649  lead 0.177
    u_engine_d.u_bank1.u_sram/B_CLK         capture 1.829  pin 1.649  lead 0.180
    u_engine_u.u_bank0.u_sram/A_CLK         capture 1.821  pin 1.608  lead 0.212
    u_engine_u.u_bank0.u_sram/B_CLK         capture 1.831  pin 1.607  lead 0.223
    u_engine_u.u_bank1.u_sram/A_CLK         capture 1.742  pin 1.558  lead 0.183
    u_engine_u.u_bank1.u_sram/B_CLK         capture 1.650  pin 1.414  lead 0.236
    u_replica.u_sram/A_CLK                  capture 1.848  pin 1.702  lead 0.146
    u_twiddle.u_sram/A_CLK                  capture 1.773  pin 1.560  lead 0.213

Every macro is now clocked ahead of its capture registers, the twiddle
memory included. Nine SRAM clock pins are driven by delay cells (7
``sg13g2_dlygate4sd1_1``, 2 ``sg13g2_dlygate4sd2_1``).

R18c gave SIGNOFF PASS with every own check passing and the views read
back::

    SIGNOFF PASS ros: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=60.897 period_ns=8.333 setup_slack_ns=0.34824 hold_slack_ns=0.032661 ...
    LAYERS PASS signal and clock wiring stays on Metal5 and below
    SCAN PASS 8 chains flushed, every closed gate held its registers in capture
    FOURSTATE PASS control outputs and 39 gate enables known for 800 clk_core cycles after reset
    LATENCY PASS read-to-write-back latency 6 cycles (minimum 6), limit 6
    GATE STUCK PASS 53 of 78 stuck enables fail a run, 25 listed survivors
    power_table: PASS
    views_compare: PASS, every mode and corner within 10 ps of sign-off, and the model within 10 ps of the flat paths

The off-list check passed on all 23 netlists and databases (11 flow
stages and three files of each of the four ECO rounds). ``runs/signoff.csv``
is R18c's ``--record``.

7 Wall time
===========

From the log files of R18c (minutes at 8 threads, sharing the cores as
said in section 5): synthesis 1.0, floorplan and placement 7.3, clock
tree 2.4, global route 5.7, detailed route 17.4, routed repair and fill
10.3, finish and GDS 5.2, ECO stage (five measurements, four rounds)
52.5, project checks including the gate stuck-at sweep 4.2, the whole
sign-off 33.6, power table and clock report 0.7, views and their
read-back 6.0. In all, 146 minutes.

8 Not checked
=============

The trial rounds of R18a and R18b were measured by sign-off's timing
groups and the clock trace only, and not signed off. The
replica's lead was not tried with a tap master outside the list, nor with
a second tap net. The nine delay-cell taps have no margin of their own
beyond sign-off's three corners and 5% OCV. The density rules of the DRC
deck were not run, and the SRAMs are black boxes in DRC and LVS.
