..
   ----------------------------------------------------------------------------
   integration.rst  Notes for integrating the ros block into the chip
   ----------------------------------------------------------------------------

==================================
Crosby-ROS Integration Notes
==================================

1 Block
=======

The block ``ros`` is a flat hard macro with eight SRAM macros inside.
Signals use Metal2 to Metal5 (Metal1 only inside cells), and the supply
grid ends on TopMetal1. TopMetal2 is left free for the chip. The figures
below come from the release run R08 (commit 43f8b32).

=================================== ==========================
Figure                              Value
=================================== ==========================
Die                                 2,279.52 x 1,519.56 um
Die area                            3,463,867 um2
Core                                2,244.00 x 1,481.76 um
Utilization, cells and macros       55.3%
Placed standard cells               57,157
Power, workload at 1.2 V            73.3 mW
=================================== ==========================

2 Pins
======

Every signal pin sits on the die edge. The table lists them by edge. The
supply pins are described in section 6.

====== ======= ============================================================ =====
Edge   Layer   Pins                                                         Count
====== ======= ============================================================ =====
West   Metal3  ``clk_core``, ``clk_ddc``, ``rst_core_n``, ``rst_ddc_n``       41
               (y 1,012.6 to 1,015.1 um), ``smp_valid``, ``smp_ready``,
               ``smp_data[35:0]`` (y 855.5 to 996.7 um)
East   Metal3  ``res_valid``, ``res_ready``, ``res_last``,                     67
               ``res_data[63:0]`` (y 659.8 to 859.7 um)
South  Metal2  ``scan_en``, ``test_mode``, ``scan_in[7:0]``,                   18
               ``scan_out[7:0]`` (x 84.0 to 274.1 um)
====== ======= ============================================================ =====

The port list, beat formats and ordering rules are given in the interface
specification. Each output that switches is driven by a buffer next to
its pin, and each input enters a buffer there.

3 Clocks
========

Both clocks enter on the west edge. The mean clock arrival at the port
registers, which is the reference of every port budget, is given below
(figures ``clock_arrival_<clock>_func_<corner>_ns`` of R08, releases 1.0
and 1.1; release 2.0 in section 10 and release 3.0 in section 11).

========== ========== ========== ========== ==========================
Clock      Slow       Typical    Fast       Port register spread, slow
========== ========== ========== ========== ==========================
clk_core   2.414 ns   1.507 ns   1.009 ns   0.114 ns
clk_ddc    0.809 ns   0.500 ns   0.329 ns   0.018 ns
========== ========== ========== ========== ==========================

The slow corner is 1.08 V and 125 C, the typical corner 1.2 V and 25 C
and the fast corner 1.32 V and -40 C. The clocks are asynchronous to each
other, and the only data crossing is the sample FIFO inside the block.

4 Port budgets
==============

The budgets count from the mean clock arrival of section 3. In ``func``
the sample stream and the result stream follow the specification's
targets. In ``shift`` every stream and test pin has 40% of the shift
period.

===================================== ========== =============== ================
Ports                                 Clock      func            shift (25 MHz)
===================================== ========== =============== ================
``smp_valid``, ``smp_data``           clk_ddc    7.5 ns input    16.0 ns input
``smp_ready``                         clk_ddc    7.5 ns output   16.0 ns output
``res_ready``                         clk_core   5.4 ns input    16.0 ns input
``res_valid``, ``res_data``,          clk_core   5.4 ns output   16.0 ns output
``res_last``
``scan_en``, ``test_mode``            both       3.3 and 6.7 ns  16.0 ns input
``scan_in[0]``, ``scan_out[0]``       clk_ddc    6.7 ns          16.0 ns
``scan_in[7:1]``, ``scan_out[7:1]``   clk_core   3.3 ns          16.0 ns
===================================== ========== =============== ================

Inputs are driven by ``sg13g2_buf_4`` and outputs see 10 fF in the
constraints. Every minimum delay is 0. The resets are bounded to one
clk_core period from the pin to their first register and have no hold
check.

5 Resets and test
=================

