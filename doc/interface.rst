.. ============================================================================
.. interface.rst : ports, registers and behaviour at the boundary
.. ============================================================================

=================================
JIUHUA-RX interface specification
=================================

JIUHUA-RX receives eight channels of MR-OFDM frames from the channelizer, decodes their LDPC codewords and delivers the information bits to the MAC engine as AXI4-Stream packets. Software configures it and reads its status over APB3. This document specifies everything that is seen at the ports and registers, for both revisions of the block. Revision B1 is a metal-only respin of A0, and section 5 gives the two points in which they differ. The air interface is specified in the frame section of the specification, and the units' internals in their own sections.

1. Clocks and resets
====================

1.1 Clocks
----------

The block has two clocks, which are asynchronous to each other.

=======  =====================  =============================================
Clock    Frequency              Logic
=======  =====================  =============================================
clk      117.5 MHz (8.51 ns)    Sample port, datapath, AXI4-Stream, registers
pclk     40 MHz (25 ns)         APB3 front end and irq
=======  =====================  =============================================

The cycle counts and reset lengths of this document hold at these frequencies, which are the only ones supported. In scan shift (test_mode = 1, scan_en = 1) both clocks run at up to 25 MHz. In functional operation test_mode and scan_en must be held at 0.

1.2 Resets
----------

Each reset is asserted asynchronously and released synchronously by a two-flop synchronizer of its own clock. The table below gives what each reset does when it is asserted alone, and its minimum length.

=======  =========  ======================================================================
Reset    Minimum    Effect when asserted alone
=======  =========  ======================================================================
rst_n    100 ns     The clk domain returns to its reset state: every unit, every register
                    to its reset value, every counter to zero, every frame, symbol and
                    codeword in progress is discarded. Samples are ignored. m_axis_tvalid
                    is low. An APB transfer made while the clk domain is in reset
                    completes with PSLVERR high and has no effect (a read returns
                    zero). After the release, a transfer whose setup cycle ends at one
                    of the first two pclk edges does the same, and one whose setup
                    cycle ends at the seventh pclk edge or later completes normally.
presetn  100 ns     The APB front end and the irq flop return to their reset state. PREADY
                    is low while the front end is in reset, so a transfer started then
                    waits and completes normally after the release, up to 12 pclk cycles,
                    counted from the first pclk edge after presetn rises. The registers of the
                    clk domain keep their values. A transfer cut by presetn either takes
                    full effect or none, and never writes another register or value.
=======  =========  ======================================================================

The minimum length of 100 ns is four pclk cycles and eleven clk cycles. It covers the synchronizer of the asserting domain and the other domain's view of it through its own two-flop synchronizer. Both resets may be asserted together, in any order and with any overlap. After the release of rst_n the input stage leaves reset in the third or the fourth clk cycle, depending on how the synchronizer resolves a release close to a clock edge. Because rst_n also clears CTRL.ENABLE and every CH_CFG.EN, no sample takes effect until software has written them again, so this cycle cannot be seen at the ports. The first sample that counts is the first one offered after the writes of CTRL.ENABLE and of the channel's CH_CFG.EN have taken effect in the clk domain. An AXI4-Stream transfer cannot occur before the first frame has been decoded.

rst_n asserted in the middle of a packet ends the packet without m_axis_tlast. The MAC's stream input must therefore be reset together with rst_n, or discard an open packet at that reset.

2. Ports
========

The ports are listed below by interface. All inputs are sampled and all outputs launched on the rising edge of the clock given.

