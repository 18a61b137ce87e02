..
   ----------------------------------------------------------------------------
   interface.rst  Crosby-ROS ports, beats, packets and ordering rules
   ----------------------------------------------------------------------------

==========================================
Crosby-ROS Interface Specification
==========================================

This interface specification describes release 3.3. The beats and rules
are those of release 1.1, which adds the profile gain exponent P to the
control word and to the result header and is otherwise release 1.0. From
release 2.0 ``scan_en`` also opens every clock gate. Release 3.0 runs
clk_core at 133.3 MHz in place of 120 MHz, and the port budgets that
follow from its period are given in section 7. Release 3.1 corrects
what a reset of clk_ddc does to the beats taken as it falls, and release
3.3 what a second such reset soon after a first does to the next beat
(section 6).

1 Ports
=======

The block has the ports below. Every stream uses valid/ready: a beat
transfers at a rising edge of its clock where both are high. Once a source
has raised valid it holds valid and data until the transfer.

========== ============== ===== ====== ========== ===========================================
Edge       Port           Dir   Width  Clock      Use
========== ============== ===== ====== ========== ===========================================
West       ``smp_valid``  in    1      clk_ddc    sample stream valid
West       ``smp_ready``  out   1      clk_ddc    sample stream ready, from a register
West       ``smp_data``   in    36     clk_ddc    bits 35:32 beat type, bits 31:0 payload
West       ``clk_ddc``    in    1      -          down-converter clock, 60 MHz (16.667 ns)
West       ``rst_ddc_n``  in    1      -          clk_ddc domain reset, active low
West       ``clk_core``   in    1      -          core clock, 133.3 MHz (7.5 ns)
West       ``rst_core_n`` in    1      -          clk_core domain reset, active low
East       ``res_valid``  out   1      clk_core   result stream valid, from a register
East       ``res_ready``  in    1      clk_core   result stream ready
East       ``res_data``   out   64     clk_core   header or range beat
East       ``res_last``   out   1      clk_core   last beat of a packet
South      ``scan_en``    in    1      both       scan shift enable, opens every clock gate
South      ``test_mode``  in    1      both       test mode: bypasses the reset synchronizers
South      ``scan_in``    in    8      both       chain 0 on clk_ddc, chains 1 to 7 on clk_core
South      ``scan_out``   out   8      both       chain outputs
========== ============== ===== ====== ========== ===========================================

``smp_ready``, ``res_valid``, ``res_data`` and ``res_last`` come straight
from registers. ``res_data`` and ``res_last`` are 0 whenever ``res_valid``
is low. ``res_valid`` never depends on ``res_ready``: an empty output
register loads the next beat whatever the state of ``res_ready``, so a sink
may wait for valid before it raises ready.

In functional mode ``scan_en`` and ``test_mode`` must be 0 and
``scan_out`` is undefined.

2 Sample stream beats
=====================

A sample-stream beat carries a type in bits 35:32 and a payload in bits
31:0. The types are listed below.

====== ================ ============================================================
Type   Name             Payload
====== ================ ============================================================
0x1    pulse header     31:16 pulse number, 1 code (0 up, 1 down), 0 polarization (0 H, 1 V)
0x2    sample           31:16 I, 15:0 Q
0x3    replica header   0 replica (0 R_U, 1 R_D)
0x4    replica data     31:16 I, 15:0 Q of R[k], Q1.15, k = 0 to 511 in order
0x5    threshold pair   31:16 T_U, 15:0 T_D (unsigned)
0x6    control          1:0 iteration count N, 6:4 profile gain exponent P (release
                        1.1), 24:16 guard length G
others unknown          discarded
====== ================ ============================================================

Payload bits not listed are ignored. Release 1.0 also ignored bits 6:4 of
the control word; release 1.1 reads them as the profile gain exponent P
(specification, section 2.7). A source must send 0 in bits 6:4 unless it
wants the gain: a source that sets them gets final profiles 2^P times
larger from release 1.1. A pulse header is followed by exactly
512 samples. A replica header is followed by exactly 512 replica data
beats.

3 Result stream beats
=====================

