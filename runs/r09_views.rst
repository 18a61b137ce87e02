..
   ----------------------------------------------------------------------------
   r09_views.rst  Hand-off views and their read-back
   ----------------------------------------------------------------------------

==================================
R09 Hand-off views and read-back
==================================

1 Run
=====

The hand-off views were written and read back by ``make signoff`` of the
release run R08 (commit 43f8b32), from its signed database
(``build/flow/results/ihp-sg13g2/ros/signed``, ``6_final.odb`` with
SHA-256 ``987c6830...``, the file that the R08 sign-off run read)::

    make views
    make views-check views-check-selftest

``make views`` took about 3 minutes on one core and the read-back with
its self-test about 3.5 minutes. Every figure below comes from that run.
An earlier run of these scripts during their development, on the R05
database, also matched sign-off exactly at every mode and corner.

2 Views
=======

The table lists what ``make views`` writes and how each file was checked
while it was written.

============================= =============================================================
File                          Contents and check
============================= =============================================================
``ros.gds``                   the flow's stream, which holds the four SRAM layouts
``ros.lef``                   126 signal pins on the planned edges, VDD and VSS, obstructions
``ros.v``                     final netlist, 8 scan chains traced from scan_in to scan_out
``ros_<corner>.spef``         one extraction, three files that differ only in ``*C_UNIT``
``ros_<mode>_<corner>.sdc``   written constraints, one file for each mode and corner
``ros_<corner>.lib``          functional timing model, one session for each corner
============================= =============================================================

The SRAM check compares every kit cell below the four macros (174, 142,
135 and 140 cells) with the kit's own streams, by merged shapes on every
layer and by placements. The kit's streams share subcells by name, and the merged
stream repeats their shapes and placements. One shared cell,
``RSC_IHPSG13_CDLYX1``, carries its boundary marker on layer 235/4 in two
kit files and on 189/4 in the other two, so the merged cell holds both.
The check therefore holds each cell to the union of its kit versions.
An empty macro cell would be filled from the kit's stream, which was not
needed here. The check failed, as it should, on a copy of the stream in
which Metal1 (8/0) of ``RSC_IHPSG13_NAND2X2`` was cleared. Note that it
passes a copy with one of those shapes erased, because the merged stream
holds four copies of each.

The abstract comes from ``write_abstract_lef -bloat_occupied_layers``.
It already carries VDD and VSS as 32 TopMetal1 rectangles each (30 straps
and the two ring sides), and the script confirms that every TopMetal1
wire of each net is among them. The signal pins are listed below.

======== ======= ===================================================== =====
Edge     Layer   Pins                                                  Count
======== ======= ===================================================== =====
west     Metal3  clk_core, clk_ddc, rst_core_n, rst_ddc_n, smp_*         41
east     Metal3  res_valid, res_data, res_last, res_ready                67
south    Metal2  scan_in, scan_out, scan_en, test_mode                   18
======== ======= ===================================================== =====

The chains in ``ros.v`` hold 306, 595 (six chains) and 596 flip-flops.

Extraction sets the cut resistances of the technology LEF (Cont 22, Via1
to Via4 20, TopVia1 4 and TopVia2 2.2 ohm) in place of the flow's lowered
values of 2, 0.4 and 0.22 ohm. It reports::

    [INFO RCX-0045] Extract 57243 nets, 310230 rsegs, 310230 caps, 430412 ccs

Apart from the date line, each SPEF file is identical to the sign-off
run's file of the same corner.

3 Constraints
=============

Each SDC is written after the mode's constraints have been read on the
final database with the tree built. The port delays then refer to the
register that ``at_mean_arrival`` picked (``-reference_pin``), and no
file names the sign-off installation or its procedures. That register
differs by corner, so one file is written for each mode and corner. The
table lists the clk_core choice.

================= ================================================
Corner            clk_core reference register
================= ================================================
slow_1p08V_125C   ``u_engine_d.u_bank0.a_rdata[9]$_DFF_P_/CLK``
typ_1p20V_25C     ``u_estimator.estimate_d_b[11]$_SDFF_PN0_/CLK``
fast_1p32V_m40C   ``u_engine_d.u_bank0.b_rdata[13]$_DFF_P_/CLK``
================= ================================================

The reference pins keep the port budgets exact at every corner, and a
port delay stays a number against a named clock pin. A plain number in
place of the pin would lose the 5% derate on the reference latency, which
is 0.12 ns at the slow corner. Apart from the unit of ``set_load``
(0.010 pF against 10 fF), each file equals the constraints that sign-off
itself wrote for the same mode and corner. Capacitance is in pF and time
in ns, the units of the cell libraries.

