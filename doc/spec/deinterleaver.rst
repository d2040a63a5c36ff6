.. ============================================================================
.. deinterleaver.rst : deinterleaver and codeword store u_deint
.. ============================================================================

================================
Deinterleaver and codeword store
================================

1. Design
=========

The deinterleaver ``u_deint`` (module ``jiuhua_deint``) collects the LLRs that the equalizer delivers in coded-bit order into 648-LLR codewords, one assembling codeword per channel, and hands completed codewords to the decoder in completion order across channels. The bit interleaver itself is undone by the equalizer, which visits the tones of one interleaver column group at a time, so each group arrives as a run of consecutive coded bits.

The codewords live in the single-port memory ``u_llr`` (``sram_1p_512x64``), managed as a pool of 128 blocks of four words. A channel's assembling codeword holds only the blocks it has filled, and a completed codeword holds its blocks until the decoder has loaded them, so that a burst of completions can wait in the memory. One port serves the group writes, which have priority, and the load reads. The unit runs on its gated clock ``clk`` and is reset by ``rst_n``.

2. Ports
========

The ports of ``jiuhua_deint`` are listed in the table below. All belong to ``clk``. The ``grp_*`` and ``frm_*`` ports come from ``u_eq`` and are described in the equalizer section. cfg_ch_enable carries the EN bits of CH_CFG from the register file, and cut_pending tells it which cuts are still to be served (section 4.3). The ``sym_*`` ports come from ``u_sync`` and mark the LTFs in flight (section 4.3).

===============  ====  =====  ================================================================
Port             Dir   Width  Function
===============  ====  =====  ================================================================
clk              in    1      Unit clock, gated in the top level
scan_en          in    1      Scan enable, test enable of the bank clock gates
rst_n            in    1      Reset, active low, asynchronous assertion, already synchronized
grp_valid        in    1      A column group of LLRs (one-cycle pulse)
grp_chan         in    3      Channel of the group or of the frame start
grp_cfg          in    11     Frame settings: [1:0] modulation, [2] rate, [10:3] codewords
grp_last         in    1      Last group of the frame
grp_llr          in    288    LLR r in bits 6r+5:6r, 12 N_bpsc LLRs
frm_start        in    1      LTF of channel grp_chan (one-cycle pulse)
sym_valid        in    1      A symbol leaves the synchronizer (one-cycle pulse)
sym_chan         in    3      Channel of that symbol
sym_kind         in    1      0 for an LTF, 1 for a data symbol
cfg_ch_enable    in    8      EN of channel c in bit c, as held by the register unit
ld_valid         out   1      Load beat valid
ld_ready         in    1      Beat accepted when ld_valid and ld_ready are both high
ld_data          out   54     LLR i of the beat in bits 6i+5:6i, codeword bit 9b + i of beat b
ld_first         out   1      Beat 0 of a codeword, or a drop marker
ld_last          out   1      Beat 71 of a codeword, or a drop marker
ld_chan          out   3      Channel of the codeword
ld_rate          out   1      Code rate, 0 for 1/2 and 1 for 3/4
ld_pkt_last      out   1      Last codeword of its packet
ld_drop          out   1      Drop marker, a single beat with ld_first and ld_last high
ev_cw_drop       out   1      A codeword was dropped (one-cycle pulse)
ev_drop_chan     out   3      Channel of the dropped codeword, valid with ev_cw_drop
cut_pending      out   8      Bit c is set while a cut of channel c waits to be served
===============  ====  =====  ================================================================

Every output is driven by a flop. ld_data, ld_first, ld_last, ld_chan, ld_rate, ld_pkt_last and ld_drop hold their value while ld_valid is high and ld_ready is low.

3. Codeword store
=================

3.1 Blocks
----------

Block b (0 to 127) is the four words 4b to 4b + 3 of ``u_llr``. LLR n (0 to 647) of a codeword occupies bits 6n to 6n + 5 of the codeword's bit stream, whose word v (0 to 60) holds stream bits 64v to 64v + 63. Word v is placed in word v mod 4 of the codeword's block number v / 4 (integer division), counted along the codeword's block chain. A codeword therefore uses 3,888 bits in 16 blocks, the last of which holds one word (48 bits).

3.2 Free blocks and chains
--------------------------

The table below lists the state that manages the pool.

