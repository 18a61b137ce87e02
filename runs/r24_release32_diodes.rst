..
   ----------------------------------------------------------------------------
   r24_release32_diodes.rst  Release 3.2: antenna diodes at the SRAMs
   ----------------------------------------------------------------------------

==================================================
R24 Release 3.2: antenna diodes at the SRAMs
==================================================

1 The change
============

Sign-off's antenna item runs ``check_antennas`` on the routed database,
where an SRAM pin counts only by its LEF figures. Read on the merged GDS
with the SRAMs' own metal and gates, and with a diode or driver counted
only from the metal that joins it, release 3.1's signed GDS (built from
a clean checkout of 05bf934) shows ``u_twiddle.u_sram/A_ADDR[1]`` at a
cumulative ratio of 221 on Metal4, against the kit's 200. That reading
was not made in a run of this record.

Commit 4e0dca8 adds ``make check-antennas-gds``: it writes the kit's
antenna deck with that one change, runs it on the signed GDS and judges
the report (``scripts/antenna_gds.py``). Its self-test builds one-gate
layouts at run time: with a diode joined on Metal1 the gate passes, at a
ratio of 215.1 it stands, at 312.0 it fails, and a cut log cannot be
judged.

Commit f70a692 places an ``sg13g2_antennanp`` just outside the halo at
every SRAM signal input and one beside every standard cell that an SRAM
output drives, where the net has none near (``flow/scripts/macro_diodes.tcl``).
The global-route stage adds them after its repairs; the routed repair
round and each ECO round add those that are then missing. ``make
signoff`` ends with the GDS antenna check. Synthesis, placement and the
clock tree are unchanged from release 3.1.

2 The run
=========

R24 is one ``make signoff JOBS=8 ROS_SIGNOFF_ARGS=--record`` in a clean
clone of f70a692 with empty build and home folders, beside the lock. It
ended with exit 0 after 7,998 seconds (133 minutes), of which the GDS
antenna check took 16 minutes at 4 threads. Stage figures of the flow's
own reports::

    stage  wns_slow   tns_slow wns_fast hold_slow hold_fast overflow    drc   util   cell_um2   cells
    place     0.008       0.00    1.825   -0.539   -0.235        -      -   51.0     732582   47422
    cts       0.038       0.00    1.483    0.159    0.050        -      -   51.4     747894   48298
    grt       0.061       0.00    1.471    0.107    0.024        0      -   51.8     761979   50788
    route     0.307       0.00    1.545    0.174    0.050        -      0   51.9     763311   50909
    final     0.307       0.00    1.545    0.174    0.050        -      0   51.9     763311   50909

Diodes from ``macro_diodes.tcl``, as the stage logs print them::

    grt        1953 diodes at SRAM inputs, 416 beside gates that SRAMs drive, 45 places already had one
    route_eco    22 diodes at SRAM inputs,   6 beside gates that SRAMs drive, 2386 places already had one
    eco_1         3 diodes at SRAM inputs,   0 beside gates that SRAMs drive, 2411 places already had one
    eco_2         2 diodes at SRAM inputs,   0 beside gates that SRAMs drive, 2412 places already had one

The ECO stage took two rounds. Round 1 tapped
``u_replica.u_sram/A_CLK`` again (lead 0.878 ns, estimated 0.594 ns after
the move); its log counts 3 cells changed and 8 nets routed again. Its
measurement left 7 hold items under the kept margin, and round 2 changed
23 cells and routed 45 nets again, after which the measurement was clean.
The verdict::

    PASS  antenna      1 of 1 items passed, 58 s
    ...
    PASS  drc          3 of 3 items passed, 1879 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_pulse_cycles=16563 synth_cells=74078 die_area_um2=3.4639e+06
             core_area_um2=3.3251e+06 cell_area_um2=7.6368e+05 wire_length_um=2.7153e+06
             power_mw=64.31 period_ns=7.5 setup_slack_ns=0.22057 hold_slack_ns=0.049011
             timed_endpoints=22790 exceptions=11 excepted_endpoints=9492 max_delays_ns=47.5
    SIGNOFF PASS ros: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.221 / +1.035 / +1.498 ns (slow, typical, fast), shift +18.64 ns;
hold +0.169 / +0.107 / +0.049 ns. Power 64.31 mW: SRAM macros 34.14,
flip-flops 12.78, clock tree 5.10, the 48 gates 0.14 and other logic
12.08 mW (``make power-table``). IR drop 0.12%. 50,935 placed cells.
The clock report gives register arrivals of 1.401 to 2.053 ns at the
slow corner (0.652 ns), insertion 1.043 to 2.053 ns, and the 12 SRAM
leads +0.435 to +0.760 ns. ``make reset-margin`` on the signed database
gives 0.233, 0.193 and 0.171 ns at the slow, typical and fast corners.

3 Own checks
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
    ANTENNA GDS PASS 0 gates over a cumulative metal limit, 0 of them above 220, 0 at most 220; 0 items of other rules

``make check-floorplan`` on the clone's databases after the run ends
OPEN on its listed item, as in R22::

    FAIL utilization: 49.04% at floorplan, target 52% within 1 point (listed in signoff/pending)
    FLOORPLAN CHECK OPEN (1 listed in signoff/pending)

4 Probe without the diodes
==========================

To see that the check reads the SRAMs' inside on this block, every
``sg13g2_antennanp`` instance (2,494, those of the router's own repair
included) was deleted from a copy of the flow's ``6_final.gds`` before the
ECO stage, from a working-tree run of f70a692 whose ``6_final.odb`` is
byte-equal to R24's. The check on that copy::

    FAIL   Ant.b_Metal3     ratio 1031.7 against 200   at 655.355 186.653 in ros: u_engine_d.u_bank0.u_sram (RM_IHPSG13_2P_512x32_c2_bm_bist)
    FAIL   Ant.b_Metal3     ratio 736.8 against 200    at 650.830 1125.295 in ros: input5232 (sg13g2_buf_2)
    ...
    ANTENNA GDS FAIL 129 gates over a cumulative metal limit, 117 of them above 220, 12 at most 220; 0 items of other rules

Of the 117, 52 lie inside the SRAMs and 65 in standard cells. The same
GDS with its diodes passed with no gate over the limit. The copy is not
a layout of the project; the probe is not part of ``make``.

5 Continuous integration
========================

``.ci/run`` in a clean clone of 1a973bd with a bare ``PATH`` and an empty
home folder: exit 0 after 1,036 seconds. The GDS antenna check's
self-test passed its four cases, and the floorplan check ended
``FLOORPLAN CHECK OPEN (1 listed in signoff/pending)``. The later commits
change only documents.

6 Left open
=============

- The starting utilization (49.04%) and the two clock targets
  (0.652 ns, 2.05 ns) stay missed and listed, so release 3.2 is not
  signed off.
- Sign-off's antenna item does not see the SRAMs' metal and gates; the
  GDS antenna check stands in (``signoff/pending``, a ``tool:`` row).
- The RTL defect of R23 holds unchanged.
