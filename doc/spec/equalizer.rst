.. ============================================================================
.. equalizer.rst : equalizer unit u_eq
.. ============================================================================

=========
Equalizer
=========

1. Design
=========

The equalizer ``u_eq`` (module ``jiuhua_eq``) turns each symbol that the FFT unit leaves in the staging area into 6-bit LLRs. An LTF symbol gives the channel estimate of every active tone of its channel. A data symbol is corrected for the common phase error measured on its eight pilots and demapped by max-log into BPSK, QPSK or 16-QAM LLRs. The LLRs leave in coded-bit order, one interleaver column group at a time, towards the deinterleaver ``u_deint``.

The unit owns the single-port estimate memory ``u_est`` (``sram_1p_512x64``), which also holds the staging area that the FFT unit writes. It runs on its gated clock ``clk`` and is reset by ``rst_n``. One complex multiplier path serves both the pilots and the data tones at up to one tone per cycle.

2. Ports
========

The ports of ``jiuhua_eq`` are listed in the table below. All belong to ``clk``, and every output is driven by a flop. The ``grp_*`` and ``frm_*`` ports connect only to ``u_deint``.

===============  ====  =====  ================================================================
Port             Dir   Width  Function
===============  ====  =====  ================================================================
clk              in    1      Unit clock, gated in the top level
scan_en          in    1      Scan enable, test enable of the bank clock gates
rst_n            in    1      Reset, active low, asynchronous assertion, already synchronized
cfg_eq           in    32     Register EQ_CFG (section 6)
st_we            in    1      Staging write from the FFT unit
st_addr          in    6      Staging word 0 to 52
st_data          in    64     Bin 2m in bits 31:0, bin 2m + 1 in bits 63:32
st_done          in    1      A symbol is complete in the staging area (one-cycle pulse)
st_chan          in    3      Channel of the staged symbol
st_kind          in    1      0 for an LTF symbol, 1 for a data symbol
st_last          in    1      Last symbol of the frame
st_cfg           in    11     Frame settings: [1:0] modulation, [2] rate, [10:3] codewords
st_free          out   1      The staging area may be written
grp_valid        out   1      One column group of LLRs is complete (one-cycle pulse)
grp_chan         out   3      Channel of the group, or of the frame start
grp_cfg          out   11     st_cfg of the symbol the group belongs to
grp_last         out   1      Last group of the frame's last symbol
grp_llr          out   288    LLR r of the group in bits 6r+5:6r, unused bits zero
frm_start        out   1      An LTF symbol of channel grp_chan was processed (one-cycle pulse)
===============  ====  =====  ================================================================

3. Estimate memory
==================

3.1 Layout
----------

The memory holds 52 estimate words per channel at addresses 52c to 52c + 51 and the 53-word staging area at addresses 416 to 468. Addresses 469 to 511 are not used. The staging words are those of the FFT unit. Staging word j holds bins 2m and 2m + 1 with m = j for j up to 26 and m = j + 11 above, and each bin is {Q[15:0], I[15:0]}. Tone k (k from -52 to 52, not 0) is therefore found in staging word j = (k + 106) / 2 for k < 0 and k / 2 for k > 0 (integer division), in the upper half when k is odd.

Each estimate word holds two tones, the first in bits 31:0 and the second in bits 63:32, each as {H_Q[15:0], H_I[15:0]}. The tones of estimate word w are given in the table below, where d is the data tone index of the air interface and p the pilot index.

===========  ======================  =====================
Word w       Bits 31:0               Bits 63:32
===========  ======================  =====================
6g + i       data tone d = g + 16i   data tone d + 8
48 + q       pilot p = 2q            pilot p = 2q + 1
===========  ======================  =====================

Here g = 0 to 7 is the interleaver column group, i = 0 to 5 and q = 0 to 3. Words 6g to 6g + 5 thus hold the 12 tones of group g in the order d = g, g + 8, ..., g + 88. The pilot words hold tones -49 and -35, -21 and -7, 7 and 21, 35 and 49.

