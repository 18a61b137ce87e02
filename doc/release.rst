..
   ----------------------------------------------------------------------------
   release.rst  Release notes of Crosby-ROS 1.0 to 3.3
   ----------------------------------------------------------------------------

==============================
Crosby-ROS Release 1.0
==============================

1 Release
=========

Release 1.0 of the block ``ros`` is commit 43f8b32, with the RTL frozen at
commit 2dea5a1. A ``make signoff`` run from a clean clone of that commit
with an empty build folder gave SIGNOFF PASS, and every check of the
project's own passed (run record R08). No item is pending.

2 Contents
==========

The release contains the items below.

=============================== ============================================================
Item                            Where
=============================== ============================================================
Specification and notes         ``doc/`` (specification, interface specification, unit
                                interfaces, design review, integration notes)
Reference model and vectors     ``model/``, ``tests/cases/``
RTL and testbench               ``rtl/``, ``tb/``, ``design.json``
Constraints by mode             ``constraints/``
Flow and ECO scripts            ``flow/``
Own checks                      ``scripts/``, ``tests/``
Sign-off configuration          ``signoff/``
Run records and pictures        ``runs/``
Hand-off views                  built by ``make views`` (GDS, LEF, netlist, SPEF and Liberty
                                at three corners, SDC by mode and corner)
=============================== ============================================================

3 Main figures
==============

The figures of the release run are given below.

=================================== ==============================
Figure                              Value
=================================== ==============================
Setup slack, func, slow corner      +0.311 ns
Hold slack, fast corner             +0.050 ns
Pulse time, two iterations          16,447 cycles (limit 17,500)
Logic cells                         42,470
Die                                 2,279.52 x 1,519.56 um
Power, workload                     73.3 mW
Static IR drop (assumed feed)       0.13% (1.6 mV)
DRC markers, LVS                    0, pass
=================================== ==============================

4 Known weaknesses
==================

- The fixed scaling schedule leaves compressed peaks of about 1/78 of the
  echo amplitude (specification, section 2). A block-floating-point
  schedule would need a change of the specification.
- Four mutants survive the mutant check (numbers 18, 31, 90 and 107). No
  test at the ports can see them, and the README gives the reason for
  each. Two guard redundant terms, one changes only clock-gate enables
  and one only an unused macro read.
- 713 of 15,826 RTL compare points of the equivalence check rest on
  random simulation (multiplier outputs) rather than proof.
- The IR-drop figure rests on assumed chip feed points. The integration
  notes give the drop for coarser feeds.
- The density rules of the kit's DRC were not run, and the block carries
  no metal fill.
- The SRAM macros are black boxes in DRC and LVS.
- Decoupling is limited to the decap cells of the fill (74,474 sg13g2_decap_8 and 12,066 sg13g2_decap_4, about 2.86 nF at 1.2 V by the capacitance of run record R06).
- The 13 first stages of the clock-domain synchronizers are not scanned.
- The timing models leave out shift mode, the clock crossing and the
  on-chip variation derates, and count the internal wire of
  ``smp_ready`` as port load (integration notes, section 8).

5 Release 1.1
=============

5.1 Change
----------

Release 1.1 adds the profile gain of the specification, section 2.7: the
control word's bits 6:4 carry a gain exponent P, the last P stages of the
pulse's last inverse transform are left unscaled, and the result header
gives P in bits 30:28. In the bench's gain case, single chirp echoes of
0.8 to 1.0 of full scale compress at P = 6 to peaks of 19,454 to 22,312
LSB (largest of I and Q), where release 1.0 leaves about 1/78 of full
scale. With P = 0 every result beat equals release 1.0's.

The change is a functional ECO on the signed release 1.0 database. The
released RTL, constraints and flow scripts are unchanged, and ``make
signoff`` still builds and signs off release 1.0. The ECO consists of the
items below, at commit 9456e82. Release 2.0 folds the patches into the
sources and removes these items from the repository (section 6).

