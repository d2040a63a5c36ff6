.. ============================================================================
.. frame.rst : air interface received by the block
.. ============================================================================

Air interface
=============

The frame keeps the 128-point symbol and the 32-sample cyclic prefix of the MR-OFDM PHY of IEEE Std 802.15.4g-2012 (subclause 18.2), option 1, and carries the 648-bit LDPC code of IEEE Std 802.11-2020 (Annex F). Its STF, LTF, pilots and modulations are those of this section, and it has no frequency spreading and no physical header, so frames of a transmitter built to IEEE Std 802.15.4g-2012 are not received. Modulation, code rate and the number of codewords of a frame are set per channel by register, since the block has no header decoder. This section defines every figure that the transmitter of the testbench and the units of the block share.

Sampling and tones
------------------

Each channel is delivered by the channelizer at one complex sample per 88 cycles of ``clk`` on average (1.335 MHz at 117.5 MHz). A symbol is the 128-point inverse DFT of its tone values, so the tone spacing is 10.43 kHz.

Tones are numbered k = -64 to 63, and tone k sits in FFT bin k mod 128. The table below gives the tones in use.

=============  ===============================================  =======
Use            Tones                                            Count
=============  ===============================================  =======
Active         -52 to -1 and 1 to 52                            104
Pilot          -49, -35, -21, -7, 7, 21, 35, 49                 8
Data           the other active tones, in increasing k          96
=============  ===============================================  =======

Data tone index d (0 to 95) counts the data tones in increasing k, so d = 0 is tone -52. Pilot index p (0 to 7) counts the pilots the same way. Every pilot carries +1 in every symbol.

Sequence generator
------------------

The training sequences take their signs from one binary sequence b(n), n >= 0, defined by b(n) = b(n-7) XOR b(n-4) with b(-7) to b(-1) all equal to 1. Its first twelve bits are 0 0 0 0 1 1 1 0 1 1 1 1. A sign is s(n) = 1 - 2 b(n).

Frame structure
---------------

A frame consists of the fields below, in this order, with no gap.

==========  ==========  =========================================================
Field       Samples     Content
==========  ==========  =========================================================
STF         640         20 repetitions of the 32-sample short training period
LTF         320         last 64 samples of the long training symbol, then that
                        symbol twice (128 samples each)
Data        160 each    32-sample cyclic prefix, then 128 samples, N_sym times
==========  ==========  =========================================================

The short training symbol has tone values sqrt(2) (1 + j) s(104 + i) / 2 on the tones k = -52, -48, ..., -4, 4, 8, ..., 52, where i = 0 to 25 counts those tones in increasing k, and zero elsewhere. Its inverse DFT is periodic in 32 samples.

The long training symbol has the value s(a) on active tone a, where a = 0 to 103 counts the active tones in increasing k.

The transmitter scales the time-domain frame by one common factor. The block works with a data-field RMS level between 64 and 512 of the 12-bit sample scale (full scale 2047).

Coding and bit order
--------------------

A frame carries N_cw codewords (register CH_CFG, field CW_PER_PKT) of one rate (field RATE). Each codeword is the systematic encoding of k information bits (k = 324 at rate 1/2 and 486 at rate 3/4) into 648 bits, information bits first. The coded bit stream is codeword 0 bits 0 to 647, then codeword 1, and so on. It is cut into symbols of N_cbps = 96 N_bpsc bits (N_bpsc = 1, 2 or 4 for BPSK, QPSK and 16-QAM), and the last symbol is completed with zero bits. A frame therefore has N_sym = ceil(648 N_cw / N_cbps) data symbols.

Interleaver
-----------

Within a symbol, coded bit q (0 to N_cbps - 1) is moved to position j by the two permutations of the MR-OFDM interleaver, with 12 columns:

* i = (N_cbps / 12) (q mod 12) + floor(q / 12)
* j = s floor(i / s) + (i + N_cbps - floor(12 i / N_cbps)) mod s, with s = max(N_bpsc / 2, 1)

Position j is carried by data tone floor(j / N_bpsc) as its bit j mod N_bpsc. It follows that the 12 N_bpsc consecutive coded bits of group g (g = 0 to 7) lie on the 12 data tones d = g, g + 8, ..., g + 88, in every modulation.

Mapping
-------

The bits of one data tone, b0 first, are mapped with the Gray mapping and the normalization below. In BPSK and QPSK a bit value of 0 maps to the positive level. The 16-QAM levels follow IEEE Std 802.11-2020 (17.3.5.8).

==========  ==================================================  ================
Modulation  Mapping                                             Normalization
==========  ==================================================  ================
BPSK        b0 gives I (0: +1, 1: -1), Q = 0                    1
QPSK        b0 gives I, b1 gives Q (0: +1, 1: -1)               1 / sqrt(2)
16-QAM      b0 b1 give I, b2 b3 give Q (00: -3, 01: -1,         1 / sqrt(10)
            11: +1, 10: +3)
==========  ==================================================  ================

Channel conditions
------------------

The block is specified for a carrier frequency offset of up to 15 kHz either way, a delay spread within the cyclic prefix less the FFT window advance, and a signal-to-noise ratio at which the LDPC code decodes. The window advance is ADVANCE + END_LAG - 2 samples (synchronizer section 3.4), ADVANCE at the reset values. The windows are placed on the first path: the first sample of each FFT window lies ADVANCE samples before the first path's symbol, or one or two samples later where a later path follows that closely, or up to three samples earlier where a side lobe of a strong path reaches the synchronizer's path level, inside the span that a later path within the delay spread leaves free (from d - 32 samples before the symbol to its start, d the later path's delay). The synchronizer finds the first path for later paths weaker or stronger than the first, up to three times its amplitude at an SNR of 16 dB and above, in the model's self-test, the synchronizer bench, the model's rates and a grid without noise (synchronizer sections 8 and 9); about one window in 10,000 starts early outside the span (four of 38,400 up to twice the amplitude in the model's rates), where a side lobe reaches the level ahead of the first path and a later path lies near the end of the prefix. From about three times the first path's amplitude its correlation can fall below the path level, and the window of such a frame is then placed on the later path: in 1.25% to 2.2% of the frames from 3 to 4 times and 14% to 16% from 4 to 5 times, in the model's rates at 16 to 30 dB. A 16-QAM rate 3/4 frame so placed is lost where the later path lies far behind the first, in 0.5% of the draws of the fixed case of 30 samples at 3.83 times and 24 dB, and in 0.8% of the frames from 4 to 5 times (synchronizer section 8, design review L9). Frames on different channels are independent and may start at any time, and a channel may receive the next frame as soon as the previous one has ended.
