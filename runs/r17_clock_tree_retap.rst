..
   ----------------------------------------------------------------------------
   r17_clock_tree_retap.rst  Release 2.0 tree cells, clock layers and SRAM re-tap
   ----------------------------------------------------------------------------

======================================================
R17 Release 2.0 tree cells, clock layers and re-tap
======================================================

1 Cause
=======

Release 2.0 as first signed off (R16, ba16488) missed three clock targets
of the release note (section 6.3): 788 clk_core tree buffers against 700,
insertion of 1.41 to 1.98 ns against 1.5 ns at the slow corner, and SRAM
clock leads of -0.007 to +0.171 ns against 0.2 ns within 0.05 ns on 10 of
12 pins, with no re-tap on the routed database. The trunk was routed on
Metal2 to Metal4. The trials below started from the R16 placement
(``3_place.odb`` of ba16488) in work folders of their own, at 8 threads,
and were judged at the tree and at global route, except where a routed
database is named.

2 Tree cells
============

Of the 788 buffers, 645 were leaf drivers for 4,160 registers, 6.4 a leaf
where 8 is the limit. Leaves among sparse registers were halved by count
while their box was over 250 um, which left many part-full, and the leaf
nets kept a spare load for SRAM taps that never go there. The builder now
cuts a wide leaf at its widest gap, joins part-full leaves closest pair
first while the union holds 8 loads within the span, keeps the spare only
above the leaves, and places each clock gate at the centroid of the nodes
that it drives. The span is 300 um.

The trials are given below (flow's estimate, slow corner for setup,
insertion and slew, fast corner for hold). Load count is the most pins on
a tree net at global route, antenna diodes included.

======== ======= ====== =============== ============== ============== ======= =====
Trial    Cells   Levels Insertion, grt  Register slew  Setup, grt     Hold    Loads
                        worst / mean    grt (ns)       (ns)           (ns)
======== ======= ====== =============== ============== ============== ======= =====
R16      788     8      2.401 / 1.893   0.180          -0.029         +0.052  8
t1       707     8      2.400 / 1.925   0.180          +0.015         +0.054  8
t3       688     8      3.068 / 1.951   0.180          -0.052         +0.051  9
t5       688     8      2.300 / 1.943   0.180          -0.004         +0.052  8
======== ======= ====== =============== ============== ============== ======= =====

t1 is the gap cut, the merge and the spare above the leaves at a span of
250 um. t3 widened the span to 300 um, and its replica gate drove a
single buffer 280 um away with 0.84 ns of slew, because the gate's load
check never applies to one node; t5 places the gate at its nodes'
centroid. Spans of 275, 300 and 350 um gave 700, 688 and 679 cells in
tree-only builds. At 300 um the worst leaf slew on the placement estimate
equalled the 250 um case (0.165 against 0.164 ns), so 300 was taken.

The first t3 run stopped in the tree step's report (``STA-2200``): the
tap of ``u_replica`` had been moved onto the net of its own output, a
loop that left the macro unclocked. ``cts_post.tcl`` now takes a tap only
to nets that drive buffers and clock gates.

3 Clock layers
==============

ORFS reads ``fastroute.tcl`` at the floorplan only, so the clock layer
range of the earlier try (R15) never reached global routing, and every
database since had none. ``grt_pre.tcl`` sets it again ahead of global
routing and in each ECO round. The global router takes the clock range
for every clock net that drives no register clock pin, about 880 nets, so
the whole upper tree moves to Metal4 and Metal5 with the trunks. Turning
the other clock nets to signal type in the database did not change that.
In t5 with the range, the trunk's guides were 662 um of Metal5 and 94 um
of Metal4, with Metal1 to Metal3 only at its end pins; without it, 749 um
of Metal3. Insertion at global route fell by about 0.5 ns and the worst
tree pin slew from 0.358 to 0.201 ns. The largest load count rose to 11
on ``clknet_clk_core_l4_2`` through antenna diodes on the long upper
nets; sign-off's fanout check does not count diodes.

