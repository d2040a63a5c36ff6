.. ============================================================================
.. fft.rst : FFT unit u_fft (jiuhua_fft)
.. ============================================================================

FFT unit
========

1 Design
--------

The FFT unit ``u_fft`` (module ``jiuhua_fft``) transforms every 128-sample symbol that the synchronizer has collected into 128 frequency bins and writes 106 of them, which include the 104 active tones, into the staging area of the equalizer. It is a 128-point radix-2 decimation-in-frequency FFT computed in place in three passes of two, two and three stages. Passes 1 and 2 share one radix-4 butterfly and two complex multipliers. Pass 3 runs two serial eight-point lanes that use the same multipliers for their 45-degree twiddles.

The unit holds the three SRAMs listed in the table below. Each is reached only through its wrapper.

==========  ===============  ==================================================
Instance    Wrapper          Contents
==========  ===============  ==================================================
``u_in0``   sram_2p_512x32   Samples 0 to 63 of every channel, word {chan, n}
``u_in1``   sram_2p_512x32   Samples 64 to 127 of every channel, word {chan, n - 64}
``u_work``  sram_2p_256x32   Two frames of 128 words, word {frame, index}
==========  ===============  ==================================================

Port B of each input buffer belongs to the synchronizer, which may write in every cycle. Only port A is read, so a sample that arrives during a pass is always stored. The working memory holds two frames, so passes 1 and 2 of one symbol can run while the previous symbol waits in the other frame for the staging area.

2 Ports
-------

The ports are fixed by the top level and are listed in the table below. All are synchronous to ``clk``, which is the unit's gated clock.

===============  ====  =====  ==========================================================
Port             Dir   Width  Function
===============  ====  =====  ==========================================================
clk              in    1      Unit clock (gated in the top level)
scan_en          in    1      Scan enable, test enable of the bank clock gates
rst_n            in    1      Asynchronous reset, active low, released synchronously
ib_we            in    1      Sample write to an input buffer
ib_bank          in    1      0 selects ``u_in0``, 1 selects ``u_in1``
ib_addr          in    9      Word address {chan, n mod 64}
ib_data          in    32     Sample {Q[15:0], I[15:0]}
sym_valid        in    1      Sample 127 of a channel is written in this cycle (pulse)
sym_chan         in    3      Channel of the symbol
sym_kind         in    1      Symbol kind (0 LTF, 1 data)
sym_last         in    1      Last symbol of the frame
sym_cfg          in    11     Frame settings of the channel
st_we            out   1      Staging write
st_addr          out   6      Staging word, 0 to 52
st_data          out   64     Two bins, bin 2m in [31:0], bin 2m + 1 in [63:32]
st_done          out   1      Symbol complete in the staging area (one-cycle pulse)
st_chan          out   3      Copy of sym_chan, valid with st_done
st_kind          out   1      Copy of sym_kind, valid with st_done
st_last          out   1      Copy of sym_last, valid with st_done
st_cfg           out   11     Copy of sym_cfg, valid with st_done
st_free          in    1      Staging area may be written
ev_fft_late      out   1      Late pass 1 or lost symbol (one-cycle pulse)
===============  ====  =====  ==========================================================

The ``ib_*`` inputs drive port B of the input buffers in the same cycle, through one gate for the bank select, so they must come from flops. Every output is driven by a flop.

3 Data formats
--------------

3.1 Samples and bins
~~~~~~~~~~~~~~~~~~~~

A sample and a bin are both one complex value in a 32-bit word, with I in bits 15:0 and Q in bits 31:16, each a two's complement integer from -32768 to 32767. Sample n (0 to 127) is the n-th sample of the symbol after cyclic-prefix removal. Bin b (0 to 127) is X(b) / 128, where X is the DFT with the kernel exp(-j 2 pi b n / 128), so bin b carries tone b for b < 64 and tone b - 128 otherwise.

3.2 Staging area
~~~~~~~~~~~~~~~~

Staging word j (0 to 52) holds the bin pair 2m and 2m + 1, where m is given in the table below. Bins 54 to 75 are not written, and bins 0 and 53 hold no tone.