Each domain has its own active-low reset. ``rst_core_n`` is asserted
asynchronously and released through a synchronizer, and ``rst_ddc_n``
takes effect and is released through a two-flop synchronizer
(specification, section 5.2). Both resets must be held low for at
least 4 periods of clk_ddc (66.7 ns, almost 9 periods of clk_core) with
both clocks running. What each reset clears is given in the
specification, section 5.2.

The eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``. In
shift mode ``test_mode`` is held at 1, ``scan_en`` selects shift, both
clocks run at 25 MHz and the reset synchronizers are bypassed. ``scan_en``
opens every clock gate, so a gate is open while the chains shift and
follows its functional enable in a capture cycle. The chains never mix
clocks, so they carry no lockup latch.

The chain lengths of releases 3.1 to 3.3 are given below.

====== ========= ============ ========================================
Chain  Clock     Flip-flops   Ports
====== ========= ============ ========================================
0      clk_ddc   312          ``scan_in[0]``, ``scan_out[0]``
1 to 7 clk_core  544 each     ``scan_in[7:1]``, ``scan_out[7:1]``
====== ========= ============ ========================================

The 13 first stages of the clock-domain synchronizers are not scanned,
because a chain that starts or ends on a synchronizer's first stage would
put a scan path on the crossing. Their second stages are scanned. The
chains were flushed in simulation of the final netlist (``make
check-scan``).

With ``test_mode`` at 1, ``rst_core_n`` clears every reset register of
both clocks directly, and its release is not synchronized. The tester
must therefore hold both resets steady while either clock runs. A test
that changes a reset stops both clocks first, and gives the next clock
edge no sooner than one shift period (40 ns) after the change. The shift
mode's constraints rest on this rule: the release of ``rst_core_n`` has
no removal check there, and its recovery is timed.

6 Supplies
==========

The supply pins are the upright TopMetal1 straps of VDD and VSS, 75.6 um
apart, and the west and east sides of the TopMetal1 ring (5 um wide, VDD
outside VSS). The ring has no TopMetal1 side along the north and south
edges. The chip must feed the pins from TopMetal2 straps that cross the
block east-west.

The static IR drop was signed off with chip straps at 151.2 um for each
net, VDD and VSS alternating 75.6 um apart, and a feed point wherever
such a strap crosses a block strap or ring side (320 points for each
net). The same analysis was repeated for coarser feeds on the release
database with the same workload power of 73.3 mW (run record R10). The
table gives the worst drop of each rail at 1.2 V.

============================================ ====== =============== ===============
Chip feed                                    Points VDD drop        VSS drop
============================================ ====== =============== ===============
Straps at 151.2 um for each net (signed off) 320    0.13% (1.61 mV) 0.07% (0.79 mV)
Every second strap, 302.4 um                 160    0.15% (1.75 mV) 0.09% (1.03 mV)
Every fourth strap, 604.8 um                 96     0.19% (2.22 mV) 0.14% (1.65 mV)
Every eighth strap, 1,209.6 um               64     0.39% (4.69 mV) 0.30% (3.59 mV)
One strap for each net, across the middle    32     0.44% (5.23 mV) 0.50% (5.95 mV)
Ring sides alone, at 151.2 um for each net   20     1.84% (22.1 mV) 1.35% (16.2 mV)
============================================ ====== =============== ===============

Points are counted for each net. Every strap feed in the table keeps the
block within 1.5%, down to a single chip strap for each net across the
middle of the block (VDD at y = 793.8 um, VSS at 869.4 um). A feed on
the ring sides alone keeps it within 3% but not within 1.5%, because the
middle of the block then lies about 1,100 um from the nearest feed
point. On the earlier R05 database the ring feed loaded the TopVia1
arrays of the first strap inside the ring with about 1.7 times the
technology LEF's current figure, so a ring-only feed is not recommended.
The 1.5% figure is the block's share if the chip takes the other half of
the specification's 3%. The drops of chip and block add, so the chip must
hold its own drop to 3% less the block's figure at the feed it chooses.
The signed-off configuration stays the 151.2 um feed.

7 Left to the chip
==================

