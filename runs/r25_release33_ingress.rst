..
   ----------------------------------------------------------------------------
   r25_release33_ingress.rst  Release 3.3: second clk_ddc reset mended
   ----------------------------------------------------------------------------

==================================================
R25 Release 3.3: second clk_ddc reset mended
==================================================

1 The change
============

In releases 3.1 and 3.2 a second ``rst_ddc_n`` reset that fell soon after
a first one's release could lose the first beat taken after it (run
record R23, section 3). Where the first reset's flush handshake ended
(``flush_waiting`` falling) at the clk_ddc edge at which ``ddc_running``
rose again after the second reset, ``ddc_stopped`` was still set at the
next edge while ``flush_request`` and ``flush_waiting`` were both low.
``smp_ready`` then rose at the same edge as the second reset's
``flush_request`` and was high for that one edge. The beat taken there
reached the read side after the request, and the read side's flush moved
the read pointer past it.

Commit c249cd6 also holds ``smp_ready`` low while ``ddc_stopped`` is
set (one more term in ``ready_next`` of ``rtl/ros_ingress.sv``).
``ddc_stopped`` is set only from the edge after a reset is seen to the
edge after its release is seen. In every other sequence ``flush_request``
or ``flush_waiting`` is already high while it is set, so the only ready
edge removed is the one ahead of a rising request. ``smp_ready`` stays
registered and blocked only synchronously. The comment above the flush
handshake now states the rule that holds.

Commit 05cdb9d adds ``+test=ddc_twice`` to the second testbench, with
one run for each kind of item (``+kind=pulse``, ``+kind=control``,
``+kind=replica``) and vectors of their own from ``model/gen_vectors.py``.
Each run makes 29 trials: two resets of the minimum length, the second
falling 0.25 to 2.95 clk_ddc periods after the first release in steps of
0.1 and at 3.0, then a pulse, a control word and a pulse, or a load of
R_U and a pulse offered from the first edge after the second release.
Every packet is compared beat by beat with the model, decode-error flag
included. On the ingress of a7a76a8 all three runs fail, each failing
trial with ``smp_ready`` high at edge 4 only::

    pulse    9 trials (gaps 0.95 to 1.65 and 1.95): no packet within 25000 cycles
    control 10 trials (0.95 to 2.75): the pulse keeps the previous N, P and guard, 513 of 513 beats differ
    replica  8 trials (1.55 to 2.85): the pulse uses the previous R_U, 195 of 513 beats differ

With the mend all 87 trials pass, with ``smp_ready`` first high at edges
8 to 13 and never low again. Each run takes about 1.5 s in Verilator.

2 Bounds on smp_ready
=====================

``make measure-rtl ROS_MEASURE_JOBS=6`` in the working tree at 05cdb9d
ended with exit 0 after 3,124 seconds. At the four clk_ddc phases::

    ready:   after rst_ddc_n at most 10, after rst_core_n at most 6 (each phase); low again: 0 of 400
    held:    first edge 14 in 8, 7, 9 and 8 of 100 trials; low again: 0 of 100 (each phase)
    replica: first edge 14 in 5, 3, 8 and 4 of 161 trials; low again: 0 of 161 (each phase)
    twice phase 1.77 ns: at most 13 with the second fall before smp_ready rose (262 trials), at most 10 after
    twice phase 3.14 ns: at most 13 (263 trials), at most 10 after
    twice phase 4.51 ns: at most 13 (265 trials), at most 10 after
    twice phase 5.88 ns: at most 13 (261 trials), at most 10 after
    twice (each phase): smp_ready low again within 24 edges: 0 of 392;
                        the beat taken at that edge reached the decoder in 392 of 392 trials

Over the phases the second-reset case gave the 13th edge in 106 of the
1,051 trials whose second fall came before ``smp_ready`` had risen, all
with the second fall 0.27 to 2.91 periods after the first release, which
is the window in which R23 saw the beat lost. Those trials now wait for
the second reset's own flush and take the beat there. The held-header
figures equal R23's, and so do the pulse periods: 6,280 to 6,282, 11,420
to 11,424, 16,562 to 16,564 and 21,702 to 21,704 cycles for 0 to 3
iterations. The table of the specification, section 5.2, now gives the
second reset a row of its own (13, bound 19), and the held headers keep
14 and 18.