=========  ========  ==============  ===========================
Word j     m         Bins            Tones
=========  ========  ==============  ===========================
0 to 26    j         0 to 53         0 to 53
27 to 52   j + 11    76 to 127       -52 to -1
=========  ========  ==============  ===========================

4 Arithmetic
------------

4.1 Algorithm
~~~~~~~~~~~~~

Let W(e) = exp(-j 2 pi e / 128). Each pass works in place on the 128 words of one frame, which hold the samples in natural order before pass 1. After pass 3, word p holds bin r(p), where r reverses the seven bits of p.

Passes 1 and 2 apply the radix-4 step below to groups of four words x0, x1, x2 and x3 at indices i, i + s, i + 2s and i + 3s, and write y0 to y3 back to the same indices.

* a0 = x0 + x2, d0 = x0 - x2, a1 = x1 + x3, d1 = x1 - x3
* u0 = a0 + a1, u1 = a0 - a1, u2 = d0 - j d1, u3 = d0 + j d1
* yk = M(R2(uk), ek), with e0 = 0, e1 = 2t, e2 = t and e3 = 3t

The operators R2 and M are defined in section 4.3. The groups of each pass are given in the table below, in the order in which they are processed.

======  =======================================  ======  ======
Pass    Group index i                            s       t
======  =======================================  ======  ======
1       n, for n = 0 to 31                       32      n
2       32 q + n, for q = 0 to 3 and n = 0 to 7  8       4 n
======  =======================================  ======  ======

Pass 3 transforms each block of eight words v0 to v7 at indices 8 b to 8 b + 7 (b = 0 to 15) in three radix-2 steps:

* first step: gk = R1(vk + vk+4) and g(k+4) = M(R1(vk - vk+4), 16 k), for k = 0 to 3
* second step, on each half (h0, h1, h2, h3) of g: c0 = R1(h0 + h2), c1 = R1(h1 + h3), c2 = R1(h0 - h2), c3 = R1(-j (h1 - h3))
* third step, on each half of c: the results are R1(c0 + c1), R1(c0 - c1), R1(c2 + c3) and R1(c2 - c3), in this order

Note that -j is applied before the rounding in the second step. The three passes scale the transform by 1/4, 1/4 and 1/8, which is the 1/128 of section 3.1.

4.2 Twiddles
~~~~~~~~~~~~

A twiddle W(e) is held as wr + j wi with wr = round(1024 cos(2 pi e / 128)) and wi = round(-1024 sin(2 pi e / 128)), rounded to the nearest integer. No value falls halfway between two integers. With ten fractional bits the figures of section 4.4 are within 0.2 dB of those with twelve, and the multipliers are about 13% smaller. The unit stores entries 0 to 16 and forms the rest by symmetry, W(32 - r) from W(r) with cosine and sine exchanged, and W(e + 32) = -j W(e). Exponents 0 to 93 are used.

4.3 Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every rounding point rounds half up and saturates, on I and Q separately:

* Rk(v) = sat(floor((v + 2^(k-1)) / 2^k)), for k = 1 and 2
* M(v, e) = (sat(floor((Re(v) wr - Im(v) wi + 512) / 1024)), sat(floor((Re(v) wi + Im(v) wr + 512) / 1024)))
* sat(x) limits x to the range -32768 to 32767

The products inside M are exact. M(v, 0) and M(v, 32) equal v and -j v except for saturation, so the trivial twiddles pass through the multipliers unchanged.

4.4 Range and precision
~~~~~~~~~~~~~~~~~~~~~~~

No value saturates while the modulus of every input sample is 32,000 or less. Each radix-2 stage halves the sum of two values, so it keeps the bound on the modulus. Each of the eight rounding points on the path of an output adds at most 0.71 to it, and the three twiddles on that path raise it by at most 0.21%, which gives at most 32,073. Samples from the synchronizer stay inside this bound, so they never saturate. Inputs near the corners of the 16-bit range can saturate, and the result is still defined by section 4.3.

The quantization noise of the unit, measured on random 16-QAM symbols on the 104 active tones against an exact DFT of the same integer samples, is given in the table below.

==================  =====================
Input RMS (LSB)     Signal to noise (dB)
==================  =====================
500                 34.4 or more
4,000               52.6 or more
==================  =====================

