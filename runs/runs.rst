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
command from R03 on. From R07 on, overflow is the global router's and
DRC counts the detailed router's markers (R07a, R07b) or sign-off's DRC
markers (R07c, R08). Area is the design area (cells and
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
R06   c9fcbf1  decap refill -         -         -         -         0     -
R07a  e7d2721  route        +0.286    0         +0.014    0         0     1,837,651 (55.3%)
R07b  e7d2721  ECO round 1  +0.289    0         +0.050    -         0     -
R07c  43f8b32  route        +0.311    0         +0.050    0         0     1,838,061 (55.3%)
R08   43f8b32  final        +0.311    0         +0.050    0         0     1,838,061 (55.3%)
R09   43f8b32  views        +0.311    0         +0.050    -         -     -
R10   43f8b32  IR feeds     -         -         -         -         -     -
R11   072ae6e  ECO 1 trials +0.311    0         -         -         0     -
R12a  644b31b  ECO 1        +0.311    0         +0.049    -         1     1,839,873 (55.3%)
R12b  61762a0  ECO 1        +0.311    0         +0.049    -         0     1,839,873 (55.3%)
R13   61762a0  final        +0.311    0         +0.050    -         0     1,838,061 (55.3%)
R14   (R12b)   measurement  -         -         -         -         -     -
R15   147de39  tree trials  +0.009    0         +0.050    0         -     -
R16a  b56ad4f  route        +0.315    0         +0.051    0         0     851,164 (54.5%)
R16b  ba16488  final        +0.325    0         +0.051    -         0     851,231 (54.5%)
R16c  ba16488  final        +0.325    0         +0.051    -         0     851,231 (54.5%)
R17a  77b8138  ECO round 2  +0.280    0         +0.009    -         -     -
R17b  28d37f8  final        +0.337    0         +0.036    0         0     849,923 (54.5%)
R17c  28d37f8  final        +0.339    0         +0.037    0         0     849,923 (54.5%)
R18a  79ac4f0  ECO round 5  +0.351    0         +0.032    -         -     -
R18b  0e57d82  ECO round 3  +0.348    0         +0.033    -         -     -
R18c  0e57d82  final        +0.348    0         +0.033    0         0     850,121 (54.5%)
R19a  cc00fcd  global route -0.528    -16.68    -0.030    0         -     897,246 (55.9%)
R19b  cc00fcd+ clock tree   -0.869    -5.52     +0.050    -         -     882,510 (55.5%)
R19c  0ec1ce7  placement    -1.571    -126.76   -0.230    -         -     853,323 (54.6%)
R19d  11f791f  global route +0.056    0         +0.050    0         -     755,133 (51.6%)
R20a  59091a4  final        +0.126    0         +0.051    0         -     747,894 (51.4%)
R20b  3d35295  final        +0.126    0         +0.051    0         0     747,894 (51.4%)
R20c  b8bd719  final        +0.126    0         +0.051    0         0     747,894 (51.4%)
R21t  d9b2f8b+ global route -0.003    0         +0.052    0         -     749,864 (51.5%)
R21a  1aa37cc  ECO round 2  +0.224    0         +0.033    0         0     750,153 (51.5%)
R21b  cf9c9c6  ECO round 4  +0.228    0         +0.031    0         0     -
R21b2 0d2c068  ECO round 2  +0.228    0         +0.050    0         0     750,389 (51.5%)
R21c  0d2c068  ECO round 2  +0.228    0         +0.050    0         0     750,389 (51.5%)
R22   8a6b5e7  final        +0.228    0         +0.050    0         0     750,389 (51.5%)
R23   4584625  measurement  -         -         -         -         -     -
R24   f70a692  final        +0.221    0         +0.049    0         0     763,681 (51.9%)
R25   05cdb9d  ECO round 1  +0.254    0         +0.046    0         0     766,515 (52.0%)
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

R06 placed decap cells after routing in a copy of the R05 database and
found no M1.b marker, so the fill now takes decap cells. R07 moved every
repair of the flow onto sign-off's RC at each corner: its first run
(R07a) left 45 slew pins for one ECO round (R07b), and its second run
(R07c) reached sign-off clean before any ECO round. The R07b database was
removed by the next ECO stage before its area was read. R08 is the
``make signoff`` run from a clean clone of commit 43f8b32, which gave
SIGNOFF PASS and serves as the release run of 1.0. R09 reads the views
of R08 back, and R10 gives the IR drop of R08's database for coarser chip
feeds.

R11 to R13 belong to release 1.1, the profile gain made as an ECO on the
signed release 1.0 database. R11 holds the trials of the ECO stage on
that database, whose slack and router markers are sign-off's measurement
and the router's count of the committed stage. R12 is the run from a
clean clone: its first pass (R12a) failed DRC on one well notch where
removed gates had left unfilled sites, and its second pass (R12b), with
those sites filled, gave the figures of release 1.1. R13 ran ``make
signoff`` of release 1.0 again at the release 1.1 commit, on a copy of
the release database that R12's clone had rebuilt.

R14 measured the release 1.1 database of R12b with the project's power
table and clock report, before any change of release 2.0. The kinds add
up to sign-off's 73.39 mW: macros 32.3 mW, flip-flops 17.8 mW, clock
tree 10.9 mW plus 0.45 mW of dummy loads, other logic 11.9 mW. The
clk_core tree has 16 to 20 levels, 2.30 to 2.74 ns insertion at the slow
corner, 986 driving cells and 227 dummy loads, and 1,810 of its 4,187
registers are ungated.

R15 holds the trials of the project's own clock tree, first on the
release 1.0 placement (figures of trial 3 at global route in the row) and
then on the release 2.0 netlist, where a routed trial measured 59.66 mW
and failed five sign-off checks whose causes were mended before the
release run. R16 is the release 2.0 run from a clean clone: its first
pass (R16a) routed the design with sign-off's setup at +0.315 ns, but the
ECO stage's general repair made setup worse in every round and the pass
was stopped; the second pass (R16b), with that repair removed, gave
SIGNOFF PASS at 61.38 mW and the figures of release 2.0. R16c ran ``make
signoff`` of ba16488 in one pass from another clean clone, with the same
verdict and figures and a byte-equal signed database.

R17 cut the clk_core tree to 688 cells, routed the upper tree and
trunks on Metal4 and Metal5, put the SRAM taps one level up, and added
the re-tap of the SRAM clocks to the ECO stage. R17a is a routed trial
of the taps and the re-tap on the tree of ba16488 (trial T of its
record), whose second ECO round was measured by sign-off's timing groups
only. R17b is
the run from a clean clone of c401e4f, into which the ECO stage's two
later commits were pulled while it ran (SIGNOFF PASS at 60.88 mW), and
R17c the one-pass run of 28d37f8 from another clean clone.

R18 let the routed re-tap join any tree net whose loads all drive clocks
(buffers, taps and clock gates), as the tree stage already did. R18a is
two further ECO rounds on R17c's signed database. R18b is the ECO stage
of 0e57d82 on a copy of R17c's routed database, stopped after its third
round. R18c is the one-pass ``make signoff`` of 0e57d82 from a clean
clone: SIGNOFF PASS at 60.90 mW, with 11 of 12 SRAM leads within the
plan and every macro clocked ahead of its capture registers.

R19 holds the release 3.0 trials at 7.5 ns, judged at the tree stage and
global route with the flow's estimate. R19a is the release 2.0 RTL and
flow at 7.5 ns. R19b is the tree stage of a working copy of the 7.5 ns
tree settings on R19a's placement (taps two levels up, leaves cut at 150
um, no removal of rebuffer runs), from which 25c6eca kept the taps. R19c
added the estimator tree, the split output gate and the gate join level
to the release 2.0 multiplier and was stopped at the tree stage. R19d is
the release 3.0 RTL and flow, with no failing endpoint at global route.

