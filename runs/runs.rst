..
   ----------------------------------------------------------------------------
   runs.rst  Table of flow runs of level ros
   ----------------------------------------------------------------------------

==================
Crosby-ROS Runs
==================

Each run of the flow that decided something has a row below and a record
of its own. Slack is at the slow corner in mode func from the flow's own
reports, and hold at the fast corner. Area is the design area (cells and
macros) that OpenROAD reports at the last stage reached. A dash means the
stage did not produce the figure.

===== ======== ============ ========= ========= ========= ========= ===== ==================
Run   Commit   Stage        WNS (ns)  TNS (ns)  Hold (ns) Overflow  DRC   Area (um2)
===== ======== ============ ========= ========= ========= ========= ===== ==================
R01   abd6bb6  synthesis    -         -         -         -         -     2,276,658 (array)
R02   8ad9d83  placement    -0.01     -0.01     -0.53     -         -     1,786,465 (54%)
===== ======== ============ ========= ========= ========= ========= ===== ==================

R01 synthesized the first complete RTL with array multipliers (49,264
logic cells) and then with Booth mapping (42,657), which decided that the
canceller keeps its own lanes. R02 is the first placement of the
Booth-mapped netlist on the planned floorplan. Its hold misses are at the
write data pins of the SRAM banks, whose hold time is about 0.9 ns, and
are left to hold repair after the clock tree.
