.. ============================================================================
.. decoder.rst : LDPC decoder unit u_dec
.. ============================================================================

============
LDPC decoder
============

1. Design
=========

The decoder ``u_dec`` (module ``jiuhua_dec``) decodes the 648-bit quasi-cyclic LDPC code of IEEE Std 802.11-2020, Annex F, at rates 1/2 and 3/4 with subblock size Z = 27, by layered offset min-sum. It takes codewords of 6-bit LLRs from the deinterleaver on the load stream and returns their information bits to the output unit on the drain stream, in the order in which they were loaded.

One block row of the base matrix is one layer. A layer reads the posteriors of its circulant columns nine at a time, one third of a circulant per cycle, and writes them back in the same order once the check-node units have seen the whole layer. Three codeword slots rotate between loading, decoding and draining, so that one codeword is decoded while the next is loaded and the previous one drains.

The unit runs on the decoder's gated clock, clk, and is reset by rst_n. It contains four SRAM macros, a delay line of 47 words and a registered tap for the Q values, 27 check-node units with two rotators between them and the memories, the read and write-back sequencers, the final-syndrome unit and the load and drain control. The generated ROM ``jiuhua_dec_schedule`` holds the read order.

2. Ports
========

The ports of ``jiuhua_dec`` are given in the table below. All of them belong to clk.

=====================  ===  =====  ========================================================================
Port                   Dir  Width  Description
=====================  ===  =====  ========================================================================
clk                    in   1      Decoder clock
rst_n                  in   1      Reset, active low, asynchronous assertion, already synchronized
scan_en                in   1      Scan enable, test enable of the bank clock gates (section 10)
cfg_max_iter           in   4      Iteration limit 1 to 8. 0 and values above 8 mean 8
cfg_offset             in   2      Min-sum offset 0 to 3
cfg_early_stop         in   1      Stop a codeword after a satisfied iteration
ld_valid               in   1      Load beat valid
ld_ready               out  1      Load beat accepted when ld_valid and ld_ready are both high
ld_data                in   54     Nine LLRs. Bits 6i+5:6i hold the LLR of codeword bit 9b+i of beat b
ld_first               in   1      First beat of a codeword (beat 0)
ld_last                in   1      Last beat of a codeword (beat 71)
ld_chan                in   3      Channel of the codeword
ld_rate                in   1      Code rate, 0 for 1/2 and 1 for 3/4
ld_pkt_last            in   1      Last codeword of its packet
ld_drop                in   1      Dropped-codeword marker, a single beat with ld_first and ld_last high
dr_valid               out  1      Drain beat valid
dr_ready               in   1      Drain beat taken when dr_valid and dr_ready are both high
dr_bits                out  9      Information bits. Bit i is information bit 9b+i of beat b
dr_first               out  1      First beat of a codeword
dr_last                out  1      Last beat of a codeword
dr_chan                out  3      Channel of the codeword
dr_pkt_last            out  1      Last codeword of its packet
dr_drop                out  1      Marker beat of a dropped codeword
ev_cw_done             out  1      One-cycle pulse when the status of a decoded codeword is final
ev_cw_limit            out  1      With ev_cw_done, the codeword ended without a satisfied iteration
ev_cw_fail             out  1      With ev_cw_done, ev_cw_limit and a nonzero final syndrome
cw_iters               out  4      With ev_cw_done, iterations run (1 to 8)
cw_chan                out  3      With ev_cw_done, channel of the codeword
dec_busy               out  1      A codeword is being loaded, is held, decoded or drained
dec_cycles_max         out  16     Longest back-to-back interval between first reads (section 7.5)
dec_cycles_clear       in   1      One-cycle pulse that clears dec_cycles_max
=====================  ===  =====  ========================================================================

LLRs are two's complement and saturated to plus or minus 31 by the deinterleaver. A positive LLR means that bit 0 is the more likely value. ld_chan, ld_rate and ld_pkt_last are constant over the beats of a codeword. cw_iters, cw_chan, ev_cw_limit and ev_cw_fail hold their values until the next ev_cw_done.

3. Code and memories
====================

3.1 Code
--------

