..
   ----------------------------------------------------------------------------
   runs.rst  Table of flow runs of level ros
   ----------------------------------------------------------------------------

==================
Crosby-ROS Runs
==================

Each run of the flow that decided something has a row below and a record
of its own. Slack is at the slow corner in mode func and hold at the fast
corner, from the flow's own reports up to R02 and from the sign-off
command from R03 on. Area is the design area (cells and
macros) that OpenROAD reports at the last stage reached. A dash means the
stage did not produce the figure.

===== ======== ============ ========= ========= ========= ========= ===== ==================
Run   Commit   Stage        WNS (ns)  TNS (ns)  Hold (ns) Overflow  DRC   Area (um2)
===== ======== ============ ========= ========= ========= ========= ===== ==================
R01   abd6bb6  synthesis    -         -         -         -         -     2,276,658 (array)
R02   8ad9d83  placement    -0.01     -0.01     -0.53     -         -     1,786,465 (54%)
R03   5d2f8c3  route        -0.109    -0.139    +0.031    0         0     1,824,694 (54.9%)
R04   fd85dc0  ECO round 1  +0.119    0         -0.031    -         -     -
R05   649bbdf  ECO round 3  +0.113    0         +0.031    -         0     1,825,861 (54.9%)
===== ======== ============ ========= ========= ========= ========= ===== ==================

R01 synthesized the first complete RTL with array multipliers (49,264
logic cells) and then with Booth mapping (42,657), which decided that the
canceller keeps its own lanes. R02 is the first placement of the
Booth-mapped netlist on the planned floorplan. Its hold misses are at the
write data pins of the SRAM banks, whose hold time is about 0.9 ns, and
are left to hold repair after the clock tree. R03 routed the design and
ran the whole sign-off, which missed only setup (-0.109 ns) and slew and
load limits at the slow corner with maximum RC. R04 and R05 repaired them
by ECO rounds on sign-off's parasitics, and R05 gave SIGNOFF PASS.
