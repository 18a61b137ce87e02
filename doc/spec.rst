..
   ----------------------------------------------------------------------------
   spec.rst  Crosby-ROS range-overlay separator specification
   ----------------------------------------------------------------------------

==============================================
Crosby-ROS Range-Overlay Separator
==============================================

1 Design
========

The range-overlay separator takes one receive window of one polarization
(512 complex samples), compresses it against both chirp replicas and
separates the first-trip echo from the second-trip echo by iterative
cancellation. The transmitter alternates up- and down-chirp codes from
pulse to pulse, so a window holds the first-trip echo in the current code
and the second-trip echo in the previous one. One instance serves both
polarizations, one pulse after the other.

The block is one hardened level, ``ros``, built flat on IHP SG13G2 with
eight SRAM macros. ``clk_core`` runs at 133.3 MHz (7.5 ns) and clocks
every unit. ``clk_ddc`` runs at 60 MHz and clocks only the write side of
the sample FIFO.

This specification describes release 3.3, the 133.3 MHz grade of the
block. Release 1.1 added the profile gain of section 2.7 and is otherwise
release 1.0: with the gain exponent P = 0 every result beat equals release
1.0's bit for bit. Release 2.0 carries release 1.1's function unchanged,
every result beat and the cycle count of every pulse included, and
recovers power by clock gating, fewer memory reads and a rebuilt clock
tree (sections 5.1 and 5.4). Text that holds for one release only says
so.

Release 3.0 runs clk_core at 7.5 ns in place of 8.333 ns, so that one
pulse of one polarization completes within 125 us (section 3.3). Its
function, ports, pins, outline, memories, clk_ddc and scan mode are those
of release 2.0, and every result beat equals release 2.0's. For the
shorter period the multiplier and the estimator's threshold compare are
rebuilt without long carry chains (section 4), the output register is
split over ten clock gates (section 5.4), and the clock tree gives the
SRAMs a larger lead (section 5.1). The workload power limit is 72.8 mW at
133.3 MHz, which is the energy per pulse (9.05 uJ) of release 2.0's limit
of 66.0 mW at 120 MHz. Release 2.0 remains the 120 MHz grade.

Release 3.1 is release 3.0 with the sample FIFO's reset corrected: a
beat that the port takes after ``rst_ddc_n`` falls never reaches the
decoder (section 5.2). A pulse takes about 5 cycles more (section 3.3),
and every result beat equals release 3.0's.

Release 3.2 is release 3.1 laid out again with an antenna diode at every
SRAM input and beside every gate that an SRAM output drives. Its RTL,
function, ports, pins, outline and memories are release 3.1's.

Release 3.3 is release 3.2 with the sample port's reset mended again: a
second ``rst_ddc_n`` reset that falls soon after a first one's release no
longer loses a beat (section 5.2). Its ports, pins, outline, memories and
antenna diodes are release 3.2's, and every result beat equals release
3.2's.

The port list, beat formats and ordering rules are given in the interface
specification (Crosby-ROS Interface Specification). This document gives the
function, the number formats, the pass schedule, the clocking, the resets
and the floorplan.

1.1 Units
---------

The units below are used. Each is one module in one file.

=================== ================= ===============================================
Unit                Module            Function
=================== ================= ===============================================
Sample FIFO         ``ros_ingress``   8-beat asynchronous FIFO, clk_ddc to clk_core
Packet decoder      ``ros_decoder``   beat parsing, replica loads, configuration
Engine U, D         ``ros_engine``    two banks, capture registers, one butterfly
Butterfly           ``ros_butterfly`` radix-2 butterfly, also the replica multiply
Overlay estimator   ``ros_estimator`` threshold and guard of the opposite engine's output
Canceller           ``ros_canceller`` cross spectrum K and two lanes Y = XR - E K
Pass sequencer      ``ros_sequencer`` pass schedule, addresses, twiddle fill, copy-out
Result streamer     ``ros_egress``    trip buffers, skid buffer and output register
=================== ================= ===============================================

Every SRAM sits behind a wrapper (``ros_sram_bank``, ``ros_sram_replica``,
``ros_sram_trip``, ``ros_sram_twiddle``). Clock gates sit behind
``ros_clock_gate`` and synchronizers behind ``ros_sync`` and
``ros_reset_sync``.

2 Function
==========

2.1 Processing of one pulse
---------------------------

Let x[n], n = 0 to 511, be the samples of one window, and R_U[k], R_D[k] the
replica spectra of the up- and down-chirp codes. Engine U works with R_U
and engine D with R_D. Both engines receive the same samples.

The passes of one pulse are:

1. Load. x[n] is written to slot A of both engines at address bitrev(n).
2. Forward 0. Slot A is transformed in place: X = FFT(x), scaled by 1/512.
3. Replica. XR = X R is written to slot A in place. Engine U uses R_U,
   engine D uses R_D.
4. Inverse 0. y = IFFT(XR), scaled by 1/512, is written to slot B.
5. For each iteration i = 1 to N (N = 0 to 3, default 2):

   a. Forward i. Each engine reads the opposite engine's slot B through the
      estimator, which keeps a point only where it passes the threshold and
      lies outside the guard gates (section 2.4). The thresholded profile is
      transformed, unscaled, into the engine's own slot B: the estimate
      spectrum E.
   b. Cancel i. Y = XR - E K for engine U and Y = XR - E conj(K) for
      engine D, with K = R_U conj(R_D), written to slot B.
   c. Inverse i. y = IFFT(Y), scaled by 1/512, in place in slot B. In
      release 1.1 the last inverse transform of the pulse (inverse N,
      which is inverse 0 when N = 0) leaves its last P stages unscaled
      (section 2.7).