3.2 Access rules
----------------

The FFT unit writes the staging area only while st_free is high, and the equalizer accesses the memory only while st_free is low. The unit drives every macro input from a flop, so an FFT write reaches the macro one cycle after it appears on st_we. A read issued in cycle t (its address flop loaded at the end of t) is captured at the end of cycle t + 2 in a flop fed only by the macro, and its data is used in cycle t + 3.

4. LTF symbol
=============

The channel estimate of active tone k is H = s(a) Y, where Y is the received bin, a = 0 to 103 counts the active tones in increasing k and s(a) is the long training value of the air interface. The negation saturates, so -(-32768) gives 32767. H is written to the channel's estimate words as listed in section 3.1.

The unit also forms the channel's two shifts, which scale every later symbol of the channel to a common level. With S the sum of abs(H_I) + abs(H_Q) over the 104 tones, L the position of the leading one of S and h the bit below it (L = h = 0 when S is 0 or 1), the level index is n = 2L + h - 26, limited to the range -16 to 14. The estimate shift is e_H = floor(n / 2) and the bin shift e_Y = n - e_H, both from -8 to 7. Both reset to 0.

The 52 estimate words are processed in increasing w. Word w costs a read of the staging word of its first tone, a read of that of its second tone and, one word later, the write of the estimate word. The accesses of an LTF symbol are given in the table below, in cycles after the st_done pulse.

===================================  ==========================
Access                               Cycle
===================================  ==========================
Staging read, first tone of word w   1 + 3w
Staging read, second tone of word w  2 + 3w
Estimate write of word w             6 + 3w
===================================  ==========================

The last write is in cycle 159 and st_free rises in cycle 160. frm_start pulses in cycle 162, when the new shifts are in place.

5. Data symbol
==============

5.1 Normalization
-----------------

Every bin Y and estimate H of the symbol is first brought to 10 bits with the channel's shifts. For a value x and a shift e, shift(x, e) = floor((x + 2^(e-1)) / 2^e) when e > 0 and x 2^(-e) otherwise, and sat10 limits the result to the range -511 to 511. Each component gives Yn = sat10(shift(Y, e_Y)) and Hn = sat10(shift(H, e_H)).

The estimate shift places the mean of abs(Hn_I) + abs(Hn_Q) between 79 and 158, so that a tone 15 dB above the mean still fits in 10 bits, and the quantization noise stays more than 40 dB below a tone of mean power. The extra half step of e_Y keeps the scale of z within a factor of 2.25 for any signal level. For the levels of the air interface, which give bins of about 40 to 330, both shifts lie between -1 and 2.

5.2 Tone arithmetic
-------------------

Each tone passes the steps below, with a rotation vector w = w_I + j w_Q. Products and sums are exact, and floor is the only rounding.

* Yr_I = floor((Yn_I w_I - Yn_Q w_Q + 256) / 512) and Yr_Q = floor((Yn_I w_Q + Yn_Q w_I + 256) / 512)
* z_I = Yr_I Hn_I + Yr_Q Hn_Q and z_Q = Yr_Q Hn_I - Yr_I Hn_Q
* G = Hn_I^2 + Hn_Q^2 and T = floor(G (4 + m) 133 / 2^(10 + e_Y - e_H))

Here m is the mantissa of the modulation's scale (section 6). The factor 133 / 1024 stands for 2 / sqrt(10) times the CORDIC gain divided by 8, and the extra halving when e_Y = e_H + 1 matches the scale of z. The ranges that follow from sat10 and from the bound on w (abs(w) below 740) are given in the table below.

=====  ===============  ===========
Value  Magnitude below  Bits
=====  ===============  ===========
Yr     1,046            12, signed
z      2^20             21, signed
G      2^19             19
T      2^19             19
=====  ===============  ===========