A result packet is one header beat followed by 512 range beats in range
order, gate 0 first. ``res_last`` is high on the final range beat only.

The header beat has the fields below. Bits not listed are 0.

======== ================================================================
Bits     Field
======== ================================================================
63:48    pulse number, from the pulse header
47       polarization
46       code
45:44    iteration count N used for the pulse
43       saturation flag
42       decode-error flag
41:32    number of valid gates, 512 - G
30:28    profile gain exponent P used for the pulse (release 1.1; 0 in
         release 1.0)
======== ================================================================

Range beat g carries the first trip in bits 63:32 (I in 63:48, Q in
47:32) and the second trip in bits 31:0 (I in 31:16, Q in 15:0).

Packets leave in the order in which their pulse headers were accepted.
When ``res_ready`` has held no beat since the previous packet's header was
offered, the 513 beats of a packet leave on consecutive cycles while
``res_ready`` stays high. After backpressure the stream is back at full
rate within 8 cycles: once ``res_ready`` has been high for 8 cycles in a
row inside a packet, a beat leaves in every cycle for as long as it stays
high. The 8 cycles count from the cycle after the header's transfer at the
earliest. The bound is twice the four-stage read path of the
result buffer (release 2.0; releases 1.0 and 1.1 behave the same but did
not state it).

4 Decoder rules
===============

4.1 Normal operation
--------------------

The decoder takes beats from the sample FIFO in order and acts as follows.

- A pulse header is accepted when both replica valid bits are set. The
  current thresholds, iteration count, guard length and (release 1.1)
  profile gain exponent are latched with it,
  together with the decode-error flag, which is then cleared. The decoder
  holds the header until the engines are free to load. The 512 samples
  that follow are then loaded.
- A pulse header that arrives while a replica valid bit is clear is
  dropped with its 512 samples. No packet is produced and no error is
  recorded.
- A replica header clears that replica's valid bit. The decoder holds it
  until no pulse in flight reads the replica memory (from forward 0 to the
  last cancel pass). The 512 data beats are then written to the replica
  memory, and the valid bit is set after the 512th.
- A threshold pair or control word updates the pending configuration at
  once. It takes effect at the next accepted pulse header.

4.2 Errors
----------

Each of the following is a decode error. The beat that reveals it is
decoded afresh as the first beat of whatever follows.

============================================ ================================================
Case                                         Outcome
============================================ ================================================
any beat other than a sample inside a pulse  pulse dropped, no packet
(short pulse)
sample outside a pulse (long pulse, stray)   beat discarded
any beat other than replica data inside a    load abandoned, valid bit stays clear
replica load
replica data outside a load                  beat discarded
unknown type                                 beat discarded
reset of clk_ddc alone                       a pulse or replica load that the reset cut is
                                             dropped, as the specification, section 5.2,
                                             gives
============================================ ================================================

A dropped pulse header that found a replica invalid is not an error, and
its samples are not errors either. A beat other than a sample among those
512 samples is a decode error, as in a short pulse. A pulse header that is
still held for the engines when a clk_ddc reset is seen is dropped, and
the next accepted header carries the error.

5 Requests that meet
====================

The cases below are where two requests meet on one address or resource.
Each has a fixed outcome.

================================================ ===========================================================
Case                                             Outcome
================================================ ===========================================================
Threshold pair or control word during a pulse    pending value changes at once; the pulse in flight keeps
                                                 the values latched with its header
Two configuration beats before one header        the later one wins
Replica header while a pulse is in flight        held until the pulse's last cancel pass ends; later beats
                                                 wait behind it in the FIFO
Pulse header while a replica load is in          cannot happen: beats are decoded in order, so the load
progress                                         ends first
Copy-out against the drain of the previous pulse copy-out waits until the last range word of the previous
                                                 pulse has been read from the trip buffers
Copy-out against forward 0 of the next pulse     forward 0 waits until copy-out has finished; the load may
                                                 overlap copy-out
Same-address read and write on a bank            never issued: the sequencer's pass order guarantees it,
                                                 and the testbench asserts it