4 SRAM taps
===========

With the tap beside the leaf buffers, a tap can only be moved one way on
the routed database: nets one level up lay beyond reach or had no free
load. A trial re-tap of the R16 signed database with buffers only (reach
1,200 um, branch counted at 0.1 ns a millimetre) moved 7 taps and was
measured by sign-off's timing groups and the clock report::

    retap: u_engine_d.u_bank1.u_sram/B_CLK  lead -0.007, ... expected lead 0.239   -> measured 0.190
    retap: u_replica.u_sram/A_CLK           lead  0.077, ... (512 um) expected 0.217 -> measured 0.143
    retap: u_engine_d.u_bank0.u_sram/B_CLK  lead  0.064, ... (889 um) expected 0.199 -> measured 0.005

The long branches came out at 0.25 to 0.3 ns a millimetre and delayed
the other sinks of their nets by about 0.12 ns a millimetre, so that
``u_engine_u.u_bank0`` B fell from 0.161 to 0.054 ns and hold at the slow
corner from +0.166 to +0.025 ns. The re-tap now reaches 400 um, counts a
branch at 0.25 ns a millimetre, and chooses among the tap masters
``sg13g2_buf_8``, ``sg13g2_dlygate4sd1_1`` and ``sg13g2_dlygate4sd2_1``,
whose delays are measured in place: on the routed trial below they added
0.13 and 0.22 ns at the slow corner, with 0.10 to 0.13 ns of slew at the
macro pin. A move must land within 0.05 ns or come closer without
clocking the macro late.

Taps one level up (``ROS_CLOCK_TAP_LEVEL`` 2) were tried on the R16 tree
and routed to the ECO stage (trial T). Its leads at global route were
0.146 to 0.439 ns, and routed 0.125 to 0.417 ns with 5 of 12 within 0.05
ns, against 2 of 12 in R16. Most pins now lead by too much, and a later
tap is easy to find, because the nets one level down are many and close.

Trial T's first ECO round ran the re-tap with buffers only. It moved the
twiddle tap from a lead of 0.417 ns to -0.059 ns (expected -0.001 ns),
which clocked the macro late: hold at its data inputs missed by 0.140 ns
at the fast corner, and the next round repaired it with hold buffers.
Since then a move must land within the tolerance, or come closer without
clocking the macro late. The second round, with the delay cells, gave::

    retap: u_engine_u.u_bank1.u_sram/B_CLK  lead 0.339, sg13g2_dlygate4sd1_1 ... expected lead 0.210  -> measured 0.204
    retap: u_engine_u.u_bank0.u_sram/A_CLK  lead 0.294, sg13g2_dlygate4sd1_1 ... expected lead 0.158  -> measured 0.159
    retap: u_engine_u.u_bank0.u_sram/B_CLK  lead 0.285, sg13g2_dlygate4sd1_1 ... expected lead 0.156  -> measured 0.151

Its detailed routing first stopped at the end with::

    Error: clknet_clk_core_trunk_1 2 pin not visited #guides = 41
    [ERROR DRT-0206] checkConnectivity error.

The round had not touched the trunk (its 87 routed nets were listed); the
router's repair around the changed cells had broken the non-default-rule
net apart. Each ECO round now routes every net with a non-default rule
again whole, and the same round then routed with 0 violations. The pins
that lead too little (twiddle, replica) found no earlier net with a free
load within reach in any trial: the nets one level up are few, far apart
and full.

5 Release runs
==============

``make signoff JOBS=8 ROS_SIGNOFF_ARGS=--record`` ran in a clean clone
of commit c401e4f (R17b, ``/work/rel21``, empty build and home folders,
8 threads), beside the project's shared folder so that the lock was
compared. Two commits were pulled into the clone while its ECO stage ran:
77b8138 (trunks routed again whole) before round 1, and 28d37f8 (buf_4
and buf_16 as tap masters) before round 2. A second clean clone of
28d37f8 (R17c, ``/work/rel22``) then ran ``make signoff`` from start to
end in one pass, beside R17b, so that both shared the 15 cores.