- TopMetal2 and the feed straps of section 6.
- Metal fill and the density rules. The block carries no metal fill, and
  the density rules of the kit's DRC were not run on it.
- Decoupling beyond the block's own decap cells. The fill places
  ``sg13g2_decap_8`` and ``sg13g2_decap_4`` in every gap of four sites
  or more (74,474 sg13g2_decap_8 and 12,066 sg13g2_decap_4, about 2.86 nF at 1.2 V by the capacitance of run record R06).
- The inside of the SRAM macros, which are black boxes in the block's DRC
  and LVS (the kit's layouts are in the GDS).

8 Views
=======

``make views`` writes the hand-off views of the signed-off database into
``build/views``, and ``make views-check`` reads them back in a fresh
session (run record R09). The table lists them.

================================= ===========================================================
File                              Contents
================================= ===========================================================
``ros.gds``                       layout, with the kit's SRAM layouts inside
``ros.lef``                       abstract: pins as in section 2, obstructions on Metal1 to
                                  Metal5 and TopMetal1, VDD and VSS on the TopMetal1 straps
``ros.v``                         final netlist, scan chains stitched
``ros_<corner>.spef``             parasitics with sign-off's RC at that corner
``ros_<mode>_<corner>.sdc``       stand-alone constraints of one mode at one corner
``ros_<corner>.lib``              timing model in functional mode
================================= ===========================================================

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C.
The parasitics are one extraction with the kit's rules, with the
capacitance scaled by 1.12 at the slow corner (maximum RC), 1 at typical
and 0.88 at the fast corner (minimum RC). Each timing model is written in
a session with only its corner loaded, on that corner's parasitics.

The constraints are written from the final database after the mode's
constraints have been read with the clock tree built. Each port delay
refers to the register whose clock arrival is the mean of section 3
(``-reference_pin``), so the file sources nothing and keeps the 5% derate
on that arrival, which a bare number would lose. That register differs
by corner, so there is one file for each mode and corner.

The timing models leave out the following:

- The shift mode. Scan timing is in ``ros_shift_<corner>.sdc`` with the
  netlist and parasitics.
- The asynchronous crossing between clk_core and clk_ddc and the reset
  paths, which are bounded inside the block.
- The 5% on-chip variation derates of sign-off. The chip must derate the
  ``ros`` instance itself.
- The load inside the block on ``smp_ready``. Its output buffer drives
  about 99 fF of wire inside the block, which the model counts as port
  load, so at 10 fF outside its clock-to-output reads 0.23 ns early
  at the slow corner. Time the west port flat where its margin is small.

9 Release 1.1
=============

Release 1.1 adds the profile gain of the specification, section 2.7, as
a functional ECO on the signed release 1.0 database. Ports, pins, pin
order, outline and the place of every release cell are unchanged, so
sections 1, 2, 3 and 6 hold as they are. The changes at the ports are
listed below.

=============== ============ ===============================================================
Item            Release 1.0  Release 1.1
=============== ============ ===============================================================
Control word    bits 6:4     gain exponent P, latched with the next accepted pulse header;
                ignored      reset value 0, cleared by ``rst_core_n``, kept by ``rst_ddc_n``
Result header   bits 30:28   P used for the pulse; bit 31 stays 0
                are 0
Last inverse    scaled in    stages 9 - P to 8 unscaled, so the final profiles are 2^P
transform       every stage  times release 1.0's apart from rounding, and a clip there
                             sets the saturation flag
=============== ============ ===============================================================

A source must send 0 in control bits 6:4 unless it wants the gain. A
release 1.0 source that sets them gets final profiles 2^P times larger.
A sink that ignores header bits 30:28 works unchanged.

The ECO stitched its 15 new flip-flops into the clk_core chains, each
just ahead of the nearest release flip-flop on the same clock and reset.
The chain lengths of release 1.1 are given below.

====== ========= ============ ============
Chain  Clock     Release 1.0  Release 1.1
====== ========= ============ ============
0      clk_ddc   306          306
1      clk_core  595          598
2      clk_core  595          601
3      clk_core  595          595
4      clk_core  595          595
5      clk_core  595          598
6      clk_core  595          595
7      clk_core  596          599
====== ========= ============ ============

``make views-gain`` writes the views of the release 1.1 database into
``build/views_gain`` in the same form as section 8, and reads them back.

10 Release 2.0
==============

Release 2.0 carries release 1.1's function, ports, pins, pin order and
outline (2,279.52 x 1,519.56 um), so sections 1, 2 and 6 and the port
budgets of section 4 hold as they are, and a release 1.1 source and sink
work unchanged. The budgets still count from the mean clock arrival at
the port registers, which the new clock tree moves (figures
``clock_arrival_<clock>_func_<corner>_ns`` of run R18c):

========== ========== ========== ========== ==========================
Clock      Slow       Typical    Fast       Port register spread, slow
========== ========== ========== ========== ==========================
clk_core   1.629 ns   1.048 ns   0.714 ns   0.260 ns
clk_ddc    0.657 ns   0.415 ns   0.282 ns   0.015 ns
========== ========== ========== ========== ==========================

The views of section 8 (``make views``) carry these arrivals. It was built again from its RTL, so every cell's place
differs. The changes that the chip sees are listed below.

=================== ============================== ==============================================
Item                Release 1.1                    Release 2.0
=================== ============================== ==============================================
Clock gates         5, test enable ``test_mode``   39, test enable ``scan_en``: open in shift,
                                                   functional in capture
``test_mode``       bypasses reset synchronizers   bypasses reset synchronizers only
                    and opens the gates
Scan chains         306, 598, 601, 595, 595, 598,  306, 593, 593, 594, 593, 594, 593, 594
                    595, 599
clk_core insertion  2.30 to 2.74 ns (slow),        1.32 to 1.99 ns (slow), 0.86 to 1.30 ns (typ),
                    1.43 to 1.71 ns (typ),         0.59 to 0.91 ns (fast)
                    0.96 to 1.15 ns (fast)
clk_ddc insertion   0.83 to 0.87 ns (slow)         0.67 to 0.70 ns (slow)
SRAM clock pins     buffer taps                    buffer or delay-cell taps, leads +0.146 to +0.246 ns (slow)
Workload power      73.4 mW                        60.9 mW
Static IR drop      0.13%                          0.08% (VDD, with the same assumed feed points)
=================== ============================== ==============================================

The chain lengths of release 2.0 are given below.

====== ========= ============ ============
Chain  Clock     Release 1.1  Release 2.0
====== ========= ============ ============
0      clk_ddc   306          306
1      clk_core  598          593
2      clk_core  601          593
3      clk_core  595          594
4      clk_core  595          593
5      clk_core  598          594
6      clk_core  595          593
7      clk_core  599          594
====== ========= ============ ============

In a capture cycle (``scan_en`` low) every gate follows its functional
enable, so a pattern generator must model the gates: a register behind a
gate whose enable is low holds its value. The gates are the kit's
sg13g2_slgcp_1, and their latch is not scanned.

11 Release 3.0
==============

Release 3.0 is the 133.3 MHz grade of release 2.0. Its ports, pins, pin
order, outline and supplies are those of release 2.0, so sections 1, 2
and 6 hold as they are. clk_core runs at 7.5 ns, so the period-based
budgets of section 4 shrink, as given below. The clk_ddc budgets and
every budget in ``shift`` are unchanged.

===================================== ========== =============== ===============
Ports                                 Clock      Release 2.0     Release 3.0
===================================== ========== =============== ===============
``res_ready``                         clk_core   5.4 ns input    4.875 ns input
``res_valid``, ``res_data``,          clk_core   5.4 ns output   4.875 ns output
``res_last``
``scan_en``, ``test_mode``            clk_core   3.3 ns          3.0 ns
``scan_in[7:1]``, ``scan_out[7:1]``   clk_core   3.3 ns          3.0 ns
===================================== ========== =============== ===============

The budgets count from the mean clock arrival at the port registers
(figures ``clock_arrival_<clock>_func_<corner>_ns`` of run R20b):

========== ========== ========== ========== ==========================
Clock      Slow       Typical    Fast       Port register spread, slow
========== ========== ========== ========== ==========================
clk_core   1.645 ns   1.064 ns   0.730 ns   0.215 ns
clk_ddc    0.683 ns   0.433 ns   0.294 ns   0.035 ns
========== ========== ========== ========== ==========================

The block was built again from its RTL, so every cell's place differs.
The changes that the chip sees are listed below.

=================== ============================== ==============================================
Item                Release 2.0                    Release 3.0
=================== ============================== ==============================================
clk_core period     8.333 ns (120 MHz)             7.5 ns (133.3 MHz)
Pulse time          16,447 cycles, 137.05 us       16,558 cycles, 124.2 us
Clock gates         39                             48, the output register behind ten of them
Scan chains         306, 593, 593, 594, 593, 594,  306, 544 x 7
                    593, 594
clk_core insertion  1.32 to 1.99 ns (slow)         1.05 to 2.10 ns (slow), 0.68 to 1.38 ns (typ), 0.48 to 0.97 ns (fast)
clk_core register   1.50 to 1.99 ns (slow)         1.44 to 2.10 ns (slow)
arrivals
SRAM clock pins     buffer or delay-cell taps,     buffer taps only, leads +0.421 to +0.710 ns (slow)
                    leads +0.146 to +0.246 ns
Workload power      60.9 mW at 120 MHz             64.1 mW at 133.3 MHz
Static IR drop      0.08%                          0.08% (VDD, with the same assumed feed points)
=================== ============================== ==============================================

The views of section 8 (``make views``) carry the new period and
arrivals. The chain lengths are given below.

====== ========= ============ ============
Chain  Clock     Release 2.0  Release 3.0
====== ========= ============ ============
0      clk_ddc   306          306
1      clk_core  593          544
2      clk_core  593          544
3      clk_core  594          544
4      clk_core  593          544
5      clk_core  594          544
6      clk_core  593          544
7      clk_core  594          544
====== ========= ============ ============

As in release 2.0, a pattern generator must model the gates in a capture
cycle.

12 Release 3.1
==============

Release 3.1 keeps release 3.0's grade, ports, pins, pin order, outline,
supplies and port budgets, so sections 1 to 4, 6 and 11's budget table
hold as they are. It was laid out again from its RTL. The sample port
may still show ``smp_ready`` high at the first three clk_ddc edges after
``rst_ddc_n`` falls, but a beat taken there never takes effect, and
``smp_ready`` rises again within the bounds of the specification, section
5.2, after a reset pin is released. A second clk_ddc reset soon after a
first can lose one beat, which release 3.3 mends (section 14). In test
mode the resets follow the rule of section 5.

The budgets count from the mean clock arrival at the port registers
(figures ``clock_arrival_<clock>_func_<corner>_ns`` of runs R21c and R22,
whose signed databases are byte-equal):

========== ========== ========== ==========
Clock      Slow       Typical    Fast
========== ========== ========== ==========
clk_core   1.655 ns   1.065 ns   0.728 ns
clk_ddc    0.678 ns   0.433 ns   0.297 ns
========== ========== ========== ==========

The changes that the chip sees are listed below.

=================== ============================== ==============================================
Item                Release 3.0                    Release 3.1
=================== ============================== ==============================================
Beats after the     taken at clk_ddc edges 1 to 3, taken at edges 1 to 3, never take effect
fall of rst_ddc_n   those of edges 1 and 2 decoded
Pulse time          16,558 cycles, 124.2 us        16,563 cycles, 124.2 us
Data transitions    library limit (2.5 ns)         at most 1.0 ns in both modes
Scan chains         306, 544 x 7                   312, 544 x 7
clk_core insertion  1.05 to 2.10 ns (slow)         1.04 to 2.04 ns (slow)
clk_core register   1.44 to 2.10 ns (slow)         1.41 to 2.04 ns (slow)
arrivals
SRAM clock pins     leads +0.421 to +0.710 ns      leads +0.436 to +0.761 ns, buffer taps only
Workload power      64.1 mW                        64.2 mW
Static IR drop      0.08%                          0.12%
=================== ============================== ==============================================

13 Release 3.2
==============

Release 3.2 is release 3.1's RTL laid out again, with the same grade,
ports, pins, pin order, outline, supplies and port budgets, so sections
1 to 4, 6 and 11's budget table hold as they are, and so does section
12 on the sample port. Every SRAM signal input has an antenna diode
(``sg13g2_antennanp``) just outside the macro's 40 um halo, and every
standard cell that an SRAM output drives has one beside it. On the
signed GDS, with the metal and gates inside the SRAMs, no gate exceeds
the kit's cumulative metal ratio of 200 when a diode counts only from
the metal that joins it (``make check-antennas-gds``, run R24). The
chip's own antenna check covers its wires to the block's pins.

The budgets count from the mean clock arrival at the port registers
(figures ``clock_arrival_<clock>_func_<corner>_ns`` of run R24):

========== ========== ========== ==========
Clock      Slow       Typical    Fast
========== ========== ========== ==========
clk_core   1.661 ns   1.069 ns   0.731 ns
clk_ddc    0.682 ns   0.435 ns   0.298 ns
========== ========== ========== ==========

The changes that the chip sees are listed below.

=================== ============================== ==============================================
Item                Release 3.1                    Release 3.2
=================== ============================== ==============================================
Antenna diodes at   none of their own              one at every SRAM input and beside every gate
the SRAMs                                          that an SRAM output drives
Fall of rst_ddc_n   at least 0.13 ns after the     at least 0.233 ns after the edge
counted after an    edge
edge (pins)
clk_core insertion  1.04 to 2.04 ns (slow)         1.04 to 2.05 ns (slow)
clk_core register   1.41 to 2.04 ns (slow)         1.40 to 2.05 ns (slow)
arrivals
SRAM clock pins     leads +0.436 to +0.761 ns      leads +0.435 to +0.760 ns, buffer taps only
Workload power      64.2 mW                        64.3 mW
Static IR drop      0.12%                          0.12%
=================== ============================== ==============================================

14 Release 3.3
==============

Release 3.3 keeps release 3.2's grade, ports, pins, pin order, outline,
supplies, port budgets and antenna diodes at the SRAMs, so sections 1 to
4, 6 and 11's budget table hold as they are. It was laid out again from
its RTL. A second clk_ddc reset that falls soon after a first one's
release no longer loses a beat: ``smp_ready`` stays low until the flush
of the last reset has ended, and a beat offered from the release is
taken then and processed normally (specification, section 5.2). On
the signed GDS no gate exceeds the kit's cumulative metal ratio of
200 when a diode counts only from the metal that joins it (``make
check-antennas-gds``, run R25).

The budgets count from the mean clock arrival at the port registers
(figures ``clock_arrival_<clock>_func_<corner>_ns`` of run R25):

========== ========== ========== ==========
Clock      Slow       Typical    Fast
========== ========== ========== ==========
clk_core   1.665 ns   1.076 ns   0.739 ns
clk_ddc    0.684 ns   0.436 ns   0.297 ns
========== ========== ========== ==========

The changes that the chip sees are listed below.

=================== ============================== ==============================================
Item                Release 3.2                    Release 3.3
=================== ============================== ==============================================
Second clk_ddc      can lose the beat taken at     ``smp_ready`` rises only once the second
reset before        a single high edge of          reset's flush has ended, within 19 edges of
``smp_ready`` rose  ``smp_ready``                  the release (specification, section 5.2)
Fall of rst_ddc_n   at least 0.233 ns after the    at least 0.131 ns after the edge
counted after an    edge
edge (pins)
clk_core insertion  1.04 to 2.05 ns (slow)         1.05 to 2.17 ns (slow)
clk_core register   1.40 to 2.05 ns (slow)         1.42 to 2.17 ns (slow)
arrivals
SRAM clock pins     leads +0.435 to +0.760 ns      leads +0.393 to +0.587 ns, buffer taps only
Workload power      64.3 mW                        64.2 mW
Static IR drop      0.12%                          0.11%
=================== ============================== ==============================================
