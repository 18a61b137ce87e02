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
apart, and the vertical sides of the TopMetal1 ring. The chip must feed
them from TopMetal2 straps that cross the block east-west. The static IR
drop was signed off with feed points where such straps cross the block's
straps, at 151.2 um for each net and VDD and VSS alternating 75.6 um
apart (``signoff/ros_power.toml``). A coarser chip grid raises the drop,
and the chip must then share the specification's 3% between the levels.

4 Clocks, resets and test
=========================

Both clocks and both resets enter on the west edge. The resets must be
held low for at least 4 clk_ddc periods (66.7 ns) with both clocks
running. The eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``
on the south edge: chain 0 holds the 306 clk_ddc flip-flops and chains 1
to 7 about 595 clk_core flip-flops each. In shift mode ``test_mode`` is
held at 1 and both clocks run at 25 MHz. The 13 first stages of the
synchronizers are not scanned.
