..
   ----------------------------------------------------------------------------
   r21_release31_signoff.rst  Release 3.1: clk_ddc reset mend and new layout
   ----------------------------------------------------------------------------

====================================================
R21 Release 3.1: clk_ddc reset mend and a new layout
====================================================

1 The fault and the mend
========================

In release 3.0 a beat that the sample port took at the first or second
clk_ddc edge after ``rst_ddc_n`` fell was decoded. ``rst_ddc_n`` reached
the write side only through the two-flop synchronizer ``u_ddc_run``, so
``smp_ready`` stayed high up to the third edge, while the write pointer
of each beat taken meanwhile crossed at once. The idle decoder took such
a beat about three clk_core cycles later, before the flush request had
crossed. The second bench's new run shows it on the release 3.0 RTL
(the second bench of 1aa37cc on the RTL of d9b2f8b)::

    k 1, control word taken at edge 1, rst_ddc_n 3.501 ns after edge 0: packet pulse 1802 ...
         N 3 P 7 sat 1 err 1 gates 212, 513 of 513 beats differ: FAIL
    k 2, control word taken at edge 2, rst_ddc_n 2.093 ns after edge 0: ... N 3 P 7 ... gates 212 ...: FAIL
    k 3, control word taken at edge 3, rst_ddc_n 2.462 ns after edge 0: ... N 0 P 0 ... gates 512: pass
    k 1, replica header R_U taken at edge 1, rst_ddc_n 1.154 ns after edge 0: no packet within 25000 cycles: FAIL
    k 2, replica header R_D taken at edge 2, rst_ddc_n 0.935 ns after edge 0: no packet within 25000 cycles: FAIL

The mend (6da9a02) shows each beat to the read side two clk_ddc edges
after it was taken, when the synchronizer's second stage tells whether
its first stage still saw ``rst_ddc_n`` high at that edge, and rolls the
write pointer back over beats taken later. The flush request rises one
edge after the last shown step, so that step crosses first whatever the
skew between the two synchronizers, and the read side applies the flush
once the decoder has taken every shown beat or waits on a header or a
free replica. On the mended RTL all six cuts pass with the same seeds,
and ``ddc_kept`` passes: a pulse, a replica load and a control word
whose last beat was taken at the edge before the fall all take effect.
The delay costs the load pass about 4 cycles: the held bench's pulse
figure rose from 16,558 to 16,563 cycles, and ``make measure-rtl`` gives
3 to 7 cycles above the pass sum for 0 to 3 iterations.

2 Trials
========

R21t was the release 3.0 flow at d9b2f8b with only
``set_max_transition 1.0`` added, run to global route beside the RTL
work. Setup stayed at -0.003 ns on the flow's estimate with no overflow,
but two pins exceeded the new limit::

    max slew
    Pin                                    Limit    Slew   Slack
    input5243/A                             1.00    1.15   -0.15 (VIOLATED)
    ANTENNA_5/A                             1.00    1.15   -0.15 (VIOLATED)

``input5243`` is the buffer of ``test_mode``, which global placement had
pulled 1,354 um from its south pin towards its four loads, and a net that
a port drives is one that repair cannot mend. Every other input buffer
lay within 741 um of its pin at 0.17 ns or less. ``port_buffers.tcl``
(1552c55) moves a buffer that lies over 800 um
from its pin beside it. On R21t's global placement it moved that buffer
alone, and the same trial, placed again with it, reached global route with no slew miss.

3 Release runs
==============

Each run below is one ``make signoff JOBS=8 ROS_SIGNOFF_ARGS=--record``
in a clean clone with empty build and home folders, beside the lock.

R21a (1aa37cc, before ``port_buffers.tcl`` and the crossing entry) closed
at global route with +0.068 ns and no overflow. Its ECO stage took two
rounds: the twiddle macro's ``A_DOUT[26]`` carried 64.46 fF against its
64 fF limit, and a buffer there cost four hold endpoints at the replica
macro's data pins at the fast corner, which the second round repaired.
Sign-off failed one item, the crossing entry that still named
``u_ingress.write_count[3]``, which no longer crosses now that the write
side's Gray pointer is a register of its own; the entry was corrected on
the trial placement (10 of 10). Every other item passed and the
die-area goal stood open.

R21b (cf9c9c6) stopped in its ECO stage. The first round moved the
replica macro's clock tap (lead 0.870 ns against 0.4 to 0.8 ns), the
second repaired the hold misses that the move left, and sign-off then
read a hold slack of 0.0309 ns against the stage's kept margin of
0.031 ns. The rounds repaired hold to 0.03 ns on their own timing, so
rounds 3 and 4 changed nothing::

    ECO LEFT .../round2/report.json: 1 items in margin hold_slack_ns
      margin hold_slack_ns: 0.0309 (at least 0.031)
    eco: FAIL misses are left after 4 rounds