The parity-check matrix is the expansion of the base matrix of the chosen rate. A base entry s at block row l and block column j places, for every r from 0 to 26, a 1 at check row 27l + r and codeword bit 27j + (r + s) mod 27. The code parameters are given in the table below.

=====  ======  ===========  ==========  ==========  ===================  ==========
Rate   Layers  Circulants   Row weight  Info bits   Information beats    Check words
=====  ======  ===========  ==========  ==========  ===================  ==========
1/2    12      88           7 or 8      324         36                   264
3/4    6       88           14 or 15    486         54                   264
=====  ======  ===========  ==========  ==========  ===================  ==========

The encoder of the transmitter is systematic. The information bits are codeword bits 0 to k - 1 and the parity bits follow them. The model ``model/ldpc.py`` holds both base matrices, typed in from the standard, and checks them against these counts and against its encoder.

3.2 Posterior memory
--------------------

u_post0 and u_post1 (sram_2p_256x32) are used side by side as one 64-bit word. Word w of slot s is at address 72s + w, for slots 0 to 2 and words 0 to 71. It holds the posteriors of codeword bits 9w to 9w + 8, bits 7i+6:7i holding bit 9w + i as a 7-bit two's complement value. u_post0 holds bits 31:0 and u_post1 bits 63:32, and bit 63 is written as 0. Word w is the third w mod 3 of block column w / 3. Port A of each macro only reads and port B only writes.

3.3 Check-message memory
------------------------

u_chk0 and u_chk1 (sram_2p_512x32) hold the check-to-variable messages of the codeword in decoding, one word per third of a circulant. The word of read n of an iteration (n = 3c + t for circulant c of the read order and third t) is at address n, so 264 words are used at both rates. Bits 6i+5:6i hold the message to codeword bit 27j + 9t + i as a 6-bit two's complement value, where j is the block column of circulant c. u_chk0 holds bits 31:0 and u_chk1 bits 53:32. Port A only reads and port B only writes. The memory is never cleared. A codeword's first iteration uses zero in place of every message read.

4. Arithmetic
=============

4.1 Formats
-----------

All values are two's complement integers in units of the input LLR. Their ranges are given in the table below.

==================  =====  ================  ===================================================
Value               Bits   Range             Saturation
==================  =====  ================  ===================================================
Input LLR           6      -31 to 31         By the deinterleaver
Posterior P         7      -63 to 63         At write-back, to plus or minus SAT
Q value             7      -63 to 63         Q = P - R_old, limited to plus or minus 63
Magnitude of Q      6      0 to 63           None
Check message R     6      -16 to 16         Magnitude limited to 16
Offset              2      0 to 3            None
SAT                 6      63 in A0          From the tie constant u_sat_level
==================  =====  ================  ===================================================

Messages are limited to 16 so that a posterior written at SAT keeps that level. In each later layer its Q value is SAT minus that layer's old message, at least SAT - 16, and the new message restores the loss only if the row's other edges, as strong, still give the full 16 after the offset. The level is therefore held when SAT - 2 x 16 - offset >= 0, which is true for every offset at both levels (a margin of 13 at SAT = 48 and offset 3). This holds for messages that agree with the posterior. Where a row opposes it, Q = SAT + 16 is itself limited to 63, so a posterior at 63 (A0) falls to 47 and one at 48 (B1) to 47, and it stays there while the row opposes. A larger limit breaks this at B1's level. With 23, a clean word at offset 3 loses magnitude at every visit until its signs turn, and the decoder ends at the limit on a wrong word. Of the 5,560 model words of the probe ``tests/probes/b1_saturation.py`` (both rates, all offsets, early stop on and off), A0 with a limit of 16 decodes 122 that a limit of 23 lost and loses one that it decoded, and B1 loses 143 of the 3,840 sweep words against A0's 94. A limit of 14 or 12 loses 13 or 34 of A0's words at strong LLRs, and one of 18 leaves B1 at 232.

4.2 Layer update
----------------

Loading writes P = LLR, sign-extended to 7 bits. For each edge of layer l, between check row 27l + r and bit v, the decoder reads P(v) and the old message R_old, which is zero in the codeword's first iteration, and forms:

