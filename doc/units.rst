..
   ----------------------------------------------------------------------------
   units.rst  Crosby-ROS unit boundaries and internal handshakes
   ----------------------------------------------------------------------------

===================================
Crosby-ROS Unit Interfaces
===================================

1 Hierarchy
===========

The top ``ros`` contains the instances below. The macro instance inside
every SRAM wrapper is named ``u_sram``, and the cell inside every clock
gate ``u_cell``.

======================== ===================== ==========================================
Instance                 Module                Contents
======================== ===================== ==========================================
``u_core_reset``         ``ros_reset_sync``    clk_core reset synchronizer
``u_ingress``            ``ros_ingress``       sample FIFO and its reset handshake
``u_decoder``            ``ros_decoder``       beat parser, configuration, replica valid bits
``u_replica``            ``ros_sram_replica``  RM_IHPSG13_1P_512x64_c2_bm_bist
``u_twiddle``            ``ros_sram_twiddle``  RM_IHPSG13_1P_256x32_c2_bm_bist
``u_sequencer``          ``ros_sequencer``     pass control, addresses, twiddle fill
``u_engine_u``           ``ros_engine``        ``u_bank0``, ``u_bank1`` (``ros_sram_bank``), ``u_butterfly``
``u_engine_d``           ``ros_engine``        as engine U
``u_estimator``          ``ros_estimator``     two threshold lanes
``u_canceller``          ``ros_canceller``     K multiplier and two lanes
``u_egress``             ``ros_egress``        ``u_trip_first``, ``u_trip_second`` (``ros_sram_trip``)
======================== ===================== ==========================================

2 SRAM wrappers
===============

Every wrapper ties the macro's ``*_DLY`` pins to 1 and its BIST inputs to
0, and captures read data in a register beside the macro pins. A request
presented from registers in cycle t is sampled by the macro at edge t (the
end of cycle t). Read data is valid at the wrapper output from the capture
register in cycle t + 2 and holds until the next read of that port. A write
presented in cycle t is done at edge t. From release 2.0 the capture
register of the replica, twiddle and trip-buffer wrappers is clocked
through a gate that opens only in the cycle after a read, with a reset
register as its enable, so these wrappers take ``rst_n`` and ``scan_en``.
The bank captures stay on the free-running clock.

============== ================================================================================
Wrapper        Ports
============== ================================================================================
sram_bank      clk; a_read, a_addr[8:0], a_rdata[31:0]; b_read, b_write, b_addr[8:0],
               b_wdata[31:0], b_rdata[31:0]
sram_replica   clk, rst_n, scan_en; enable, write, addr[8:0], wdata[63:0], wmask[63:0],
               rdata[63:0]
sram_trip      clk, rst_n, scan_en; enable, write, addr[8:0], wdata[31:0], rdata[31:0]
sram_twiddle   clk, rst_n, scan_en; enable, write, addr[7:0], wdata[31:0], rdata[31:0]
============== ================================================================================

3 Decoder to sequencer
======================

All signals below are on clk_core and are driven from registers.

============================= ===== ===========================================================
Signal                        From  Meaning
============================= ===== ===========================================================
hdr_valid                     dec   an accepted pulse header waits for the engines
hdr_ready                     seq   the engines take it (load starts); transfer on both high
hdr_pulse[15:0], hdr_pol,     dec   pulse context latched with the header
hdr_code, hdr_iter[1:0],
hdr_thr_u[15:0],
hdr_thr_d[15:0],
hdr_guard[8:0], hdr_error,
hdr_gain[2:0] (release 1.1)
smp_write                     dec   sample n of the loading pulse, at most one per cycle
smp_index[8:0], smp_iq[31:0]  dec   n and {I, Q}
load_abort                    dec   one-cycle pulse: the loading pulse is dropped
rep_free                      seq   no pulse in flight reads the replica memory
rep_write, rep_addr[8:0],     dec   one replica word, written through the top's port mux
rep_sel, rep_data[31:0]
============================= ===== ===========================================================