=============================== ============================================================
Item                            Where
=============================== ============================================================
RTL patch                       ``eco/gain_rtl.patch`` (decoder, sequencer, top)
Model, vectors, testbench       ``eco/gain_bench.patch``, applied with the RTL patch to a
                                copy in ``build/gain/src`` by ``make gain-src``
Netlist difference and plan     ``eco/cones.py``, ``eco/dump_db.tcl``
ECO stage                       ``eco/gain.tcl``, ``eco/gain_rounds.sh``, ``eco/gain.mk``
Sign-off configuration          ``signoff/ros_gain.toml`` (level ros, variant gain)
Run records                     R11 (stage trials), R12 (clean-clone run), R13 (release 1.0
                                signed off again at the release 1.1 commit)
=============================== ============================================================

A source must send 0 in control bits 6:4 unless it wants the gain. A
release 1.0 source that sets them, relying on unlisted bits being
ignored, gets final profiles 2^P times larger.

5.2 Figures
-----------

The figures of the release 1.1 run (run record R12) are given below.

=================================== ==============================
Figure                              Value
=================================== ==============================
Setup slack, func, slow corner      +0.311 ns
Hold slack, fast corner             +0.049 ns
Pulse time, two iterations          16,447 cycles (limit 17,500)
Logic cells, flip-flops             42,495, 4,500
Cells added, removed, moved         98, 16, 0 (goals: at most 400, 0)
Nets routed again                   313
Power, workload                     73.4 mW
Static IR drop (assumed feed)       0.13% (1.6 mV)
DRC markers, LVS                    0, pass
=================================== ==============================

5.3 Known weaknesses
--------------------

- Rounding noise of the stage order. The unscaled stages come last so
  that the transform clips only where an output exceeds full scale, and
  the rounding of the scaled stages ahead of them is amplified by up to
  2^P. For a chirp echo 40 dB below full scale at P = 6 (peak about
  255 LSB), the last inverse transform adds 5.9 LSB rms (complex) of
  rounding noise, against 0.71 LSB with the unscaled stages first and
  28.9 LSB for release 1.0's output shifted by P bits (``make
  gain-noise``, eight echoes, the patched model against exact arithmetic
  with the same twiddles; from release 2.0 the script is
  ``model/gain_noise.py``). Forward 0 and the replica pass add their own
  rounding in every order.
- A release 1.0 source that sets control bits 6:4 is not compatible
  (section 5.1).
- The choice of P is the system's. A P at which some output of 2^P times
  the release 1.0 profile exceeds full scale clips there and sets the
  saturation flag, which then no longer tells a clip in forward 0 from
  one in the last inverse pass.
- Three control mutants survive on the patched RTL (90, 107 and 109 of
  the R12 draw). None can be seen at the ports; the README gives the
  reason for each. The flush term of the saturation flag, release 1.0's
  mutant 18, is now caught.
- The gain cases of the bench run with the sink always ready, apart
  from one planned stall, and without source gaps; the random
  backpressure runs still use the release 1.0 cases. In the case that
  changes P while a pulse is in flight and during the previous pulse's
  drain, one control word covers both windows.
- The netlist difference reuses 13 release nets that match the patched
  netlist in random simulation only. Sign-off's equivalence check of the
  final database against the patched netlist proves the result, but the
  plan itself is not a proof.
- The ECO stage trials (run record R11) did not isolate whether joining
  the supplies or repairing antennas inside the router's incremental
  window caused the 19,879 router markers on the release wires. The
  stage does neither there.
- The fill that the ECO puts back and adds lies under release wires, as
  the release's own post-route fill did. DRC of R12 judges it.
- The weaknesses of release 1.0 (section 4) hold for 1.1, except the
  fixed scaling, which the gain answers.

6 Release 2.0
=============

6.1 Change
----------

