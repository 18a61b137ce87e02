..
   ----------------------------------------------------------------------------
   r03_first_route_signoff.rst  First routed database and whole sign-off
   ----------------------------------------------------------------------------

=============================================
R03 First routed database and whole sign-off
=============================================

1 Run
=====

The placed design of R02 was taken through the clock tree, global and
detailed routing, fill and GDS with the flow of commit 5d2f8c3, and the
whole ``signoff`` command was run on a copy of the result (run ``full1``).

2 Flow
======

The flow's own figures by stage are given below (slow and fast corner,
nominal extraction from the routed stage on).

======= ========= ========= ========= ========= ========= =========
Stage   WNS slow  TNS slow  Hold slow Hold fast Overflow  DRC
======= ========= ========= ========= ========= ========= =========
cts     +0.008    0.00      +0.050    +0.050    -         -
grt     +0.035    0.00      +0.060    +0.050    0         -
route   +0.254    0.00      +0.055    +0.044    -         0
======= ========= ========= ========= ========= ========= =========

The tree builder first put the SRAM clock pins on a macro tree of their
own, which left bank U1 0.31 ns late against its capture registers. The
macro clock pins are therefore taken off the clock before the tree is
built and each is then fed through its own buffer from the register-tree
net nearest its capture registers, 0.2 ns ahead. At the end every macro
is clocked 0.15 to 0.23 ns early and none late, and the worst macro read
path keeps 0.39 ns (bank U0, port A). Detailed routing converged in four
iterations (26,030, 11,067, 9,540, 190, 0 markers).

The macro read paths after routing (flow report ``ros_final_macro_reads``)
are listed below, with the macro's clock arrival, the mean arrival at its
capture registers and the lead between them.

=============================== ==== ========= ========= ========= =======
Macro                           Port Slack ns  Clock ns  Capture   Lead ns
=============================== ==== ========= ========= ========= =======
u_egress.u_trip_first.u_sram    A    1.046     2.104     2.255     0.151
u_egress.u_trip_second.u_sram   A    0.836     2.181     2.352     0.171
u_engine_d.u_bank0.u_sram       A    0.678     2.164     2.361     0.197
u_engine_d.u_bank0.u_sram       B    0.663     2.162     2.363     0.201
u_engine_d.u_bank1.u_sram       A    0.739     2.195     2.390     0.196
u_engine_d.u_bank1.u_sram       B    0.662     2.192     2.387     0.195
u_engine_u.u_bank0.u_sram       A    0.390     2.134     2.309     0.175
u_engine_u.u_bank0.u_sram       B    0.544     2.126     2.308     0.182
u_engine_u.u_bank1.u_sram       A    0.537     2.124     2.280     0.157
u_engine_u.u_bank1.u_sram       B    0.824     2.122     2.306     0.184
u_replica.u_sram                A    0.468     2.164     2.391     0.227
u_twiddle.u_sram                A    2.195     2.166     2.336     0.170
=============================== ==== ========= ========= ========= =======

The global-route congestion map (``runs/congestion.png``) shows the
corridor between banks U0 and U1 lightly used. The densest area is at
the east corner of the replica memory, where the decoder's replica
writes and the sequencer's reads meet.

3 Sign-off
==========

The whole run gave SIGNOFF FAIL. Apart from pending rows that no longer
covered a failure, only two checks missed, both at the slow corner with
maximum RC::

    fail setup/func/slow_1p08V_125C: -0.10935 ns, u_canceller.cross_spectrum[7]/Q
         to u_canceller.u_multiply_u.im_im_low[23]/D; 4 of 9453 endpoints miss
    fail slew/func/slow_1p08V_125C: 77 pins over; worst 3.479 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 18 pins over; worst u_replica.rdata[31]/Q
         335.2 fF (at most 300), u_twiddle.u_sram/A_DOUT[14] 88.5 fF (at most 64)

Every other check passed: bench, coverage (98.9% of lines, 98.7% of
branches), mutants (28 of 30, 18 of 20 control), gatesim, equiv, rtl,
structure, crossings, placement, macros, grid, routing, antenna, clocks,
power (74.0 mW), IR drop (0.09%), DRC (0 markers) and LVS. Hold holds at
every corner (worst +0.031 ns, fast).

4 Cause and fix
===============

The flow extracts with nominal RC, while sign-off times the slow corner
with maximum RC (1.12 times the capacitance). The flow's repair therefore
judged the long SRAM output nets and the high-fanout cross-spectrum
register with less load than sign-off. The misses are repaired by an ECO
stage on the routed database that reads sign-off's own parasitics (run
record R04).