* Q = P(v) - R_old, limited to the range -63 to 63.
* The hard decision as read, h = 1 when P(v) < 0.

Each check row of the layer keeps, over its edges, the smallest magnitude m1, the second smallest m2, the position of the edge that gave m1, the exclusive OR of the signs of its Q values (a sign is 1 when Q < 0) and the exclusive OR of its hard decisions as read. A new magnitude replaces m1 only when it is strictly smaller, so equal magnitudes leave m1 equal to m2.

Once every edge of the layer has been seen, the new message of each edge is:

* magnitude M = min(max(m - offset, 0), 16), where m is m2 for the edge that gave m1 and m1 for every other edge,
* sign equal to the row's sign parity exclusive-ORed with the edge's own Q sign, so R_new = -M when that bit is 1 and M otherwise.

The posterior written back is T = Q + R_new when -63 <= T <= 63, +SAT when T > 63 and -SAT when T < -63. R_new is written to the check-message memory. A hard decision changes at write-back when (T < 0 after saturation) differs from h. The layer's checks hold as read when every row's hard-decision parity is 0.

The decoder uses exactly this arithmetic, in every lane and every layer. The order of the edges within a layer does not change any result.

5. Schedule and timing
======================

5.1 Read order
--------------

Layers are decoded in the order of the base matrix, 0 to 11 at rate 1/2 and 0 to 5 at rate 3/4. Within a layer the circulants are read in the order given by ``model/schedule.py``. Each layer's columns are sorted by their membership in the following layers, the next layer first and wrapping into the next iteration, so that a layer reads first the columns it shares with the next layer, in the next layer's order. The three thirds of a circulant are read in consecutive cycles, third 0 first. The script writes ``rtl/jiuhua_dec_schedule.sv``, a ROM of 88 entries per rate giving, for each circulant, the first posterior word of its block column (three times the column), its shift, the row weight of its layer and a last-in-layer flag.

5.2 Pipeline
------------

A read is issued in the cycle in which its address register drives the macros. A write is issued in the cycle in which the write register drives them. The stages of one word are given in the table below, with r the cycle of its read and c the cycle of the last read of its layer. Word k of a layer is the k-th read of that layer (k = 0 to 3d - 1).

=================  ==========================================================================
Cycle              Stage
=================  ==========================================================================
r                  Posterior and message addresses at the macros
r + 1              Macro access
r + 2              Capture flops, write-data bypass, P - R_old and hard decision
r + 3              Saturation of Q, forward rotation to check-row order, Q enters the delay line
r + 4              Check-node update
c + 5              Check-node results of the layer loaded into the output set
c + 5 + k          Message magnitude (offset applied) and sign selected for each check row
c + 6 + k          Backward rotation to bit order
c + 7 + k          Posterior and message update, saturation, hard-decision compare
c + 8 + k          Write of word k issued
=================  ==========================================================================

The first write-back of a layer is therefore issued 8 cycles after its last read. The Q value and the nine hard decisions as read of word k wait in a ring of 47 words of 72 bits with a registered tap (section 10), which delivers them 3d + 3 cycles after stage r + 3 for row weight d (24, 27, 45 or 48 cycles).

The read and write-back sequencers and the final-syndrome unit each hold the ROM entry of their current circulant in flops and look up the next one from a registered index, so that no ROM lies in a read-issue path. A codeword starts one cycle after it becomes the next candidate at the earliest.

5.3 Hazards and bypass
----------------------

The next layer's first read is issued 8 cycles after the previous layer's last read, in the same cycle as that layer's first write-back. Because of the read order, every word that the next layer reads is then either already written or written in the cycle of its read. In the second case the read data is replaced by the write data through the bypass, because the macros do not resolve a read and a write of one address in the same cycle, and the read data of that access is never used. The schedule script checks this for both rates and for codewords of mixed rates back to back, and an assertion in the RTL checks that no posterior word is read while its write-back is pending, other than through the bypass.

Layers follow one another without any other wait, except where the next layer has a lower row weight than the previous one by more than two, which only happens between codewords. The next first read is then issued max(8, 3 (d_prev - d_next) + 1) cycles after the last read, so that two write-backs never share the write port. After a rate 3/4 codeword (last layer d = 15) a rate 1/2 codeword (first layer d = 7) therefore waits 17 extra cycles. An assertion checks that at most one write-back is in progress.

