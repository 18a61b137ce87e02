..
   ----------------------------------------------------------------------------
   design_review.rst  Review findings against the plan and their cover
   ----------------------------------------------------------------------------

============================
Crosby-ROS Design Review
============================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below was shown by a failing case and changed the
plan. R1 to R5 are serious and R6 to R9 minor. A finding is closed only by
the test or run named in its row.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Four pulses are sent and the stream stops. Copy-out ran only inside
       the next pulse's load, so the last pulse never left, every packet
       came one pulse late, and a dropped pulse made copy-out send the wrong
       slot under the next header.
     - serious
     - Copy-out starts when the pulse's own last inverse pass ends and the
       trip buffers are drained. It overlaps the next load, forward 0 waits
       for it, and a dropped pulse leaves it untouched (specification,
       section 3.4).
     - bench run ``test=errors`` (the stream stops after the last pulse, a
       dropped pulse between good ones)
   * - R2
     - ``res_ready`` high at two edges and low at the third. With ready
       going into one register only, the output register either drops a
       beat or repeats one.
     - serious
     - ``res_ready`` is the hold enable of the output register, with a
       two-entry skid buffer behind it. The output stage sits at the east
       pins.
     - bench run ``test=backpressure`` (random ready with single-cycle
       drops, every beat once and in order); east port paths in placed
       timing
   * - R3
     - FIFO empty at pointer 5. ``rst_ddc_n`` cleared the write pointer
       while the core side popped, so the read synchronizer could see a
       mixed Gray code and replay stale entries.
     - serious
     - ``rst_ddc_n`` alone stops writes and keeps the pointer. The read side
       discards up to the synchronized write pointer, and the decoder drops
       the partial packet with a decode error. Only ``rst_core_n`` clears
       the pointers (specification, section 5.2).
     - bench run ``test=reset_ddc`` (reset in each cycle of a transfer,
       configuration checked afterwards)
   * - R4
     - ABC on this kit brings about one buffer per logic cell, so an
       on-plan design counted with buffers would have switched to the
       shared butterfly, which misses the cycle limit.
     - serious
     - Cells are counted as logic cells, buffers and ties aside. Above
       48,000 the canceller lanes fold into the butterflies first. The
       shared butterfly needs a changed limit.
     - first synthesis, logic cells with and without buffers in the run
       records
   * - R5
     - The SRAM read margin used the best table entry, and trip-buffer data
       crossed 520 to 890 um in the read cycle.
     - serious
     - Every macro's read data is captured at its pins, trip buffers
       included. Macros may be clocked up to 0.4 ns early.
     - placed timing of every macro read path, excerpted in the run records
   * - R6
     - The cancel pass reads XR and E from one bank on both ports. A
       wrapper built for "A reads, B writes" returns garbage on port B.
     - minor
     - Port use is stated per pass, and both ports of every bank have
       capture registers.
     - bit-exact comparison of every result beat (all bench runs)
   * - R7
     - H and V windows of one pulse share a code. Toggling the engine roles
       per pulse swaps the trips of the V window.
     - minor
     - Roles, trip-buffer routing and the result header follow each
       pulse's own latched header.
     - bench run ``test=workload`` (H and V pairs in both code orders)
   * - R8
     - ``scan_en`` was constant in both timed modes, so the scan-enable
       network and capture paths were never timed.
     - minor
     - Shift mode holds only ``test_mode``. ``scan_en`` keeps its 40% input
       delay there.
     - shift-mode timing showing paths from ``scan_en``
   * - R9
     - With the macro rows flush west, the junction of banks U0 and U1 lay
       inside the replica memory's halo, so the estimator's operands had to
       detour.
     - minor
     - The rows are packed against the east edge with 80 um gaps.
     - placed layout picture and global-route congestion map

2 Second reading
================