5.3 Common phase error
----------------------

The pilots are processed first, with w = 512 (no rotation), and c = sum of z over the eight pilots, each pilot carrying +1. The rotation vector for the data tones comes from c by a 12-step CORDIC that turns c onto the real axis and applies the same steps to a start vector of length (4 + m) 2^8:

#. Set x = floor(c_I / 64) and y = floor(c_Q / 64). If x >= 0, set u = (4 + m) 2^8. Otherwise negate x and y and set u = -(4 + m) 2^8. Set v = 0.
#. For i = 0 to 11: if y >= 0, x' = x + (y >> i), y' = y - (x >> i), u' = u + (v >> i) and v' = v - (u >> i). Otherwise x' = x - (y >> i), y' = y + (x >> i), u' = u - (v >> i) and v' = v + (u >> i). Here >> is an arithmetic shift right.
#. w_I = floor((u + 2) / 4) and w_Q = floor((v + 2) / 4).

w is then about 1.6468 (4 + m) 2^6 times exp(-j phi), where phi is the angle of c, so it removes the common phase and applies the gain (4 + m) / 4 with the fixed CORDIC gain. The x and y registers are 18 bits wide and u and v 13 bits. If both parts of c lie between 0 and 63, w turns every tone by about -99.9 degrees, and the symbol's LLRs carry no information.

5.4 Demapping
-------------

The soft values of a data tone follow from z and T as given in the table below. A positive value means that the bit is more likely 0. For 16-QAM the function f(x) is -x when abs(x) <= T, -(2x - T) when x > T and -(2x + T) when x < -T. Modulation code 3 is demapped as 16-QAM.

==========  ===============  ===============  ===============  ===============
Modulation  b0               b1               b2               b3
==========  ===============  ===============  ===============  ===============
BPSK        z_I
QPSK        z_I              z_Q
16-QAM      f(z_I)           abs(z_I) - T     f(z_Q)           abs(z_Q) - T
==========  ===============  ===============  ===============  ===============

These are the max-log LLRs of the Gray mapping of the air interface, in units of 4 A / sigma^2 for the normalization A of the modulation and a noise variance sigma^2 at the scale of z. Each soft value v gives the LLR sat31(floor((v + 2^(k-1)) / 2^k)), or sat31(v) when k = 0, where k is the shift of the modulation (section 6) and sat31 limits to the range -31 to 31.

5.5 Column groups
-----------------

Group g (0 to 7) holds the 12 N_bpsc consecutive coded bits 12 N_bpsc g to 12 N_bpsc (g + 1) - 1 of the symbol, carried by the tones d = g + 8t for t = 0 to 11. The LLR of bit b of tone t goes to position r = t + 12 c of the group, where c is given in the table below. The group's coded bit is 12 N_bpsc g + r.

==========  ==========================================
Modulation  c for bits b0, b1, b2, b3 of tone t
==========  ==========================================
BPSK        0
QPSK        0, 1
16-QAM      0, 1, 2, 3 for even t and 1, 0, 3, 2 for odd t
==========  ==========================================

5.6 Schedule
------------

A data symbol reads the memory in triplets: an estimate word, then the staging word of its first tone, then that of its second tone. The four pilot triplets (words 48 to 51) come first, and the 48 data triplets follow in the order w = 0 to 47, which is group by group. The cycles after the st_done pulse are given in the table below.

=======================================  ============================
Event                                    Cycle
=======================================  ============================
Pilot triplet q (estimate read)          1 + 3q
Sum c complete                           25
CORDIC steps                             26 to 37
Data triplet n (estimate read)           32 + 3n
Last staging read                        175
st_free rises                            176
grp_valid of group g                     65 + 18g
=======================================  ============================