5.4 Cycle budget
----------------

A layer of row weight d costs 3d reads and 7 idle read cycles, 3d + 7 in all. The budget for codewords decoded back to back is given in the table below.

=====  =======================  ===============  ======================  ==================
Rate   Layer costs (cycles)     Iteration        Eight iterations        Idle read cycles
=====  =======================  ===============  ======================  ==================
1/2    28 or 31                 348              2,784                   672
3/4    49 or 52                 306              2,448                   336
=====  =======================  ===============  ======================  ==================

The interval between the first reads of two codewords is the sum of the first codeword's layer costs, plus 17 for a rate 3/4 codeword followed by a rate 1/2 one. It meets the specification's limit of 2,900 cycles at both rates. With early stop enabled, every wait of section 6.2 adds 3 d of the last layer, so a rate 1/2 codeword that waited after each of its first seven iterations would take 2,931 cycles, above that limit. The most waits found in the model are one at rate 1/2 (2,805 cycles) and two at rate 3/4 (2,538 cycles) at A0's level, and one at each rate at B1's (2,805 and 2,493 cycles), as section 9 describes. The idle read cycles are free for the drain and the final syndrome of the previous codeword. The write port is free in the same number of cycles, which loading uses.

6. Convergence and status
=========================

6.1 Satisfied iteration
-----------------------

An iteration is satisfied when every one of its layers held as read and no hard decision changed at any of its write-backs. A satisfied iteration leaves a word of zero syndrome. The second condition catches the case in which every check holds as read but a later layer's update flips bits that earlier layers had checked, which the first condition alone would deliver as a good word.

6.2 Early stop and iteration limit
----------------------------------

cfg_max_iter, cfg_offset and cfg_early_stop are sampled at the first read of each codeword and apply to all of it. A codeword runs iterations until one of the following holds:

* early stop is enabled and the iteration just run was satisfied,
* the iteration limit has been run.

cw_iters gives the number of iterations run. ev_cw_limit is set when the last iteration run was not satisfied. With early stop disabled a codeword always runs the limit, and ev_cw_limit then reports its last iteration.

Whether an iteration is satisfied is known only once its last write-back is issued, 3d + 7 cycles after its last read. When early stop is enabled, the limit is not yet reached and every layer so far has held as read with no change, the decoder does not start the next iteration 8 cycles after the last read. It waits until the iteration's last write-back has been issued. An iteration that was not satisfied is then followed by the next one, whose first read is issued 3d + 8 cycles after the last read. After a satisfied iteration the next codeword can start one cycle later. In every other case the next iteration starts 8 cycles after the last read, since the iteration cannot be satisfied or early stop is disabled.

6.3 Final syndrome
------------------

A codeword with ev_cw_limit set gets the syndrome of its final hard decisions before it drains. The final-syndrome unit reads the codeword's 72 posterior words in read order, three per circulant (264 reads), gathers the 27 hard decisions of the circulant, rotates them to check-row order by its shift with one 27-bit rotator and accumulates the parity of each row of the layer. ev_cw_fail is set when any layer ends with a nonzero row parity. The reads use the read port's free cycles.

7. Load, drain and order
========================

7.1 Load stream
---------------

A codeword is 72 beats, ld_first on beat 0 and ld_last on beat 71. Beat b is written to word b of the codeword's slot in the cycle after it is accepted. Slots are taken in turn (0, 1, 2, 0 and so on). The decoder keeps an order queue of four entries, one for each codeword or dropped marker that has been accepted and not yet drained.

ld_ready is high when no write-back is issued in the next cycle and either a codeword is being loaded or, at a codeword boundary, a slot and a queue entry are free. A dropped marker is accepted under the same condition as a first beat, but takes no slot. ld_ready is low while rst_n is asserted and in the first cycle after its release. ld_ready does not depend on any load input in the same cycle.

A codeword is loaded once its last beat has been written. Loaded codewords are decoded in load order, one at a time, and a codeword starts at the first cycle allowed by section 5.3 once the previous codeword has issued its last read and the next one is loaded.