Release 2.0 is commit 0e57d82. One ``make signoff`` from a clean clone of
it with an empty build folder gave SIGNOFF PASS, and every own check
passed (run record R18, run R18c). Release 2.0 was first signed off at
commit ba16488 (run record R16), and then at 28d37f8 with a smaller clock
tree, the upper tree on Metal4 and Metal5 and a re-tap of the SRAM clocks
in the ECO stage (run record R17). 0e57d82 carries the same RTL and tree;
its re-tap may join any tree net whose loads all drive clocks, and its
ECO stage runs up to four rounds. It carries release 1.1's function, with
the profile gain folded into the RTL, the reference model, the vector
generator, the testbench and ``design.json``, so that ``make signoff``
builds it from its own sources. Every result beat and every pulse's cycle
count equals release 1.1's: the testbench and the 34 vector files of
release 1.1 are unchanged and pass. The ECO items of section 5.1 left
the repository; release 1.1 is rebuilt from commit 9456e82 (README).

The changes recover power on the same ports, pins and outline:

- 39 clock gates (specification, section 5.4). 14 replaced a hold whose
  value is read, with the complete load condition as enable; 9 replaced a
  hold that nothing reads; 16 are power or unit-level gates on registers
  that had no hold. Every gate's test enable is ``scan_en``.
- The twiddle memory is read only when the twiddle exponent changes.
- The project's own clock tree (run records R15 and R17), with a
  ``sg13g2_buf_16`` trunk to a root at the sinks' centroid, clusters of at
  most 8 sinks within 300 um with part-full leaves joined, sized drivers,
  no dummy loads, and gates at the centroid of the nodes they drive. The
  trunks and the upper tree are routed on Metal4 and Metal5.
- SRAM clock taps beside each macro, one level above the leaves, trimmed
  at the tree and again in each ECO round on sign-off's parasitics. A tap
  may move to a tree net within 400 um that drives only buffers, taps and
  clock gates, with a delay cell where a finer step is needed
  (specification, section 5.1).
- A second testbench (``tests/ros_extra_tb.sv``) with a drain-rate and a
  header-hold run, and the project's checks of the gates: enables stuck
  at 0 and 1, the scan capture case of a closed gate, and every enable
  known after reset.

6.2 Figures
-----------

The figures of the release run (run record R18, run R18c) are given below
beside release 1.1's.

=================================== ====================== ======================
Figure                              Release 1.1 (R12)      Release 2.0 (R18c)
=================================== ====================== ======================
Setup slack, func, slow corner      +0.311 ns              +0.348 ns
Hold slack, fast corner             +0.049 ns              +0.033 ns
Pulse time, two iterations          16,447 cycles          16,447 cycles
Logic cells, flip-flops             42,495, 4,500          40,913, 4,473
Power, workload                     73.4 mW                60.9 mW
Clock tree, flip-flops, macros      11.3, 17.8, 32.3 mW    4.82, 12.62, 31.31 mW
Static IR drop (assumed feed)       0.13%                  0.08%
DRC markers, LVS                    0, pass                0, pass
Mutants, all and control            29 of 30, 17 of 20     30 of 30, 18 of 20
=================================== ====================== ======================

6.3 Targets of the release
--------------------------

Release 2.0 keeps every locked limit of release 1.0 and adds the targets
below. The clock figures come from ``make clock-report`` on sign-off's
parasitics.

=================================== ====================== ======================
Target                              Limit                  Release 2.0 (R18c)
=================================== ====================== ======================
Workload power                      at most 66.0 mW        60.9 mW, met
Levels, pin to register or macro    at most 10             6 to 8, met
Insertion, slow corner              at most 1.5 ns         1.32 to 1.99 ns, missed
clk_core tree buffers               at most 700            688, met
Dummy loads                         none                   none, met
SRAM clock lead, slow corner        0.2 ns, within 0.05    +0.146 to +0.246 ns,
                                                           11 of 12 within
Result beats and cycles             equal to release 1.1   equal, met
=================================== ====================== ======================

