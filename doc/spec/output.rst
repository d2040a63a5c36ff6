.. ============================================================================
.. output.rst : output unit, codeword bits to AXI4-Stream
.. ============================================================================

===========
Output unit
===========

The output unit ``u_out`` (module ``jiuhua_out``) takes the information bits of decoded codewords from the decoder's drain stream, nine bits per beat, and packs them into the 32-bit beats of the AXI4-Stream port. A packet holds the bits of all codewords of one frame of one channel without gaps. Codewords of different channels arrive interleaved, so the unit keeps the unsent bits of every channel between its codewords. The port side is a two-entry buffer whose flops drive every ``m_axis_*`` output. The packet format at the port is that of the interface specification, section 2.2.

1. Ports
========

The ports of ``jiuhua_out`` are listed below. All are in the domain of ``clk``, which is the block's free-running clock, because the unit has no unit clock gate. Its register banks have gates of their own (section 9). The unit takes the parameter CHANNELS (6 to 8, default 8), which sets how many channels have bit stores.

===============  =====  =====  ==============================================================
Port             Dir    Width  Description
===============  =====  =====  ==============================================================
clk              in     1      Free-running clock
clk_en           in     1      unit_clk_en, which also gates the decoder's clock
scan_en          in     1      Scan enable, test enable of the bank clock gates
rst_n            in     1      clk domain reset, asserted asynchronously
dr_valid         in     1      The decoder offers a drain beat
dr_ready         out    1      The unit takes the beat in this cycle
dr_bits          in     9      Information bits 9b to 9b+8 of beat b, bit i is bit 9b+i
dr_first         in     1      First beat of a codeword
dr_last          in     1      Last beat of a codeword
dr_chan          in     3      Channel of the codeword
dr_pkt_last      in     1      The codeword is the last of its packet
dr_drop          in     1      Zero-length codeword marker
m_axis_tvalid    out    1      AXI4-Stream valid
m_axis_tready    in     1      AXI4-Stream ready
m_axis_tdata     out    32     Packet bits, bit 0 earliest
m_axis_tuser     out    3      Channel of the beat
m_axis_tlast     out    1      Last beat of the packet
===============  =====  =====  ==============================================================

2. Drain stream
===============

A beat passes at an edge before which dr_valid, dr_ready and clk_en are all high. The decoder runs on a latch clock gate enabled by unit_clk_en, which ticks exactly at those edges at which clk_en was high in the cycle before, so the two sides agree on every beat. The beats of one codeword are contiguous, with dr_first on the first and dr_last on the last, and codewords arrive one at a time. dr_chan and dr_pkt_last hold the same value on every beat of a codeword. A codeword at rate 1/2 has 36 beats (324 bits) and at rate 3/4 54 beats (486 bits), and every bit of every beat is an information bit.

A codeword that the block dropped reaches the unit as a single marker beat with dr_first, dr_last and dr_drop high. Its dr_bits carry nothing. The marker keeps dr_pkt_last, so that the packet of a dropped last codeword is still ended. Every packet must end with a codeword or marker that has dr_pkt_last high, also when its frame is cut short, because the unit has no other way to see the end of a packet.

dr_ready depends on three flops only. It is low while the input register holds a beat that the packer cannot take, which is when the output buffer is full or a packet end is being written.

3. Packing
==========

3.1 Bit store
-------------

For each channel the unit holds a bit store of 32 bits and a count of 0 to 32. The store holds the packet's bits that have not been sent, earliest in bit 0, and zero above the count. A packet with no bits delivered so far has a count of 0.

A beat is sent only when more bits of its packet are known to follow. The last full beat of a codeword therefore stays in the store, with a count of 32, until the next codeword of the packet arrives. This lets the unit end a packet correctly when its last codeword is dropped after the delivered bits filled whole beats, which happens at rate 1/2 whenever a multiple of eight codewords has been delivered.

3.2 Beat processing
-------------------