================  ===========  ===============================================================
State             Size         Content
================  ===========  ===============================================================
Free map          128 bits     1 for a free block
Next table        128 x 7      Next block of the chain for every block
Free finder       8 bits       Lowest free block and a flag that one exists, registered
Pending chain     7 + 8 bits   First block and length of the dropped blocks not yet freed
================  ===========  ===============================================================

A new block is the one named by the free finder, which is recomputed from the free map in every cycle. A block freed at the end of cycle t can therefore be taken in cycle t + 2. The writer never takes blocks in two consecutive cycles. Blocks of a dropped codeword are added to the pending chain in one cycle (its last block is linked to the old first pending block) and are then freed one per cycle by the walker, which reads the next table when the load does not. A link is written into the next table one cycle later, and a read of that entry in between takes the new link (section 11).

4. Writer
=========

4.1 Segments
------------

The writer takes a group in the cycle after grp_valid. The group's 12 N_bpsc LLRs are split at the codeword boundary of the channel into at most two segments, because a group is shorter than a codeword. Each segment is handled by the rules below.

#. If the channel is closed or has completed all N_cw codewords of its frame, the LLRs are discarded (zero padding of the last symbol).
#. If the channel's current codeword is being discarded after a drop, the LLRs are discarded.
#. Otherwise every word of the codeword's stream that the segment touches is written once, with a bit mask that covers exactly the segment's bits, in increasing order, one word per cycle. A word whose block is not yet in the chain first takes a new block. If the free finder shows no free block, the codeword is dropped (section 6) and the rest of the segment is discarded.

The channel's fill count advances by the segment's length in every case. When it reaches 648, the codeword is complete: if it was not discarded it is appended to the completed queue with its first block, channel, rate and pkt_last, where pkt_last is 1 for codeword N_cw - 1 of the frame. The channel then starts its next codeword with an empty chain.

Each segment starts with two cycles of set-up and ends with one of bookkeeping, so a group takes at most 15 cycles, within the 18 cycles between groups. A symbol writes at most 48 words: 40 to 44 at 16-QAM, 24 at QPSK and 16 at BPSK.

4.2 Frames
----------

N_cw is grp_cfg bits 10:3, with 0 counted as 1. A channel opens with frm_start, which resets its codeword index and fill count. A frame closes after its group with grp_last, or at the next frm_start of the channel. A frame that closes before all N_cw codewords were completed or dropped ends as a drop (section 6) with pkt_last = 1, so that the packet ends. After reset every channel is closed, and groups of a closed channel are discarded.

4.3 Cut frames
--------------

Software can clear EN of a channel in the middle of a frame, after which the synchronizer sends nothing more for it. The unit registers cfg_ch_enable, and a bit that falls sets a cut request for its channel. The cut requests are the output cut_pending. The register unit holds the channel's cfg_ch_enable bit low from the clear of EN until an edge of the unit clock has passed with it low and cut_pending has then shown no request for the channel, also when EN is set again while CTRL.ENABLE stops the unit clock. Every clear of EN is therefore seen and served, and groups and frm_start of the channel are ignored until its cut has closed the frame. The writer serves the lowest requested channel in the first cycle in which it is idle (or closing a frame) and neither grp_valid nor frm_start is high, so the cut starts within 18 cycles (one group period) of the falling EN. The cut closes the frame like an early close: the blocks of the assembling codeword go to the pending chain and a drop marker with pkt_last = 1 is queued, so that the output unit ends the packet. The marker is queued even when no codeword of the packet was delivered yet, and it is not queued when the frame has already completed or dropped its last codeword. A cut does not pulse ev_cw_drop and is not counted in CW_DROPPED, because no codeword was lost for lack of memory.

While EN of a channel is low, its groups and its frm_start are ignored, so symbols still in flight in the FFT and the equalizer write nothing. The channel stays closed until the next frm_start after EN is set again. A group that the writer took before EN fell is written in full.

An LTF that has left the synchronizer takes at least 448 cycles through the FFT and the equalizer to reach the unit as frm_start, so EN can be set again before it arrives. The unit therefore keeps a flag per channel that is set when sym_valid signals an LTF of the channel and cleared by its frm_start, or by the channel's next data symbol at sym_valid should the frame start never come. A falling enable while the flag is set, or in the cycle in which the LTF leaves, marks the channel's next frm_start stale. A stale frm_start is not taken, whatever EN is then, and clears the mark. The channel's next LTF at sym_valid also clears it, so that a cut LTF that never arrives cannot cost the next frame. The old frame's LTF therefore never opens a frame after a cut, and the channel stays closed until the LTF of a frame that the synchronizer detected after the clear. A channel has at most one LTF in flight, because its next symbol leaves the synchronizer 160 samples later.

