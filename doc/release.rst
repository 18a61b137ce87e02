..
   ----------------------------------------------------------------------------
   release.rst  Release note of Crosby-ROS 1.0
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