3 The run
=========

R25 is one ``make signoff JOBS=8 ROS_SIGNOFF_ARGS=--record`` in a clean
clone of 05cdb9d with empty build and home folders, beside the lock.
It ended with exit 0 after 9,090 seconds (152 minutes). The
RTL change reaches synthesis, so every stage ran again. Stage figures of
the flow's own reports::

    stage  wns_slow   tns_slow wns_fast hold_slow hold_fast overflow    drc   util   cell_um2   cells
    place    -0.193      -0.35    1.805   -0.526   -0.230        -      -   51.0     734211   47677
    cts      -0.086      -0.09    1.544    0.106    0.052        -      -   51.5     750924   48644
    grt       0.059       0.00    1.550    0.036    0.004        0      -   51.9     764976   51144
    route     0.090       0.00    1.584    0.108    0.046        -      0   52.0     766444   51274
    final     0.090       0.00    1.584    0.108    0.046        -      0   52.0     766444   51274

Diodes from ``macro_diodes.tcl``::

    grt        1953 diodes at SRAM inputs, 416 beside gates that SRAMs drive, 45 places already had one
    route_eco    25 diodes at SRAM inputs,  10 beside gates that SRAMs drive, 2379 places already had one
    eco_1         2 diodes at SRAM inputs,   1 beside gates that SRAMs drive, 2411 places already had one

The ECO stage took one round. Its first measurement passed slack,
electrical and antenna and left one SRAM lead off the plan::

    ECO LEFT .../signoff/eco/round0/report.json: 1 items in lead
      lead u_egress.u_trip_second.u_sram/A_CLK: 0.393 ns (planned 0.6 +/- 0.2)
    retap: u_egress.u_trip_second.u_sram/A_CLK      lead  0.393, no better tap

The round changed 7 cells (3 hold buffers) and routed 14 nets again, and
the second measurement left the same lead, which ends the stage. The tap
buffer sits on ``clknet_clk_core_l3_3``; of the upper tree nets that
arrive early enough, the nearest (``clknet_clk_core_l4_2`` and
``l4_4``, about 0.94 ns) lie 515 and 529 um away, beyond the retap's
reach of 400 um, which is kept short because a long branch delays the
other sinks of its net (read from the eco_1 database on the round's
parasitics, not part of ``make``). The verdict::

    PASS  antenna      1 of 1 items passed, 75 s
    ...
    PASS  drc          3 of 3 items passed, 2664 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_pulse_cycles=16563 synth_cells=74106 die_area_um2=3.4639e+06
             core_area_um2=3.3251e+06 cell_area_um2=7.6652e+05 wire_length_um=2.7235e+06
             power_mw=64.245 period_ns=7.5 setup_slack_ns=0.25432 hold_slack_ns=0.046411
             timed_endpoints=22791 exceptions=11 excepted_endpoints=9494 ...
    SIGNOFF PASS ros: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The clock report of the signed database at the slow corner::

    clk_core register arrivals 1.422 to 2.166 ns (spread 0.744 ns, limit 0.400 ns, within no)
    u_egress.u_trip_second.u_sram/A_CLK   capture 1.795   pin 1.403   lead 0.393   within no
    11 of 12 SRAM clock pins lead by 0.4 to 0.8 ns

``make reset-margin`` on the signed database::

    reset_margin: slow u_ingress.u_ddc_run.stage$_DFF_PN0_/D hold slack -0.108 ns, fall at least 0.108 ns after the edge
    reset_margin: typ  ... fall at least 0.127 ns after the edge
    reset_margin: fast ... fall at least 0.131 ns after the edge

4 Figures before and after
==========================

The figures of R25 are given below beside R24's (release 3.2).