7.2 Drain stream
----------------

Queue entries drain in load order. The drain of a codeword starts after its last write-back. If its status needs the final syndrome, that is computed first. ev_cw_done is then pulsed with the codeword's status, and the drain reads its information words 0 to 35 (rate 1/2) or 0 to 53 (rate 3/4) in the read port's free cycles. Each read becomes one beat, with dr_bits[i] the sign bit of posterior i of the word. The beats pass through a four-beat buffer, so dr_ready may be low for any time without loss. dr_first marks beat 0 and dr_last the last beat, and dr_chan and dr_pkt_last are those of the load. The slot is freed when its last drain read has been issued.

7.3 Dropped codewords
---------------------

A dropped marker (ld_drop with ld_first and ld_last high) carries no data. It takes a queue entry and no slot, is skipped by the decoder and leaves as a single beat with dr_drop, dr_first and dr_last high, dr_bits zero and the marker's dr_chan and dr_pkt_last, when it reaches the head of the queue. It raises no ev_cw_done.

7.4 Status events
-----------------

ev_cw_done is pulsed once for each decoded codeword, in drain order, when its status is final and before its first drain beat. Its fields are given in the table below.

=============  =====================================================================
Field          Meaning
=============  =====================================================================
cw_iters       Iterations run, 1 to 8
cw_chan        Channel of the codeword
ev_cw_limit    The last iteration run was not satisfied
ev_cw_fail     ev_cw_limit and the final syndrome is nonzero
=============  =====================================================================

7.5 Throughput counter
----------------------

A 16-bit counter runs from the first read of each codeword. At the first read of each iteration the decoder notes whether the next codeword is already loaded. When the next codeword issues its first read, the counter value is the interval between the two first reads. dec_cycles_max takes that interval when it is larger and the note made at the first codeword's last iteration was set. The counter and dec_cycles_max saturate at 65,535. dec_cycles_clear sets dec_cycles_max to zero. An interval recorded in the cycle of the clear is kept. With early stop disabled, the interval is 2,784 at rate 1/2 and 2,448 at rate 3/4 (2,465 when a rate 1/2 codeword follows).

7.6 Busy and reset
------------------

dec_busy is high while a codeword is being loaded, while the queue holds an entry and while the drain buffer holds a beat. rst_n empties the queue, the slots and the drain buffer, stops the sequencers and clears dec_cycles_max and the status outputs. It does not clear the memories or the words of the delay line.

8. Revision B1 hook
===================

SAT, the value written by a saturating write-back in all nine lanes, comes from one 6-bit constant driven by kept tie cells, the instance ``u_sat_level`` of ``tie_const`` inside ``u_dec``. A0 ties it to 63. B1 rewires the ties to 48, so that a saturating posterior is written as plus or minus 48, three quarters of full scale. The saturation test itself stays at plus or minus 63, and the write-back logic takes any value of SAT from 1 to 63. A saturated posterior keeps its level for SAT of 35 or more (section 4.1). ev_cw_limit and ev_cw_fail are the signals from which the B1 sticky status bit is set. The model takes SAT as a parameter (``sat_level``).

9. Verification
===============

``model/decoder.py`` is the bit-accurate model of sections 4 and 6. For a codeword's LLRs and settings it returns the posteriors, the information bits, the iterations run, the satisfied flag, ev_cw_limit, ev_cw_fail and, for each iteration, whether every layer held as read and which layers changed a hard decision. Its self-test decodes noisy words of both rates at Eb/N0 of 1.5 to 3.0 dB (rate 1/2) and 2.5 to 4.0 dB (rate 3/4), checks noiseless words, early stop, the limit, the B1 level, and finds a word in which an iteration holds as read but flips a bit at write-back. At each rate and level it also decodes the word of ``model/late_waits_a0.txt`` or ``model/late_waits_b1.txt`` with the most iterations of this kind whose flips all lie in the last layer, which the decoder sees only after the wait of section 6.2. ``model/schedule.py`` checks the read order against the hazard rule of section 5.3, prints the cycle budget and gives the first-read interval after a codeword decoded with early stop enabled.