A second reading of the plan and the requirements found the cases below.
Each held for the plan and changed the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - After reset, a sink that raises ready only after it sees valid
       waits for ever, because the output register was enabled by
       ``res_ready`` alone and so never loaded the first header.
     - serious
     - The output register is enabled by ``res_ready`` or an empty
       register. ``res_valid`` never depends on ``res_ready``
       (interface specification, section 1).
     - bench run ``test=lazy_sink``
   * - S2
     - ``rst_ddc_n`` cleared ``smp_ready`` asynchronously while the write
       pointer moved from 3 to 4, so the binary and Gray pointers could
       split and a header be lost or a stale beat replayed.
     - serious
     - ``rst_ddc_n`` is synchronized for assertion and release and blocks
       writes only synchronously. Its minimum length counts the
       synchronizer (specification, section 5.2).
     - bench run ``test=reset_ddc``
   * - S3
     - An interrupted R_U load left 200 new and 312 old words marked valid,
       and after a core reset one loaded replica was enough to start
       pulses.
     - serious
     - One valid bit per replica, cleared when its load starts and set
       after the 512th word. Pulses are accepted only with both set.
     - bench run ``test=replica``
   * - S4
     - A second-trip echo that began 10 samples before the window opened
       wraps to gate 502 through circular correlation, a false echo at far
       range that the estimator would also cancel with.
     - serious
     - A guard length G in the control word. The last G gates are left out
       of every estimate and the header gives 512 - G valid gates
       (specification, section 2.5).
     - bench run ``test=guard``; model check against linear correlation

3 ECO 1: profile gain
=====================

The plan of release 1.1 (the profile gain of the specification, section
2.7) was read against the requirements by working the cases below through
it. E1 and E2 are serious and E3 minor. Each changed the plan before the
patch was written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - P = 6, N = 0, two in-phase up-chirp echoes of 0.66 of full scale at
       gates 100 and 164. Release 1.0 gives a largest component of
       263 LSB, so 64 x 263 = 16,832 fits, but with the unscaled stages
       first, stage 5 of the last inverse holds 33,668 (the sum over gates
       equal modulo 64) and clips. At P = 7 one echo at 45 degrees clips
       at stage 6 in the same way.
     - serious
     - The last P stages (s = 9 - P to 8) are the unscaled ones. An
       unscaled butterfly never lowers the largest magnitude, so no inner
       value exceeds the largest output magnitude (specification, section
       2.7). Rounding noise for a -40 dB echo at P = 6 rises from about
       0.7 to about 6 LSB rms, against 27 LSB for a shift of the 1.0
       output.
     - bench run ``test=guard +then=gain_scale`` (case ``gain_headroom``:
       the two echoes at P = 6 peak at 16,811 unclipped, and the generator
       shows the same pulse clipping at stage 5 with the unscaled stages
       first; one 45-degree echo at P = 7 of magnitude 32,615 unclipped);
       model test of the stage order
   * - E2
     - The configuration case of release 1.0 sends a control word with
       every unlisted payload bit set (mask 0xFE00FFFC, bits 6:4
       included). Under the patched decoder pulse 202 would run at P = 7,
       its largest component would go from 197 to about 25,000 LSB, and
       all 513 beats would differ from release 1.0. A release 1.0 source
       that relies on unlisted bits being ignored gets output 128 times
       larger.
     - serious
     - The case's mask of unlisted control bits leaves out 6:4
       (0xFE00FF8C), so it keeps P = 0 and its release 1.0 results. A
       case of its own sets bits 6:4. The interface specification
       (sections 2 and 3) and the release note state that a source must
       send 0 in bits 6:4 unless it wants the gain.
     - bench run ``test=config +then=gain_control`` (the configuration
       case bit-exact at P = 0 under the patched RTL, then P = 1, 2 and 4
       from one bit of 6:4 each); the patched copy's vector build holds
       every other release 1.0 case byte for byte
   * - E3
     - The full-scale case clips in forward 0 by design, so its flag is
       set at any P, and its pulse 403 peaks at 0.39 to 0.44 of full scale
       at P = 6. The workload's first-trip peaks are 0.38 to 0.48. No
       existing vector can show peaks between 1/2 and 1 of full scale with
       the flag clear.
     - minor
     - A gain case of its own: one chirp echo of 0.8 to 1.0 of full scale
       in each pulse, no two echoes on gates equal modulo 64, at P = 6.
     - bench run ``test=guard +then=gain_scale`` (case ``gain_scale``:
       first-trip peaks 19,454 to 22,312, flag clear, bit-exact)