5. Load
=======

5.1 Completed queue
-------------------

The completed queue holds 24 entries of 13 bits: first block, channel, rate, pkt_last and a drop flag. Entries leave in the order in which they were appended. A codeword entry holds all 16 of its blocks, so at most 8 of them can wait, and the merge rule of section 6 keeps at most one drop marker per channel between two of its codewords, so the queue never holds more than 24 entries.

5.2 Load engine
---------------

When the engine is idle and the queue is not empty, it takes the head entry. A drop marker becomes one beat with ld_drop, ld_first and ld_last high, ld_data zero and the marker's ld_chan, ld_rate and ld_pkt_last. A codeword becomes 72 beats. The engine reads stream words 0 to 60 along the chain in the cycles in which the writer is not in its word-write state, as long as fewer than three of its reads are in flight or waiting in its three-word buffer. A word leaves the buffer for a 128-bit register when the register holds at most 64 bits, and a beat is emitted whenever the register holds 54 bits and the output flop is free or being taken. The engine follows the chain through the next table as it reaches the end of a block, and frees each block in the cycle in which it issues the read of the block's last word (the single word of block 15 after word 60).

The loads use every port cycle the writer leaves, at least 10 of every 18 cycles while a 16-QAM symbol is written and all of them otherwise. With the decoder idle a codeword loads in 72 to about 115 cycles. The decoder takes beats only in its idle write-back cycles while it decodes, and the load then takes about 270 cycles at rate 1/2.

6. Drops
========

A codeword is dropped when it needs a block and none is free, or when its frame closes early. Its chain is moved to the pending chain, its remaining LLRs up to the codeword boundary are discarded, and ev_cw_drop pulses with ev_drop_chan (except for a cut, section 4.3). A drop marker is appended to the completed queue with the codeword's channel, rate and pkt_last. If the channel's newest entry in the queue is a marker that the load engine has not taken yet, the new marker is merged into it instead (its pkt_last becomes the OR of both), so that a long stall of the decoder cannot overflow the queue. The equalizer is never held, since the writer always keeps up with the groups.

7. Pool sizing
==============

The pool was checked with a cycle-level queue calculation, ``tests/unit/eqdeint/pool_load.py``, for eight 16-QAM channels at rate 1/2 whose frames of 16 codewords (27 symbols) start in the same symbol period. It uses the FFT schedule (st_done 286 cycles after the symbol, 272 cycles per symbol), the group times of the equalizer and a decoder with three slots, 2,880 cycles per codeword, loads at 8 beats per 30 cycles while it decodes and 0.6 beats per cycle while it is idle, and a drain of 300 cycles. Its results are given in the table below.

=================================================  ===========  =====================
Case                                               Peak blocks  Codewords dropped
=================================================  ===========  =====================
Staggered, symbol ends 1,760 cycles apart          122 of 128   0 of 128
Symbol-aligned                                     128 of 128   9 of 128
Symbol-aligned, pool of 152 blocks (reference)     152          0
=================================================  ===========  =====================

In the staggered case each channel completes a codeword in both symbol 6 and symbol 7, so 16 completions arrive 1,760 cycles apart against 2,880 cycles per decode. The pool keeps them all, because the assembling codewords hold at most 15 blocks each (624 LLRs after symbol 5) and the backlog frees its blocks as it loads.

The remaining limit is the symbol-aligned case. Eight completions in one symbol round need five codewords to wait while all eight channels start their next codewords, which takes 152 blocks (608 words), more than the 512 words of the macro. With the pool, about 7% of the codewords of eight aligned 16-QAM rate 1/2 channels are dropped. Every drop is counted and leaves a marker, so every packet still ends.

8. Reset and corner cases
=========================

While rst_n is low every block is free, the queue and the pending chain are empty, every channel is closed, no cut is requested, ld_valid and ev_cw_drop are low and groups are ignored. A load in progress is abandoned, and no beat of it appears after reset. The memory keeps its contents. The unit accepts a group and frm_start in the first cycle after reset. The behaviour in the remaining cases is given in the table below.