The probe ``tests/probes/late_waits.py`` wrote these words. For each level it decoded 100,000 random words a rate through the model's channel at Eb/N0 of 2 to 6 dB and 3 to 8 LLR steps per nat, with offset 1, early stop on and MAX_ITER 8, and then changed one to four LLRs at a time of the best words with a wait, 1,500 times from each of four seeds, keeping every change that lost no wait. At A0's level one word of rate 1/2 and three of rate 3/4 had a wait, and the changes raised the best rate 3/4 word to two waits (after iterations 5 and 7) and none of rate 1/2 beyond one. At B1's level 32 and 106 words had one wait and none reached two. A wait in two consecutive iterations needs the bits flipped in the last layer to form a nonzero codeword, because every layer of both iterations holds as read. The search did not try to construct such words, and a second climb of 6,000 changes a seed from the chosen A0 words found no further wait.

The unit testbench in ``tests/unit/dec`` loads codewords from the model's vectors and compares every drained bit, every event and its fields with the model. It covers both rates, mixed rates back to back, dropped markers, early stop on and off, iteration limits 0, 1 and 8, all four offsets, words that fail, back-pressure on the drain, the flip case above and a reset in mid-traffic followed by new traffic. At each offset, with early stop on and off, it decodes two clean words (right signs, magnitudes 4 to 31) and two noisy words (rate 1/2 at 5 dB, rate 3/4 at 6 dB, four steps per nat), which the generator requires the model to decode correctly at the level it is given. It checks the back-to-back first-read intervals of section 7.5 with early stop disabled. With early stop enabled it checks them after the late-wait words of both rates (2,805 cycles with one wait at rate 1/2 and 2,538 with two at rate 3/4), after the flip case above, which is seen in time and adds nothing (2,784), and after a codeword that stops at its fifth iteration (1,762), each against the schedule model. The late-wait words take 2,784 and 2,448 cycles with early stop disabled. Given the level 48, the bench takes B1's words, which take 2,805 and 2,493 cycles with early stop enabled. A vector file whose first interval is lowered to 2,784 fails. The bench also checks, in a four-state simulator, that no control output is unknown out of reset. ``tests/unit/dec/run.sh`` builds and runs it. Given another RTL folder and the model level 48, it checks a B1 copy of the RTL.

10. Clock gating
================

The decoder has 69 bank gates under the unit gate ``u_cg_dec``, which hold 5,549 flops. Each gate is a ``clock_gate`` instance with scan_en as its test enable, and its bank loads at every edge at which the gate opens, with no hold multiplexer. The banks are given in the table below, where a bank loads at the end of the cycle named in the notation of section 5.2, with k the word of the layer.

=============================================  =======  =======================================  ====================================  ============  ==========
Bank (registers)                               Bits     Gate                                     Enable                                Cycle         Reset
=============================================  =======  =======================================  ====================================  ============  ==========
Delay word k (``g_entry[k].word``)             47 x 72  ``u_delay.g_entry[k].u_cg_delay_entry``  ``write_select[k]``                   One word per  None
                                                                                                                                       cycle
Delay tap (``data_out``)                       72       ``u_delay.u_cg_delay_tap``               ``wb2_valid``                         c + 6 + k     None
Running minimum (``min1`` to ``parity``)       486      ``u_cnu.u_cg_minimum``                   ``dec_valid_e``                       r + 4         None
Output set (``message*``, ``layer_ok``)        460      ``u_cnu.u_cg_message``                   ``dec_valid_e`` AND ``dec_last_e``    c + 4         None
Bypass data (``bypass_data_b``)                63       ``u_cg_bypass_b``                        ``post_ren`` AND ``post_wen``         r             None
Stage B (``*_b`` fields)                       28       ``u_cg_stage_b``                         ``dec_valid_a`` OR                    r             None
                                                                                                 ``syndrome_valid_a`` OR
                                                                                                 ``drain_valid_a``
Stage C (``post_capture``, ``*_c`` fields)     91       ``u_cg_stage_c``                         ``dec_valid_b`` OR                    r + 1         None
                                                                                                 ``syndrome_valid_b`` OR
                                                                                                 ``drain_valid_b``