Load of a new pulse against an unfinished pulse  the header is held until the last inverse pass ends
Dropped pulse against a pending copy-out         the copy-out is untouched and completes
rst_ddc_n alone during a transfer                a beat taken after the fall never takes effect; one whose
                                                 item ended before the fall does (specification, section
                                                 5.2)
rst_core_n during a pulse or a drain             pulse, packet and FIFO contents are lost; ``res_valid``
                                                 falls at once; replicas must be reloaded
================================================ ===========================================================

6 Resets at the ports
=====================

Both resets must be held low for at least 4 clk_ddc periods (66.7 ns) with
both clocks running. The table gives what each does at the ports.

================= =================================================================================
Reset             Port behaviour
================= =================================================================================
``rst_core_n``    ``res_valid`` low at once and until a new packet is ready. ``smp_ready`` low at
                  once, and high again within the bound of the specification, section 5.2.
                  Configuration returns to thresholds 0xFFFF, N = 2, G = 0, P = 0 (release 1.1),
                  and both replicas are invalid.
``rst_ddc_n``     ``smp_ready`` can be high at the first three clk_ddc edges after assertion, and a
                  beat taken there never takes effect. It is low from the fourth, and high again
                  within the bounds of the specification, section 5.2. The result stream and the
                  configuration (P included) are not affected. The packet of the next pulse
                  header accepted after the reset has its decode-error flag set. This holds for
                  a reset that falls again before ``smp_ready`` has risen from the one before.
================= =================================================================================

No beat taken while the logic behind the port is in reset takes effect.
What each reset keeps and drops, when a clk_ddc reset counts and how the
bounds on ``smp_ready`` are found are given in the specification, section
5.2. A beat offered in the first cycle after a reset ends waits
for ``smp_ready`` and is then processed normally.

7 Port timing
=============

Each stream and test port is timed against the clock named in section 1.
The clocks of the two timed modes are given below. Setup uncertainty is
3% of each period and hold uncertainty 50 ps.

========== ============================== ==============================
Clock      ``func``                       ``shift``
========== ============================== ==============================
clk_core   133.3 MHz (7.5 ns), 0.225 ns   25 MHz (40 ns), 1.2 ns
clk_ddc    60 MHz (16.667 ns), 0.5 ns     25 MHz (40 ns), 1.2 ns
========== ============================== ==============================

The external delays below count from the mean arrival of the clock at the
block's port registers, and every minimum delay is 0. Outside the block
the result stream takes 65% of the clk_core period, because the moment
estimator sits across the die. The sample stream keeps its 7.5 ns on
clk_ddc, and the scan and test pins take 40% of the period of their
clock. In ``shift`` every
stream and test port has 40% of the 40 ns shift period.

===================================== ========== ======================= ================
Ports                                 Clock      ``func``                ``shift``
===================================== ========== ======================= ================
``smp_valid``, ``smp_data``           clk_ddc    7.5 ns input            16.0 ns input
``smp_ready``                         clk_ddc    7.5 ns output           16.0 ns output
``res_ready``                         clk_core   4.875 ns input          16.0 ns input
``res_valid``, ``res_data``,          clk_core   4.875 ns output         16.0 ns output
``res_last``
``scan_en``, ``test_mode``            both       3.0 ns on clk_core,     16.0 ns input
                                                 6.667 ns on clk_ddc
``scan_in[0]``, ``scan_out[0]``       clk_ddc    6.667 ns                16.0 ns
``scan_in[7:1]``, ``scan_out[7:1]``   clk_core   3.0 ns                  16.0 ns
===================================== ========== ======================= ================

Release 2.0 gave the result stream 5.4 ns and the clk_core test pins
3.33 ns, at 8.333 ns. Case analysis holds ``scan_en`` and ``test_mode``
at 0 in ``func`` and ``test_mode`` at 1 in ``shift``, so of the two only
``scan_en`` is timed, in ``shift``. Inputs are driven by ``sg13g2_buf_4``
and outputs see 10 fF.

``rst_core_n`` and ``rst_ddc_n`` are asynchronous. Each is bounded to one
clk_core period (7.5 ns) from the pin to its first register and has no
hold check.