The noise floor is about 0.65 LSB RMS per component at the output, so every halving of the input level costs 6 dB.

5 Memory access
---------------

5.1 Read timing
~~~~~~~~~~~~~~~

Every macro input is driven by a flop, and every read is captured in a flop fed by the macro output alone. A read whose address flop is loaded at the end of cycle c is sampled by the macro at the end of cycle c + 1 and captured at the end of cycle c + 2, so its data is used in cycle c + 3. In this section the cycle of an access is the cycle at whose end its address flop is loaded.

5.2 Access pattern of each pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The accesses of each pass are given in the table below. Cycles are counted from the first read of the pass, group g is in processing order, and a write of a group's y0 and y1 is followed by the write of y2 and y3 in the next cycle.

======  ==========================================  ============================================
Pass    Reads                                       Writes (port A, port B)
======  ==========================================  ============================================
1       Cycle 2g: x0 from ``u_in0``, x2 from        Cycle 2g + 7: y0, y1. Cycle 2g + 8: y2, y3
        ``u_in1``. Cycle 2g + 1: x1, x3 likewise
2       Cycle 4g: x0 (port A), x2 (port B).         Cycle 4g + 9: y0, y1. Cycle 4g + 10: y2, y3
        Cycle 4g + 3: x1, x3
3       Cycle k (0 to 63): word k (port A) and      None (the staging area is written)
        word 64 + k (port B)
======  ==========================================  ============================================

Pass 1 takes 64 cycles and pass 2 takes 128. In pass 2 the reads fall in cycles 0 and 3 modulo 4 and the writes in cycles 1 and 2, so a port never reads and writes in one cycle. Pass 3 feeds block b to lane 0 and block b + 8 to lane 1, so that the two lanes produce bins 2m and 2m + 1 of one staging word in the same cycle.

5.3 Hazards
~~~~~~~~~~~

A pass that reads the working memory starts only after the last write of the pass before it, because the next pass needs every word of the frame and both ports are busy until then. Pass 2 and pass 3 therefore start no earlier than 8 cycles after the last read of the pass before. Pass 1 of the next symbol can issue its first read 2 cycles after the last read of pass 2, because it writes the other frame and its butterfly slots follow those of pass 2 without overlap. After pass 3 the first read of the next pass 1 comes 3 cycles after the last read of the lanes, so that its butterfly outputs reach the multipliers only after the last output of the lanes.

A sample written on port B to the word that port A reads in the same cycle is stored, but the read returns an undefined value. This can only happen to a symbol whose pass 1 is later than the limit of section 6.2.

6 Scheduling
------------

6.1 Symbol queue
~~~~~~~~~~~~~~~~

A sym_valid pulse appends the symbol (channel, kind, last, settings and the cycle of arrival) to a queue of eight entries, kept in a ring of nine slots (section 11). Symbols are transformed in the order of arrival. A symbol that arrives while the queue is full, and no entry leaves in the same cycle, is discarded, and ev_fft_late pulses. This can only happen if the staging area has been held for more than one symbol period, because each channel completes one symbol in every 14,080 cycles.

6.2 Deadline
~~~~~~~~~~~~

Pass 1 of a symbol must issue its first read no more than 2,400 cycles after the cycle of its sym_valid, because the synchronizer then starts to overwrite the channel's samples. A pass 1 that starts later still runs, and ev_fft_late pulses in the cycle of its first read. The registers count these pulses. The unit checks only the oldest queued symbol that is not yet known to be late, which suffices because deadlines expire in order of arrival.

6.3 Pass order
~~~~~~~~~~~~~~

Passes 1 and 2 of a symbol run back to back into one frame, and the frames are used alternately. A frame is released after the last read of its pass 3. Whenever no pass runs, the unit chooses the next pass by the rules below, in this order.

#. Pass 3 of the older completed frame, if st_free is high, the previous st_done was at least two cycles ago and the frame's last write is done.
#. No pass, if pass 3 is allowed except that the frame's last writes are still in flight. The unit waits for them rather than start a pass 1.
#. Pass 1 of the oldest queued symbol, if a frame is free and the lanes have drained far enough (section 5.3).

