..
   ----------------------------------------------------------------------------
   r22_release31_lock.rst  Release 3.1 under the present lock
   ----------------------------------------------------------------------------

=========================================
R22 Release 3.1 under the present lock
=========================================

1 The run
=========

The lock now holds the die-area goal of the frozen netlist's outline, at
most 3,464,000 um2 (1.5:1 at 52% starting utilization, 2,279.52 x
1,519.56 um), in place of the compact outline's 2,700,000 um2 under which
R21c ended SIGNOFF OPEN. Commit 8a6b5e7 copies the lock and removes the
pending row of the die area. The RTL, constraints and flow are those of
0d2c068, the commit of R21c.

R22 is one ``make signoff JOBS=8 ROS_SIGNOFF_ARGS=--record`` in a clean
clone of 8a6b5e7 with empty build and home folders, beside the lock. It
ended with exit 0 after 125 minutes, with RTL simulations and a CI
rehearsal beside it for part of the time. The ECO stage took the same two
rounds as R21c (round 2 changed 16 cells and routed 35 nets again), and
the signed ``6_final.odb`` is byte-equal to R21c's (MD5 797ca8b3...).
The verdict::

    PASS  lock         3 of 3 items passed
    ...
    PASS  drc          3 of 3 items passed, 2149 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_pulse_cycles=16563 synth_cells=74078 die_area_um2=3.4639e+06
             core_area_um2=3.3251e+06 cell_area_um2=7.5039e+05 wire_length_um=2.6969e+06
             power_mw=64.224 period_ns=7.5 setup_slack_ns=0.22761 hold_slack_ns=0.05015
             timed_endpoints=22790 exceptions=11 excepted_endpoints=9492 max_delays_ns=47.5
    SIGNOFF PASS ros: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals check passed the die area at 3.4639e+06 against at most
3.464e+06. The 14 figures that ``--record`` wrote to
``runs/signoff.csv`` equal R21c's, so that file is unchanged. The power
table and the clock report are identical to R21c's: 64.224 mW, register
arrivals 1.406 to 2.037 ns at the slow corner (0.631 ns), insertion up
to 2.04 ns, and the 12 SRAM leads +0.436 to +0.761 ns.

2 Own checks
============

The project's own checks in the run::

    OFFLIST PASS ... (17 netlists and databases of the flow and the ECO rounds, 0 off-list)
    LAYERS PASS signal and clock wiring stays on Metal5 and below
    SCAN PASS 8 chains flushed, every closed gate held its registers in capture
    FOURSTATE PASS control outputs and 48 gate enables known for 800 clk_core cycles after reset
    LATENCY PASS read-to-write-back latency 6 cycles (minimum 6), limit 6
    GATE STUCK PASS 71 of 96 stuck enables fail a run, 25 listed survivors
    power_table: PASS
    clock_report: PASS
    views_compare: PASS, every mode and corner within 10 ps of sign-off, and the model within 10 ps of the flat paths

``make check-floorplan`` on the clone's databases after the run ends
OPEN on its listed item::

    FAIL utilization: 49.04% at floorplan, target 52% within 1 point (listed in signoff/pending)
    PASS outline: die 2279.52 x 1519.56 um, kept outline 2279.52 x 1519.56 um
    FLOORPLAN CHECK OPEN (1 listed in signoff/pending)

The clock report's spread of 0.631 ns against 0.4 ns and the insertion
of 2.04 ns against 1.5 ns stay listed in ``signoff/pending`` under the
project's own keys. Release 3.1 is therefore not signed off: sign-off
passes, but the own checks do not all pass.

3 Bounds on smp_ready
=====================

``make measure-rtl`` at fe57aaf, in the working tree beside R22,
exit 0 after 988 seconds. It gives the figures of the specification,
section 5.2, at four clk_ddc phases (1.77, 3.14, 4.51 and 5.88 ns)::

    measure_tb: ready phase 1.77 ns: first edge that can take a beat after rst_ddc_n rises: at most 10, after rst_core_n: at most 6
    (the same at the other three phases)
    measure_tb: held phase 1.77 ns: first edge 14 in 8 of 100 trials
    measure_tb: held phase 3.14 ns: first edge 14 in 7 of 100 trials
    measure_tb: held phase 4.51 ns: first edge 14 in 9 of 100 trials
    measure_tb: held phase 5.88 ns: first edge 14 in 8 of 100 trials
    measure_tb: held phase 5.88 ns: first edge that can take a beat after rst_ddc_n rises: at most 14

The pulse periods are unchanged: 6,280 to 6,282, 11,420 to 11,424,
16,562 to 16,564 and 21,702 to 21,704 cycles for 0 to 3 iterations.

4 Continuous integration
========================

``.ci/run`` in clean clones with a bare ``PATH`` and an empty home
folder: exit 0 after 1,145 seconds at fe57aaf, beside R22, and after
1,307 seconds at dbf6c70, whose code is that of the later commits. In
both the floorplan check ended ``FLOORPLAN CHECK OPEN (1 listed in
signoff/pending)``.

5 Left open
===========

- The starting utilization (49.04%) and the two clock targets stay
  missed and listed, as in R21.
- The smp_ready bounds rest on simulation without late-resolving
  synchronizers, and the held-header row on resets of the minimum length.