======================  =====  ======  =====  =======================================================
Port                    Dir    Width   Clock  Description
======================  =====  ======  =====  =======================================================
clk                     in     1       --     Datapath clock
rst_n                   in     1       --     clk domain reset, active low
test_mode               in     1       --     Scan test mode, bypasses the reset synchronizers
scan_en                 in     1       --     Scan shift enable
scan_in                 in     17      --     Scan chain inputs, 16 on clk (bits 15:0) and one on pclk (bit 16)
scan_out                out    17      --     Scan chain outputs
smp_valid               in     1       clk    A sample is present
smp_chan                in     3       clk    Channel of the sample
smp_i, smp_q            in     12      clk    Sample, two's complement
m_axis_tvalid           out    1       clk    AXI4-Stream valid
m_axis_tready           in     1       clk    AXI4-Stream ready from the MAC
m_axis_tdata            out    32      clk    Information bits
m_axis_tuser            out    3       clk    Channel of the beat
m_axis_tlast            out    1       clk    Last beat of a packet
pclk                    in     1       --     APB clock
presetn                 in     1       --     APB reset, active low
paddr                   in     12      pclk   Byte address, bits 1:0 ignored
psel, penable, pwrite   in     1       pclk   APB3 control
pwdata                  in     32      pclk   Write data
prdata                  out    32      pclk   Read data
pready                  out    1       pclk   Transfer complete
pslverr                 out    1       pclk   Transfer error
irq                     out    1       pclk   Interrupt, active high, level
======================  =====  ======  =====  =======================================================

2.1 Sample port
---------------

A sample is taken in every cycle in which smp_valid is high and CTRL.ENABLE is set. Each channel's samples arrive at an average rate of one per 88 cycles, and no more than eight samples of any channels arrive in any 88 consecutive cycles. Eight samples can arrive in consecutive cycles. The port has no back-pressure. A sample that arrives when the block cannot store it is dropped and counted in SMP_OVERFLOW, which cannot happen while the rule above is kept. The rule counts every clk cycle, also those in which CTRL.ENABLE is clear, and it keeps this promise for any pattern of stops because a stop waits until every sample taken has been processed (section 3.1). Samples of a disabled channel are ignored.

2.2 AXI4-Stream port
--------------------

Every output of the port is driven directly by a flop, and m_axis_tready reaches only the enables of a two-entry buffer at the port, so the MAC may drive it from combinational logic. The port follows the AXI4-Stream protocol: once m_axis_tvalid is high, it and the beat stay unchanged until a cycle in which m_axis_tready is high.

A packet carries the information bits of the N_cw codewords of one frame of one channel (CH_CFG field CW_PER_PKT), in order and without gaps: the first information bit of a codeword follows the last one of the previous codeword of the same packet. Bit 0 of m_axis_tdata is the earliest bit of a beat. The last beat of a packet has m_axis_tlast high, and its bits beyond the end of the packet are zero. m_axis_tuser gives the channel of every beat. The table below gives the packet lengths of a full packet.

=========  ==================  =======================================
Rate       Bits per codeword   Beats for N_cw codewords
=========  ==================  =======================================
1/2        324                 ceil(324 N_cw / 32)
3/4        486                 ceil(486 N_cw / 32)
=========  ==================  =======================================

Codewords of different channels are decoded in the order in which they complete, so beats of different channels can interleave. A beat holds bits of one channel only, and the beats of one channel come in bit order. The beat that holds the end of a codeword can wait until the channel's next codeword or the packet's end arrives, so beats of other channels can come before it. The MAC separates packets by m_axis_tuser.

A codeword that is decoded without success (it reaches the iteration limit with a nonzero syndrome) is delivered like any other, and the MAC's frame check rejects the packet. A codeword that is dropped because the block has no room for it (section 4) contributes no bits, so its packet is shorter than specified; if it was the last codeword of its packet, the packet still ends with m_axis_tlast on the last beat of the bits delivered. A packet of which every codeword was dropped is not sent.

2.3 APB3 port
-------------

The port is an APB3 slave with wait states. Every transfer is carried into the clk domain and acknowledged from it, so it takes 5 to 7 pclk cycles, counted from its setup cycle to the cycle with PREADY high. The handshake then needs up to three more pclk cycles to return to idle, so a transfer that directly follows another takes up to 10 cycles. Reads of unmapped addresses return zero and writes to them have no effect, and both complete with PSLVERR high. Writes to read-only registers have no effect and complete without error. While the clk domain is in reset, every transfer completes with PSLVERR high and no effect (section 1.2).

2.4 Interrupt
-------------

irq is high while any bit of INT_STATUS is set whose bit in INT_ENABLE is set. It is driven by a flop of the pclk domain and follows the register state within five pclk cycles.