4 Release 2.0: power recovery
=============================

The plan of release 2.0 (clock gating, memory enables and a rebuilt clock
tree on release 1.1's function) was read against the requirements by
working the cases below through it, with the budgets recomputed from the
kit's Liberty. P1 and P2 are serious and P3 to P5 minor.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - P1
     - A pipeline stage gated by its valid bit alone, with an enable
       stuck at 1 taken to cost only power. A skid entry gated by the
       incoming valid overwrites the beat that it must hold while
       ``res_ready`` is low, so a beat is lost and ``res_last`` lands on
       the wrong beat. A configuration register whose gate is stuck open
       loads the decoder's payload on every beat.
     - serious
     - Every enable is the complete load condition (specification,
       section 5.4): valid and not stalled for a stage that can stall,
       and the output register's own condition. An enable that replaced a
       hold is function, and stuck at 0 and at 1 must each fail a run, or
       the survivor is listed with the reason that no output can show it.
     - ``make check-gate-stuck``: every enable stuck at 0 fails the
       workload run, 61 of 94 stuck values fail a run, and the 33
       survivors are listed with reasons (7 holds read only in the cycle
       after the load, 26 power or unit gates). The second testbench's
       runs ``drain_rate`` and ``header_hold`` catch the read beat and the
       result header. Mutants and coverage on the 2.0 RTL; the held
       bench's backpressure and slow-sink runs on the RTL and the netlists
   * - P2
     - With hold multiplexers, scan capture observes each load condition.
       With gates in their place and the test enable on ``test_mode``,
       every gated register loads in every capture cycle, and the enable
       logic drives only a pin that test ignores, so its stuck-at faults
       and every register's hold are lost to scan.
     - serious
     - Every gate's test enable is ``scan_en``, the five gates of release
       1.0 included, so gates are open in shift and functional in
       capture. ``scan_en`` is held at 0 in ``func`` and keeps its 40%
       budget at 25 MHz in ``shift`` (specification, section 5.3).
     - the scan simulation's flush through all eight chains and its
       capture case, in which every register behind a gate whose enable
       is low holds its value while ungated registers capture. On the
       release 1.1 netlist the case fails as predicted (every gate read
       test enable 1).
   * - P3
     - The plan gave the output register's hold enable as ``res_ready``.
       Gated on that alone, ``res_valid`` could not rise while
       ``res_ready`` is low, and a sink that waits for valid before
       raising ready would deadlock the block. The released RTL loads
       when ``res_ready`` is high or ``res_valid`` is low, so the fault
       was in the plan's wording.
     - minor
     - The gate's enable is ``res_ready`` while ``res_valid`` is high and
       the skid buffer's valid otherwise (specification, section 5.4).
     - the held bench's ``lazy_sink`` and backpressure runs; the
       output-register gate stuck at 1 fails the backpressure run
   * - P4
     - 73.4 - (5 + 3 + 1) = 64.4 mW against a goal of 65.0 mW, with the
       new gates' own power (about 2.6 uW each at 120 MHz, open or
       closed) left out.
     - minor
     - Savings are stated net of the gates, and the goal is 66.0 mW, 10%
       below release 1.1.
     - sign-off's ``power_mw`` on the release 2.0 database and the power
       table by unit and kind (release note, section 6)
   * - P5
     - The plan took 4,485 registers as clk_core, but 313 of them are on
       clk_ddc (the sample FIFO's write side, pointers and
       synchronizers).
     - minor
     - The counts are given by clock: release 1.1 has 4,187 clk_core
       registers, 1,810 on the free-running clock and 2,377 behind five
       gates, 313 clk_ddc registers, and 12 SRAM clock pins (run record
       R14).
     - the clock report on the release 1.1 and 2.0 databases (run records
       R14 and the release 2.0 run)

5 Release 3.0: 133 MHz grade
============================