============================================  ==================================================
Case                                          Behaviour
============================================  ==================================================
Group of a closed channel                     Discarded
LLRs after codeword N_cw - 1                  Discarded as padding
grp_last before N_cw codewords                Frame closes early, drop with pkt_last = 1
frm_start of an open, unfinished frame        As grp_last before N_cw codewords, then reopens
EN cleared during an open, unfinished frame   Cut (section 4.3), marker with pkt_last = 1
EN cleared after the frame's last codeword    Channel closed, no marker
Group or frm_start while EN is low            Ignored
frm_start of an LTF in flight at a cut        Ignored, also with EN set again
No free block                                 Drop of the assembling codeword
Drop while the channel's marker still waits   Merged into that marker
ld_ready low for any time                     Beat held, groups still written
============================================  ==================================================

9. Assertions
=============

The RTL asserts that the completed queue never overflows, that a group never arrives while the writer is busy, that no group writes more than 8 words and no symbol more than 48, and that a block is never taken while it is in use.

10. Model and testbench
=======================

``model/deint.py`` (class ``DeintModel``) assembles codewords from the equalizer's per-symbol LLR lists and the frame settings and returns completed codewords with channel, rate, pkt_last and their 648 LLRs, without drops. Its self-test checks frames of one to five codewords, the padding and an early frame end.

``DeintModel.set_enable`` models cfg_ch_enable at symbol boundaries. Its self-test includes a 16-QAM frame of 16 codewords cut after five data symbols.

The unit testbench in ``tests/unit/eqdeint`` (``run.sh``) drives the equalizer and the deinterleaver together from staged symbols and has five runs. The first stages 72 symbols of eleven frames on seven channels, among them frames that end early by st_last and by a new LTF, and two cut frames. Channel 2 runs 16-QAM at rate 1/2 with N_cw = 16, and its EN is cleared at the st_done of data symbol 6, after two codewords and 624 LLRs of the third; the channel is enabled again at the LTF of its next frame. Channel 4 is cut at its first data symbol, before any codeword. The run takes the load stream with a random ld_ready and compares every group, every beat, the access timing and the drop events with the models (a cut marker must come without a drop event). The second runs eight 16-QAM channels side by side with ld_ready held low for the first 12,000 to 22,000 cycles, chosen by the seed, so that the pool runs out. ``check_stall.py`` then checks that every codeword that arrives is intact and in order, that each missing codeword gave one drop event, that markers stand where codewords are missing and that every channel's last packet ends. The third run stops four 16-QAM channels with rst_n for 12 cycles while the equalizer is in the third data symbol of channel 6, with codewords in the pool and a codeword load under way (ld_ready 10%). It checks that every block is free, the queue is empty and ld_valid, grp_valid and frm_start are low during reset, stages the next symbol from the first cycle after reset and compares the groups and beats of the new traffic with fresh models. The fourth run takes the symbols of the second with ld_ready high in 6% of cycles from the start, under twelve fixed patterns, and checks each like the second. It starves the load long enough that blocks which a lost codeword left as a channel's tail are freed and reused inside other chains, which reaches link entries that the other runs leave alone. The fifth run ends the first frame of every channel between its first and last codeword, by a cut or by the next LTF, with the rates alternating between channels, and checks that each close queues its marker with the frame's own rate, which only the channel's held frame total tells. Every run ends with every block back in the pool and the completed queue empty.

The LTF flight has a bench of its own (``tests/unit/flight``), which drives the unit alone. It clears EN 0 to 3 and 300 cycles after an LTF leaves the synchronizer, holds it low across the frame start, brings the frame start in the cycle in which EN returns, loses a stale frame start before the channel's next frame, and resets the unit with a stale mark. The old LTF must never open its frame, and the next frame must always open.

11. Clock gating
================

The deinterleaver has 202 bank gates under the unit gate ``u_cg_deint``, which hold 2,478 flops. Each gate is a ``clock_gate`` instance with scan_en as its test enable, and its bank loads at every edge at which the gate opens. The banks are given in the table below, where a bank loads at the end of the cycle named. The writer states SETUP and PLAN are the two set-up cycles of a segment, ALIGN and WRITE its word cycles, SEGEND its bookkeeping cycle and CLOSE the cycle that closes a frame (section 4.1).

=================================================  =======  =================================  ====================================  ============  ==========
Bank (registers)                                   Bits     Gate                               Enable                                Cycle         Reset
=================================================  =======  =================================  ====================================  ============  ==========
Next-table entry b (``g_link[b].held``)            128 x 7  ``g_link[b].u_cg_link``            ``link_write`` AND ``link_block`` =   Cycle after   None
                                                                                               b                                     the link