The stage figures of both runs are equal up to routing, and equal a
tree and global-route trial of the same settings run before them::

    stage  wns_slow   tns_slow wns_fast hold_slow hold_fast overflow    drc   util   cell_um2   cells
    cts       0.059       0.00    1.708    0.218    0.049        -      -   54.3     844442   54665
    grt       0.009       0.00    1.712    0.217    0.050        0      -   54.4     847726   54967
    route     0.096       0.00    1.763    0.212    0.048        -      0   54.5     849680   55111

The routed database met sign-off's timing groups before any ECO round,
so every round of R17b was a re-tap round::

    ECO LEFT .../round0/report.json: 10 items in lead
    retap: u_egress.u_trip_first.u_sram/A_CLK  lead 0.413, sg13g2_dlygate4sd2_1 on clknet_clk_core_l4_3 (0 um), expected lead 0.200
    ...
    retap: 5 of 12 SRAM clock pins tapped again
    ECO LEFT .../round1/report.json: 5 items in lead
    retap: 2 of 12 SRAM clock pins tapped again
    ECO LEFT .../round2/report.json: 4 items in lead
    retap: 1 of 12 SRAM clock pins tapped again
    ECO LEFT .../round3/report.json: 3 items in lead
    eco: SRAM clock leads are left off after 3 rounds on .../eco_3 (listed above)

Each moved pin landed within 10 ps of its expected lead, except where a
later move on the same net shifted it by 3 ps. R17c, with buf_4 and
buf_16 among the tap masters from the first round, needed one round
less::

    ECO LEFT .../round0/report.json: 10 items in lead
    retap: 7 of 12 SRAM clock pins tapped again
    ECO LEFT .../round1/report.json: 4 items in lead
    retap: 1 of 12 SRAM clock pins tapped again
    ECO LEFT .../round2/report.json: 3 items in lead
    retap: 0 of 12 SRAM clock pins tapped again
    ECO LEFT .../round3/report.json: 3 items in lead

Its third round found no better tap but ran whole, because the stage
stops early only after a round that moved nothing. The leads are given
below, at the slow corner on sign-off's parasitics. The signed leads of
R17c are within 2 ps of R17b's.

==================================== ========= ========= =========
SRAM clock pin                       R16       R17b,     R17b,
                                               routed    signed
==================================== ========= ========= =========
u_egress.u_trip_first A_CLK          +0.171    +0.413    +0.197
u_egress.u_trip_second A_CLK         +0.121    +0.380    +0.248
u_engine_d.u_bank0 A_CLK             +0.063    +0.248    +0.210
u_engine_d.u_bank0 B_CLK             +0.064    +0.265    +0.226
u_engine_d.u_bank1 A_CLK             +0.027    +0.303    +0.164
u_engine_d.u_bank1 B_CLK             -0.007    +0.312    +0.172
u_engine_u.u_bank0 A_CLK             +0.124    +0.268    +0.240
u_engine_u.u_bank0 B_CLK             +0.161    +0.284    +0.158
u_engine_u.u_bank1 A_CLK             +0.007    +0.148    +0.145
u_engine_u.u_bank1 B_CLK             -0.004    +0.242    +0.242
u_replica A_CLK                      +0.077    +0.091    +0.091
u_twiddle A_CLK                      +0.051    -0.051    -0.048
==================================== ========= ========= =========

Nine of twelve pins are within 0.05 ns of the plan, against two in R16.
``u_engine_u.u_bank1`` A misses the tolerance by 5 ps; the nearest step
that leads more is a net one level up, none of which has a free load
within reach. The replica and twiddle taps lead too little for the same
reason, and the twiddle macro is clocked 0.048 ns after its capture
registers. Sign-off's setup and hold pass with these leads.

