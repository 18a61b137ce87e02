..
   ----------------------------------------------------------------------------
   r07_corner_rc.rst  Flow repair at sign-off's corner RC
   ----------------------------------------------------------------------------

=======================================
R07 Flow repair at sign-off's corner RC
=======================================

1 Cause
=======

R03 reached sign-off with 4 setup endpoints, 77 slew pins and 18 load
pins over their limits, all at the slow corner. The flow estimated and
extracted at nominal RC, while sign-off extracts once with the kit's
rules and times the slow corner with every capacitance 1.12 times that
value and the fast corner with 0.88 times. Every repair in the flow
therefore judged lighter wires than sign-off.

2 Change
========

``flow/scripts/rc_corners.tcl`` is read wherever the flow loads a design.
It scales the platform's layer and wire capacitance by 1.12 at the slow
corner and 0.88 at the fast corner, and takes the cut resistances of the
technology LEF, which sign-off also uses, in place of the platform's
values (a tenth of them). After routing, the nominal extraction is copied
once for each corner with its capacitance unit scaled as sign-off does
(``*C_UNIT 1.12 PF`` and ``0.88 PF``), and both copies are read by corner.
The routed repair round then repairs slew, load, setup and hold on them
(commits c9fcbf1 and e7d2721).

On the placed database of R02 the correlated estimate reads a worst setup
slack of -0.31 ns at the slow corner where the nominal one read -0.01 ns,
so the repairs of placement, clock tree and global route now see the
misses that sign-off found after routing.

3 First run
===========

The flow ran from synthesis to GDS on the cached build folder at 8
threads. The off-list check on every stage first failed::

    OFFLIST FAIL build/flow/results/ihp-sg13g2/ros/base/5_route.odb: 12 of 175990 instances off-list
      sg13g2_buf_1                     12  e.g. fanout30323 wire30322 wire30321

The routed repair round ran ``repair_design`` without the session's
dont-use list. It now sets the list first (commit e7d2721), and the stage
was run again. Sign-off's timing groups on the routed database then gave
(``build/signoff/eco/round0``)::

    PASS  antenna      1 of 1 items passed, 44 s
    FAIL  electrical   17 of 19 items passed, 71 s
    PASS  slack        39 of 39 items passed, 71 s
      electrical slew/func/slow_1p08V_125C: 45 pins over; worst _150032_/B1 3.341 ns (at most 2.507)

The 45 pins lie on 16 nets, each a weak driver (``sg13g2_o21ai_1``)
near the twiddle read data whose detailed route detours. Net
``_065801_`` runs 982 um (Metal3 323, Metal4 296, Metal5 335) between
pins 361 um apart, and its extracted load is 0.22 pF against 0.07 pF in
the placement estimate. The flow's own extraction shows the same 45
pins, but ``repair_design`` estimates routed nets afresh and so does not
see them. One ECO round on sign-off's parasitics mended them (17 cells
changed, 34 nets routed again), and the next measurement was clean.

4 Second run
============

The violator-driven mending of the ECO was moved to
``flow/scripts/mend.tcl`` and also runs in the routed repair round, ahead
of ``repair_design`` (commit 43f8b32). It mended 35 nets there. The
routed database then passed sign-off's timing groups before any ECO
round::

    PASS  antenna      1 of 1 items passed, 36 s
    PASS  slack        39 of 39 items passed, 63 s
    PASS  electrical   19 of 19 items passed, 63 s
    ECO CLEAN .../round0/report.json: slack, electrical, antenna pass, margins kept
    eco: 0 rounds; the signed database is .../ros/base

The sign-off misses on the routed database, before any ECO round, are
compared below.

================================= ================= ================= =================
Item (sign-off, routed database)  R03, nominal RC   First run         Second run
================================= ================= ================= =================
Setup, func, slow                 -0.109 ns, 4 ends +0.286 ns         +0.311 ns
Hold, fast                        +0.031 ns         +0.014 ns         +0.050 ns
Slew over, slow                   77 pins           45 pins           0
Capacitance over, slow            18 pins           0                 0
Capacitance over, typ and fast    9 and 3 pins      0                 0
Fanout and antennas               0                 0                 0
ECO rounds needed                 3                 1                 0
================================= ================= ================= =================

The flow's own figures of the second run, at sign-off's RC, are given
below (``build/flow/stage_figures.txt``).

====== ========= ========= ========= ========= ======== ======= ============
Stage  WNS slow  TNS slow  Hold slow Hold fast Overflow Util.   Cells
====== ========= ========= ========= ========= ======== ======= ============
place  -0.122    -0.14     -0.496    -0.194    -        54.1%   54,953
cts    +0.002    0         +0.069    +0.049    -        55.1%   56,590
grt    +0.011    0         +0.059    +0.051    0        55.2%   57,052
route  +0.032    0         +0.069    +0.050    -        55.3%   57,157
====== ========= ========= ========= ========= ======== ======= ============

Detailed routing took 20.5 minutes against 42.8 in R03, with the decap
fill of R06 in place. The ECO stage keeps the margins of R05 (setup
0.113 ns, hold 0.031 ns) as well as every limit, so a hold slack below
0.031 ns would have started a round.

5 Not covered
=============

The runs used the cached build folder, whose synthesis, floorplan,
placement, clock tree and global route were made before the decap fill
list changed; that list is read only from detailed routing on. The
clean-checkout run of the same commit is recorded in R08.
