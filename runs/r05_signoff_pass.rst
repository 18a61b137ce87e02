..
   ----------------------------------------------------------------------------
   r05_signoff_pass.rst  Whole sign-off of the third ECO round
   ----------------------------------------------------------------------------

=========================================
R05 Whole sign-off of the third ECO round
=========================================

1 Run
=====

Round two of the ECO stage (R04) left one load miss, which sign-off
reported and the repair session did not see, because the session reads a
macro output's load limit differently. Round three therefore also reads
sign-off's own violator reports. It buffered
``u_engine_d.u_bank0.u_sram/A_DOUT[4]`` (64.65 fF against 64 fF) just
outside the macro halo and changed 3 cells. The whole ``signoff`` run on
its database (``build/flow/results/ihp-sg13g2/ros/eco3``, flow of commit
649bbdf) was made with ``--record``.

2 Result
========

The run ended with::

    SIGNOFF PASS ros: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its main figures are listed below (``runs/signoff.csv`` holds them).

=================================== ==========================
Figure                              Value
=================================== ==========================
Setup slack, func, slow             +0.113 ns
Setup slack, shift, slow            +17.656 ns
Hold slack, fast                    +0.031 ns
Clock slew at typical               113.9 ps
Port register skew                  0.267 ns
Power, workload                     74.0 mW
Static IR drop                      0.09% (1.1 mV)
DRC markers                         0
Router markers                      0
Utilization                         54.9%
Logic cells                         42,470
=================================== ==========================

The project's own checks on the same database: ``check-offlist`` found 0
off-list cells in the final database and netlist, ``check-layers`` found
no signal wiring above Metal5 and no TopMetal2 or TopVia2 shape, and
``check-scan`` flushed patterns through the final netlist's chains.

3 Not covered
=============

The IR drop rests on assumed chip feed points (integration notes). DRC
ran the kit's main and extra rules but not the density rules. The SRAM
macros are black boxes in DRC and LVS.