The tones reach the rotation step from cycle 39, when w is in place. A symbol holds the staging area for 175 cycles, within the 192 cycles that the FFT unit needs for passes 1 and 2 of the next symbol. The unit is idle again after the grp_valid of group 7 in cycle 191 and can take the next st_done from cycle 192. grp_last is high with the grp_valid of group 7 of a symbol whose st_last was high.

6. Scale register
=================

cfg_eq (register EQ_CFG) holds a shift k and a mantissa m for each modulation, as given in the table below. A change takes effect at the next st_done.

=======  ============  ===========  ===============================
Bits     Field         Reset value  Use
=======  ============  ===========  ===============================
4:0      BPSK_SHIFT    10           k for BPSK
6:5      BPSK_MANT     0            m for BPSK
11:7     QPSK_SHIFT    9            k for QPSK
13:12    QPSK_MANT     0            m for QPSK
18:14    QAM16_SHIFT   8            k for 16-QAM and code 3
20:19    QAM16_MANT    0            m for 16-QAM and code 3
31:21    (none)        0            Ignored
=======  ============  ===========  ===============================

The reset value is 0x0002_048A. After normalization a noiseless tone of mean channel power and amplitude 1 gives z_I of about Z = 2^12.4 (4 + m) / 4, within a factor of 1.5 either way. An LLR step then stands for about half a nat, as the decoder expects, when 2^k is near Z / (8 A SNR), with A = 1, 1/sqrt(2) and 1/sqrt(10) for the three modulations and SNR the tone signal-to-noise ratio at the operating point. The reset values follow from SNRs of -0.5, 2.5 and 8.5 dB. Each unit of k halves the LLRs and each unit of m raises them by about 2 dB.

7. Reset and corner cases
=========================

While rst_n is low, st_free is high, no symbol is processed, grp_valid and frm_start are low and every shift is 0. The memory keeps its contents. The unit accepts st_done in the first cycle after reset. The behaviour in the remaining cases is given in the table below.

=========================================  ====================================================
Case                                       Behaviour
=========================================  ====================================================
Data symbol of a channel without an LTF    Uses the channel's old estimates and shifts
st_done while a symbol is processed        Not allowed (assertion), the pulse is ignored
Pilot sum c below 64 in both parts         w as in section 5.3, LLRs without information
Bins beyond the 10-bit range after shift   Saturated by sat10
Second LTF symbol of a channel             Replaces the estimates and the shifts
=========================================  ====================================================

8. Assertions
=============

The RTL asserts that st_done never arrives while a symbol is processed, that no FFT write arrives while st_free is low, and that every symbol, LTF or data, makes exactly 156 memory accesses.

9. Model and testbench
======================

``model/eq.py`` is the bit-accurate model of sections 4 and 5 (class ``EqualizerModel``, methods ``ltf`` and ``data``). Its self-test checks the group positions against the interleaver and the CORDIC gain, and runs symbols of every modulation at three signal levels through a multipath channel with a common phase error, where no LLR may have the wrong sign. The unit testbench in ``tests/unit/eqdeint`` compares every group of LLRs with the model and checks the st_free, grp_valid and frm_start cycles of sections 4 and 5.6.

10. Clock gating
================

The equalizer has 34 bank gates under the unit gate ``u_cg_eq``, which hold 2,285 flops. Each gate is a ``clock_gate`` instance with scan_en as its test enable, and its bank loads at every edge at which the gate opens. The banks are given in the table below, where a bank loads at the end of the cycle named, with t the cycle of a read as in section 3.2, s the index of the stage gate and the plain numbers counted from st_done as in sections 4 and 5.6.

=============================================  =======  ==============================  ====================================  ============  ==========
Bank (registers)                               Bits     Gate                            Enable                                Cycle         Reset
=============================================  =======  ==============================  ====================================  ============  ==========
Read word (``read_word``)                      64       ``u_cg_read_word``              ``read_tag[1]`` estimate or staging   t + 2         None
Estimate hold (``est_hold``)                   64       ``u_cg_est_hold``               ``captured.estimate``                 t + 3         None
LTF word (``ltf_word``)                        32       ``u_cg_ltf_word``               ``ltf_capture``                       t + 3         None
Write word halves (``est_high``, ``est_low``)  2 x 32   ``u_cg_est_high``,              ``st_we`` OR (``ltf_capture`` for     FFT write or  None
                                                        ``u_cg_est_low``                that half)                            t + 3
