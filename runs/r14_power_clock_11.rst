..
   ----------------------------------------------------------------------------
   r14_power_clock_11.rst  Power table and clock report of release 1.1
   ----------------------------------------------------------------------------

==============================================
R14 Power table and clock report, release 1.1
==============================================

1 Run
=====

Release 2.0 recovers power, and its changes are to be chosen from
measured figures. This run measured the release 1.1 database rebuilt in
run R12 (commit 61762a0, ``build/flow/results/ihp-sg13g2/ros/gain``,
``6_final.odb`` MD5 ``9d72e83e...``) with the scripts of this commit.
Nothing in the design or the flow was changed. The power table reads
sign-off's instance power of that run (``build/signoff/ros_gain``,
workload, typical corner, extracted parasitics). The clock report reads
the same database at the slow, typical and fast corners with sign-off's
parasitics and the SDC of the final stage, one OpenROAD session per
corner. The commands were::

    make check-measure-selftest
    make power-table ROS_MEASURE_ODB=build/flow/results/ihp-sg13g2/ros/gain/6_final.odb \
      ROS_MEASURE_SIGNOFF=build/signoff/ros_gain ROS_MEASURE_POWER_MW=73.3942
    make clock-report ROS_MEASURE_ODB=build/flow/results/ihp-sg13g2/ros/gain/6_final.odb \
      ROS_MEASURE_SIGNOFF=build/signoff/ros_gain

They took 2 s, 5 s and 35 s at 4 threads. The outputs are in
``build/measure/ros_gain`` (``power_table.txt``, ``power_table.tsv``,
``clock_report.txt``, ``clock_report.tsv`` and one trace per corner).
The sign-off figure is given on the command line, because the sign-off
folder of R12 holds no ``report.json``. The value is the ``power_mw`` of
``ros-gain`` in the sign-off table of the runs.

2 Method
========

The power table joins each row of ``power/instances.tsv`` with a netlist
that OpenROAD writes from the database, and fails on a row without an
instance, an instance without a row, a cell that differs, or a line that
it cannot read. Kinds come from the Liberty (macro, flip-flop, integrated
clock gate, cells without an output). A clock tree cell is a
single-input cell whose input net is a clock net, traced from
``clk_core`` and ``clk_ddc`` through such cells and through the gates'
outputs, whatever its name. A tree cell from which no register, macro or
gate is reached is a dummy load. Registers, macros, gates and every cell
whose name carries a unit's hierarchy are given that unit. The other
logic cells take the unit of their nearest registers, counted in cells
through their fan-in and fan-out nets (clock nets excluded). At equal
distance the unit with more neighbours wins. Top-level registers and the
logic nearest to them are counted with the clock tree.

The clock report follows every clock net from the port through buffers,
inverters and gates, and fails on any other pin that it meets. A level
is one buffer, inverter or gate on the way from the port to a register
or macro clock pin. Insertion is the latest rise arrival at those pins,
with the OCV derate of the final SDC (late 1.05). The SRAM lead is the
mean clock arrival of the registers within three gates of the port's
read data outputs, found as the clock tree stage finds them, less the
arrival at the macro's clock pin.

3 Power by kind
===============

Sign-off's instance power of release 1.1, summed by kind (mW):

=================================== ======== ========= ========= ======== ========
Kind                                Count    Internal  Switching Leakage  Total
=================================== ======== ========= ========= ======== ========
SRAM macro                          8        32.179    0.130     0.002    32.312
Flip-flop                           4,500    16.690    1.109     0.003    17.802
Clock gate                          5        0.012     0.004     0.000    0.016
Clock tree buffer                   1,039    5.932     4.964     0.001    10.896
Dummy load                          229      0.451     0.000     0.000    0.451
Other logic                         51,313   4.287     7.558     0.009    11.853
Physical (fill, decap, antenna)     118,916  0.000     0.000     0.064    0.064
Total                               176,010  59.552    13.764    0.078    73.394
=================================== ======== ========= ========= ======== ========

The kinds add up to sign-off's 73.3942 mW::

    Sum of 176010 rows: 73.3942 mW, sign-off power_mw 73.3942 mW (given)
    power_table: PASS

The macros' rows give 7.47 to 7.49 mW for each of the four banks,
1.67 mW for the twiddle table, 0.30 mW for each trip buffer and 0.12 mW
for the replica memory. The clock tree with its dummy loads takes
11.35 mW, and the flip-flops'
internal power (mostly their clock pins) another 16.69 mW, so the clock
accounts for about 28 mW.

4 Power by unit
===============

The same power summed by unit (mW):

=================== ======== ========= ========= ======== ========
Unit                Count    Internal  Switching Leakage  Total
=================== ======== ========= ========= ======== ========
u_ingress           2,363    0.979     0.106     0.001    1.085
u_decoder           1,433    0.953     0.160     0.000    1.114
u_replica           699      0.481     0.088     0.001    0.570
u_twiddle           419      1.842     0.075     0.000    1.917
u_sequencer         5,483    3.612     0.966     0.001    4.580
u_engine_u          10,456   20.354    3.164     0.003    23.521
u_engine_d          12,713   20.727    3.390     0.003    24.120
u_estimator         811      0.248     0.100     0.000    0.348
u_canceller         18,820   1.221     0.669     0.004    1.893
u_egress            2,448    2.700     0.030     0.001    2.731
top, clock tree     1,449    6.434     5.018     0.001    11.452
physical cells      118,916  0.000     0.000     0.064    0.064
unattributed        0        0.000     0.000     0.000    0.000
=================== ======== ========= ========= ======== ========