The plan of release 3.0 (clk_core at 133.3 MHz on release 2.0's function,
ports and outline) was read against the requirements by working the
cases below through it, with the budgets, limits and mode changes of the
faster grade recomputed. G1 and G2 are serious and G3 and G4 minor.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - G1
     - The grade is wanted so that every pulse of one polarization ends
       within 125 us, and the plan put a pulse at 123 us. The sample
       stream paces the load at 8.53 us whatever the core clock, so at
       7.5 ns the load takes 1,138 cycles instead of 1,024 and a pulse
       about 16,561 cycles, 124.2 us. The only pulse limit was still
       17,500 cycles, 131.25 us at this period, so a build at 16,700
       cycles (125.25 us) would have passed every target while missing
       the need.
     - serious
     - The pulse limit is 16,666 cycles, 125 us at 7.5 ns, and cycles
       added by any stage count against it. The testbench runs at the
       period of the SDC (specification, section 3.3).
     - ``bench_pulse_cycles`` from the workload run at 7.5 ns, in
       sign-off's ``bench`` check on the RTL and its ``gatesim`` check on
       the netlists (run R20b: 16,558 cycles)
   * - G2
     - The cancel pass reads both ports of bank c[0] in cycle c and
       writes each result L cycles later on port B of bank (c - L)[0].
       With L = 9 the write goes to the other bank, whose port B is
       idle. One register added to the canceller's multiply to meet
       7.5 ns makes L = 10, and every one of the 512 write-backs of each
       cancel pass then meets a read of E on the same port B.
     - serious
     - The cancel latency stays odd, so a stage added on that path
       replaces one of its stages or comes with a second one
       (specification, section 4). The carry-save multiplier keeps its
       two cycles, so no stage was added and the latency stays 9 cycles.
     - the held bench's workload vectors on the 3.0 RTL, each pulse with
       two cancel passes, bit-exact and under the sequencer's assertion
       of one port B use per bank and cycle
   * - G3
     - Release 2.0's goal of 66.0 mW over a 137.05 us pulse is 9.05 uJ
       per pulse. Scaled with the clock to 73.3 mW, the goal keeps the
       energy per cycle, but a 3.0 pulse lasts 124.2 us, so the same
       energy per pulse is 72.8 mW. The clk_ddc side and leakage do not
       grow with clk_core, so 73.3 mW was about 0.5 mW looser than
       release 2.0's goal.
     - minor
     - The locked power goal is 72.8 mW at 133.3 MHz (specification,
       section 1).
     - sign-off's ``power_mw`` on the 3.0 database, with the workload run
       at the SDC's period of 7.5 ns (run R20b: 64.07 mW)
   * - G4
     - The output register holds 66 registers behind one gate. With the
       clock fanout limit of 8, one buffer level under a gate reaches 64
       registers, so 66 need two, and one ``sg13g2_slgcp_1`` reaches the
       150 ps clock slew limit at typical near 7 register loads. The gate
       then sits two levels above its registers and sees its clock
       1.03 ns ahead of them, while its enable comes late from
       ``res_ready``. At 7.5 ns the gating check on the release 2.0
       database failed by 0.04 ns.
     - minor
     - The register is split over ten gates of at most 7 registers
       (``output_group[0..8].u_gate`` and ``u_gate_output``), each driving
       its registers from the last tree level about one gate delay
       (0.35 ns) ahead of them (specification, section 5.4).
     - sign-off's gating check on the ten output gates at the slow
       corner (run R20b: +0.775 to +1.003 ns); the held bench's ``backpressure`` and ``lazy_sink`` runs;
       the gate stuck-at sweep, in which each of the ten gates stuck at 0
       fails the workload run and stuck at 1 the backpressure run with
       seed 3

The register arrival spread of 0.4 ns and the SRAM leads of 0.4 to
0.8 ns must both come from the clock tree's structure, without delay
cells or dummy loads (specification, section 5.1). Every class of path
that failed at 7.5 ns depends on them, so both are judged on the first
trial tree, before routing, with the project's clock report.