The two misses stand in ``signoff/pending``. The insertion was judged on
the first trial tree and missed there too (2.57 ns at global route).
Leaf nets among sparse registers and the gates' own delay add to the
trunk and the levels, and moving the upper tree to Metal4 and Metal5
lowered the estimate at global route by about 0.5 ns but the routed
arrivals hardly at all (mean 1.717 to 1.702 ns, run record R17). Of the
SRAM leads, three were off in R17c, where the re-tap took only nets that
drove nothing but buffers. With the nets that also drive clock gates, two
of them came within the plan. The replica leads by 0.146 ns, 4 ps short.
On its tree net the buffers give 0.249 ns or more and the first delay
cell 0.146 ns, and no other net with a free load within reach comes
closer (run record R18). Sign-off's setup and hold pass with these
leads.

6.4 Known weaknesses
--------------------

- The misses of section 6.3. Every macro is clocked ahead of its
  capture registers (leads +0.146 to +0.246 ns at the slow corner).
- Nine SRAM clock pins are driven by delay cells (seven
  ``sg13g2_dlygate4sd1_1`` and two ``sg13g2_dlygate4sd2_1``) chosen by
  the re-tap. Sign-off's three corners and 5% OCV are the only margin
  taken for them.
- The ECO stage's last round may find nothing to move and still run
  whole (R18c round 4: about 10 minutes).
- 25 gate enables stuck at 1 change no output (``tests/gate_stuck_listed.tsv``
  gives each reason), and control mutants 96 and 106 survive (README).
- The restart bound after backpressure (interface specification, section
  3) is checked by the second testbench only, on the workload vectors.
- In scan capture every gate follows its functional enable, so a pattern
  generator must model the gates (integration notes, section 10).
- The weaknesses of releases 1.0 and 1.1 (sections 4 and 5.3) hold,
  except the fixed scaling, which the gain answers.

7 Release 3.0
=============

7.1 Change
----------

Release 3.0 is commit 3d35295, the 133.3 MHz grade of release 2.0. One
``make signoff`` from a clean clone of it with an empty build folder gave
SIGNOFF PASS at the locked 7.5 ns limits, and every own check passed (run
record R20, run R20b). Its last step, the self-test of the views'
read-back, stopped on a literal of the 8.333 ns grade. Commit b8bd719
fixes that self-test alone, and a clean clone of it ran ``make signoff``
from start to end with exit 0 and the same figures (run R20c). It keeps release 2.0's function, ports, pins,
outline, memories, converter clock and scan mode. Every result beat
equals release 2.0's: the held testbench and its 34 vector files are
unchanged and pass, and a pulse takes 16,558 cycles (124.2 us) against
the specification's 16,666. The release 2.0 RTL timed at 7.5 ns missed
setup in four classes of path (run record R19), which the changes below
close:

- The complex multipliers' first cycle ends on carry-save words and the
  carry-propagate add moves to the second cycle (specification, section
  4). The two-cycle latency, the six-cycle butterfly loop and the
  nine-cycle cancel path are kept.
- The estimator's threshold compare is a carry-free tree.
- The output register sits behind ten clock gates of at most seven
  registers, each clocked one gate delay ahead of its registers.
- The SRAM clock taps join the tree two levels above the leaf buffers,
  aimed at a lead of 0.6 ns, and the re-tap uses buffer masters only, so
  no delay cell is left in any clock path. Each gate joins the tree one
  level below its own.
- The flow removes runs of rebuffer cells after repair, routes every net
  again when incremental global routes leave overflow, and routes the
  clock trunks again whole in the routed repair round.
- The second testbench gains a case at the edges of the estimator's
  threshold compare (``+test=whole_case +case=threshold_edge``).

7.2 Figures
-----------

The figures of the release run are given below beside release 2.0's.