Word (``word``, ``tone_pair``, ``pair``)       41       ``u_cg_word``                   ``word_load``                         Every third   rst_n
                                                                                                                              cycle,
                                                                                                                              st_done, end
                                                                                                                              of the wait
Symbol settings (``chan`` to ``mantissa``)     86       ``u_cg_settings``               ``state`` = IDLE AND ``st_done``      0             rst_n
Shift parts (``right_*``, ``left_*``)          14       ``u_cg_parts``                  ``sums_clear``                        1             rst_n
Channel shifts (``held_h``, ``held_y``)        8 x 8    ``g_shift[c].u_cg_shift``       Last LTF_END cycle AND ``chan`` = c   161           rst_n
LTF magnitude (``ltf_magnitude``)              17       ``u_cg_magnitude``              ``ltf_word_valid``                    t + 4         rst_n
LTF sum (``ltf_sum``)                          23       ``u_cg_ltf_sum``                ``sums_clear`` OR                     1, or t + 5   rst_n,
                                                                                        ``ltf_magnitude_valid``                             clear
Pilot sums (``pilot_sum_i``, ``pilot_sum_q``)  46       ``u_cg_pilot_sum``              ``sums_clear`` OR ``z_valid``         1, or t + 12  rst_n,
                                                                                                                                            clear
CORDIC vector (``x`` to ``clockwise``)         75       ``u_cordic.u_cg_vector``        ``start`` OR ``step`` not 0           25 to 37      rst_n
CORDIC result (``rot_*``)                      46       ``u_cordic.u_cg_result``        ``finish``                            38            rst_n
Tone stages 0 to 5, with tags                  899      ``u_tone.g_stage[0]`` to        Stage 0: ``in_valid``. Others:        t + 3 + s     None
                                                        ``[8]`` ``.u_cg_stage``         ``valid[s-1]``
Tone stages 6 to 8, with tags                  462      ``u_tone.g_stage[9]`` to        ``valid[s-1]`` AND NOT                t + 3 + s     None
                                                        ``[11]`` ``.u_cg_stage``        ``pilot[s-1]``
Column chains (``chain``)                      288      ``u_cg_chain``                  ``llr_valid``                         t + 15        None
=============================================  =======  ==============================  ====================================  ============  ==========

The tone pipeline ``u_tone`` has one gate per stage, opened by the valid bit of the tone that enters the stage. Stages 0 to 5 are stages 0, 1, 1b, 2a, 2b, 3, 4a, 4b and 5 of the RTL, which are needed by pilots and data tones alike. Stages 6 to 8 only form the LLRs, so a pilot tone stops at stage 5 and their gates open for data tones alone. Each stage's 4-bit tag moves with it.

The estimate write word is two banks, one per half, because an LTF symbol writes each half from its own staging read. They also take the FFT unit's staging writes, which never fall within an LTF symbol. The sums are cleared through their enable by ``sums_clear`` in cycle 1 of every symbol.

The banks below stay on the unit clock.

* The read tags (``read_tag``), the tone valid and pilot bits, ``ltf_word_valid``, ``ltf_magnitude_valid``, ``cordic_start`` and ``finish``.
* The memory address and enables (``mem_addr``, ``mem_ren``, ``mem_wen``), whose enable would be an OR of the four access kinds.
* The sequencer state, ``phase``, ``group``, ``wait_count``, ``st_free``, the pulse outputs ``grp_valid``, ``grp_last`` and ``frm_start``, and the check counters ``access_count`` and ``draining``.