The trunk and the root net as routed (wire length in um by layer, read
with an odb script from R17c's signed database; R17b's routed database
before its ECO rounds gave the same)::

    clknet_clk_core_trunk_0  Metal5 743  Metal4 20  Metal3 1
    clknet_clk_core_trunk_1  Metal5 525  Metal4 211
    clknet_clk_ddc_trunk_0   Metal5 453  Metal4 4
    clknet_clk_core_root     Metal5 1107 Metal4 524

6 Figures
=========

The figures of the whole sign-off runs of R17b and R17c are given below
beside R16's. Clock figures come from ``make clock-report`` and power by
kind from ``make power-table``.

=================================== ===================== ===================== =====================
Figure                              R16 (ba16488)         R17b                  R17c (28d37f8)
=================================== ===================== ===================== =====================
Verdict                             SIGNOFF PASS, 29      SIGNOFF PASS, 29      SIGNOFF PASS, 29
Setup, func, slow / typ / fast (ns) +0.325 +1.422 +1.873  +0.337 +1.247 +1.736  +0.339 +1.247 +1.736
Hold, func, slow / typ / fast (ns)  +0.166 +0.100 +0.051  +0.136 +0.090 +0.036  +0.136 +0.090 +0.037
Workload power (mW)                 61.377                60.879                60.879
Clock tree power (mW)               5.24                  4.81                  4.81
clk_core tree cells                 788                   688                   688
Levels, registers and macros        7 to 8                6 to 8                6 to 8
Insertion, slow (ns)                1.41 to 1.98          1.32 to 2.00          1.32 to 2.00
Mean register arrival, slow (ns)    1.717                 1.702                 1.702
Clock slew, typical (ps)            103                   102                   102
Static IR drop, worst rail          0.25%                 0.083%                0.083%
DRC markers, LVS                    0, pass               0, pass               0, pass
Coverage, lines and branches        99.2%, 98.9%          99.2%, 98.9%          99.2%, 98.9%
Mutants, all and control            30 of 30, 18 of 20    30 of 30, 18 of 20    30 of 30, 18 of 20
SRAM leads within 0.05 ns           2 of 12               9 of 12               9 of 12
=================================== ===================== ===================== =====================

The insertion target (1.5 ns) is still missed. The upper tree on Metal4
and Metal5 lowered the estimate at global route by about 0.5 ns, but the
routed arrival barely moved (mean 1.717 to 1.702 ns); the latest register
is now an ungated decoder register at 2.002 ns. The estimate at global
route is no guide to the routed insertion on this tree.

R17c gave SIGNOFF PASS in 130 minutes at 8 threads (beside R17b and a
CI rehearsal), with every own check passing and the views read back::

    SIGNOFF PASS ros: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=60.879 period_ns=8.333 setup_slack_ns=0.33886 hold_slack_ns=0.036765 ...
    LAYERS PASS signal and clock wiring stays on Metal5 and below
    SCAN PASS 8 chains flushed, every closed gate held its registers in capture
    FOURSTATE PASS control outputs and 39 gate enables known for 800 clk_core cycles after reset
    LATENCY PASS read-to-write-back latency 6 cycles (minimum 6), limit 6
    GATE STUCK PASS 53 of 78 stuck enables fail a run, 25 listed survivors
    views_compare: PASS, every mode and corner within 10 ps of sign-off, and the model within 10 ps of the flat paths

The off-list check passed on all 20 netlists and databases.

R17b's own checks passed (off-list in 20 files, layers, scan flush and
capture, four-state, latency, gate enables 53 of 78 with 25 listed), and
so did the power table and the clock report. Its views were not made:
the commit pulled before round 2 changed ``flow/config_route.mk``, which
the stage digests of the tree and later stages read, so ``make views``
began to build the flow again from the tree, and the run was stopped
there.

7 Not checked
=============

Trial T's ECO stage was stopped after its second round and not signed
off. The tree trials of section 2 and the clock-range trials of section 3
were judged at global route only.
