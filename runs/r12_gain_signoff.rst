..
   ----------------------------------------------------------------------------
   r12_gain_signoff.rst  Release 1.1 from a clean clone: ECO, sign-off, views
   ----------------------------------------------------------------------------

==============================================
R12 Release 1.1 from a clean clone
==============================================

1 Run
=====

A clone of commit dbb28c2 with an empty build folder and an empty HOME
first rebuilt the signed release 1.0 database with ``make eco JOBS=8``
(71 minutes). Its ``6_final.odb`` and ``1_2_yosys.v`` have the same MD5
sums as the R08 build (``8d878133...`` and ``974def2b...``), so release
1.0 rebuilds exactly. The clone was then brought to the ECO's commit, and
the gain targets ran one after the other, each timed on its own::

    make gain-src gain-synth gain-plan gain-eco JOBS=8
    make signoff-gain JOBS=8 ROS_SIGNOFF_ARGS=--record
    make views-gain JOBS=8

The first pass, at commit 644b31b, failed sign-off on one DRC marker. The
fix landed as commit 61762a0, and the second pass reran only the stages
whose inputs had changed. Its ``make views-gain`` then stopped in the
read-back, because the gain variant's sign-off report reads two final
databases (the ECO's and the frozen start) and the read-back expected
one. Commit 1193cda makes it pick the database of the views' own folder,
and ``make views-gain`` ran again in the same clone at that commit.
Every figure below is from the second pass unless it says otherwise.

2 First pass: one DRC marker
============================

Every check but DRC passed (28 of 29 judged)::

    FAIL  drc          3 of 4 items passed, 2288 s
            fail rule/NW.b: 1 of '5.1.NW.b : Min. NWell space or notch (same net). ...'
            at (2242.08, 582.12) in ros
    SIGNOFF FAIL ros-gain (not signed off): 28 passed; failed: drc

The marker lies where the removed selects of the skid registers stood.
The stage put fill back only where fill had been, so the places of the
16 removed gates stayed empty, and rows 148 and 149 held unfilled gaps of
10 and 5 sites under the shared well edge. The stage now treats those
places as gaps for fill as well (``eco/gain.tcl``, commit 61762a0).

3 Wall time
===========

The table gives each target's wall time in the clean clone at 8 threads.

=========================== ============ ============ ======================================
Target                      First pass   Second pass  Contents
=========================== ============ ============ ======================================
``make eco`` (release 1.0)  71 min       -            flow to GDS and the release measurement
``gain-src``                2 s          0 s          patched copy and its vectors
``gain-synth``              56 s         0 s          patched RTL, release settings
``gain-plan``               105 s        0 s          netlist difference, database dump, plan
``gain-eco``                20.0 min     17.8 min     ECO stage, final report, GDS, measurement
``signoff-gain``            39.2 min     39.0 min     own checks and the whole ``signoff`` run
``views-gain``              -            6.1 min      views and read-back
=========================== ============ ============ ======================================

The ``gain-plan`` time of the first pass includes one measurement of the
release database, which the plan's dependency made the first time.
Within ``gain-eco`` of the second pass, the ECO stage itself (cone copy,
sweep, placement, incremental global route, detailed route of the
touched nets, two antenna rounds and fill) took 12.0 minutes, the final
report 4.5 minutes, the GDS 8 seconds and sign-off's measurement
1.0 minute. The measurement found nothing to repair, so no repair round
ran::

    ECO CLEAN .../build/signoff/gain_eco/round0/report.json: slack, electrical, antenna pass, margins kept
    gain: 0 repair rounds; the ECO database is .../build/flow/results/ihp-sg13g2/ros/gain_eco

4 Frozen figures and goals
==========================

=================== ========= ===============================================
Figure              Value     Goal or note
=================== ========= ===============================================
cells_added         98        at most 400
cells_removed       16        listed under ``except`` with their reason
cells_resized       0
cells_moved         0         exactly 0
nets_rerouted       313
=================== ========= ===============================================

Besides the 98 counted cells (80 copied gates, 15 flip-flops and three
buffers that keep new loads within the fanout limit of 8), the stage
placed 11 antenna diodes in two rounds (9 and 2) and 188 fill cells, and
put 118,593 release fill cells back under their own names; 227 lay under
new cells. The 16 removed cells are the gates that the changed cones no
longer use. The sign-off run passed every check::

    PASS  frozen       6 of 6 items passed, 198 s
            note: placement: frozen.except allows 16 changes
    PASS  goals        4 of 4 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2284 s
    SIGNOFF PASS ros-gain: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The project's checks of ``make signoff-gain`` passed: off-list (0 in each
of the 5 netlists and databases that the ECO writes), layers, scan flush
of the new chain file (chains of 306, 598, 601, 595, 595, 598, 595 and
599 flip-flops), both four-state runs and the butterfly latency on the
patched RTL.

5 Timing before and after
=========================

Setup and hold slack of sign-off's slack check, release 1.0 (R08) against
release 1.1 (this run), in ns:

================= ======== ======== ======== ========
Mode and corner   Setup    Setup    Hold     Hold
                  1.0      1.1      1.0      1.1
================= ======== ======== ======== ========
func, slow        +0.311   +0.311     +0.069   +0.066
func, typical     +1.238   +1.239     +0.065   +0.063
func, fast        +1.769   +1.769     +0.050   +0.049
shift, slow       +16.674  +16.673    +0.069   +0.066
shift, typical    +19.454  +19.454    +0.065   +0.062
shift, fast       +20.882  +20.882    +0.050   +0.049
================= ======== ======== ======== ========

6 Other figures
===============

=============================== ================ ================
Figure                          Release 1.0      Release 1.1
=============================== ================ ================
Power, workload                 73.26 mW         73.39 mW
Static IR drop                  0.13% (1.6 mV)   0.13% (1.6 mV)
DRC markers, LVS                0, pass          0, pass
Logic cells, flip-flops         42,470, 4,485    42,495, 4,500
Coverage, lines and branches    98.9%, 98.7%     99.2%, 98.9%
Mutants, all and control        28/30, 18/20     30/30, 17/20
Wire length                     2,909,014 um     2,931,974 um
=============================== ================ ================

7 Views
=======

``make views-gain`` (commit 1193cda) wrote the views of the release 1.1
database into ``build/views_gain`` and read them back::

    views_gds: RM_IHPSG13_2P_512x32_c2_bm_bist     174 cells equal to the kit's layout, as in the flow's GDS
    supply pin VDD: 32 TopMetal1 wires, all of them ports
    scan_chains: chain 2    601 flip-flops
    views_compare: PASS, every mode and corner within 10 ps of sign-off, and the model within 10 ps of the flat paths
    selftest: the read-back failed on the doctored SDC and the missing report, as expected

The picture ``runs/gain.png`` was drawn from this database by ``make
gain-picture``.

8 Continuous integration
========================

CI now also runs ``make function-gain`` (the patched model's tests and
``signoff`` lock, design, bench, coverage and mutants on the patched
copy). A rehearsal of ``.ci/run`` in a clean clone of commit 99c0719,
with a bare environment and an empty HOME, passed in 15.7 minutes.