R20 is the release 3.0 sign-off at 7.5 ns. R20a, a clean clone of
59091a4, closed timing without an ECO round but left two clock trunks
open after the routed repair round (sign-off's parasitics, routing and
LVS items failed). R20b, a clean clone of 3d35295, which routes the
trunks again whole in that round, gave SIGNOFF PASS at 64.07 mW with every
own check passing and the views read back; its last step, the views'
self-test, stopped on a literal of the 8.333 ns grade, fixed in b8bd719.
R20c, a clean clone of b8bd719, ran ``make signoff`` from start to end
with exit 0: SIGNOFF PASS with the same figures and a signed database
byte-equal to R20b's.

R21 is release 3.1: the clk_ddc reset mend, the 1.0 ns transition
limit and the test-mode reset rule on the kept outline. R21t is the
release 3.0 flow at d9b2f8b with the transition limit alone (marked +),
run to global route, which showed the ``test_mode`` buffer 1,354 um from
its pin at 1.15 ns. R21a, a clean clone of 1aa37cc, failed only the
crossing entry that named ``write_count[3]``. R21b, a clean clone of
cf9c9c6, stopped in its ECO stage with sign-off's hold slack at
0.0309 ns against the kept 0.031 ns. R21b2 is the same clone moved to
0d2c068, which repairs hold to 0.05 ns in the rounds, from its ECO stage
on. R21c, a clean clone of 0d2c068, was the first release run: SIGNOFF
OPEN, with every check passing but the die-area goal that the lock held
then (2,700,000 um2), which was listed.