3. Registers
============

The registers are 32 bits wide, at the byte offsets below. Bits not listed read as zero and ignore writes. Counters are 16 bits wide, stop at 65,535, and are cleared to zero by any write.

=========  ==============  ======  ============  ==========================================================
Offset     Name            Access  Reset         Description
=========  ==============  ======  ============  ==========================================================
0x000      ID              RO      0x4A52_5801   Block identifier
0x004      CTRL            RW      0x0000_0182   Enable and decoder settings
0x008      SYNC_CFG        RW      see 3.3       Detection and timing settings
0x00C      EQ_CFG          RW      see 3.4       Equalizer settings
0x010      STATUS          RO      0x0000_0000   Block status
0x014      INT_STATUS      W1C     0x0000_0000   Interrupt status
0x018      INT_ENABLE      RW      0x0000_0000   Interrupt enables
0x01C      DEC_STATUS      mixed   0x0000_0000   Decoder status
0x020      DEC_CYCLES      RO/C    0x0000_0000   Longest back-to-back codeword interval
0x024      CW_DECODED      RO/C    0x0000_0000   Codewords decoded
0x028      CW_LIMIT        RO/C    0x0000_0000   Codewords that reached the iteration limit
0x02C      FFT_LATE        RO/C    0x0000_0000   Symbols transformed after their deadline
0x030      SMP_OVERFLOW    RO/C    0x0000_0000   Samples dropped at the sample port
0x034      FRAMES          RO/C    0x0000_0000   Frames detected
0x040+4c   CW_DROPPED[c]   RO/C    0x0000_0000   Codewords dropped on channel c (c = 0 to 7)
0x080+4c   CH_CFG[c]       RW      0x0000_0010   Settings of channel c
0x0C0+4c   CH_STATUS[c]    RO      0x0000_0000   Synchronizer state of channel c
=========  ==============  ======  ============  ==========================================================

RO/C marks a read-only counter that any write clears.

3.1 CTRL
--------

The fields of CTRL are given below.

======  ==========  =====  =========================================================================
Bits    Field       Reset  Description
======  ==========  =====  =========================================================================
0       ENABLE      0      Runs the clocks of the datapath units. Clearing it stops them in their
                           present state once the samples already taken have been processed, and
                           setting it again lets them go on. While it is clear, samples are
                           ignored, and the AXI4-Stream port still finishes the beats that it holds.
1       EARLY_STOP  1      Stops decoding a codeword after a satisfied iteration
7:4     MAX_ITER    8      Iteration limit, 1 to 8; 0 and values above 8 mean 8
9:8     OFFSET      1      Offset of the min-sum check-node update, 0 to 3
======  ==========  =====  =========================================================================

EARLY_STOP, MAX_ITER and OFFSET take effect at the start of the next codeword.

Samples are ignored from the first clk cycle in which a cleared ENABLE has taken effect. The units keep running until the synchronizer has started and finished the processing slot of every sample taken before, and then stop together, so no sample waits across a stop. They run for at most 83 clk cycles (0.71 us) after ENABLE clears: one cycle for the last sample in the input register, at most 71 cycles in the synchronizer's FIFO (synchronizer section 2.2), the 10 cycles of its slot and one cycle that passes the slot's result on. The work of the other units moves on by the same number of cycles. Setting ENABLE again during that time lets the units run on without a stop.

3.2 CH_CFG and CH_STATUS
------------------------

CH_CFG[c] holds the settings of channel c. A frame uses the settings that were in the register when the frame was detected, so a change takes effect at the next frame of the channel. Clearing EN ends a frame in progress on that channel at once. A frame stays in progress until its last codeword is complete, up to about 2,900 cycles after its last window, so a clear in that time also cuts it. EN may be set again in the next APB transfer. The channel then takes only a frame that it detects after the clear, also when the cut frame's LTF is still on its way through the FFT and the equalizer. Channels at or above the CHANNELS parameter of the block have no registers and read as zero.