A working register with its own count and channel holds the store of the codeword in progress. For each drain beat the unit forms a 41-bit value from the base bits and the beat's nine bits placed at the base count. The base is the channel's store on the first beat of a codeword and the working register on the others. The steps are the following.

#. The new count is the base count plus 9, or the base count for a marker.
#. If the new count is above 32, bits 31:0 are sent as a beat with m_axis_tlast low, and bits 40:32 with the count less 32 remain. Otherwise all bits remain.
#. The remaining bits and count are written to the working register.
#. On the last beat of a codeword without dr_pkt_last they are also written to the channel's store.
#. On the last beat of a codeword with dr_pkt_last the channel's store is cleared. If the remaining count is above 0, the next cycle sends the remaining bits, zero above the count, as a beat with m_axis_tlast high. While that beat is pending no drain beat is processed.

Steps 4 and 5 write the store in the cycle after the last beat, from the working register, and the store of a beat's channel is read when the beat enters the input register, one cycle before it is processed. Both keep the eight-way store multiplexer and the store enables out of the packing path.

A read that meets a store write still on its way takes the value that the write will leave. This happens when the first beat of a channel's next codeword enters the input register in the cycle in which the last beat of the previous codeword is processed, or in the cycle after it. After a codeword without dr_pkt_last the read takes the remainder in the working register. After a codeword with dr_pkt_last it takes an empty store with a count of 0, because the working register then holds the bits of the TLAST beat still to be sent. For example, with channel 3 at rate 1/2 and one codeword per packet, codeword A leaves 4 bits for its TLAST beat. Codeword B of channel 3 that follows at once must start from count 0, and a marker of channel 3 with dr_pkt_last that follows at once sends nothing.

A marker adds no bits and sends no full beat. A marker with dr_pkt_last ends the packet with the bits already held, and if the count is 0 (every codeword of the packet dropped) nothing is sent. Every beat carries its channel in m_axis_tuser.

The model function ``pack`` in model/out.py gives the beats of a sequence of codewords in the order in which the unit sends them.

3.3 Examples
------------

The table below follows channel 3 through a packet of two rate 1/2 codewords, with a codeword of channel 5 between them.

==============================  =======  ===================================  ===========
Codeword                        Bits in  Beats sent                           Bits held
==============================  =======  ===================================  ===========
Channel 3, codeword 0           324      10 full                              4
Channel 5                       324      beats of channel 5 only              4
Channel 3, codeword 1, last     324      10 full, then 8 bits with tlast      0
==============================  =======  ===================================  ===========

The packet has 648 bits in 21 beats (ceil(648 / 32)), and the last beat carries 8 bits and 24 zero bits.

In a packet of nine rate 1/2 codewords whose ninth is dropped, the first eight deliver 2,592 bits. The unit sends 80 beats during them and holds the 81st, with a count of 32. The marker of the ninth codeword then sends that beat with m_axis_tlast high, so the packet has 81 beats.

4. Output buffer
================

The packed beats enter a two-entry buffer at the east edge. Its output register drives m_axis_tvalid, m_axis_tdata, m_axis_tuser and m_axis_tlast directly. The table below gives its behaviour, where "push" is a packed beat entering the buffer.

===================================  ====================================================
State and inputs                     Next state
===================================  ====================================================
Output empty, push                   Beat into the output register
Output full, m_axis_tready, push     Beat into the output register
Output full, no m_axis_tready, push  Beat into the spare register, buffer full
Buffer full, m_axis_tready           Spare beat into the output register
Output full, m_axis_tready, no push  Output empty
===================================  ====================================================

The packer pushes only while the spare register is empty, which is a flop. The spare register loads the packer's beat in every cycle in which it is empty and a beat may be pushed (the input register holds a beat or a packet end is pending), so push only sets the valid flags, and m_axis_tready reaches nothing but the load enable of the output register and the two valid flags. This keeps the path from the port through the block short enough for the 5.5 ns input delay of m_axis_tready, and every output leaves on a flop for the 5.5 ns output delay. The buffer never changes a valid beat until m_axis_tready is high.

