..
   ----------------------------------------------------------------------------
   r11_gain_trials.rst  ECO 1 stage trials on the signed database
   ----------------------------------------------------------------------------

=========================================
R11 ECO 1 stage trials
=========================================

1 Runs
======

The ECO stage of release 1.1 (``eco/gain.tcl``) was developed on the
signed release database of the working build, which is byte-identical to
the one that the clean clone below rebuilt (``6_final.odb`` MD5
``8d878133...`` in both). Every trial applied the same plan, written by
``eco/cones.py`` from the release netlist and the patched RTL's netlist
(commits 1b4ea88 to 072ae6e). The trials differed only in how the
change was routed.

2 Netlist difference
====================

The plan found 52 changed endpoints: the 15 new flip-flops (gain
exponent in the decoder, its header copy, the sequencer's pulse copy,
bits 28 to 30 of ``cp_header`` and of the streamer's header) and seven
release registers whose cones now read them, ``u_sequencer.bf_shift16``
and bits 28 to 30 of ``u_egress.skid_data[0]`` and ``[1]``. It copies 80
gates and reuses 23 release nets, 10 matched by structure and 13 by
simulation. Synthesis buffers are left out, as the release flow removes
them too.

Sign-off's equivalence check was run once on the untouched release
database against the patched netlist, as an independent measure of the
difference. It named the same seven registers and the same 15 new ones::

    FAIL  equiv        5 of 6 items passed, 78 s
            fail registers: 7 of 4485 registers' next states differ from the synthesised netlist:
            u_sequencer.bf_shift16, u_egress.skid_data[0][28], ...
            note: 15 registers of the synthesised netlist have no partner: u_decoder.gain[0], ...

An early form of the plan reused release nets that matched the patched
netlist in random simulation alone. It took the old header-bit selects of
the skid registers, whose new term is true in too few random vectors to
show. Nets whose cone reads a new register are now always copied.

3 Routing trials
================

The table gives the detailed router's markers after its first iteration
and the outcome of each trial.

===== ============================================== =========== ================================================
Trial Change                                         Markers     Outcome
===== ============================================== =========== ================================================
1     cells locked inside the incremental window;    598         41 CPU minutes in the first iteration against
      fill back before routing; supplies joined                  8 in trial 4, so far more than the 212 touched
      inside the window                                          nets were routed; stopped in antenna repair,
                                                                 DPL-0036, with the fill in place
2     locks outside the window; fill back before     19,879      stopped, DRT-1231 on a new flip-flop's SCD pin
      routing; supplies joined and antennas
      repaired inside the window
3     as 2, fill back after routing                  19,879      the same, so the fill was not the cause
4     as 3, supplies joined and antennas repaired    597         0 markers after 4 iterations, two antenna rounds
      only after routing                                         (9 and 2 diodes), 0 antenna violations
===== ============================================== =========== ================================================

A control run on the untouched database, with one net's wires removed and
routed again, gave 82 markers in the first iteration, so the release
wires themselves read clean in the router. Trials 3 and 4 differ in two
steps, so the run does not tell which of them caused the markers. Trial 4 is the stage as
committed (commit 072ae6e). It took 14 minutes at 8 threads.

4 Result of trial 4
===================

Sign-off's timing groups measured the trial-4 database before any repair
round::

    PASS  antenna      1 of 1 items passed, 39 s
    PASS  electrical   19 of 19 items passed, 74 s
    PASS  slack        39 of 39 items passed, 74 s
    ECO CLEAN .../round0/report.json: slack, electrical, antenna pass, margins kept

Its frozen figures were cells_added 98, cells_removed 16, cells_resized 0,
cells_moved 0 and nets_rerouted 313. The 16 removed cells are the old
shift select of ``bf_shift16`` and the selects of the six skid-register
bits, now listed in the frozen table with their reason. The 98 added
cells are the 80 copied gates, the 15 flip-flops and three buffers that
keep new loads within the fanout limit of 8. The 11 antenna diodes and
159 fill cells that the stage also placed are not counted there. The
project's checks passed on the trial's results: off-list (0 in 5 files),
layers, scan flush of the new chain file (chains of 306, 598, 601, 595,
595, 598, 595 and 599 flip-flops), four-state and latency on the
patched RTL.