4 Read-back
===========

``make views-check`` loads the technology, cell and SRAM LEF, the
corner's Liberty, ``ros.v`` with the corner's SPEF and the written SDC in
a fresh OpenROAD session for each mode and corner. It reports the worst
setup and hold slack with on-chip variation, recovery and removal, and
clock gating checks. The target fails when a figure differs from sign-off
(``build/signoff/ros/report.json``, figures ``setup_slack_<mode>_<corner>_ns``
and ``hold_slack_<mode>_<corner>_ns``) by more than 10 ps
(``ROS_VIEW_TOLERANCE_PS``). It also fails when that report was made on
another database than the one in the views' ``source.txt``. The table
compares the slack in ns.

====== ================= ======= ========== =========== ==========
Mode   Corner            Check   Sign-off   Read-back   Difference
====== ================= ======= ========== =========== ==========
func   slow_1p08V_125C   setup   0.3109     0.3109      0.0000
func   slow_1p08V_125C   hold    0.0687     0.0687      0.0000
func   typ_1p20V_25C     setup   1.2383     1.2383      0.0000
func   typ_1p20V_25C     hold    0.0652     0.0652      0.0000
func   fast_1p32V_m40C   setup   1.7688     1.7688      0.0000
func   fast_1p32V_m40C   hold    0.0499     0.0499      0.0000
shift  slow_1p08V_125C   setup   16.6737    16.6737     0.0000
shift  slow_1p08V_125C   hold    0.0687     0.0687      0.0000
shift  typ_1p20V_25C     setup   19.4544    19.4544     0.0000
shift  typ_1p20V_25C     hold    0.0652     0.0652      0.0000
shift  fast_1p32V_m40C   setup   20.8816    20.8816     0.0000
shift  fast_1p32V_m40C   hold    0.0499     0.0499      0.0000
====== ================= ======= ========== =========== ==========

The selftest gives clk_core 50 ps more setup uncertainty in a copy of the
slow functional SDC, and the read-back then fails with::

    views_compare: FAIL func slow_1p08V_125C setup differs by -50.0 ps, over 10 ps

It also fails when the sign-off report is missing.

5 Timing model
==============

The model of each corner is written from the functional SDC without the
driving cells on the clock ports, because the model would count their
delay into every arc. At the slow corner that delay is about 0.16 ns
at the first clock buffer, more than a cell delay, because the port
drives a large clock input net. The read-back times the same port paths
flat under the model's own constraints and holds the model to them within
the same 10 ps. The table lists the slow corner in ns. A setup or hold
value is the time before or after the clock edge at the clock port, and
clock-to-output is read from the model at 10 fF and at the whole port
net's load.

=========== ================ ========= ========= ======== ========== ==========
Port        Arc              Model     At net    Flat     Flat OCV   Difference
=========== ================ ========= ========= ======== ========== ==========
res_ready   setup            -0.2402   -0.2402   -0.2402  -0.0502    0.0000
res_ready   hold             1.5092    1.5092    1.5094   1.6384     -0.0002
smp_valid   setup            3.0404    3.0404    3.0433   3.2434     -0.0029
smp_valid   hold             -0.1403   -0.1403   -0.1405  -0.0762    0.0002
res_valid   clock to output  2.9286    2.9408    2.9410   3.0880     -0.0002
smp_ready   clock to output  1.3138    1.5464    1.5480   1.6250     -0.0016
=========== ================ ========= ========= ======== ========== ==========

Two limits of the model follow from the table. The model leaves out the
5% derates, so the chip must derate the ros instance to keep sign-off's
margins (the Flat OCV column). The model also takes its load index as the
capacitance of the whole port net. The output buffer of smp_ready drives
wire inside the block that the model counts as port load, so at the
SDC's 10 fF the model gives a clock-to-output that is 0.233 ns early at
the slow corner (0.134 ns at typical, 0.077 ns at fast). res_valid loses
only 0.012 ns. The west-edge port paths should be timed flat at the chip
level, or the buffer moved to its pin, before the model is trusted there.

6 Not covered
=============

The abstract was not read into a chip-level router, so access to pins
that lie under the full-area obstructions of their own layer is
unchecked. The GDS check covers the SRAM cells only. DRC and LVS of the
stream are sign-off's. The Liberty models were read back by the compare
script only, not by a chip-level timer. ``make views`` copies the flow's
stream as it is, with the repeated SRAM shapes. 