=================================== ====================== ======================
Figure                              Release 2.0 (R18c)     Release 3.0 (R20b)
=================================== ====================== ======================
clk_core period                     8.333 ns               7.5 ns
Setup slack, func, slow corner      +0.348 ns              +0.126 ns
Hold slack, fast corner             +0.033 ns              +0.051 ns
Pulse time, two iterations          16,447 cycles          16,558 cycles
Logic cells, flip-flops             40,913, 4,473          36,277, 4,127
Power, workload                     60.9 mW at 120 MHz     64.1 mW at 133.3 MHz
Clock tree, flip-flops, macros      4.82, 12.62, 31.31 mW  5.09, 12.93, 34.14 mW
Static IR drop (assumed feed)       0.08%                  0.08%
DRC markers, LVS                    0, pass                0, pass
Mutants, all and control            30 of 30, 18 of 20     30 of 30, 18 of 20
=================================== ====================== ======================

7.3 Targets of the release
--------------------------

Release 3.0 keeps every locked limit of release 2.0 and changes those tied
to the clk_core period. The plan's clock targets are measured by ``make
clock-report`` on sign-off's parasitics.

=================================== ====================== ======================
Target                              Limit                  Release 3.0 (R20b)
=================================== ====================== ======================
Setup and hold, every mode, corner  slack >= 0 at 7.5 ns   +0.126, +0.051 ns, met
Workload power at 133.3 MHz         at most 72.8 mW        64.1 mW, met
Pulse time, two iterations          at most 16,666 cycles  16,558 cycles, met
Result beats                        equal to release 2.0   equal, met
SRAM clock lead, slow corner        0.4 to 0.8 ns          +0.421 to +0.710 ns,
                                                           12 of 12, met
Delay cells in clock paths          none                   none, met
Register arrivals, slow corner      within 0.4 ns          1.442 to 2.097 ns
                                                           (0.655 ns), missed
Output register gates               at least 10 of at      10, of 7 or 3
                                    most 7 registers       registers, met
Insertion, slow corner (2.0)        at most 1.5 ns         2.10 ns, missed
=================================== ====================== ======================

The two misses stand in ``signoff/pending``. The ungated registers are
now the earliest and three deep gated groups the latest. Four ways to
narrow the spread were tried on the trial placement (run record R19):
shorter leaves, late leaves moved up, early gates moved down, and gates
joined one level below their own. The last narrowed the tree before
repair from 0.90 to 0.60 ns and was kept, but the routed spread came out
at 0.655 ns, against 0.485 ns for release 2.0's tree. It also raised the
insertion by a buffer for every gated register. Sign-off's setup and hold
pass with this spread, and the port registers lie within 0.22 ns of their
mean arrival at the slow corner.

7.4 Known weaknesses
--------------------

- The misses of section 7.3.
- 32 of the canceller's 64 replica registers drive more than four loads,
  26 of them at drive 1, and one starts the worst setup path (+0.126 ns
  at the slow corner). The plan asks for such flops to be sized or
  duplicated.
- The carry-save multiplier was compared with the release 2.0 multiplier
  by simulation only: 10 million random and corner vectors, and an
  exhaustive sweep of each product with the other held at zero. A formal
  proof did not finish in 25 minutes. The block's own netlist against
  its RTL is sign-off's equivalence item, which passed.
- By the held testbench alone, 29 of 30 mutants are caught. The estimator
  compare's edge is caught only by the second testbench's
  ``threshold_edge`` case, and that case reaches one top-nibble bit of
  the threshold for each engine.
- The first release run of 3.0 (R20a) showed that the router's repair can
  leave a non-default-rule net open without an error. The trunks are now
  routed again whole in every repair round, and sign-off's routing and
  LVS items judge the result, but the flow has no connectivity check of
  its own.
- The weaknesses of release 2.0 (section 6.4) hold, except the delay-cell
  taps, which are gone.

8 Release 3.1
=============

8.1 Change
----------

Release 3.1 is release 3.0 with one function corrected and a new layout
at the same grade, ports, pins, outline, memories, converter clock and
scan mode. Its design is that of commit 0d2c068, and its release commit
is 8a6b5e7, which adds the present lock, whose die-area goal is the
outline of the frozen netlist (at most 3,464,000 um2). One ``make
signoff`` from a clean clone of 8a6b5e7 with empty build and home folders
gave SIGNOFF PASS with 29 checks passed (run record R22).