6. Copy-out. The final profiles in slot B are written in range order to the
   trip buffers. The first trip is the profile of the engine whose replica
   matches the pulse's own code: engine U for an up-chirp pulse (code 0),
   engine D for a down-chirp pulse (code 1). The other engine gives the
   second trip.
7. Drain. The result streamer sends the header beat and 512 range beats.

The estimate for engine U is taken from engine D's profile and thresholded
with T_D. The estimate for engine D is taken from engine U's profile and
thresholded with T_U. Both engines work in lockstep under one sequencer.

2.2 Number formats
------------------

Samples, spectra and profiles are complex with 16-bit two's-complement I
and Q parts. Replica spectra, K and twiddle factors are in Q1.15 format
(value = integer / 32768).

The following operators are used throughout:

- ``round_s(v)`` = floor((v + 2^(s-1)) / 2^s), an arithmetic shift right by
  s with rounding half up.
- ``sat(v)`` clips v to the range -32768 to 32767. A clip in a butterfly or
  canceller output sets the pulse's saturation flag. A clip of K does not.
- A complex product W b is exact: Re = Wr br - Wi bi, Im = Wr bi + Wi br.

2.3 Butterfly and transforms
----------------------------

A butterfly takes points a and b and twiddle W and gives

- a' = sat(round_s(a 2^15 + W b))
- b' = sat(round_s(a 2^15 - W b))

applied to the I and Q parts separately. The shift s is 16 in the scaled
transforms (forward 0 and every inverse) and 15 in the unscaled estimate
transforms (forward i). In release 1.1 the last P stages of the last
inverse transform of a pulse use s = 15 (section 2.7). In stage 0 of every transform W is exactly 1: the
multiplier is bypassed and W b is taken as b 2^15.

Each transform has nine stages, s = 0 to 8, of 256 butterflies, issued one
per clock in the order j = 0 to 255. For a stage of span h, pair j has the
addresses

- a = ((j >> log2 h) << (log2 h + 1)) | (j & (h - 1))
- b = a + h

Forward transforms take bit-reversed input and give natural-order output.
Stage s has span h = 2^s and twiddle exponent k = (j & (h - 1)) << (8 - s),
with W = W512^k.

Inverse transforms take natural-order input and give bit-reversed output.
Stage s has span h = 2^(8 - s) and twiddle exponent
k = bitrev8(j >> (8 - s)), with W = conj(W512^k).

Here bitrev8 and bitrev9 reverse the bit order of an 8-bit and a 9-bit
index. The twiddle factors are defined by the quarter-wave table
c[m] = floor(32767 cos(2 pi m / 512) + 0.5) for m = 0 to 128 (rounding half
away from zero is the same for these values):

- Re W512^k = c[k] for k <= 128, and -c[256 - k] for k > 128
- Im W512^k = -c[128 - k] for k <= 128, and -c[k - 128] for k > 128

The sequencer writes W512^k, k = 0 to 255, into the twiddle table after
every core reset, as {Re, Im} in bits 31:16 and 15:0.

2.4 Replica, estimate and cancel
--------------------------------

The replica pass computes XR[k] = sat(round_15(X[k] R[k])) for k = 0 to 511.

The estimator replaces point y[g] of the opposite engine's profile by 0
unless both conditions hold:

- max(abs(Re y[g]), abs(Im y[g])) >= T, with T the 16-bit unsigned threshold of
  the opposite engine (T_D for engine U's estimate, T_U for engine D's)
- g < 512 - G, with G the guard length (section 2.5)

Here g is the range gate, which is bitrev9 of the storage address, because
the inverse transform leaves its output in bit-reversed order. The
thresholded points enter stage 0 of forward i directly.

The canceller computes, for k = 0 to 511,