=================================== ====================== ======================
Figure                              R24 (release 3.2)      R25 (release 3.3)
=================================== ====================== ======================
Setup slack, func, slow/typ/fast    +0.221/+1.035/+1.498   +0.254/+1.077/+1.544
Setup slack, shift, slow            +18.64 ns              +18.42 ns
Hold slack, func, slow/typ/fast     +0.169/+0.107/+0.049   +0.150/+0.090/+0.046
Logic cells, flip-flops             36,123, 4,133          36,138, 4,133
Cell area                           763,681 um2            766,515 um2
Power, workload                     64.31 mW               64.25 mW
Macros, flip-flops, tree buffers    34.14, 12.78, 5.10 mW  34.14, 12.78, 4.96 mW
Static IR drop (assumed feed)       0.12%                  0.11%
DRC markers, LVS                    0, pass                0, pass
GDS antenna check                   0 gates over 200       0 gates over 200
Register arrivals, slow             1.401 to 2.053 ns      1.422 to 2.166 ns
                                    (0.652 ns)             (0.744 ns)
Insertion, clk_core, slow           1.043 to 2.053 ns      1.048 to 2.166 ns
SRAM leads, slow                    +0.435 to +0.760 ns    +0.393 to +0.587 ns
                                    (12 of 12 within)      (11 of 12 within)
rst_ddc_n fall after the edge       0.233 ns               0.131 ns
Port arrivals clk_core, slow/typ/   1.661/1.069/0.731 ns   1.665/1.076/0.739 ns
fast
Port arrivals clk_ddc               0.682/0.435/0.298 ns   0.684/0.436/0.297 ns
ECO rounds                          2                      1
=================================== ====================== ======================

5 Own checks
============

The project's own checks in the run::

    OFFLIST PASS ... (14 netlists and databases of the flow and the ECO round, 0 off-list)
    LAYERS PASS signal and clock wiring stays on Metal5 and below
    SCAN PASS 8 chains flushed, every closed gate held its registers in capture
    FOURSTATE PASS control outputs and 48 gate enables known for 800 clk_core cycles after reset
    LATENCY PASS read-to-write-back latency 6 cycles (minimum 6), limit 6
    GATE STUCK PASS 71 of 96 stuck enables fail a run, 25 listed survivors
    power_table: PASS
    clock_report: PASS
    views_compare: PASS, every mode and corner within 10 ps of sign-off, and the model within 10 ps of the flat paths
    ANTENNA GDS PASS 0 gates over a cumulative metal limit, 0 of them above 220, 0 at most 220; 0 items of other rules

``make check-floorplan`` on the clone's databases after the run ends
OPEN on its listed item::

    FAIL utilization: 49.00% at floorplan, target 52% within 1 point (listed in signoff/pending)
    PASS chains: 4120 of 4120 scan flip-flops stitched
    FLOORPLAN CHECK OPEN (1 listed in signoff/pending)

The starting utilization is 49.00%, against 49.04% in R24: the changed
netlist gives a design area of 1,569,550 um2 at the floorplan, against
1,570,776 um2.

6 Continuous integration
========================

``.ci/run`` in a clean clone of 99bb7d2 with a bare ``PATH`` and an empty
home folder: exit 0 after 1,135 seconds. The second bench's three
``ddc_twice`` runs passed in the coverage check, the mutant check took
158 seconds, and the floorplan check ended ``FLOORPLAN CHECK
OPEN (1 listed in signoff/pending)`` on the 49.00% starting utilization.
The later commits change only documents.

7 Left open
===========

- The starting utilization (49.04%) and the two clock targets stay
  missed and listed, with the arrival spread now 0.744 ns and the
  insertion 2.17 ns, and the lead of ``u_egress.u_trip_second.u_sram``
  (0.393 ns against 0.4 to 0.8 ns) is listed with them, so release 3.3
  is not signed off. The larger spread and insertion come with the new
  placement that the changed netlist gave; no attempt was made on them
  in this run.
- Sign-off's antenna item does not see the SRAMs' metal and gates; the
  GDS antenna check stands in (``signoff/pending``, a ``tool:`` row).
- ``make measure-rtl`` does not simulate late-resolving synchronizers,
  resets longer than 1 ns over the minimum in rows 3 and 4, or a held
  header together with a second reset.