The release is not signed off, because the project's own checks do not
all pass. The floorplan check ends OPEN on its listed starting
utilization (section 8.3), and the clock targets of section 7.3 stay
missed and listed (register arrivals 0.631 ns, insertion 2.04 ns). Every
other own check passed in R22.

- A beat that the sample port takes after ``rst_ddc_n`` falls never
  reaches the decoder (specification, section 5.2). In release 3.0 a
  control word taken at the first or second clk_ddc edge after the fall
  was applied, and a replica header taken there left its replica
  invalid, so every later pulse was dropped. A pulse, replica load or
  control word whose last beat was taken before the fall still takes
  effect. A pulse now takes 16,563 cycles in the workload (16,558
  before).
- The second testbench runs the cut at edges 1 to 3 with a control word
  and a replica header (``+test=ddc_cut``) and the beats taken at the
  edge before the fall (``+test=ddc_kept``).
- Every transition is limited to 1.0 ns in both modes, and an input
  port's buffer that placement leaves far from its pin is moved beside
  it.
- In shift mode the release of ``rst_core_n`` is not checked for
  removal, because the tester changes the resets only while both clocks
  are stopped (integration notes, section 5).
- The floorplan check holds the starting utilization to 52% within one
  point again and reports the kept outline's 49.04% as a listed miss.

8.2 Figures
-----------

The figures of the release run are given below beside release 3.0's.

=================================== ====================== ======================
Figure                              Release 3.0 (R20b)     Release 3.1 (R22)
=================================== ====================== ======================
Setup slack, func, slow corner      +0.126 ns              +0.228 ns
Hold slack, fast corner             +0.051 ns              +0.050 ns
Pulse time, two iterations          16,558 cycles          16,563 cycles
Logic cells, flip-flops             36,277, 4,127          36,123, 4,133
Power, workload                     64.1 mW                64.2 mW
Clock tree, flip-flops, macros      5.09, 12.93, 34.14 mW  5.07, 12.77, 34.12 mW
Static IR drop (assumed feed)       0.08%                  0.12%
DRC markers, LVS                    0, pass                0, pass
Mutants, all and control            30 of 30, 18 of 20     30 of 30, 18 of 20
ECO rounds                          0                      2
=================================== ====================== ======================

8.3 Targets of the release
--------------------------

The limits that the lock adds for this release are judged below.

=================================== ====================== ======================
Target                              Limit                  Release 3.1 (R22)
=================================== ====================== ======================
Data transition, both modes         at most 1.0 ns         met (sign-off's
                                                           electrical item)
Die area                            at most 3,464,000 um2  3,463,867 um2, met
Starting utilization                52% within one point   49.04%, missed
No beat taken after the fall of     none reaches the       met (``ddc_cut``)
``rst_ddc_n`` takes effect          decoder
=================================== ====================== ======================

The outline of releases 1.0 to 3.0 is kept, so that the chip sees the
same block. It meets the die-area goal, which is that outline at 52%
starting utilization for the frozen netlist (1.5:1, 2,279.52 x
1,519.56 um). The starting utilization misses, because the smaller
netlist of the 7.5 ns grade fills less of the outline; the miss stands
in ``signoff/pending``.

8.4 Known weaknesses
--------------------

- The miss of section 8.3 and the clock targets of section 7.3 (register
  arrivals 0.631 ns, insertion 2.04 ns).
- Defect: where a second ``rst_ddc_n`` reset falls 0.27 to 2.91 clk_ddc
  periods after the release of a first, ``smp_ready`` can be high at one
  edge only, and the beat that the port takes there was lost in 108 of
  the 1,568 trials of ``make measure-rtl`` (run record R23). Release 3.3
  mends it (section 10).
- The bounds on ``smp_ready`` after a reset in the specification, section
  5.2, are an RTL simulation plus one edge for each synchronizer crossing
  on the longest path. No simulation with late-resolving synchronizers
  was run. The held-header and second-reset cases were simulated with
  resets of the minimum length only, and a held header together with a
  second reset, or resets while the decoder takes a stream of beats, not
  at all.