This also holds when EN is cleared while the units stand (CTRL.ENABLE clear), whether or not it is set again before ENABLE. The block then resets the channel and ends its frame with the first unit clock edges after ENABLE is set, before it takes any further sample of the channel. Samples of such a channel are taken again from the second clk cycle in which ENABLE is set. While the channel waits for this, CH_STATUS[c] reads it as held in reset (STATE, RUN and PRIMED zero).

======  ==========  =====  ===================================================================
Bits    Field       Reset  Description
======  ==========  =====  ===================================================================
0       EN          0      The channel is received
2:1     MOD         0      Modulation: 0 BPSK, 1 QPSK, 2 16-QAM (3 is treated as 16-QAM)
3       RATE        0      Code rate: 0 for 1/2, 1 for 3/4
11:4    CW_PER_PKT  1      Codewords per frame and packet, 1 to 255; 0 means 1
======  ==========  =====  ===================================================================

CH_STATUS[c] gives the synchronizer's state of channel c, as specified in the synchronizer section.

3.3 SYNC_CFG and EQ_CFG
-----------------------

The fields and reset values of SYNC_CFG and EQ_CFG are specified in the synchronizer and equalizer sections.

3.4 STATUS
----------

======  ==========  ================================================================
Bits    Field       Description
======  ==========  ================================================================
0       DEC_BUSY    The decoder holds a codeword
======  ==========  ================================================================

3.5 INT_STATUS and INT_ENABLE
-----------------------------

Each bit of INT_STATUS is set by its event and cleared by writing 1 to it. An event in the same cycle as the clearing write leaves the bit set. INT_ENABLE has the same layout.

======  =============  ===============================================================
Bit     Field          Event
======  =============  ===============================================================
0       CW_DONE        A codeword was decoded
1       CW_DROP        A codeword was dropped
2       CW_LIMIT       A codeword reached the iteration limit without a satisfied
                       iteration
3       FFT_LATE       A symbol was transformed after its deadline
4       SMP_OVERFLOW   A sample was dropped at the sample port
5       FRAME          A frame was detected
======  =============  ===============================================================

3.6 DEC_STATUS
--------------

DEC_STATUS reports the last codeword decoded and holds the sticky bits LIMIT_SEEN and, in revision B1, UNCORRECTED. Each sticky bit is cleared by writing 1 to it, and an event in the same cycle as the clearing write leaves the bit set. The fields are given below.

======  ===========  ======  ==============================================================
Bits    Field        Access  Description
======  ===========  ======  ==============================================================
0       UNCORRECTED  W1C     Revision B1: a codeword failed since the bit was last
                             cleared. Revision A0: reads 0, and writes have no effect.
1       LIMIT_SEEN   W1C     A codeword reached the iteration limit without a satisfied
                             iteration
7:4     LAST_ITERS   RO      Iterations run on the last codeword, 1 to 8
10:8    LAST_CHAN    RO      Channel of the last codeword
11      LAST_LIMIT   RO      The last codeword reached the iteration limit
12      LAST_FAIL    RO      The last codeword reached the limit with a nonzero syndrome
======  ===========  ======  ==============================================================

A codeword fails when it ends without a satisfied iteration and the syndrome of its final hard decisions is nonzero, which is the case in which LAST_FAIL reads 1 for it. A codeword that reaches the limit with a zero final syndrome sets LIMIT_SEEN but not UNCORRECTED.

In revision B1, UNCORRECTED is set by every failed codeword, at the same ``clk`` edge at which the codeword sets INT_STATUS.CW_DONE. It then stays set through any number of later codewords, good or failed, until it is cleared. The rules below complete its behaviour.

* A write to DEC_STATUS with bit 0 set clears it. A write with bit 0 clear leaves it, so 0x2 clears LIMIT_SEEN alone and 0x1 UNCORRECTED alone.
* A codeword that fails in the cycle in which the clearing write takes effect leaves the bit set. One that succeeds in that cycle does not.
* The clear takes effect while CTRL.ENABLE is 0. A failed codeword sets the bit once, also when CTRL.ENABLE stops the decoder as the codeword ends, so a clear made while the decoder stands is kept.
* rst_n clears the bit. presetn does not.
* UNCORRECTED has no INT_STATUS bit and does not affect irq.