Queue entry e (``g_entry[e].held``)                24 x 12  ``u_queue.g_entry[e].u_cg_entry``  ``pushed`` AND ``write_ptr`` = e AND  Cycle after   None
                                                                                               (NOT ``full`` OR ``pop``)             the push
Group (``group_bits``, ``previous``, ``shifted``)  387      ``u_cg_group``                     ``grp_valid`` at intake, or ALIGN,    grp_valid,    rst_n
                                                                                               or WRITE AND NOT ``drop_now`` AND     align, write
                                                                                               NOT ``at_last``
Group settings (``cfg``, ``close_after``)          12       ``u_cg_offer``                     ``intake`` AND ``grp_valid``          grp_valid     rst_n
Write word (``mem_wdata``, ``mem_mask``)           128      ``u_cg_write``                     ``write_word``                        Word write    None
Read word (``read_word``)                          64       ``u_cg_read_word``                 ``read_pending[1]``                   Read + 2      None
Segment set-up (``seg_*``)                         21       ``u_cg_setup``                     ``wstate`` = SETUP                    First set-up  rst_n
Segment plan (``first_word`` to ``aligned_at``)    34       ``u_cg_plan``                      ``wstate`` = PLAN                     Second        rst_n
                                                                                                                                     set-up
Channel frame (``total_held``, ``rate_held``)      8 x 9    ``g_chan[c].u_cg_total``           ``chan`` = c AND SETUP                First set-up  rst_n
Channel fill (``fill_held``)                       8 x 10   ``g_chan[c].u_cg_fill``            ``chan`` = c AND ((SEGEND AND         Bookkeeping,  rst_n,
                                                                                               ``seg_counts``) OR CLOSE)             close         clear
Channel index (``index_held``)                     8 x 8    ``g_chan[c].u_cg_index``           ``chan`` = c AND ((SEGEND AND         Bookkeeping,  rst_n,
                                                                                               ``seg_counts`` AND ``seg_fills``) OR  close         clear
                                                                                               CLOSE)
Chain tail (``tail_held``)                         8 x 7    ``g_chan[c].u_cg_tail``            ``chan`` = c AND ``allocate``         Word write    rst_n
Chain head (``head_held``)                         8 x 7    ``g_chan[c].u_cg_head``            ``chan`` = c AND ``allocate`` AND     Word write    rst_n
                                                                                               empty chain
Load bit register (``u_load.bits``)                128      ``u_load.u_cg_bits``               ``loading`` OR ``entry_take``         Load, entry   rst_n,
                                                                                                                                     taken         clear
Load word FIFO slot i (``g_slot[i].held``)         3 x 64   ``u_load.u_cg_fifo_first``,        Slots 0, 1: ``take`` OR               Read + 3,     None
                                                            ``_second``, ``_third``            (``read_valid`` AND ``fifo_count`` =  take
                                                                                               i). Slot 2: ``read_valid`` AND
                                                                                               ``fifo_count[1]``
=================================================  =======  =================================  ====================================  ============  ==========

A next-table write reaches the table one cycle after the allocation or splice that makes it. The link is first registered in ``link_write``, ``link_block`` and ``link_next`` (15 flops), so that each entry's gate sees a registered enable. A read of the same entry in the cycle in which the link is registered takes ``link_next`` through a bypass on ``chain_next``, so the pending chain of section 3.2 and the load engine see the new link at once. The writer's flags ``block_due`` and ``at_last``, which tell whether the next word write needs a new block and whether it is the segment's last, are registered one cycle ahead. Assertions compare them with the expressions that they replace.

Some banks load values that are never read, which costs power only. The group register and the group settings load with every group offered at intake, taken or not, since they are not read before the next group is taken. A queue entry is also written by a push that merges into a waiting marker, into a slot that is free. The load bit register is cleared at every entry taken, markers included, and the third word FIFO slot is overwritten while it is free.

The banks below stay on the unit clock.

* The free map, each bit of which is set or cleared from three sources (allocation, load and walker), and the free finder.
* The load stream outputs (``ld_*``), whose enable needs ld_ready from the decoder, a long path.
* The queue's registered append (``pushed``, ``incoming``) and each entry's ``pkt_last`` flag, which a merge also sets.
* The pending chain, ``block_due``, ``at_last``, the link register, the registered enables, cut requests and LTF flight and stale flags, the writer and load state, and ``ev_cw_drop`` with ``ev_drop_chan``.