- K[k] = sat(round_15(R_U[k] conj(R_D[k])))
- Y[k] = sat(round_15(XR[k] 2^15 - E[k] K'[k]))

with K' = K for engine U and K' = conj(K) for engine D. The conjugate is
exact, so its imaginary part can be +32768.

2.5 Guard gates
---------------

A 512-point transform gives circular correlation. An echo that began up to
L - 1 samples before the window opened, for a code of L samples, wraps into
the last L - 1 range gates. The control word therefore carries a guard
length G (0 to 511). The last G gates are excluded from every estimate, and
the result header gives the number of valid gates, 512 - G. The range beats
of the guard gates are still sent. The source should set G = L - 1 and
overlap successive windows by L - 1 samples if those ranges are needed.

2.6 Flags
---------

The saturation flag of a pulse is set when any butterfly or canceller
output of that pulse was clipped, in release 1.1 including a clip in the
unscaled stages of the last inverse transform (section 2.7). Only outputs
that are written count; in the replica pass that is XR.

The decode-error flag of a pulse is the OR of every decode error detected
since the previous accepted pulse header was latched (interface
specification, section 4). It is latched with the pulse's own header and
then cleared. A reset of clk_ddc alone counts as a decode error.

2.7 Profile gain (release 1.1)
------------------------------

Every scaled transform halves its values in each of its nine stages. With
release 1.0's schedule the compressed peak of a full-scale chirp echo in
the final profile sits at about 1/78 of full scale (about 420 LSB), so the
result stream gives away about six of its 16 bits, and an echo 40 dB below
full scale compresses to about 4 LSB. Release 1.1 adds a profile gain for
the final profiles.

The control word carries the profile gain exponent P in bits 6:4 (0 to 7,
reset value 0). Like N and G it updates the pending configuration at once
and takes effect at the next accepted pulse header, which latches it for
that pulse (interface specification, section 4.1).

The last inverse transform of the pulse is inverse N, which is inverse 0
when N = 0. Its stages s = 0 to 8 - P use s = 16 (scaled), as in release
1.0, and its last P stages, s = 9 - P to 8, use s = 15 (unscaled). With
P = 0 every stage is scaled. Its output profiles, first and second trip
alike, are therefore 2^P times those of release 1.0, apart from rounding.
Every other pass is unchanged: the intermediate profiles of inverse 0 to
N - 1 stay scaled by 1/512, so the estimate spectrum E stays in the scale
of XR, the cancellation is unchanged, and T_U and T_D keep their meaning
(they apply to the intermediate profiles, which the gain does not touch).

The unscaled stages are the last ones because an unscaled butterfly never
lowers the largest magnitude: its outputs satisfy
abs(a')^2 + abs(b')^2 = 2 (abs(a)^2 + abs(b)^2) before rounding, so one of
them is at least as large as the larger input. Every value inside the
transform therefore stays at or below the largest output magnitude, and
the transform clips only where an output point's magnitude exceeds full
scale. With the unscaled stages first, the headroom would be set at stage
P - 1 by the sum over gates equal modulo 2^P: two in-phase echoes 64 gates
apart would clip at P = 6 although the output fits.

The price of this order is rounding noise. Each scaled stage rounds once
and the P unscaled stages amplify that noise by up to 2^P. For an echo
40 dB below full scale at P = 6 it is about 6 LSB rms, against about
0.7 LSB with the unscaled stages first and about 27 LSB for a shift of the
release 1.0 output by P bits.

Saturation: every butterfly output of the unscaled stages is rounded and
saturated as in section 2.3. A P at which some output point of 2^P times
the release 1.0 profile exceeds full scale clips there, and the clip sets
the pulse's saturation flag (section 2.6) as any butterfly clip does. The
choice of P belongs to the system: P = 6 brings the peak of a full-scale
chirp echo to about 0.8 of full scale.

The result header carries the P used for the pulse in bits 30:28
(interface specification, section 3). These bits are 0 in release 1.0, so
a sink that ignores them still works. Bits 6:4 of the control word were
ignored in release 1.0. A source that sets them is therefore not
compatible with release 1.1: it must send 0 in bits 6:4 unless it wants
the gain.

A reset of clk_core returns the pending and the latched P to 0, with the
rest of the configuration. A reset of clk_ddc alone leaves P unchanged,
like N and G (section 5.2).

3 Pass schedule and cycle budget
================================

3.1 Storage
-----------

Each engine has two 512x32 two-port banks. Spectrum index a (0 to 511) is
stored in bank parity(a), the XOR of its bits, at row {slot, a[8:1]}, with
slot A = 0 and slot B = 1. The two operands of a butterfly differ in one
bit, so they always come from different banks. A bank word holds I in bits
31:16 and Q in bits 15:0.

3.2 Port use
------------

Port use by pass is listed below. Port A of a bank reads, port B writes,
except in the cancel pass, where port B also reads.

============= =============================== =============================== ========
Pass          Port A                          Port B                          Cycles
============= =============================== =============================== ========
Load          copy-out read of slot B         sample write to slot A          1,138
Forward 0     read slot A                     write slot A                    2,310
Replica       read slot A                     write slot A                    518
Inverse 0     read slot A (stage 0), slot B   write slot B                    2,310
Forward i     read by the opposite engine     write slot B                    2,310
              (stage 0), own slot B
Cancel i      read XR from slot A             read E from slot B, write Y     521
Inverse i     read slot B                     write slot B                    2,310
Copy-out      read slot B                     none                            512
============= =============================== =============================== ========

The load runs at the rate of the sample stream, one beat every clk_ddc
cycle. Its 512 beats take 8.53 us, which is 1,138 clk_core cycles at 7.5
ns (1,024 at release 2.0's 8.333 ns). The cancel pass visits cycle c (0 to
511) at bank c[0], row c[8:1], which holds spectrum index k = {c[8:1],
c[0] XOR parity(c[8:1])}. The replica pass runs k = 0 to 511 through the
butterfly with a = 0, W = R and s = 15.

The butterfly passes issue one pair per cycle
and end when the last write has landed (256 x 9 + 6 cycles). The replica
pass issues one point per cycle and ends after 512 + 6 cycles. The cancel
pass issues one point per cycle in storage order, alternating banks each
cycle, and ends after 512 + 9 cycles. Its latency is odd, so each
write-back lands on a bank that is not being read in that cycle.

Stage s + 1 of a transform starts in the cycle after the last pair of
stage s was issued. With the pair order of section 2.3, no pair of stage
s + 1 reads an address until 6 cycles after stage s issued its write, so no
bubble is needed. No bank address is read in the cycle in which it is
written. The testbench asserts both rules.

3.3 Cycle budget
----------------

With N iterations a pulse takes 1,138 + 2,310 + 518 + 2,310 +
N x (2,310 + 521 + 2,310) cycles, as the table below gives. The figure is measured
by the testbench as the largest interval between successive ``res_last``
beats in the sustained workload (four or more pulses, both
polarizations, a beat every clk_ddc cycle, ``res_ready`` high). A
measurement lies 3 to 7 cycles above the sum. The load pass waits for the
sample stream, whose phase against clk_core moves the figure by a few
cycles, and the FIFO shows each beat to the read side two clk_ddc edges
after it was taken (section 5.2), which adds about 4.

=========== ======== ==================== ===============
Iterations  Sum      Measured, 5 phases   Longest, 7.5 ns
=========== ======== ==================== ===============
0           6,276    6,280 to 6,282       47.1 us
1           11,417   11,420 to 11,424     85.7 us
2           16,558   16,562 to 16,564     124.2 us
3           21,699   21,702 to 21,704     162.8 us
=========== ======== ==================== ===============

The measured column comes from ``make measure-rtl``, an RTL simulation
of the workload's beats with the iteration count of its control words set
to each value, at five phases of clk_ddc. The held testbench measures
16,563 cycles with two iterations (release 2.0: 16,447 cycles at 8.333
ns).

The specification's limit is 16,666 clk_core cycles, which is 125 us at
7.5 ns. The limit follows the radar's higher pulse-repetition modes, for
which release 3.0 is built and which need every pulse of one polarization
within 125 us. The earlier limit of 17,500 cycles would allow 131.25 us at
this period and would pass a block that misses that need. The load keeps
its 8.53 us at any clk_core period, because the sample stream paces it,
so the pulse leaves only 108 cycles (0.81 us) under the limit. A stage
added to a pass lengthens every pass of that kind, and the added cycles
count against the limit.

3.4 Overlap of pulses
---------------------

Copy-out of a pulse starts as soon as its last inverse pass ends and the
trip buffers have been drained of the pulse before. It can overlap the
load of the next pulse (port A of slot B against port B of slot A).
Forward 0 of the next pulse uses both ports of slot A and port A, so it
waits until the copy-out has finished. A dropped pulse leaves a pending
copy-out untouched.

The load of the next pulse starts when the engines have finished the last
inverse pass of the pulse before. Until then the decoder holds the pulse
header and the FIFO fills, so ``smp_ready`` falls.

4 Butterfly pipeline
====================

The read-to-write-back latency of the butterfly is 6 cycles, the
specification's limit. Cycle n is the clock period that ends with edge n.

======= ===============================================================
Cycle   Step
======= ===============================================================
0       address register drives the SRAM, which samples it at edge 0
1       SRAM data captured beside the macro pins
2, 3    complex multiply: carry-save reduction, then the final add
4       add and subtract
5       round, scale and saturate into the write register
6       write register drives port B, the SRAM writes at edge 6
======= ===============================================================

In the butterfly and the canceller lanes the complex multiplier takes
cycles 2 and 3. Cycle 2 reduces the Booth rows of each output part to a
sum word and a carry word, which are registered (130 registers), and
cycle 3 adds them into the exact 33-bit product, so no carry chain crosses
the first register (unit interfaces, section 6). Release 2.0 registered
the partial products (192 registers) and added them in cycle 3, with the
same latency.

In stage 0 the multiplier is bypassed. The estimator's operand, which
crosses the die from the opposite engine's banks, therefore has cycles 2
and 3 for thresholding and transport. The threshold compare and the guard
check take cycle 2, from the capture registers of both engines to the
estimate registers, and cycle 3 carries the estimates to the butterflies.
The compare has no carry chain. Each 16-bit part is compared with T in
ones' complement through a tree of 4-bit groups, a negative part whose
magnitude equals T is found by a bit-by-bit test, and only the pass bits
follow the bank swap (unit interfaces, section 7). Twiddle and replica
reads are issued ahead of the pair that uses them and travel in their
own pipeline.

The cancel pass has a latency of 9 cycles: address, capture, two cycles of
E K' multiply, subtract, round and saturate, and three register stages that
carry the result to the write port of the bank. The latency must stay odd,
so that each write-back lands on the bank whose port B is not being read
in that cycle (section 3.2). A stage added on the cancel path therefore
replaces one of these stages or comes in a pair. The carry-save multiplier
of release 3.0 keeps its two cycles, so the latency is 9 cycles as in
release 2.0.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The clocks of the functional mode are given below. Setup uncertainty is
3% of each period and hold uncertainty 50 ps. Timing is checked at the
slow corner (1.08 V, 125 C) and the fast corner, with every cell and net
delay derated by 5% for on-chip variation.

============ =========== ========== ================= =============================================
Clock        Frequency   Period     Setup uncertainty Use
============ =========== ========== ================= =============================================
clk_core     133.3 MHz   7.5 ns     0.225 ns          every unit; read side of the sample FIFO
clk_ddc      60 MHz      16.667 ns  0.5 ns            write side of the sample FIFO, ``smp_ready``
============ =========== ========== ================= =============================================

Release 2.0 ran clk_core at 120 MHz (8.333 ns) with 0.25 ns setup
uncertainty. In scan shift both clocks run at 25 MHz (section 5.3).

The clocks are asynchronous. The only data crossing is the sample FIFO,
whose pointers cross in Gray code through two-flop synchronizers. Its
reset handshake (section 5.2) crosses through two-flop synchronizers as
well. Every path between the clocks is bounded to one clk_core period
(7.5 ns), so that a pointer's bits and the FIFO words reach the far side
within one sampling edge.

The result stream's output delay and ready input delay are 65% of the
clk_core period, 4.875 ns, because the moment estimator sits across the
die. A path from ``res_ready`` or to a result port therefore has
7.5 - 4.875 - 0.225 = 2.4 ns inside the block (2.68 ns in release 2.0),
and the output stage sits at the east pins. The budgets of every port are
given in the interface specification, section 7.

Registers that hold their value are clocked through clock gates (section
5.4).

clk_core register arrivals must lie within 0.4 ns of each other at the
slow corner, SRAM clock pins aside, because a register clocked late
takes the difference out of the period of every path that it launches.
Deliberate skew beyond that is allowed only as a listed, scripted
exception with the path that needs it. Each clock gate joins the ungated
tree one level below its own, behind one more ungated buffer. A gated
subtree is compact, while the ungated levels above the leaves span up to
1.7 mm among sparse registers, so a gate at its own level would be clocked
ahead of the ungated leaves. A gate of at most 7 registers drives them
directly from the last tree level, within the clock fanout limit of 8 and
the clock slew limit of 150 ps at the typical corner.

Every SRAM read path ends at a capture register beside the macro pins and
has little margin, so the macros are clocked early but never late. Each
macro clock pin leads its capture registers by 0.4 to 0.8 ns at the slow
corner, aimed at 0.6 ns. The read needs at least 0.1 ns of lead, because
the worst access of 7.04 ns with the late derate, the scan flip-flop's
setup of 0.33 ns and the uncertainty of 0.225 ns add up to 7.595 ns. The
lower bound of 0.4 ns leaves 0.3 ns above that need for wire and estimate
error. The macro's input side allows
more than the upper bound, because its address and data setup times are
negative (-0.2 to -0.74 ns) and the registers that drive them sit beside
the macro. The lead also helps hold at the macro inputs, which need 0.1
to 0.4 ns at the fast corner.

Each macro clock pin is fed through a tap buffer of its own beside the
macro, which joins the free-running tree two levels above the leaf
buffers, so that the lead comes from the tree's own levels. No delay cell
is used in any clock path, because the delay of such a cell tracks supply
and temperature differently from the buffers beside it, which sign-off's
flat 5% derate does not cover. The leads are trimmed twice: at the clock
tree on the placement estimate, and on the routed database, where a pin
whose lead on sign-off's parasitics lies outside 0.4 to 0.8 ns has its tap
moved to the tree net and buffer master that bring it closest to 0.6 ns.
Such a net lies within 400 um of the tap and drives only buffers, taps and
clock gates. Release 2.0 aimed at 0.2 ns, joined the tree one level above
the leaf buffers and also trimmed with delay cells. The leads of each
release database are given in the release note.

5.2 Resets
----------

Each domain has its own active-low reset. Both must be held low for at
least 4 periods of clk_ddc (66.7 ns, almost 9 periods of clk_core) with
both clocks running. The length covers the synchronizer of either reset
into the other domain and one clock of margin.

``rst_core_n`` is asserted asynchronously and released through
``ros_reset_sync``. It clears every clk_core register, the FIFO read
pointer, the configuration (thresholds 0xFFFF, iteration count 2, guard
length 0, and in release 1.1 the profile gain exponent 0, pending and
latched), both replica valid bits, the pulse in flight and the result in
flight. It is synchronized into clk_ddc, where it clears the FIFO write
pointer and holds ``smp_ready`` low. The replica memory keeps its contents
but is marked invalid, so pulses are dropped until both replicas have been
loaded again. After release the sequencer fills the twiddle table (about
260 cycles) before it accepts a pulse.

``rst_ddc_n`` is synchronized into clk_ddc by a two-flop synchronizer
and blocks the write side only synchronously, so the write pointer never
jumps. The synchronizer and the ready register delay its effect:
``smp_ready`` can still be high at the first three clk_ddc edges after the
reset falls, so the port can take a beat at any of them, and it is low
from the fourth. Such a beat is written but never takes effect. Each beat
is shown to the read side two clk_ddc edges after it was taken, and only
if the synchronizer's first stage still saw ``rst_ddc_n`` high at the edge
that took it. Beats taken later are dropped unseen.

The read side sees the reset through a synchronizer once the last shown
beat has crossed. It lets the decoder take every shown beat, then ends any
pulse or replica load that the reset cut and discards what is left in the
FIFO. A decoder that is holding a pulse header for the engines, or a
replica header for the replica memory, holds only beats of the item that
the reset cut, so these are discarded at once. The result is stated in
beats that the source saw taken. A pulse, replica load or configuration
word whose last beat was taken before ``rst_ddc_n`` fell takes effect. One
that the reset cuts is dropped, and a replica so cut stays invalid until
it is loaded again. The packet of the next pulse header accepted after the
reset has its decode-error flag set. Configuration (the profile gain
exponent P too), the engines and the result stream are not affected.
``smp_ready`` stays low until the read side's acknowledgement has been
seen to fall. A reset that falls again before that keeps ``smp_ready``
low until any discard that it asks for has ended as well, so no beat
taken after a reset ends is discarded.

An edge counts as before the fall when the fall reaches the
synchronizer's first stage after that edge and its hold time. At the pins
that holds for a fall at least 0.131 ns after the clk_ddc edge, at every
corner of the release 3.3 layout (``make reset-margin`` on the signed
database of run R25: 0.108 ns slow, 0.127 ns typical, 0.131 ns fast).
On the release 3.2 layout the figure was 0.233 ns (run R24), and on the
release 3.1 layout 0.13 ns (run R21c, whose signed database is
byte-equal to R22's). A fall closer to the edge may count either way
for the beat of that edge.

A clk_ddc reset that falls after ``smp_ready`` has first risen since the
last core reset counts. One that falls earlier may or may not count. When
``rst_ddc_n`` is still low as ``rst_core_n`` is released, nothing is
discarded and no decode error is recorded, and ``smp_ready`` stays low
until ``rst_ddc_n`` has been high for two clk_ddc edges.

``smp_ready`` rises again within a bound of clk_ddc edges after the last
reset pin rises. The count runs from the release to the first edge at
which ``smp_ready`` is high, that edge included, so the first edge after
the release is edge 1. A beat that the port takes there reaches the
decoder. The simulation column gives the latest such edge of an RTL
simulation (``make measure-rtl``, run R25) at four phases of clk_ddc
against clk_core, over resets of random phase. The bound adds one edge
for each crossing through a synchronizer on the longest path to that
edge, since a first stage that resolves late passes its change one clock
later:

- after ``rst_core_n``, one: its release into clk_ddc;
- after ``rst_ddc_n``, four: the flush request into clk_core and the
  acknowledgement back into clk_ddc, each as it rises and as it falls.
  The release of ``rst_ddc_n`` into clk_ddc lies on a shorter path, and
  the crossing of its fall is covered by the random phase of the fall;
- after a second ``rst_ddc_n`` reset that falls before ``smp_ready`` has
  risen after the first, six: the second reset's request rises only once
  the first reset's acknowledgement has fallen back into clk_ddc, so the
  first reset's request falling into clk_core and its acknowledgement
  falling into clk_ddc come ahead of the four crossings of the second
  reset. That acknowledgement can reach clk_ddc as late as the first edge
  after the second release.

Rows 3 and 4 apply where their conditions hold, and row 2 to every
other ``rst_ddc_n`` reset that counts. Where the conditions of rows 3
and 4 both hold, the larger bound, 19, applies. Each row gives the
largest figures of the cases that it covers.

=============================================== ============ ===========
Pin released last                               Simulation   Bound
=============================================== ============ ===========
``rst_core_n``, with ``rst_ddc_n`` high         6            7
``rst_ddc_n``, after a reset that counts        10           14
``rst_ddc_n``, after a reset that counts and    14           18
falls while the decoder holds a pulse or
replica header
``rst_ddc_n``, after a second reset that falls  13           19
before ``smp_ready`` has risen after an
earlier clk_ddc reset
=============================================== ============ ===========

The simulation covers the cases below, at each of the four phases. Each
reset is held for the minimum length to 1 ns over it unless said
otherwise.

- Rows 1 and 2: 400 resets of each pin, with the FIFO empty and the
  decoder idle, each after ``smp_ready`` has risen from the reset before.
  A quarter of the ``rst_ddc_n`` resets are up to 200 ns over the
  minimum. Row 1 gave the 6th edge and row 2 the 10th.
- Row 3, held pulse header: pulse B's header waits for the engines with
  the FIFO full (section 3.4), and ``rst_ddc_n`` falls 0 to 12.5 clk_ddc
  periods before the edge at which the port would have taken B's first
  sample (100 fall times). The 14th edge came in 32 of the 400 trials,
  with the fall 7.0 to 8.9 periods before that edge; the other trials
  gave the 8th to the 13th. Bound 18.
- Row 3, held replica header: pulse A (two iterations) is in the
  engines, and a header for replica D waits with the FIFO full until no
  pulse reads the replica memory (interface specification, section 4.1).
  ``rst_ddc_n`` falls from 13 clk_ddc periods before to 2 periods after
  the edge at which the port would have taken the next beat (161 fall
  times). The 14th edge came in 20 of the 644 trials, with the fall 8.1
  to 9.0 periods before that edge; the other trials gave the 8th to the
  13th. Bound 18.
- Row 4: with the FIFO empty and the decoder idle, a second reset falls
  0 to 12.25 clk_ddc periods after the release of a first (392 trials),
  and the source offers a beat from the second release. Where the second
  fall came before ``smp_ready`` had risen (1,051 trials), the 13th edge
  came in 106 trials, with the fall 0.27 to 2.91 periods after the first
  release, and the other trials gave the 8th to the 12th. Where it came
  after (517 trials, row 2), the latest edge was the 10th. In all 1,568
  trials ``smp_ready`` stayed high for 24 edges from the first, and the
  beat taken there reached the decoder.

In the held cases, where the fall lies about 7 to 9 periods before that
edge, the decoder releases the header as the read side sees the reset,
and the read side lets the decoder take the shown beats, up to eight,
before it flushes the FIFO. A longer reset leaves more of that time
inside the reset. ``make measure-rtl`` does not simulate rows 3 and 4
with resets longer than 1 ns over the minimum, a held header together
with a second reset, resets while the decoder takes a stream of beats,
or late-resolving synchronizers.

``smp_ready`` is low while either domain is in reset, and ``res_valid`` is
low while clk_core is in reset.

5.3 Modes
---------

Two modes are timed. In ``func``, ``scan_en`` and ``test_mode`` are 0. In
``shift``, ``test_mode`` is 1, ``scan_en`` toggles, and both clocks run at
25 MHz. In test mode the reset synchronizers are bypassed from the pin.
From release 2.0 every clock gate takes its test enable from ``scan_en``,
so the gates are open during shift and follow their functional enables in
capture, where scan observes each load condition. Releases 1.0 and 1.1
opened the gates with ``test_mode`` instead. The eight scan chains never mix clocks: chain 0 holds the
clk_ddc registers and chains 1 to 7 the clk_core registers. No lockup
latch is needed.

5.4 Clock gating
----------------

Every clk_core register group that holds its value under a load condition
is clocked through a ``ros_clock_gate`` (the kit's latch-based
sg13g2_slgcp_1) in place of a hold multiplexer. The gate's enable is the
complete load condition of the group: for a stage that can stall, its
valid bit and not stalled, and for a register with a synchronous clear,
the load condition or the clear. Such an enable is function, not a power
hint. Registers with the same condition share one gate, except the
output register, and every gate sits on the free-running clock, never
behind another gate. Enables come from registers or a few gate levels,
because a gate sees its clock earlier than its registers do, and every
enable is known after reset. clk_ddc has no gates.

The design has 48 clock gates (39 in release 2.0): 23 on holds that are
read, 9 on holds that nothing reads and 16 power gates, listed in the
three tables below.

The gates whose hold is read are listed below by unit, with the first
run that fails when the enable is stuck at 1. Stuck at 0, each fails the
held testbench's workload run. Both figures come from the gate stuck-at
sweep (``make check-gate-stuck``), which runs the held testbench and the
second testbench with each enable held at 0 and at 1.

========= ================================== ==================================== ========================================== =========================
Unit      Gate                               Registers                            Enable                                     Stuck at 1 fails
========= ================================== ==================================== ========================================== =========================
decoder   ``u_gate_threshold``               thresholds (32)                      threshold word accepted                    workload
decoder   ``u_gate_control``                 iterations, gain, guard (14)         control word accepted                      workload
decoder   ``u_gate_header``                  pulse header (65)                    header accepted with both replicas valid   workload
ingress   ``u_gate_fifo_data``               FIFO read data (36)                  FIFO read (not empty)                      workload
sequencer ``u_gate_pulse``                   pulse fields, thresholds, guard (65) header taken in idle                       workload
sequencer ``u_gate_copy_header``             copy-out header (36)                 hand-off at the end of flush               workload
sequencer ``u_gate_copy_count``              copy-out count (9)                   copy-out active                            workload
sequencer ``u_gate_copy_gate``               copy-out gate index (9)              copy-out write                             workload
egress    ``u_gate_read_beat``               drain read beat (10)                 copy-out done, rewind or read issue        second bench, drain rate
egress    ``u_gate_expect_beat``             expected beat (10)                   copy-out done or skid push                 workload
egress    ``u_gate_header``                  result header (35)                   copy-out done                              second bench, header hold
egress    ``u_gate_skid0``, ``u_gate_skid1`` one skid entry each (65)             push into that entry                       backpressure
egress    ``output_group[0..8].u_gate``      ``res_data[62:0]``, 7 each (63)      ``res_ready`` while valid, else skid valid backpressure, seed 3
egress    ``u_gate_output``                  ``res_valid``, ``res_last``,         ``res_ready`` while valid, else skid valid backpressure, seed 3
                                             ``res_data[63]`` (3)
========= ================================== ==================================== ========================================== =========================

The output register's enable is ``res_ready`` while ``res_valid`` is
high and the skid buffer's valid otherwise. It loads whenever the
register is empty or taken, as the interface requires, and stays shut
while both the register and the skid buffer are empty, where a load
would only write the zeros that it holds.

The output register is split over ten gates that share this enable.
``output_group[i].u_gate`` clocks ``res_data`` bits 7i to 7i + 6, for i =
0 to 8, and ``u_gate_output`` clocks ``res_valid``, ``res_last`` and
``res_data[63]``. The enable comes from the ``res_ready`` port after its
4.875 ns input budget, so it arrives late in the period, and the gating
check must hold with the gate clocked ahead of its registers. With at most
7 registers each gate drives them directly from the last tree level, about
one gate delay (0.35 ns) ahead of them (section 5.1). In release 2.0 one
gate clocked all 66 registers through two buffer levels and led them by
1.03 ns, which missed the gating check at 7.5 ns.

The gates below replaced a hold that nothing reads. Each value is used
only in the cycle after it loads, by a strobe or a macro enable that is
the load condition delayed by one cycle, so an enable stuck at 1 changes
no output.

========= ==================================== =========================== ============================
Unit      Gate                                 Registers                   Enable
========= ==================================== =========================== ============================
decoder   ``u_gate_word``                      word index and data (41)    FIFO beat taken outside idle
sequencer ``u_gate_load_data``                 load data (32)              sample write
sequencer ``u_gate_twiddle_address``           twiddle address (8)         table fill or twiddle read
sequencer ``u_gate_replica_address``           replica address (9)         cancel item or replica read
egress    ``u_gate_write_data``                trip-buffer write data (64) copy-out write
engine    ``u_gate_wdata0``, ``u_gate_wdata1`` bank write data (32 each)   bank write
========= ==================================== =========================== ============================

The gates below are power gates on registers that had no hold, among
them the unit-level gates of release 1.0. Their value is used only in
some cycles, so an enable stuck at 1 costs power alone.

=========== ===================== =================================== =======================================
Unit        Gate                  Registers                           Enable
=========== ===================== =================================== =======================================
sequencer   ``u_fill_gate``       twiddle fill index and data         table fill active
butterfly   ``u_gate_stage``      butterfly stages (256)              engine pass active
canceller   ``u_gate``            lanes, valid pipeline, flag         cancel pass active
estimator   ``u_gate``            estimate pipeline                   estimate pass active
butterfly   ``u_gate_product``    carry-save sum and carry (130)      valid multiply item
butterfly   ``u_gate_operand_b``  operand b (32)                      valid bypass item
trip buffer ``u_gate_rdata``      read capture (32)                   read in the cycle before
replica     ``u_gate_rdata``      read capture (64)                   read in the cycle before
twiddle     ``u_gate_rdata``      read capture (32)                   read in the cycle before
sequencer   ``u_gate_copy_words`` copy-out words (64)                 copy-out word valid
sequencer   ``u_gate_coef``       multiplier coefficients (64)        twiddle or replica word read
egress      ``u_gate_beat_pipe``  trip address and beat pipeline (39) copy-out write, drain or read in flight
=========== ===================== =================================== =======================================

Registers that change in most cycles stay on the free-running clock. They
are listed below by group with the reason.

========= =================================================== ===== =============================================
Unit      Group                                               Width Reason
========= =================================================== ===== =============================================
sequencer state, header ready, replica free, flags            7     state machine, under 4 flip-flops a condition
sequencer pass runner (issue, pass, count, drain, iterations) 22    the count changes in 91% of cycles
sequencer item pipeline (valid, pass, count)                  192   shifts every cycle
sequencer copy-out flags and shift stages                     12    shift stages and flags
sequencer bank requests, addresses, write source              44    load every cycle during a pass
sequencer datapath controls and unit enables                  24    load every cycle, or drive the unit gates
decoder   parser state, count, flags, write strobes           20    state machine, the count loads in five states
ingress   read pointer (binary and Gray), flags               10    the pointer crosses to clk_ddc
ingress   synchronizer stages                                 10    synchronizers
reset     reset synchronizer                                  2     synchronizer
egress    drain control, skid count and pointers              11    control, under 4 flip-flops a condition
engine    macro request bits and addresses                    42    load in 87 to 90% of pass cycles, no hold
engine    saturation flag                                     1     loads every cycle
bank      port A and port B read captures                     64    the macro clock leads them by a fixed amount
memories  read-capture enable registers                       4     drive the capture gates
========= =================================================== ===== =============================================

Each bank's read captures stay on the free-running clock, because each
macro clock pin is tapped from the free-running tree beside the macro to
lead its capture registers by 0.4 to 0.8 ns (section 5.1), which a
capture behind a gate of its own does not allow.

The SRAM enables are asserted only in cycles whose access is used. The
banks are idle between passes and in flush, and the trip buffers do not
read during copy-out writes. The twiddle memory is read only when the
twiddle exponent changes, and its output and capture register hold the
word in between, which takes 4,614 reads out of each pulse (73,728 to
46,044 reads on the workload run of release 2.0).

6 Size and floorplan
====================

6.1 Size
--------

The design is planned at 32,000 logic cells, counted without buffers and
tie cells. The first synthesis of release 1.0, with the approved list and
Booth-mapped multipliers, gave the size below (run record R01, figure
``logic_cells`` of the sign-off size check). The size of each release
database is given in the release note.

=================================== =============
Figure                              Value
=================================== =============
Logic cells, buffers and ties aside 42,657
Registers                           4,491
Complex multipliers                 5 (2 butterflies, K, 2 canceller lanes)
=================================== =============

That count lies below the switch point of 48,000 logic cells (1.5 times
the plan), so the canceller keeps its own lanes and each engine keeps its
own butterfly. Folding the canceller lanes into the butterflies is the
first step if the count rises above the switch point.

6.2 Outline
-----------

The outline is a rectangle of 1.5 to 1 (east-west), sized for 52%
utilization counting cells and macros over the core. The floorplan script
counts every flip-flop at the area of its scan twin and every tied pin at
the area of a tie cell, and leaves out the buffers that synthesis inserts.
The core was sized on the release 1.0 netlist, whose figures the table
gives, and every later release holds that core and die.

=================================== ==========================
Figure                              Value
=================================== ==========================
Standard cells (scan area)          765,931 um2
Macros                              961,631 um2
Core                                2,244.00 x 1,481.76 um
Die                                 2,279.52 x 1,519.56 um
Utilization at floorplan            52.0%
=================================== ==========================

6.3 Placement
-------------

Macros sit in rows flush with the core edges, pins facing the centre,
with 40 um halos.

- North row, orientation R0, packed against the east edge: the first-trip
  buffer at the east corner, then bank U1, then bank U0.
- South row, orientation MX: second-trip buffer, bank D1, bank D0.
- West end of the middle band: the replica memory (MX) at mid-height and
  the twiddle table (R0) above it, pins facing each other across a channel
  that opens on the west pins.

The sample FIFO and decoder sit in that channel. Each butterfly sits at
its banks' pins where bank 0 meets bank 1. The canceller lanes sit beside
their butterflies and the estimator on the corridor between the engines.
The result streamer sits at the middle of the east edge, between the trip
buffers, with its output stage at the pins. The scan and test pins use the
free end of the south row.

Signals route on Metal1 to Metal5. The power grid uses Metal1 rails,
TopMetal1 straps and ring, and Metal5 straps over the macros. TopMetal2 is
left to the chip.