3.7 DEC_CYCLES
--------------

DEC_CYCLES[15:0] holds the longest interval, in clk cycles, between the first posterior reads of two successive codewords, counted only where the second codeword was fully loaded before the first began its last iteration. It measures the decoder's throughput with early stop disabled, and is cleared by any write. The clear is made by the decoder at an edge of its own clock, so a write made while CTRL.ENABLE is 0 takes effect when it is set again; until then a read returns the old value.

3.8 Counters
------------

A counter counts its event once per occurrence. A write that clears a counter in the same cycle as an event leaves the counter at 1.

4. Throughput and limits
========================

The decoder takes at most 2,784 cycles for a rate 1/2 codeword at eight iterations and 2,448 at rate 3/4 (2,465 before a rate 1/2 codeword), which is shorter than the 2,970 cycles between codewords of eight channels at 16-QAM and rate 1/2. These figures hold with early stop disabled. With early stop enabled, an iteration whose layers all held as read, and in which no layer before the last changed a hard decision, waits for the last layer's write-back before the next iteration starts. This adds 3 d_c cycles for the last layer's row weight d_c, which is 21 cycles at rate 1/2 and 45 at rate 3/4. A change in an earlier layer is seen in time and adds nothing. With early stop enabled, a codeword can therefore take up to 2,931 cycles at rate 1/2 and 2,763 at rate 3/4, still below the 2,970 cycles between codewords but above the specified 2,900 cycles at rate 1/2. The bound needs a wait after each of the first seven iterations. Without two waits in successive iterations it is 2,868 cycles, and the model's worst words wait once at rate 1/2 (2,805 cycles). A codeword that stops early starts the next one 3 d_c + 1 cycles after the point at which a further iteration would have started. Completed codewords that the decoder cannot yet take wait in the deinterleaver's memory. A codeword is dropped, and counted in CW_DROPPED of its channel, when that memory is full, as under long back-pressure on m_axis_tready or bursts beyond those stated in the deinterleaver section, and when a new frame is detected on a channel before the open frame's codewords are complete. Eight symbol-aligned 16-QAM channels at rate 1/2 whose codewords all take eight iterations lose about 7% of their codewords for lack of memory (deinterleaver section, 7). A frame cut by clearing CH_CFG.EN ends its packet without a count, also when EN is set again at once or while CTRL.ENABLE is clear. A symbol whose transform starts after its deadline is counted in FFT_LATE, and its codewords may be corrupted. The delay from a frame's last sample to the last beat of its packet is free; it grows with the codewords of other channels decoded before its own.

5. Revisions
============

Revision B1 is made from the A0 layout by a change of metal only. The ID register reads 0x4A52_5801 in both revisions, and the ports, register map, reset values, transfer lengths and throughput figures of this document hold for both. Software cannot read the revision from the block, so a testbench takes it as a setting of its own and takes the expected results of the same revision from the receiver and decoder models, which take the revision as an option. The differences are listed below.

=====================================  ==========================  ==============================
Item                                   A0                          B1
=====================================  ==========================  ==============================
Posterior written at saturation        Plus or minus 63            Plus or minus 48
DEC_STATUS bit 0                       Reads 0, writes ignored     UNCORRECTED, W1C (section 3.6)
=====================================  ==========================  ==============================

5.1 Posterior saturation
------------------------

The decoder limits each posterior at write-back. A sum above 63 is written as +63 in A0 and +48 in B1, and a sum below -63 as -63 and -48. Every other sum is written as it is, so posteriors of magnitude 49 to 63 still occur in B1. The posteriors are not seen at the ports, but for a codeword in which a posterior saturates the level can change the information bits delivered, LAST_ITERS, LAST_LIMIT, LAST_FAIL and the counts and status bits that follow from them (CW_LIMIT, INT_STATUS.CW_LIMIT, LIMIT_SEEN and, in B1, UNCORRECTED). With early stop enabled, a change in the iterations run also moves the delivery of later codewords. Codewords in which no posterior saturates give the same results in both revisions.