A header transfer happens only when the sequencer is idle. The load is
complete after sample 511. ``load_abort`` can come only between the header
transfer and sample 511. ``rep_free`` is low from the header transfer until
the last pass that reads the replica memory has ended: the replica pass
when N = 0, the last cancel pass otherwise. It rises again on
``load_abort``.

The top drives the replica memory from the decoder while ``rep_write`` is
high and from the sequencer otherwise. The decoder writes only while
``rep_free`` is high, and the sequencer reads only while a pulse is in
flight, so the two never meet. ``rep_sel`` = 0 writes R_U into bits 63:32
and ``rep_sel`` = 1 writes R_D into bits 31:0, through the write mask.

In release 1.1 (patch ``eco/gain_rtl.patch``) the decoder also latches the
pending gain exponent into ``hdr_gain`` with an accepted header. The
sequencer keeps it with the pulse, clears ``bf_shift16`` for stages
9 - P to 8 of the pulse's last inverse pass (the control stage sees the
iteration counter at zero there), and puts P into ``cp_header`` bits
30:28.

4 Sequencer to result streamer
==============================

=================================== ===== =====================================================
Signal                              From  Meaning
=================================== ===== =====================================================
trip_free                           egr   the trip buffers have been drained of the last packet
cp_write, cp_gate[8:0],             seq   one range gate of copy-out, first and second trip
cp_first[31:0], cp_second[31:0]
cp_done, cp_header[63:0]            seq   one-cycle pulse after the last gate, with the
                                          finished header beat
=================================== ===== =====================================================

Copy-out starts only while ``trip_free`` is high. ``trip_free`` falls in
the cycle after ``cp_done`` and rises in the cycle after the beat of gate
511 has entered the skid buffer, so copy-out writes and drain reads never
meet on the single port of a trip buffer.

The drain reads ahead of the skid buffer. A beat that finds the skid
buffer full is dropped and read again, which is safe because the trip
buffers do not change during a drain. The two-entry skid buffer therefore
keeps the stream at full rate despite the two-cycle read latency of the
trip buffers.

5 Other internal signals
========================

=============== =========== =====================================================================
Signal          Domain      Meaning
=============== =========== =====================================================================
core_rst_n      clk_core    synchronized clk_core reset (``ros_reset_sync``), asynchronous assert
fifo_valid,     clk_core    read side of the sample FIFO
fifo_ready,
fifo_data[35:0]
ddc_flush       clk_core    the read side sees clk_ddc in reset, once the decoder has taken every
                            shown beat or is stalled, and discards the rest; the decoder ends the
                            item that the reset cut
decoder_stalled clk_core    the decoder holds a pulse header for the engines or a replica header
                            for the replica memory
=============== =========== =====================================================================

``ros_clock_gate`` has the ports clk, enable, test_enable and gclk, and
instantiates sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK). ``test_enable`` is
``scan_en`` from release 2.0 (``test_mode`` before), and every unit that holds a gate takes ``scan_en`` from the top. ``ros_sync`` has a WIDTH parameter and the ports clk,
rst_n, d and q (two stages, cleared by rst_n). ``ros_reset_sync`` has
the ports clk, rst_n, test_mode and rst_n_out.

6 Complex multiplier
====================

``ros_complex_multiply`` gives the exact product of two complex words, or
of ``operand`` and the conjugate of ``coefficient`` when CONJUGATE is 1.
Each input holds I in bits 31:16 and Q in bits 15:0, and ``product_re``
and ``product_im`` are signed 33-bit values. The five instances are
listed below.

===================================== ========= ============= ================== ==================
Instance                              CONJUGATE Operand       Coefficient        Clock
===================================== ========= ============= ================== ==================
``u_engine_u.u_butterfly.u_multiply`` 0         point b       twiddle or replica ``u_gate_product``
``u_engine_d.u_butterfly.u_multiply`` 0         point b       twiddle or replica ``u_gate_product``
``u_canceller.u_multiply_k``          1         R_U           R_D                ``u_gate``
``u_canceller.u_multiply_u``          0         E of engine U K                  ``u_gate``
``u_canceller.u_multiply_d``          1         E of engine D K                  ``u_gate``
===================================== ========= ============= ================== ==================

