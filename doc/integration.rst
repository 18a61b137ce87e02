..
   ----------------------------------------------------------------------------
   integration.rst  Notes for integrating the ros block into the chip
   ----------------------------------------------------------------------------

==================================
Crosby-ROS Integration Notes
==================================

1 Block
=======

The block ``ros`` is a flat hard macro with eight SRAM macros inside. Its
outline is 2,279.52 x 1,519.56 um. Signals use Metal1 to Metal5, and the
supply grid ends on TopMetal1. TopMetal2 is left free for the chip.

2 Views
=======

``make views`` writes the hand-off views of the final database into
``build/views``. The table lists them.

===================================== ===================================================
File                                  Contents
===================================== ===================================================
``ros.gds``                           layout, with the kit's SRAM layouts inside
``ros.lef``                           abstract with pins and obstructions
``ros.v``                             final netlist, scan chains stitched
``ros_<corner>.lib``                  timing model in functional mode, one corner each
``ros_<corner>.spef``                 parasitics at the kit's nominal extraction rules
``ros_func.sdc``, ``ros_shift.sdc``   constraints by mode, with the files they source
===================================== ===================================================

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. Each
timing model is written in a session with only its own corner loaded.
Sign-off times the slow corner with maximum RC and the fast corner with
minimum RC (1.12 and 0.88 times the nominal capacitance). Those
parasitics are in the sign-off run's ``parasitics`` folder.

The constraints take the port budgets from the mean clock arrival at the
port registers through ``sdc.tcl`` of the sign-off installation
(``at_mean_arrival``). A chip flow without it must replace those calls
with the latencies given in the run record of the final sign-off run.

3 Supplies
==========

The supply pins are the upright TopMetal1 straps of VDD and VSS, 75.6 um
apart, and the west and east sides of the TopMetal1 ring (5 um wide, VDD
outside VSS). The ring has no TopMetal1 side along the north and south
edges. The chip must feed the pins from TopMetal2 straps that cross the
block east-west.

The static IR drop was signed off with chip straps at 151.2 um for each
net, VDD and VSS alternating 75.6 um apart, and a feed point wherever
such a strap crosses a block strap or ring side (320 points for each
net). The same analysis was repeated for coarser feeds on the same
database and workload power (74.0 mW). The table gives the worst drop of
each rail at 1.2 V.

============================================ ====== =============== ===============
Chip feed                                    Points VDD drop        VSS drop
============================================ ====== =============== ===============
Straps at 151.2 um for each net (signed off) 320    0.09% (1.11 mV) 0.08% (0.93 mV)
Every second strap, 302.4 um                 160    0.10% (1.20 mV) 0.10% (1.17 mV)
Every fourth strap, 604.8 um                 96     0.14% (1.72 mV) 0.14% (1.63 mV)
Every eighth strap, 1,209.6 um               64     0.34% (4.10 mV) 0.30% (3.63 mV)
One strap for each net, across the middle    32     0.44% (5.32 mV) 0.51% (6.12 mV)
Ring sides alone, at 151.2 um for each net   20     2.29% (27.4 mV) 2.19% (26.2 mV)
============================================ ====== =============== ===============

Points are counted for each net. Every strap feed in the table keeps the
block within 1.5%, down to a single chip strap for each net across the
middle of the block (VDD at y = 793.8 um, VSS at 869.4 um). A feed on
the ring sides alone keeps it within 3% but not within 1.5%, because the
middle of the block then lies about 1,100 um from the nearest feed
point. The 1.5% figure is the block's share if the chip takes the other
half of the specification's 3%. The drops of chip and block add, so the
chip must hold its own drop to 3% less the block's figure at the feed it
chooses. The signed-off configuration stays the 151.2 um feed.

4 Clocks, resets and test
=========================

Both clocks and both resets enter on the west edge. The resets must be
held low for at least 4 clk_ddc periods (66.7 ns) with both clocks
running. The eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``
on the south edge: chain 0 holds the 306 clk_ddc flip-flops and chains 1
to 7 about 595 clk_core flip-flops each. In shift mode ``test_mode`` is
held at 1 and both clocks run at 25 MHz. The 13 first stages of the
synchronizers are not scanned.