R22 is release 3.1 under the present lock, whose die-area goal is the
outline of the frozen netlist (at most 3,464,000 um2). A clean clone of
8a6b5e7, which holds 0d2c068's design, gave SIGNOFF PASS with 29 checks,
and its signed database is byte-equal to R21c's. The floorplan check
ends OPEN on the listed starting utilization, and the two clock targets
stay listed, so release 3.1 is not signed off.

R23 is ``make measure-rtl`` on release 3.1's RTL with the held replica
header and the second clk_ddc reset added to the bounds on ``smp_ready``.
It found a defect that the RTL keeps: a second reset 0.27 to 2.91
clk_ddc periods after the release of a first can show ``smp_ready`` high
at one edge only, and the beat taken there was lost in 108 of 1,568
trials.

R24 is release 3.2: release 3.1's design laid out again with an antenna
diode at every SRAM input and beside every gate that an SRAM output
drives, and the GDS antenna check added to ``make signoff``. A clean
clone of f70a692 gave SIGNOFF PASS with 29 checks and ANTENNA GDS PASS
with no gate over the limit. The floorplan check ends OPEN on the listed
starting utilization, and the two clock targets stay listed, so release
3.2 is not signed off.

R25 is release 3.3: ``smp_ready`` is also held low while ``ddc_stopped``
is set, which mends the beat that R23 saw lost after a second clk_ddc
reset, with the second bench's ``ddc_twice`` runs and a new ``make
measure-rtl``. A clean clone of 05cdb9d gave SIGNOFF PASS with 29 checks
and ANTENNA GDS PASS. The new placement left one SRAM clock lead at
0.393 ns, below the plan's 0.4 ns, and widened the register arrivals to
0.744 ns; both stay listed with the starting utilization and the
insertion, so release 3.3 is not signed off.

The pictures ``layout.png``, ``placed.png`` and ``clocktree.png`` were
drawn by ``make pictures`` from R25's signed database (``placed.png``
from its placement) and reduced with ImageMagick (``convert -resize
1400x -colors 64``). ``congestion.png`` is still R08's: in the R16b,
R17c and R18c runs the picture's global route left the heat map empty
(GUI-0066), and R21b2's, R24's and R25's drew no heat map either. The picture ``gain.png`` was
drawn by ``make gain-picture`` from the R12b database, with the 98 cells
that the ECO added highlighted, and reduced the same way.