A product takes two cycles. In the first, Booth radix-4 digits are
recoded from the coefficient, which comes straight from a register, and
the operand, which in the butterflies and the lanes arrives late through
the bank select, only selects and inverts the rows. Each of the two
products of an output part gives eight Booth rows and one row for the
last digit's increment, and one constant replaces the sign extensions of
the 16 Booth rows, so 19 rows are summed. Full adders reduce them three
words at a time, in six levels, to a sum word and a carry word, and these
are registered at the end of the cycle (130 registers, because bit 0 of
each carry word is always 0 and is not kept). In the second cycle one
carry-propagate add per part gives the product, without a register of its
own. The unit that uses the product registers it at the end of that
cycle. No carry chain crosses the first register. The carry out of bit 32
is dropped, because the exact product fits in 33 bits.

7 Overlay estimator
===================

``ros_estimator`` thresholds and guards the opposite engine's profile for
stage 0 of every forward i pass. It takes the port A capture words of both
banks of both engines (``u_rdata0``, ``u_rdata1``, ``d_rdata0``,
``d_rdata1``), the pair index, T_U, T_D and the guard length G. It
registers four estimate words: ``estimate_u_a`` and ``estimate_u_b`` from
engine D's profile against T_D, and ``estimate_d_a`` and ``estimate_d_b``
from engine U's profile against T_U. A word that fails the threshold or
lies in the guard gates is replaced by 0. Its registers sit behind
``u_gate``, which ``enable`` opens while stage-0 items of a forward i pass
are issued or in flight.

The pair index arrives one cycle ahead of the words and is registered
beside the compare. Point a of pair j is in bank parity(j) and has range
gate bitrev8(j), and point b has range gate 256 + bitrev8(j). Each gate is
kept only below 512 - G.

The eight 16-bit parts (I and Q of the four words) are compared with
their engine's threshold as the words leave the capture registers, and
only the eight pass bits follow the bank swap. The compare of a part v
against T has no carry chain and is built from the terms below.

================ ==================================================================
Term             Value
================ ==================================================================
ones             v XOR 16 copies of its sign bit, which is v for v >= 0 and
                 abs(v) - 1 for v < 0
greater, equal   per bit, ones AND NOT T and ones XNOR T
group            the (greater, equal) pair of each 4-bit group, merged as a tree
word             the four group pairs merged in the same way, giving ones > T
                 and ones = T
zero sum         v + T = 0 modulo 2^16, with every sum bit tested on its own and
                 the carry into bit i taken as v[i-1] OR T[i-1], which holds
                 while every lower sum bit is 0
pass             word greater OR word equal OR (v < 0 AND zero sum)
================ ==================================================================

A point passes when its I or its Q part passes. The group results carry
a keep attribute, because area mapping in synthesis otherwise folds the
tree back into a chain.

8 Output register
=================

The result streamer's output register drives ``res_valid``, ``res_data``
and ``res_last`` straight to the pins. It loads the oldest skid entry, or
zeros when the skid buffer is empty, while ``res_ready`` is high with
``res_valid`` high, or while the skid buffer holds a beat with
``res_valid`` low. Every register of it is cleared by ``rst_n``.

The register is split over the ten clock gates below, which share that
enable and take ``scan_en`` as their test enable. Each gate has at most 7
loads, so the clock tree places it at its last level, driving its
registers directly.

============================= ==================================================
Gate                          Registers
============================= ==================================================
``output_group[i].u_gate``    7 registers driving ``res_data`` bits 7i to
                              7i + 6, for i = 0 to 8
``u_gate_output``             ``res_valid``, ``res_last`` and ``res_data[63]``
============================= ==================================================