The rounds now repair hold to 0.05 ns, the flow's own margin (0d2c068).
The same clone, moved to 0d2c068, ran its ECO stage again from the
unchanged routed database (R21b2): the second round changed 16 cells in
place of 9, and the stage ended clean after two rounds.

R21c (0d2c068) is the release run. It ended with exit 0 after
144 minutes. Its ECO stage repeated R21b2's two rounds, and its
signed ``6_final.odb`` is byte-equal to R21b2's (MD5 797ca8b3...). The verdict::

    OPEN  goals        2 of 3 items passed
            fail die_area_um2: 3.4639e+06 (at most 2.7e+06) [open: 3,463,867 um2 ...]
    figures: bench_pulse_cycles=16563 ... power_mw=64.224 period_ns=7.5
             setup_slack_ns=0.22761 hold_slack_ns=0.05015 ...
    SIGNOFF OPEN ros (not signed off): 28 passed; open: goals;
             not applicable: frozen, rebuilt, levels, faults, record

SIGNOFF OPEN is not signed off. The one open item is the die-area goal
that the lock added for the compact outline, which this release, on the
outline of releases 1.0 to 3.0, cannot meet. The project's own checks
all passed in the run::

    OFFLIST PASS ... (17 netlists and databases of the flow and the ECO rounds, 0 off-list)
    LAYERS PASS signal and clock wiring stays on Metal5 and below
    SCAN PASS 8 chains flushed, every closed gate held its registers in capture
    FOURSTATE PASS control outputs and 48 gate enables known for 800 clk_core cycles after reset
    LATENCY PASS read-to-write-back latency 6 cycles (minimum 6), limit 6
    GATE STUCK PASS 71 of 96 stuck enables fail a run, 25 listed survivors
    power_table: PASS
    clock_report: PASS

The views were built and read back, and their self-test failed the
doctored inputs as expected. The floorplan check, run by CI on the
placed database (rehearsal below), ends OPEN on its listed starting
utilization::

    FAIL utilization: 49.04% at floorplan, target 52% within 1 point (listed in signoff/pending)
    FLOORPLAN CHECK OPEN (1 listed in signoff/pending)

``make reset-margin`` on the signed database gives the hold slack of
``rst_ddc_n`` at its synchronizer's first stage with the pin at 0 ns on
clk_ddc: -0.075, -0.113 and -0.125 ns at the slow, typical and fast
corners, so a fall 0.13 ns or more after an edge leaves that edge's beat
before the fall (specification, section 5.2).

4 Before and after
==================

The table compares release 3.0's release run with this one.

=================================== ====================== ======================
Figure                              R20b (3.0)             R21c (3.1)
=================================== ====================== ======================
Setup, func, slow, typical, fast    +0.126, +1.277,        +0.228, +1.039,
                                    +1.651 ns              +1.501 ns
Setup, shift, slow                  +18.88 ns              +18.68 ns
Hold, func, slow, typical, fast     +0.116, +0.096,        +0.133, +0.087,
                                    +0.051 ns              +0.050 ns
Data transition limit               2.5 ns (library)       1.0 ns, met
Pulse, two iterations               16,558 cycles          16,563 cycles
Power, workload                     64.07 mW               64.22 mW
Macros, flip-flops, tree, gates,    34.14, 12.93, 5.09,    34.12, 12.77, 5.07,
other logic                         0.14, 11.71 mW         0.14, 12.06 mW
Logic cells, flip-flops             36,277, 4,127          36,123, 4,133
Cell area                           747,894 um2            750,389 um2
Static IR drop                      0.08%                  0.12%
Clock slew at typical               96 ps                  102 ps
clk_core insertion, slow            1.05 to 2.10 ns        1.04 to 2.04 ns
Register arrivals, slow             0.655 ns spread        0.631 ns spread
SRAM leads, slow                    +0.421 to +0.710 ns    +0.436 to +0.761 ns
ECO rounds                          0                      2
Verdict                             SIGNOFF PASS (29)      SIGNOFF OPEN (28,
                                                           die-area goal listed)
=================================== ====================== ======================

5 Continuous integration
========================

``.ci/run`` was rehearsed in clean clones with a bare ``PATH`` and an
empty home folder, beside the release runs: exit 0 after 1,381 seconds
at a90aa16 and after 1,346 seconds at c6409d2, whose code is that of
the later commits. Under a bare ``PATH`` the system Python refused pip
(PEP 668), which a90aa16 handles; the first attempt stopped there.

6 Not run or left open
======================

- The compact outline of 2,700,000 um2 was not laid out, so the
  die-area goal and the 52% starting utilization stay listed.
- The bounds on ``smp_ready`` after a reset come from RTL simulation
  plus one edge for each synchronizer; no simulation with late-resolving
  synchronizers was run. A backlog of shown beats at the flush can delay
  the rise by up to 5 more edges, derived and not simulated.
- The register arrival spread and the insertion target stay missed and
  listed, with no new attempt in this release.
- Of the 128 flip-flops that hold the canceller's replica bits, 15 drive
  more than four loads at drive 1; no path report was read for them.