Message capture (``chk_capture``)              54       ``u_cg_chk_capture``                     ``dec_valid_b`` AND NOT               r + 1         None
                                                                                                 ``dec_first_iteration_b``
Bypass data (``bypass_data_c``)                63       ``u_cg_bypass_c``                        ``bypass_b``                          r + 1         None
Stage D (``difference_d``, ``*_d`` fields)     92       ``u_cg_stage_d``                         ``dec_valid_c``                       r + 2         None
Stage E (``rows_e``, ``*_e`` fields)           249      ``u_cg_stage_e``                         ``dec_valid_d``                       r + 3         None
Write-back 1 layer (``wb1_base`` etc.)         24       ``u_cg_wb1_layer``                       ``wb_start``                          c + 4         None
Write-back 1 step (``wb1_circulant`` etc.)     30       ``u_cg_wb1_step``                        ``wb_start`` OR (``wb1_active`` AND   c + 4, then   None
                                                                                                 ``wb1_third`` = 2)                    every third
Write-back 2 (``wb2_rows``, ``wb2_*``)         199      ``u_cg_wb2``                             ``wb1_active``                        c + 5 + k     None
Write-back 3 (``wb3_messages``, ``wb3_*``)     82       ``u_cg_wb3``                             ``wb2_valid``                         c + 6 + k     None
Message write (``chk_waddr``, ``chk_wdata``)   63       ``u_cg_chk_write``                       ``wb3_valid``                         c + 7 + k     None
Drain buffer entry k (``g_fifo[k].data``)      4 x 16   ``g_fifo[k].u_cg_fifo_entry``            ``drain_valid_c`` AND ``fifo_write``  r + 2         rst_n
                                                                                                 = k
Syndrome thirds (``gathered_low``, ``_high``)  2 x 9    ``u_syndrome.u_cg_gathered_low``,        ``in_valid`` AND NOT ``clear`` AND    r + 2         rst_n
                                                        ``_high``                                third 0 (1)
Syndrome parity (``parity``)                   27       ``u_syndrome.u_cg_parity``               ``clear`` OR (``in_valid`` AND third  r + 2, or     rst_n,
                                                                                                 2)                                    the first     clear
                                                                                                                                       idle cycle
=============================================  =======  =======================================  ====================================  ============  ==========

The Q delay line is kept in place as a ring of 47 words of 72 bits. A one-hot write pointer of 47 flops, reset to word 0, advances by one word in every cycle and opens the gate of exactly one word, which takes the stage D word whether it is valid or not, so that the delay does not depend on the traffic. The tap reads the word written 3d + 2 edges before, which lies 23, 26, 44 or 47 words behind the pointer for d = 7, 8, 14 and 15. It is formed as an AND-OR of every word with the pointer rotated by that fixed offset, and for d = 15 it is the word at the pointer, whose flops are overwritten at the same edge and still hold the old word there. The registered tap ``data_out`` adds the last cycle, so the delay of section 5.2 is unchanged. The ring words have no reset and only rst_n restores the pointer, which is not self-correcting, so a functional reset must follow scan shift before operation.

The final-syndrome clear (``syndrome_clear``) is high only in the first idle cycle of the drain sequencer. No syndrome word arrives while the sequencer is idle, so a longer clear would only keep the parity bank clocked.

The banks below stay on the unit clock, with a hold multiplexer or a load in every cycle.

* The posterior write register (``post_waddr``, ``post_wdata``), whose enable would come from ld_valid or is high in most cycles.
* The read addresses and stage A fields (``post_raddr``, ``chk_raddr``, ``*_a``), whose enable would be the issue decision itself.
* The ROM look-ahead flops (``ahead_*``, ``wb_ahead_*``, ``syndrome_ahead_*``), which load in every cycle, and the ``entry_*``, ``context_*`` and ``syndrome_*`` circulant sets, whose enables lie deep in the issue logic or are high in most cycles.
* The delay line's write pointer, the control state, the valid bits, the order queue, the counters and ``dec_cycles_max``.
* ev_cw_done and the status flops written with it (ev_cw_limit, ev_cw_fail, cw_iters, cw_chan), because a one-cycle pulse flop behind a gate that opens only to set it would stay set (specification, section 9.2).