The decision is taken in the cycle before the first read of the pass. A symbol therefore reaches the staging area after every symbol that arrived before it.

6.4 Staging handshake
~~~~~~~~~~~~~~~~~~~~~

Pass 3 writes the 53 staging words, one per cycle, with st_we in 53 of the 64 cycles from 14 to 77 cycles after its first read. The order of the words is not part of the interface. In the cycle after the last write, st_done pulses with st_chan, st_kind, st_last and st_cfg, which hold their value until the next pass 3 starts. The equalizer drops st_free in the cycle after st_done and raises it when it has read the symbol, and it must keep st_free high from the start of a pass 3 until st_done.

7 Cycle budget
--------------

The events of one symbol on an idle unit are given in the table below, in cycles after its sym_valid. The staging area is assumed free.

==============================================  =========
Event                                           Cycle
==============================================  =========
Decision                                        1
Pass 1 reads                                    2 to 65
Pass 2 reads                                    73 to 200
Pass 3 reads                                    208 to 271
Staging writes                                  222 to 285
st_done                                         286
Earliest first read of the next pass 1          274
==============================================  =========

A symbol thus occupies the engine for 272 cycles from the first read of its pass 1 to the first read of the next pass 1, against a limit of 300. When eight channels complete their symbols in eight consecutive cycles, the eighth starts its pass 1 1,899 cycles after its own sym_valid, or about 2,170 if another symbol had just started, which leaves about 230 cycles of margin to the limit of 2,400. This holds as long as the equalizer raises st_free within 192 cycles of st_done, while the next symbol runs passes 1 and 2. If it takes longer, passes 1 and 2 of the next symbol still run into the free frame, and the queue waits after that.

8 Reset
-------

While rst_n is low the queue is empty, both frames are free, no pass runs and every output is low, except st_data, which is not reset. The memories keep their contents. A symbol announced before or during reset is lost, and a pass in progress is abandoned without writing the staging area. The unit accepts sym_valid in the first cycle after reset.

9 Corner cases
--------------

The behaviour in the cases that ordinary operation does not show is given in the table below.

========================================  ==========================================================
Case                                      Behaviour
========================================  ==========================================================
sym_valid while the queue is full         Symbol discarded, ev_fft_late pulses
sym_valid and a pass 1 start together     Both take effect, the queue keeps eight entries
Pass 1 later than 2,400 cycles            Symbol processed, ev_fft_late pulses once
st_free low for a long time               Passes 1 and 2 of one more symbol run, then the queue waits
st_free low during a pass 3               Not allowed (assertion)
Inputs with modulus above 32,000          Results may saturate as defined in section 4.3
Two symbols of one channel queued         Both processed in order, the older one reads overwritten data
========================================  ==========================================================

10 Assertions
-------------

The RTL asserts that no port of the working memory reads and writes in one cycle, that the radix-4 path and the lanes never load the multipliers in one cycle, that the staging area is written only while st_free is high, and that pass 3 never starts within two cycles of st_done.

11 Clock gating
---------------

The FFT unit has 33 bank gates under the unit gate ``u_cg_fft``, which hold 1,681 flops. Each gate is a ``clock_gate`` instance with scan_en as its test enable, and its bank loads at every edge at which the gate opens. The enables are flops of ``u_ctrl`` or a few gates behind them, and ``u_ctrl`` exports the datapath enables (``lanes_active``, ``pair_load``, ``twiddle_load``, ``operand_load``, ``partial_load``, ``result_load``) to the butterfly, the lanes and the multipliers. The banks are given in the table below, where a bank loads at the end of the cycle named, with c the cycle of a read as in section 5.1, for the first or second read of a radix-4 group where it matters.

=============================================  =======  ========================================  ====================================  ============  ==========
Bank (registers)                               Bits     Gate                                      Enable                                Cycle         Reset
=============================================  =======  ========================================  ====================================  ============  ==========
Input captures (``in*_capture``)               64       ``u_cg_in``                               ``in_read``                           c + 2         None
Working captures (``work_*_capture``)          64       ``u_cg_work``                             ``work_read``                         c + 2         None
Radix-4 pair (``sum_*``, ``diff_*``)           68       ``u_radix4.u_cg_pair``                    ``first_delay[2]`` OR                 c + 3         None
                                                                                                  ``tag_valid[3]``