The top and clock tree row holds the 1,268 tree cells and dummy loads,
4 top-level flip-flops (0.021 mW) and 177 logic cells (0.083 mW). Of the
51,313 other logic cells, 5,569 were given their unit by name and 45,744
by their nearest registers (11,997 one cell away, 12,896 two, 10,649
three and 10,202 four or more). No cell was left unattributed. The two
engines hold their banks (7.5 mW each) and the butterflies, and the
canceller's 18,820 cells take only 1.9 mW.

5 Clock levels and insertion
============================

Buffer and gate levels from the clock port to each register and macro
clock pin:

========== ========= ====== ===== ===== =====================================
Clock      Registers Macro  Min   Max   Histogram (levels: pins)
                     pins
========== ========= ====== ===== ===== =====================================
clk_core   4,187     12     16    20    16: 18, 17: 1,737, 18: 2,268, 20: 176
clk_ddc    313       0      5     5     5: 313
========== ========= ====== ===== ===== =====================================

The macro clock pins sit at 17 levels (10 pins) and 18 levels (2 pins).
Insertion delay, as the earliest and latest of the latest rise arrivals
at the register and macro clock pins (ns):

========== ============= ============= =============
Clock      Slow          Typical       Fast
========== ============= ============= =============
clk_core   2.295..2.744  1.432..1.706  0.964..1.145
clk_ddc    0.830..0.866  0.512..0.535  0.335..0.353
========== ============= ============= =============

6 Tree cells, dummy loads and gates
===================================

Tree cells by master, split into those that drive a register, macro or
gate and the dummy loads:

========== ================ ======== =======
Clock      Master           Driving  Dummy
========== ================ ======== =======
clk_core   sg13g2_buf_16    1        0
clk_core   sg13g2_buf_8     985      41
clk_core   sg13g2_buf_4     0        48
clk_core   sg13g2_inv_2     0        39
clk_core   sg13g2_inv_4     0        98
clk_core   sg13g2_inv_8     0        1
clk_core   all              986      227
clk_ddc    sg13g2_buf_8     53       0
clk_ddc    sg13g2_inv_2     0        1
clk_ddc    sg13g2_inv_4     0        1
clk_ddc    all              53       2
========== ================ ======== =======

The driving cells include the buf_16 that the repair step put after the
clk_core pin (``wire29589``, found by connectivity only) and the 12
macro tap buffers (buf_8). No delay cell (``sg13g2_dlygate4sd3_1``) sits in
either tree, so all 434 of them are on data paths. The five clock gates
are all on clk_core:

=================================== ===== ==========
Gate                                Level Registers
=================================== ===== ==========
u_canceller.u_gate.u_cell           5     1,243
u_engine_d.u_gate.u_cell            10    479
u_engine_u.u_gate.u_cell            11    479
u_estimator.u_gate.u_cell           15    136
u_sequencer.u_fill_gate.u_cell      17    40
=================================== ===== ==========

Registers gated and ungated by clock:

========== ====== ====== ======== ===========
Clock      Gates  Gated  Ungated  Macro pins
========== ====== ====== ======== ===========
clk_core   5      2,377  1,810    12
clk_ddc    0      0      313      0
========== ====== ====== ======== ===========

The 4,500 registers agree with the flip-flop count of the power table.
Release 1.0 had 1,795 ungated clk_core registers, and the difference of
15 equals the number of flip-flops that ECO 1 added.

7 SRAM clock leads
==================

Lead of each SRAM clock pin on its capture registers at the slow corner
(ns), against the 0.2 ns that the tree stage aims at:

==================================== ======== ======== ======= ==========
Macro clock pin                      Capture  Pin      Lead    Registers
==================================== ======== ======== ======= ==========
u_egress.u_trip_first.u_sram/A_CLK   2.450    2.295    0.155   32
u_egress.u_trip_second.u_sram/A_CLK  2.583    2.401    0.181   32
u_engine_d.u_bank0.u_sram/A_CLK      2.597    2.411    0.186   32
u_engine_d.u_bank0.u_sram/B_CLK      2.595    2.615    -0.019  32
u_engine_d.u_bank1.u_sram/A_CLK      2.603    2.386    0.217   32
u_engine_d.u_bank1.u_sram/B_CLK      2.611    2.629    -0.018  32
u_engine_u.u_bank0.u_sram/A_CLK      2.550    2.363    0.187   32
u_engine_u.u_bank0.u_sram/B_CLK      2.529    2.334    0.195   32
u_engine_u.u_bank1.u_sram/A_CLK      2.510    2.333    0.178   32
u_engine_u.u_bank1.u_sram/B_CLK      2.502    2.333    0.169   32
u_replica.u_sram/A_CLK               2.639    2.407    0.233   64
u_twiddle.u_sram/A_CLK               2.552    2.416    0.136   32
==================================== ======== ======== ======= ==========

The B ports of both u_engine_d banks lag their capture registers by
about 0.02 ns instead of leading them. Their pins are at 18 levels, one
more than the others. Three pins are more than 0.05 ns off the aim (the
two u_engine_d B ports and u_twiddle). Sign-off's setup and hold checks
of release 1.1 passed with these leads (run R12).

8 Not checked
=============

- The clock report does not check that every clock net was annotated
  from the SPEF, and it reads the latest rise arrival only.
- The insertion figures carry the 5% late derate of the SDC. They were
  not compared with a figure of the tree stage.
- The attribution of logic by nearest register is a rule of this script,
  and no unit's share was checked against a synthesis of that unit alone.
- The scripts were run on release 1.1 only, not on the release 1.0 or
  2.0 databases.