5. Timing
=========

A drain beat is registered at the input and processed in the next cycle. A beat that it completes is in the output register at the end of that cycle, so its bits reach the port one cycle after the drain beat passed. The unit takes one drain beat per cycle while m_axis_tready is high, and stalls for one cycle at the end of each packet that has bits. It sends at most one beat for every 3.5 drain beats, so it never limits the drain while the MAC takes every beat. When m_axis_tready is held low, the buffer fills after two beats and dr_ready then stays low.

6. Reset
========

rst_n empties the input register and the buffer and clears every store, count and the working register. m_axis_tvalid is low during reset and until the first packed beat after it. The bits of packets in progress are discarded, as are the rest of the block's codewords.

7. CTRL.ENABLE
==============

While CTRL.ENABLE stops the unit clocks (register unit section 4.4) the decoder's clock is stopped and the unit takes no drain beat. The unit itself keeps running. It processes a beat already in its input register, sends a pending packet end and delivers the buffered beats whenever m_axis_tready is high, following the AXI4-Stream rules. A codeword whose drain was stopped by the clear goes on when CTRL.ENABLE is set again, so its packet stays open until then. The port never repeats or drops a beat across a change of CTRL.ENABLE.

8. Verification
===============

The unit testbench in tests/unit/out drives drain beats written by a generator from the model and compares every beat at the port with the model, bit for bit. The stream mixes channels, both rates, packets of 1 to 17 codewords, dropped codewords (including last codewords and whole packets), one-codeword packets of one channel back to back with markers between them, random gaps in dr_valid and random or long stretches of m_axis_tready low. In the second half of the run CTRL.ENABLE is cleared at random for 1 to 40 cycles, and the drain stream then changes and passes beats only at the edges at which the decoder's gated clock ticks. The testbench also checks that a valid beat does not change while m_axis_tready is low, and it fails unless both kinds of store read that meet a packet end (in the cycle of its last beat and in the cycle after) occurred. tests/unit/out/run.sh writes the vectors into the build folder and runs the testbench. It is run with CHANNELS set to 8 and to 6.

9. Clock gating
===============

The unit has no unit clock gate, and 11 bank gates on the free clk hold 436 of its flops. Each gate is a ``clock_gate`` instance with scan_en as its test enable, and its bank loads at every edge at which the gate opens. The banks are given in the table below, where a bank loads at the end of the cycle named.

================================================  =======  ================================  ====================================  ============  ==========
Bank (registers)                                  Bits     Gate                              Enable                                Cycle         Reset
================================================  =======  ================================  ====================================  ============  ==========
Channel store c (``bits_q``, ``count_q``)         8 x 38   ``g_store[c].g_used.u_cg_store``  ``store_pending`` AND ``work_chan``   After a last  rst_n
                                                                                             = c                                   beat
Beat (``in_*`` except ``in_valid``, ``fetch_*``)  55       ``u_cg_beat``                     ``dr_ready`` AND ``dr_valid``         Beat offered  rst_n
Working register (``work_*``)                     41       ``u_cg_work``                     ``take``                              Beat packed   rst_n
Spare register (``spare_*``)                      36       ``u_buffer.u_cg_spare``           (``in_valid`` OR ``flush``) AND NOT   Push          rst_n
                                                                                             ``spare_valid``                       possible
================================================  =======  ================================  ====================================  ============  ==========

The beat bank holds the input register's fields and the store read of section 3.2, which are read only while in_valid is set, so it loads with every beat offered, also at an edge at which clk_en was low and in_valid stays clear. Its enable starts at the decoder's dr_valid, so it is the one enable of the unit that comes from another unit. The spare register loads in every cycle in which it is empty and a beat may be pushed (section 4).

The output register (``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``) stays on clk with a hold multiplexer, because its load enable needs m_axis_tready, a port. The single flops ``in_valid``, ``flush``, ``store_pending``, ``store_clear``, ``spare_valid`` and ``m_axis_tvalid`` also stay on clk.