Radix-4 first (``a0_*``, ``d0_*``)             68       ``u_radix4.u_cg_first``                   ``first_ready``                       c + 4, first  None
                                                                                                                                        read
Radix-4 second (``d1_*``)                      34       ``u_radix4.u_cg_second``                  ``second_ready``                      c + 4,        None
                                                                                                                                        second read
Lane delay lines (``delay_re``, ``delay_im``)  2 x 224  ``g_lane[l].u_stage_a``,                  ``lanes_active``                      Pass 3        None
                                                        ``_b``, ``_c`` ``.u_cg_delay``                                                  window
Twiddle (``tw_re``, ``tw_im``)                 2 x 24   ``g_lane[l].u_twiddle.u_cg_twiddle``      ``lanes_active`` OR ``tag_valid[3]``  c + 3, c + 4  None
                                                                                                  OR ``tag_valid[4]``
Multiplier operands (``a`` to ``w_sum``)       2 x 68   ``g_lane[l].u_cmul.u_cg_operand``         ``lanes_active`` OR ``tag_valid[4]``  c + 4, c + 5  None
                                                                                                  OR ``tag_valid[5]``
Partial products (``k1_high`` to ``k3_low``)   2 x 137  ``g_lane[l].u_cmul.u_cg_partial``         ``lanes_active`` OR ``tag_valid[5]``  c + 5, c + 6  None
                                                                                                  OR ``tag_valid[6]``
Multiplier result (``out_re``, ``out_im``)     2 x 32   ``g_lane[l].u_cmul.u_cg_result``          ``lanes_active`` OR ``tag_valid[6]``  c + 6, c + 7  None
                                                                                                  OR ``tag_valid[7]``
Staging data (``st_data``)                     64       ``u_cg_output``                           ``lanes_active``                      Pass 3        None
                                                                                                                                        window
Group tags (``tag[1]`` to ``tag[7]``)          49       ``u_ctrl.u_cg_tag``                       ``issue_second`` OR ``tag_valid[1]``  c to c + 6    rst_n
                                                                                                  to ``tag_valid[6]``
Frame record f (``g_meta[f].meta``)            2 x 16   ``u_ctrl.g_meta[f].u_cg_meta``            ``meta_ready`` AND ``write_frame`` =  Idle, frame   None
                                                                                                  f                                     f free
Queue slot k (``data``, ``stamp``)             9 x 28   ``u_ctrl.u_queue.g_entry[k].u_cg_entry``  ``push`` AND ``tail`` = k             sym_valid     None
Staged symbol (``st_chan`` to ``st_cfg``)      16       ``u_ctrl.u_cg_staging``                   ``pass3_go``                          Pass 3        rst_n
                                                                                                                                        decision
=============================================  =======  ========================================  ====================================  ============  ==========

Every capture loads only in the cycle after the read that feeds it, through ``in_read`` and ``work_read``, which repeat ``in_ren`` and ``work_a_ren`` one cycle later. A capture therefore needs the macro output only up to the edge after its read, which the read hold check of sign-off covers. That the output also holds from one read to the next, which makes these captures equal to ones taken in every cycle, is what the kit's SRAM model does and what the macro datasheet's timing diagram shows for a cycle without operation. The datasheet does not show a write on a port after a read, which ``u_work`` does (specification, section 4.1). These captures end the tightest read paths of the block (specification, section 2.1).

The twiddle, operand, partial-product and result banks of each lane open for two cycles per radix-4 group, one stage behind the other, and for the whole pass 3 window. The frame records load from the queue head in every idle cycle in which the frame to be written is free and a symbol waits, because nothing reads a free frame's record, and the last such load is the one at the start of pass 1.

The symbol queue holds eight symbols in a ring of nine slots. The slot at the tail is therefore always free and takes every sym_valid, also that of a symbol that is then discarded, so the pop decision stays out of the slot enables.

The memory address and enable flops, the pass state and counters, the frame states, the tag valid bits, ``first_delay`` and ``work_delay``, the queue pointers and its time counter ``now`` stay on the unit clock, because they load in every cycle or are single control flops.