- A beat taken at the edge at which ``rst_ddc_n`` falls counts either way
  when the fall comes within 0.13 ns of that edge at the pins.
- The canceller's 64 replica bits (``u_canceller.replica_q``) are held in
  128 flip-flops, of which 15 drive more than four loads, all at drive 1
  (counted by Q-pin loads on the database of run R21c, which is
  byte-equal to R22's). Every transition is now
  within 1.0 ns, but the plan asks for such flops to be sized or
  duplicated, and no path report was read for them in this release.
- The weaknesses of release 3.0 (section 7.4) hold otherwise.

9 Release 3.2
=============

9.1 Change
----------

Release 3.2 is release 3.1's design laid out again with antenna diodes
at the SRAMs. Its RTL and constraints are those of 0d2c068, and its
release commit is f70a692. One ``make signoff`` from a clean clone of
f70a692 with empty build and home folders gave SIGNOFF PASS with 29
checks passed (run record R24).

- An ``sg13g2_antennanp`` stands just outside the halo at every SRAM
  signal input, and one beside every standard cell that an SRAM output
  drives, where the net has none near (``flow/scripts/macro_diodes.tcl``):
  2,369 in the global-route stage, and 33 more that the routed repair
  round and the two ECO rounds found missing.
- ``make check-antennas-gds`` runs the kit's antenna deck on the signed
  GDS, the SRAMs' own metal and gates included, with a diode counted only
  from the metal that joins it. A cumulative metal ratio above 220 fails
  it, and one from the kit's limit of 200 to 220 stands and is listed.
  ``make signoff`` ends with it, and ``make test`` runs its self-test.
  Sign-off's antenna item reads each SRAM pin from its LEF only, so this
  check stands in for it on the GDS (``signoff/pending``, a ``tool:``
  row).

Release 3.1's layout has no diodes at the SRAMs, and the GDS antenna
check was not run on it here. Read with the same strict deck, its signed
GDS as built from a clean checkout of 05bf934 shows one SRAM input net
over the limit: ``u_twiddle.u_sram/A_ADDR[1]`` at 221 on Metal4, against
200. Sign-off's antenna item passed that layout in R22.

The release is not signed off, because the project's own checks do not
all pass: the floorplan check ends OPEN on its listed starting
utilization (section 8.3), and the clock targets of section 7.3 stay
missed and listed (register arrivals 0.652 ns, insertion 2.05 ns). Every
other own check passed in R24, the GDS antenna check among them.

9.2 Figures
-----------

The figures of the release run are given below beside release 3.1's.

=================================== ====================== ======================
Figure                              Release 3.1 (R22)      Release 3.2 (R24)
=================================== ====================== ======================
Setup slack, func, slow corner      +0.228 ns              +0.221 ns
Hold slack, fast corner             +0.050 ns              +0.049 ns
Pulse time, two iterations          16,563 cycles          16,563 cycles
Logic cells, flip-flops             36,123, 4,133          36,123, 4,133
Placed cells (fill aside)           -                      50,935
Power, workload                     64.2 mW                64.3 mW
Clock tree, flip-flops, macros      5.07, 12.77, 34.12 mW  5.10, 12.78, 34.14 mW
Static IR drop (assumed feed)       0.12%                  0.12%
DRC markers, LVS                    0, pass                0, pass
Gates over the GDS antenna limit    not run                0 (none from 200 to 220)
ECO rounds                          2                      2
=================================== ====================== ======================

9.3 Known weaknesses
--------------------

- The misses of section 8.3 and the clock targets of section 7.3
  (register arrivals 0.652 ns, insertion 2.05 ns).
- The defect and the bounds on ``smp_ready`` of section 8.4 hold
  unchanged, since the RTL is release 3.1's. Release 3.3 mends the
  defect (section 10).
- A beat taken at the edge at which ``rst_ddc_n`` falls counts either way
  when the fall comes within 0.233 ns of that edge at the pins (0.13 ns
  on release 3.1's layout).
- The GDS antenna check is the project's own, and sign-off's antenna
  item does not see the metal and gates inside the SRAMs
  (``signoff/pending``). The diodes
  are placed by distance: a diode joined to its net only through an
  upper metal would not count, and only the check on the routed GDS
  shows whether each one does.
- The other weaknesses of section 8.4 and of release 3.0 (section 7.4)
  hold.

10 Release 3.3
==============

10.1 Change
-----------

Release 3.3 is release 3.2 with one function mended and a new layout on
the same outline, pins, grade and flow. Its design is that of commit
05cdb9d, which is also its release commit. One ``make signoff`` from a
clean clone of 05cdb9d with empty build and home folders gave SIGNOFF
PASS with 29 checks passed (run record R25).

- The sample port no longer loses a beat after a second ``rst_ddc_n``
  reset that falls soon after a first one's release. ``smp_ready`` is
  held low while a reset that has been seen waits for its flush request,
  so it rises only once the flush of the last reset has ended
  (specification, section 5.2). ``smp_ready`` stays registered and
  blocked only synchronously, and a pulse still takes 16,563 cycles in
  the workload.
- The second testbench runs two minimum-length clk_ddc resets with the
  second falling 0.25 to 3.0 clk_ddc periods after the first release,
  each followed by a pulse, a control word or a replica load, checked on
  the next packet (``+test=ddc_twice``). On the RTL of release 3.2 every
  run fails.
- The bounds on ``smp_ready`` were measured again with ``make
  measure-rtl``. The second reset now has a row of its own (13, bound
  19), the held headers keep 14 with their own bound of 18, and the
  first two rows are unchanged.

The release is not signed off, because the project's own targets are
not all met. The floorplan check ends OPEN on its listed starting
utilization (49.00%, section 8.3), the clock targets of section 7.3 stay missed
and listed (register arrivals 0.744 ns, insertion 2.17 ns), and one SRAM
clock pin leads its capture registers by 0.393 ns against 0.4 to 0.8 ns
(listed). Every other own check passed in R25, the GDS antenna check
among them.

10.2 Figures
------------

The figures of the release run are given below beside release 3.2's.

=================================== ====================== ======================
Figure                              Release 3.2 (R24)      Release 3.3 (R25)
=================================== ====================== ======================
Setup slack, func, slow corner      +0.221 ns              +0.254 ns
Hold slack, fast corner             +0.049 ns              +0.046 ns
Pulse time, two iterations          16,563 cycles          16,563 cycles
Logic cells, flip-flops             36,123, 4,133          36,138, 4,133
Power, workload                     64.3 mW                64.2 mW
Static IR drop (assumed feed)       0.12%                  0.11%
DRC markers, LVS                    0, pass                0, pass
Gates over the GDS antenna limit    0                      0 gates over 200
Register arrivals, slow corner      0.652 ns               0.744 ns
Insertion, slow corner              2.05 ns                2.17 ns
SRAM leads, slow corner             +0.435 to +0.760 ns    +0.393 to +0.587 ns
Fall of rst_ddc_n counted after     0.233 ns               0.131 ns
an edge (pins)
ECO rounds                          2                      1
=================================== ====================== ======================

10.3 Known weaknesses
---------------------

- The misses of section 10.1.
- The bounds on ``smp_ready`` in the specification, section 5.2, are an
  RTL simulation plus one edge for each synchronizer crossing on the
  longest path. No simulation with late-resolving synchronizers was run.
  The held-header and second-reset cases were simulated with resets of
  the minimum length only, and a held header together with a second
  reset, or resets while the decoder takes a stream of beats, not at
  all.
- A beat taken at the edge at which ``rst_ddc_n`` falls counts either way
  when the fall comes within 0.131 ns of that edge at the pins.
- The GDS antenna check is the project's own (``signoff/pending``), and
  the SRAM diodes are placed by distance (section 9.3).
- The other weaknesses of sections 8.4 and 7.4 hold.
