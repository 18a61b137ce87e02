..
   ----------------------------------------------------------------------------
   r02_first_placement.rst  First placement on the planned floorplan
   ----------------------------------------------------------------------------

============================================
R02 First placement on the planned floorplan
============================================

1 Run
=====

The Booth-mapped netlist of commit 8ad9d83 was placed on the planned
floorplan: core 2,244.00 x 1,481.76 um at 52.0% starting utilization,
macro rows along the north and south edges, replica memory and twiddle
table at the west end, 8 scan chains stitched by location. Timing was
read at the slow and fast corners with placement parasitics and ideal
clocks.

2 Result
========

The placed design has the figures below (flow reports of stage 3).

=============================== ==========
Figure                          Value
=============================== ==========
Worst setup slack, func         -0.01 ns
Total negative slack, func      -0.01 ns
Worst setup slack, shift        +18.67 ns
Worst hold slack, fast          -0.53 ns
Utilization after placement     53.7%
Scan flip-flops                 4,472
=============================== ==========

The worst setup path ends at the estimator's operand register::

    u_estimator.estimate_u_b[29]/D   required 7.70   actual 7.71   slack -0.01

This is the cross-die operand from one engine's banks to the other
engine's butterfly, which the plan gives two cycles. The hold misses are
all at the SRAM write data pins (B_DIN), for example::

    u_engine_d.u_bank1.u_sram/B_DIN[6]   required 0.89   actual 0.36   slack -0.53

3 What follows
==============

Setup is within the 5% bound (-0.42 ns) at placement. The hold misses at
the SRAM write pins come from the macros' 0.9 ns hold time and are left
to hold repair after the clock tree. Before the first placement the
test-mode inputs failed a crossing bound by 1.83 ns, because paths from
``scan_en`` and ``test_mode`` delayed on one clock reached registers of
the other. The flow constraints give those paths the input delay plus one
period, and the sign-off modes hold both pins by case analysis.
