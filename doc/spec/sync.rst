.. ============================================================================
.. sync.rst : synchronizer unit u_sync
.. ============================================================================

Synchronizer (u_sync)
=====================

The synchronizer ``u_sync`` (module ``jiuhua_sync``) finds the start of every
frame on each channel, estimates its carrier frequency offset (CFO), removes
the offset from every later sample of the frame and writes the windowed
samples of the second LTF symbol and of each data symbol into the FFT input
buffers. One datapath is shared by all channels. It processes one sample in a
fixed slot of 10 cycles, and a channel's state lives in registers of its own
between its samples. A two-port 256x32 SRAM (``u_hist``) holds the last 32
samples of every channel for the lag-32 correlation.

A frame is found by delay-and-correlate over the short training field (STF):
the average of x(n) x*(n-32) is compared with the average power, and the
angle of the correlation over the plateau gives the CFO. The end of the
plateau opens a search in the long training field (LTF), where the signs of
each channel's last 128 samples are correlated with those of the long
training symbol. The first path that this correlation shows times the
windows, so an echo within the cyclic prefix does not move them. A single folded CORDIC measures the plateau angle while the
channel searches and derotates the samples while it is in a frame. The air
interface is given in the frame section of this specification.

1. Ports
--------

The ports are listed in the table below. All are in the ``clk`` domain, which
is the unit's gated clock. ``CHANNELS`` (default 8, 6 to 8) is the number of
channels served.

=====================  ====  =====  ===================================================
Port                   Dir   Width  Function
=====================  ====  =====  ===================================================
``clk``                in    1      Unit clock, 117.5 MHz
``scan_en``            in    1      Scan enable, test enable of the bank clock gates
``rst_n``              in    1      Asynchronous reset, active low, released in step with ``clk``
``smp_valid``          in    1      A sample is on ``smp_chan``, ``smp_i``, ``smp_q``
``smp_chan``           in    3      Channel of the sample
``smp_i``, ``smp_q``   in    12     In-phase and quadrature parts, two's complement
``cfg_ch_enable``      in    8      Bit c enables channel c
``cfg_ch_frame``       in    88     Frame settings of channel c in bits 11c+10 to 11c
``cfg_sync``           in    32     Detection and timing settings (section 5)
``ib_we``              out   1      Write of one window sample to an FFT input buffer
``ib_bank``            out   1      0 for window samples 0 to 63, 1 for 64 to 127
``ib_addr``            out   9      {channel, window sample index mod 64}
``ib_data``            out   32     {Q, I}, 16 bits each, two's complement
``sym_valid``          out   1      The 128th sample of a window is written in this cycle
``sym_chan``           out   3      Channel of the window
``sym_kind``           out   1      0 for the LTF, 1 for a data symbol
``sym_last``           out   1      Last data symbol of the frame
``sym_cfg``            out   11     Frame settings latched when the frame was detected
``busy``               out   1      A sample is in the input register, the FIFO or a slot
``ev_smp_overflow``    out   1      One-cycle pulse per sample dropped at a full FIFO
``ev_frame``           out   1      One-cycle pulse per detected frame
``sync_status``        out   128    Status of channel c in bits 16c+15 to 16c (section 6)
=====================  ====  =====  ===================================================

Every output except ``sync_status`` and ``busy`` is driven from a flop. ``sym_valid`` is
asserted in the same cycle as the ``ib_we`` of window sample 127, and its
other fields are valid only in that cycle.

2. Sample input
---------------

2.1 Port rule
~~~~~~~~~~~~~

The channelizer delivers each channel at an average of one sample per 88
cycles (1.335 MHz, a sample period of 0.749 us) and never more than eight
samples of any channels in any 88 consecutive cycles. Within that rule the
pattern is free: eight samples in eight consecutive cycles, one every 11
cycles, or any other. There is no back-pressure.

2.2 Input register, filter and FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sample port is registered at the west edge. In the next cycle a sample is
ignored if ``smp_chan`` is ``CHANNELS`` or more, or if its bit of
``cfg_ch_enable`` is 0. Any other sample is pushed into an eight-entry FIFO.
A sample that finds eight samples in the FIFO is dropped and
``ev_smp_overflow`` pulses once for it one cycle later.

The datapath pops the FIFO when it is idle or in the last cycle of a slot, so
a slot starts at most every 10 cycles. Under the port rule the FIFO never
fills. A sample popped in cycle t starts its slot in cycle t + 1. Consider a
busy period that starts with sample k. Sample j = k + 8m + r (r < 8) then
starts no later than push(k) + 1 + 80m + 10r, while the port rule gives
push(j) >= push(k) + 88m. Every sample therefore waits at most 1 + 70 = 71
cycles, and the samples still waiting when a new one is pushed arrived within
the 71 cycles before it, which are at most seven.

The bound counts cycles of the unit clock, while the port rule counts cycles
of ``clk``. They agree because the unit clock never stops while a sample
waits. ``busy`` is high while the input register holds a sample, the FIFO is
not empty or a slot is under way, and the register unit keeps every unit
clock running after CTRL.ENABLE clears until ``busy`` has fallen (register
unit section 4.4). Samples at the port are ignored from the cycle in which
the clear takes effect. A busy period therefore lies wholly in running
cycles, and every stop begins and ends with the FIFO empty and no slot under
way. The last slot ends at most 83 cycles after the clear.

3. Processing of a sample
-------------------------

Each channel c is in one of four states, given in the table below.

=====  ========  ==============================================================
Code   State     Work per sample
=====  ========  ==============================================================
0      SEARCH    Correlation, power and plateau detection
1      WAIT      LTF search, then counts down to the first sample of the LTF window
2      LTF       Derotates and writes the second LTF symbol
3      DATA      Derotates and writes the data symbols, then returns to SEARCH
=====  ========  ==============================================================

In every state a sample x = (I, Q) is written into ``u_hist`` at word
{c, k}, where k is the channel's sample count mod 32, after the word's old
content h = (I\ :sub:`h`, Q\ :sub:`h`) has been read. The channel is primed
once 32 samples have been written since reset or since it was last enabled.
Until then h is taken as zero.

3.1 Correlation and power
~~~~~~~~~~~~~~~~~~~~~~~~~

From each sample of a primed channel the products below are formed exactly.

* c\ :sub:`re` = I I\ :sub:`h` + Q Q\ :sub:`h`
* c\ :sub:`im` = Q I\ :sub:`h` - I Q\ :sub:`h`
* p = I\ :sup:`2` + Q\ :sup:`2`

Each of them updates a leaky average A of its own (C\ :sub:`re`,
C\ :sub:`im` and P) as A' = A - floor((A + 8) / 16) + floor((v + 32) / 64),
where v is the product. C\ :sub:`re` and C\ :sub:`im` are 23-bit signed and
P is 22-bit unsigned. Their magnitudes stay below 2\ :sup:`21` + 16, so no
saturation is needed. P is updated in every state. C is updated only in
SEARCH, cleared when a frame is detected and cleared again when the channel
returns to SEARCH. While a channel is not primed, C and P are held at zero.

3.2 CORDIC
~~~~~~~~~~

The CORDIC works on 24-bit signed x and y and a 16-bit angle z in units of
2\ :sup:`-16` turn, with 14 steps i = 0 to 13. Step i uses the angle a(i)
from the table below, which is atan(2\ :sup:`-i`) rounded to the nearest
unit.

=========  ====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==
i          0     1     2     3     4    5    6    7   8   9   10  11  12  13
a(i)       8192  4836  2555  1297  651  326  163  81  41  20  10  5   3   1
=========  ====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==

A step with direction d (+1 or -1) computes x' = x - d (y >> i),
y' = y + d (x >> i) and z' = z - d a(i), where >> is an arithmetic shift
right. Angles wrap modulo one turn. The gain G of the 14 steps is 1.64676.

*Vectoring* takes (C\ :sub:`re`, C\ :sub:`im`) with z = 0. If x < 0 the
vector is first turned by a quarter: to (y, -x) with z = 16384 when y >= 0,
otherwise to (-y, x) with z = -16384. Each step uses d = +1 if y < 0, else
-1. The results are the magnitude M = x (about G times the length) and the
angle theta = z.

*Rotation* takes (I 2\ :sup:`10`, Q 2\ :sup:`10`) and the angle z. If z is
16384 or more, the vector is first turned to (-y, x) and z reduced by 16384.
If z is below -16384, it is turned to (y, -x) and z increased by 16384. Each
step uses d = +1 if z >= 0, else -1. The output sample is
(floor((x + 128) / 256), floor((y + 128) / 256)), which is the input rotated
by z and scaled by 4G (6.587). Its parts never exceed 19,078 in magnitude, so
they fit 16 bits without saturation.

3.3 Frame detection (SEARCH)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each sample in SEARCH is judged on C and P as they stood before the sample's
own update, so the decision trails the averages by one sample. The CORDIC
vectors C to give M and theta. With the settings of section 5, two tests are
made:

* pass: the channel is primed, P >= 2\ :sup:`POWER_MIN` and
  32 M >= THRESHOLD x P
* hold: P >= 2\ :sup:`POWER_MIN` and 32 M >= END_THRESHOLD x P
* floor: 32 M >= 16 P

Passing means that \|C\| / P is at least THRESHOLD / (32 G), which is 0.57 at
the reset value, holding that it is at least END_THRESHOLD / (32 G), 0.46
at reset, and the floor that it is at least 16 / (32 G), 0.30. A run counter
R (8 bits, saturating at 255) counts passing samples, and a run is
confirmed when R is nonzero and at least 4 x PLATEAU. The table below gives
the outcome of each sample.

===============================  ============================================
Case                             Outcome
===============================  ============================================
confirmed, below the floor       End of the plateau, the frame is detected
pass                             R = R + 1 and the angle average is updated
not pass, confirmed, hold        Nothing changes, the plateau is kept
not pass, confirmed, not hold    End of the plateau, the frame is detected
not pass, not confirmed          R = 0
===============================  ============================================

The floor ends a confirmed plateau before the first path's LTF sample
offset 33, in time for the LTF timing (section 3.4), also when THRESHOLD
or END_THRESHOLD is below 16.
With both at 16 or more a sample below the floor fails both tests anyway,
so the floor changes nothing there.

The angle average Theta is 22 bits in units of 2\ :sup:`-22` turn. The first
passing sample of a run sets Theta = 64 theta. Each later one adds
floor(D / 64), where D is 64 theta - Theta taken modulo 2\ :sup:`22` as a
signed number. Theta is the angle of the correlation over 32 samples, so the
CFO is 41.72 kHz times Theta / 2\ :sup:`22`. The range of plus or minus half
a turn covers plus or minus 20.9 kHz.

3.4 Frame timing (WAIT)
~~~~~~~~~~~~~~~~~~~~~~~

The sample n\ :sub:`e` that ends the plateau detects the frame. In that
sample ``ev_frame`` pulses, the channel's ``cfg_ch_frame`` field is latched,
the number of data symbols N\ :sub:`sym` is computed, the phase psi is
cleared and the channel enters WAIT with its counter, peak, climb count and
timed flag at zero.

Every channel keeps two bits of each part of its last 128 samples in a
512-bit register, shifted by every sample in every state: the I signs in
bits 127 to 0, the Q signs in bits 255 to 128, the I magnitude bits in bits
383 to 256 and the Q magnitude bits in bits 511 to 384, the newest at the
top of each quarter. A sign bit is set for a negative part. A part then
stands for -3, -1, +1 or +3, with the magnitude bit set for 3. A sample in
SEARCH enters with its own signs and magnitude bits of zero. A sample in a
frame state enters with the signs of its derotated output (section 3.5),
and a magnitude bit is set where that part's magnitude reaches the part
level L. L is about the RMS of a derotated part, 4 G sqrt(2 P) = 9.32
sqrt(P), and is formed from the power average P as it stood before the
sample's own update: with e the position of P's leading one and f the two
bits below it (zeros below bit 0), L = floor(S 2\ :sup:`floor(e/2)` / 4),
where S is taken from the table below. L is 0 when P is 0.

========  ====  ====  ====  ====
e mod 2   f=0   f=1   f=2   f=3
========  ====  ====  ====  ====
0         40    44    48    51
1         56    62    67    72
========  ====  ====  ====  ====

The reference is the long training symbol rotated by 96 samples: bit k of
each word below belongs to symbol sample (96 + k) mod 128. A sign bit is
set for a negative part, and symbol samples 0 and 64, whose Q part is zero,
count as positive. A magnitude bit is set where the part's magnitude
reaches the RMS of the symbol's parts, on 43 I and 46 Q positions.

==============  ============================================
Word            Bit 127 to bit 0
==============  ============================================
I signs         0x3991C997_D3271338_790F7B6C_6DBDE13C
Q signs         0x1FDB1E24_B70E480F_C133E846_3BD066F8
I magnitudes    0x11444D03_81644511_94310788_23C11853
Q magnitudes    0x1CB560DA_B60D5A70_104041D2_97040410
==============  ============================================

Each sample in WAIT is judged on the register as it stood before the
sample's own bits were shifted in. At each of the 128 positions, the real
part of the correlation takes the products of the received I with the
reference I and of the received Q with the reference Q, and the imaginary
part those of the received Q with the reference I and of the received I
with minus the reference Q. A product of a received part of sign agreement
a (1 where the two signs agree, for the last product where they differ)
and magnitude bit m with a reference part of magnitude bit u is
2 (a + 2am - m)(1 + 2u) - (1 + 2u). The unit sums (2a + x)(1 + 2u), with
x = 1 where a equals m, over the 256 products of each part, which gives
c\ :sub:`re` and c\ :sub:`im` from 0 to 1,302. Then u = \|c\ :sub:`re` - 651\|
and v = \|c\ :sub:`im` - 651\| are half the magnitudes of the real and
imaginary parts of the correlation, and the magnitude is m = max(u, v) +
floor(min(u, v) / 4) + floor(min(u, v) / 8), from 0 to 895. One path
without noise gives about 470.

A path whose first LTF sample is at n\ :sub:`0` gives its peak at sample
n\ :sub:`0` + 160, where the register holds its LTF sample offsets 32 to
159. These lie in the periodic part of the LTF for every path that arrives
within 32 samples of the first, so a path shows with the circular
correlation of the symbol. The two-bit parts keep the correlation close to
a linear one, so two paths add as their amplitudes. Without noise (the
grid of section 8: delays 1 to 30, 16 phases, three CFOs), the first path
gives at its peak 121 or more below a later path of twice its amplitude, 86
or more at 2.5 times and 48 or more at 3 times, where the smallest values
come from later paths a few samples behind whose side lobes cancel part of
it. One or two paths raise the correlation three or more samples ahead of
the first path's peak to at most 94. A correlation of signs alone would let
the stronger path take most signs of the sum and hide a weaker first path.

While the timed flag is 0 the counter is the age a of the frame in samples,
and each sample in WAIT makes one of the steps in the table below. With the
flag at 1 the counter counts down to the window.

=========================================  =====================================================
Case                                       Step
=========================================  =====================================================
not timed, a >= 116 and m >= L(a)          Path found: peak = m, climb = 0, flag = 1, counter =
                                           33 - END_LAG - ADVANCE
not timed, otherwise, a >= 192             No path: climb = 2, flag = 1, counter =
                                           32 - END_LAG - ADVANCE
not timed, otherwise                       a = a + 1
timed, climb < 2 and m > peak              peak = m, climb = climb + 1, counter =
                                           33 - END_LAG - ADVANCE
timed, climb < 2, otherwise                climb = climb + 1, then as below
timed, counter = 1                         LTF with the counter (now the window position) at 0
timed, otherwise                           counter = counter - 1
=========================================  =====================================================

The path level L(a) is 125 at ages 116 to 123 and 84 from age 124 on. The
first path is thus the first sample from age 116 on whose correlation
reaches the path level, and its peak is the largest of that sample and the
two after it, the earliest of equal values. The first window sample is the sample
34 - END_LAG - ADVANCE after the peak. The peak of the first path is its
LTF sample offset 160, and its second LTF symbol starts at offset 192, so at
END_LAG = 2 the window starts ADVANCE samples before that symbol, inside the
cyclic prefix. END_LAG is a trim, and every other value moves the windows
END_LAG - 2 samples earlier. A search that finds no path by age 192 times
the window from that sample.

The two samples after the found one take the peak past a side lobe that
reaches the level one or two samples before the first path's peak, and to
a later path one or two samples after it. A side lobe three samples before
a strong path's peak (up to about a fifth of it, 94 at most in the grid of
section 8) can also reach 84; the peak then stays one or two samples short, and the window
starts up to three samples before its nominal place, which the span allows
unless a later path lies within one to three samples of the prefix's end.
The search starts at age 116 so that the register holds at most 12 samples
shifted in while searching, and so that the first path's peak lies in the
search for any n\ :sub:`e` up to its offset 44. A later path stronger than
the first can end the plateau a few samples after offset 33, the latest for
one path (section 3.3). Until age 124 the register still holds up to eight
samples shifted in before the frame was found, without derotation or
magnitude bits, and a path found there needs 125 as before.

The level of 84 lies above the side lobes that one or two paths raise three
or more samples ahead of the first path in all but a few draws, and below
the first path up to a later path of about three times its amplitude. From
about 3.2 times the first path's correlation, lowered by the later path's
side lobe at its place, can stay below 84, and the window is then placed on
the later path, late by up to its delay; without noise this happens for 1.2%
of the grid at 3.5 times and 4.5% at 4 times, and with noise in 1.25% to
2.2% of the frames from 3 to 4 times (section 8). A first path three or four
samples ahead of a later path more than about three times as strong cannot
be told apart from that path's own rising side lobes, and its window can
start one or two samples late.

N\ :sub:`sym` is ceil(27 N\ :sub:`cw` / 2\ :sup:`s`), with s = 2 for BPSK,
3 for QPSK and 4 for 16-QAM and for the unused modulation code 3, and
N\ :sub:`cw` the codewords per packet (0 counts as 1). It follows from
648 N\ :sub:`cw` / (96 N\ :sub:`bpsc`) and lies between 1 and 1,722.

3.5 Derotation and windows (LTF, DATA)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In WAIT, LTF and DATA every sample first updates the phase
psi' = psi - floor(Theta / 64), kept as 21 bits modulo one turn in units of
2\ :sup:`-21` turn. This removes Theta / 32 per sample, counted from
n\ :sub:`e`. The constant phase that remains is taken out by the
equalizer's LTF channel estimate. Every sample of these states is rotated by
z = floor(psi' / 32), and the signs of the rotated output enter the sign
register.

In LTF and DATA the counter is the position k in a 160-sample symbol period.
A sample with k below 128 is written with ``ib_bank`` = k[6] and
``ib_addr`` = {c, k[5:0]}. The sample with k = 127
also pulses ``sym_valid``. The counter then steps to k + 1, or to 0 after
159. The state becomes DATA with the last sample of the LTF window
(k = 127). The LTF window is followed by DATA windows at the same pitch, since
each data symbol's FFT part starts 160 samples after that of the one
before. After the N\ :sub:`sym`-th data window, whose ``sym_last`` is 1,
the channel returns to SEARCH in the same sample with R = 0 and C cleared.

The windows of a channel are therefore 160 of its samples apart, and after
the 128th write of a window the next write to the same channel's window
comes with its 33rd sample. At 88 cycles per sample that is 2,904 cycles,
against the 2,400 that the FFT unit needs. The window advance does not
shorten this gap, because it shifts every window of the frame alike. The
last ADVANCE samples of the frame are searched like any other input.

4. Slot schedule
----------------

A slot takes 10 cycles, numbered 0 to 9. The table below gives the work of
each cycle, with the pop in the cycle before (-1). The popped sample is in
the sample register in cycle 0.

=====  ========================================================================
Cycle  Work
=====  ========================================================================
-1     Pop the FIFO and load the history address {c, k} into the address
       flop.
0      The history read is at the ``u_hist`` pins. Copy the primed flag and
       advance k and the primed flag. Capture the fields of ``cfg_sync``.
       Load the CORDIC from the channel's registers, with its quarter turn.
       Issue I I. Count the correlation terms of positions 0 to 31.
1      Write the sample into ``u_hist`` on the other port. Issue Q Q. Take
       the power and run tests, the next phase, the frame settings and the
       part level L. Start the threshold levels. CORDIC steps 0 and 1.
       Count positions 32 to 63 and add the counts of positions 0 to 31.
2      h is in its capture flop. Issue I I\ :sub:`h`. Compute
       N\ :sub:`sym`. CORDIC steps 2 and 3. Count positions 64 to 95 and
       add those of 32 to 63.
3      Issue Q Q\ :sub:`h`. Sum p. CORDIC steps 4 and 5. Count positions
       96 to 127 and add those of 64 to 95.
4      Issue Q I\ :sub:`h`. Update P. CORDIC steps 6 and 7. Add the counts
       of positions 96 to 127.
5      Issue I Q\ :sub:`h`. Sum c\ :sub:`re`. CORDIC steps 8 and 9. Form
       the part sizes u and v of the LTF correlation.
6      Update C\ :sub:`re`. The threshold levels are complete. CORDIC steps
       10 and 11. Form the correlation magnitude m.
7      Sum c\ :sub:`im`. CORDIC steps 12 and 13. Compare m with the path
       level and the peak, the climb count with its limit and the age with
       116 and 192. Form the countdown of a found path.
8      Update C\ :sub:`im`. Compare 32 M with both levels and with 16 P.
       Form the angle step of Theta. Round the rotated sample.
9      Decide, compute the channel's next state and write it back, with the
       sample's signs and magnitude bits shifted into the sign register. Register the ``ib``
       and ``sym`` outputs and ``ev_frame``.
=====  ========================================================================

A channel's state is written only in cycle 9, so the slot reads it straight
from the channel's registers in any cycle, and the next slot's cycle 0 comes
at least one cycle after that write. Two samples of one channel in
consecutive slots therefore need no forwarding. The pop of the next slot
may fall in cycle 9, but it reads only k, which moves in cycle 0. In the
frame states the register that holds C\ :sub:`re` while searching holds
minus the phase of the channel's next sample, so the CORDIC can be loaded
in cycle 0 without an addition. The history is read at the end of cycle 0
and written at the end of cycle 1, never in the same cycle on one word.

One 12 x 12 bit signed multiplier with two register stages takes the six
products in cycles 0 to 5, and each pair meets in one adder two cycles
after its second product is issued. The levels THRESHOLD x P and
END_THRESHOLD x P are formed by shift and add, one bit of the captured
setting per cycle from the top, in cycles 1 to 6. The CORDIC does two steps per cycle.
In each of cycles 0 to 3 each part of the LTF correlation counts, over its
64 products of 32 positions, the sign agreements a, the terms x, and both
again where the reference magnitude bit is set. The four counts are
registered and added with weights 2, 1, 4 and 2 to an 11-bit sum in the
next cycle, so no cycle holds an adder tree wider than 64 inputs and the
sum of the counts in one.

The latency from a sample at the port to its ``ib`` write is 13 cycles plus
its wait in the FIFO (at most 71 cycles, section 2.2).

5. Settings (cfg_sync)
----------------------

The fields of ``cfg_sync`` (register SYNC_CFG) are listed below. Every
field is captured into flops in cycle 0 of each slot, and the slot uses
only that copy. SYNC_CFG can therefore be written at any time. A write
takes effect from the first slot whose cycle 0 follows it, and a slot
under way keeps the settings it started with. The capture is needed
because the levels take one bit of each threshold per cycle. Without it, a
write between cycles 1 and 2 that changes THRESHOLD from 40 to 30 and
END_THRESHOLD from 33 to 24 would give levels of 62 and 56, and a confirmed
plateau would end in the middle of the STF.

=======  ==============  ======  =============================================
Bits     Field           Reset   Function
=======  ==============  ======  =============================================
5:0      THRESHOLD       30      Plateau test, \|C\| / P >= THRESHOLD / (32 G)
11:6     END_THRESHOLD   24      Plateau end test, below END_THRESHOLD / (32 G)
15:12    POWER_MIN       6       P must be at least 2\ :sup:`POWER_MIN`
21:16    PLATEAU         16      Confirmed run, at least 4 x PLATEAU samples
24:22    ADVANCE         2       FFT window advance in samples, 5 to 7 act as 4
28:25    END_LAG         2       LTF timing trim, windows END_LAG - 2 samples earlier
31:29    reserved        0       Ignored
=======  ==============  ======  =============================================

The reset value is 0x0490_661E. In steady state P is a quarter of the mean
of I\ :sup:`2` + Q\ :sup:`2`, so POWER_MIN = 6 accepts a mean power of 256
(an RMS level of 16). That is half the lowest STF level of 32, since the STF
carries a quarter of the data field's power and the data field's RMS level
is at least 64. END_THRESHOLD below THRESHOLD gives the plateau hysteresis,
so that a single noisy sample does not end it.

6. Status (sync_status)
-----------------------

Each channel reports 16 bits, which software reads in register CH_STATUS.
The fields are given below.

=======  ========  ======================================================
Bits     Field     Meaning
=======  ========  ======================================================
1:0      STATE     0 SEARCH, 1 WAIT, 2 LTF, 3 DATA
2        RUN       SEARCH with a run counter R that is not zero
3        PRIMED    32 samples are in the history
15:4     CFO       Theta[21:10], signed, 10.19 Hz per unit
=======  ========  ======================================================

CFO holds the estimate of the current frame from detection to the end of
its last window, and the running average while the channel searches.

7. Reset, enable and corner cases
---------------------------------

``rst_n`` clears the FIFO, the slot and every channel to SEARCH with an
empty history, R = 0, zero averages and Theta = 0. ``u_hist`` is not
cleared, which the primed flag covers. One cycle of reset is enough,
because every control flop, channel register and output is cleared
asynchronously, and the datapath registers that have no reset are loaded in
each slot before they are used. Samples at the port while ``rst_n`` is low
are lost, and no output is asserted. A sample in the first cycle after the
release is taken.

When ``cfg_ch_enable[c]`` is 0, channel c is held in reset: SEARCH, not
primed, k = 0, R = 0 and its sign register, peak, climb count and timed flag
at zero. The register unit drives ``cfg_ch_enable[c]`` from CH_CFG[c].EN and
keeps it low after EN has been cleared until at least one edge of the unit
clock has passed with it low, also when EN is set again while the unit clock
stands. A clear of EN therefore always reaches the channel's reset before
its next sample is taken. Theta is kept, so its CFO field still shows the
last estimate, and the averages are cleared by the first sample after the
channel is enabled again. A slot of c that is under way when its enable
falls writes nothing back and asserts no output, so a symbol cut short is
never signaled. Samples of c that were accepted before then are processed
the same way when the enable is still low in the last cycle of their slot;
otherwise such a sample is processed as the first sample of the re-enabled
channel. Settings and ``cfg_ch_frame`` may change at any time, since a
frame uses the copy latched at its detection, which is read in cycle 1 of
the detecting slot.

A second frame that starts before the first has ended is not seen, because
its channel is not searching. Frames may follow back to back, because the
channel searches again from the sample after its last window. A frame whose
plateau is shorter than 4 x PLATEAU samples, for instance one cut short by
noise, is missed and produces no output. If the plateau ends early through
noise, the LTF search starts inside the STF. A correlation that reaches
the path level there, or a plateau end more than 33 samples before the
LTF, after which the search ends before the first path's peak, misplaces
the windows, and the frame yields wrong data for its full length. Channels at or above ``CHANNELS`` have no state and their
samples never enter the FIFO.

With END_THRESHOLD at or above THRESHOLD, a sample that fails the pass test
also fails the hold test, so a plateau ends at its first failing sample.
PLATEAU = 0 confirms a run after a single passing sample. The LTF timing
needs the plateau to end no later than LTF sample offset 44, so that the
first path's peak lies in the search (section 3.4). The floor of section
3.3 ends it before offset 33 for one path at any THRESHOLD and
END_THRESHOLD, and a later path stronger than the first moves the end a few
samples later. A THRESHOLD below 16
passes noise often enough to confirm runs in it, and the floor then ends
them as frames. Such a false frame keeps its channel out of SEARCH for its
N\ :sub:`sym` windows, and a real frame that starts meanwhile is missed.

8. Performance
--------------

The reference model's self-test runs eight channels with CFOs between -15 and
+15 kHz, data-field RMS levels between 64 and 400 and a 30 dB SNR at the
reset settings. Every frame is found, the CFO error is below 300 Hz, and the
LTF window starts ADVANCE samples before the second LTF symbol (within
1.5 samples, from the slope of the LTF tones). Every data tone of every
symbol is recovered
exactly from the windows with the LTF window as channel estimate and the
pilots' common phase. The level stays below 512 because a 16-QAM field at
that level has peaks beyond full scale, which the 12-bit input clips.

The self-test also runs 16-QAM frames through two paths and requires every
LTF window to lie in the span that the echo leaves free: eight channels at
30 dB with echoes of 4 to 28 samples at 0.5 to 1.0 of the first path; the
eighteen fixed cases of ``FIXED_ECHOES`` in the table below, each over 16
noise draws at its own SNR, the sum of the paths at level 200; and 256
frames at each of 30, 24, 20 and 16 dB with the delay drawn from 1 to 30
samples, the amplitude from 0 to 3 times the first path and phase, CFO
and level at random, the sum of the paths at the channel's level. Every
frame passes. A further 64 frames at each of the four SNRs with amplitudes
of 3 to 4 times the first path may have up to 4 windows outside the span,
each late and no later than the later path's own place; three of the 256
were (two at 30 dB and one at 24 dB, 1, 12 and 12 samples late, delays 3
and 14 at 3.6 to 3.9 times).
With the path level of release 1.7 (125 at every age) the fixed cases 12 to
18, the random frames at every SNR (2 to 4 windows late, from 2.4 to 3.0
times) and the frames of 3 to 4 times (27 to 38 of 64 outside) fail.

====  =====  =========  ===========  ========  ===
Case  Delay  Amplitude  Phase (rad)  CFO (Hz)  SNR
====  =====  =========  ===========  ========  ===
1     11     0.89       5.28         -9,000    30
2     9      0.94       4.78         +3,500    30
3     6      0.97       0.39         +12,500   30
4     28     0.95       0.59         +14,900   30
5     24     0.97       5.36         +11,100   30
6     29     0.979      3.373        -14,100   30
7     19     0.835      5.524        +11,600   20
8     24     1.0        1.571        +12,000   16
9     30     1.957      4.294        -7,300    30
10    24     1.839      1.467        -11,100   30
11    28     1.647      0.365        +10,900   30
12    30     3.161      4.347        +7,000    30
13    28     2.859      4.957        -6,200    30
14    21     2.968      0.828        -4,200    30
15    30     3.296      5.256        -700      30
16    27     3.869      0.866        -13,800   30
17    30     3.833      4.648        +7,700    24
18    25     2.909      3.475        +6,400    24
====  =====  =========  ===========  ========  ===

The rates below come from ``tests/probes/echo_rates.py``, which runs the
synchronizer model and the receiver model behind it. Each frame carries one
16-QAM codeword on its own channel at the reset settings, rate 1/2 unless
the table says otherwise, with a
random CFO, a level from 64 to 400 and, for two paths, an echo delay d from
1 to 30 samples with a random phase, the sum of the paths at the level. The
span is that from d - 32 samples before the second LTF symbol to its start
(-32 to 0 for a single path). The nominal window starts exactly 2 samples
early. A codeword is lost when the receiver model does not deliver it with
every information bit right. The table below gives the single path, 800
frames per SNR (``--frames 800 --band 0 0 --snr 30 20 12 10 8``, probe of
commit ``db92591`` on the model of ``dd49210``).

==========  ======  ============  =======  ========  ====
SNR (dB)    Missed  Outside span  Nominal  Earliest  Lost
==========  ======  ============  =======  ========  ====
30          0       0             800      -2        0
20          0       0             799      -4        0
12          0       0             787      -5        1
10          0       79            714      -513      144
8           204     443           129      -533      792
==========  ======  ============  =======  ========  ====

One window at 20 dB and 13 at 12 dB lie inside the span but not at the
nominal place, the earliest three samples early, as where a side lobe three
samples before the peak reaches the level (section 3.4). The windows outside the span at 10
and 8 dB were placed in the STF,
because the plateau ended early through noise and the search met the path
level there or ended before the LTF. The losses below 12 dB follow from
the STF having a quarter of the data field's power and from the code's own
threshold.

Two paths give the tables below, at rate 1/2 with 1,200 frames and at
rate 3/4 with 2,000 frames per band of echo amplitude and SNR
(``--nominal --snr 30 24 20 16`` with the eight bands, ``--frames 1200``
and ``--frames 2000 --rate 3/4``; probe of commit ``db92591`` on the model
of ``dd49210``), with the late windows in brackets. No frame was missed.
The last column counts the codewords lost with the design's window and
decoded when every window of the same samples is placed at its nominal
place (``--nominal``), summed over the four SNRs.

Rate 1/2:

==============  ==============  ==============  ==============  ==============  ===========  ===========  ===========  ===========  =========
Echo amplitude  Outside, 30 dB  Outside, 24 dB  Outside, 20 dB  Outside, 16 dB  Lost, 30 dB  Lost, 24 dB  Lost, 20 dB  Lost, 16 dB  By window
==============  ==============  ==============  ==============  ==============  ===========  ===========  ===========  ===========  =========
0.0 to 0.5      0 (0)           0 (0)           0 (0)           0 (0)           0            0            0            0            0
0.5 to 1.0      1 (0)           0 (0)           0 (0)           0 (0)           0            0            0            0            0
1.0 to 2.0      0 (0)           0 (0)           0 (0)           0 (0)           0            0            0            0            0
2.0 to 2.5      0 (0)           0 (0)           0 (0)           0 (0)           0            0            0            0            0
2.5 to 3.0      0 (0)           0 (0)           0 (0)           0 (0)           0            0            0            0            0
3.0 to 4.0      15 (15)         26 (26)         19 (19)         23 (23)         0            0            0            0            0
4.0 to 5.0      167 (167)       168 (168)       178 (178)       182 (182)       0            0            0            0            0
5.0 to 6.0      516 (516)       541 (541)       531 (531)       546 (546)       0            1            0            0            1
==============  ==============  ==============  ==============  ==============  ===========  ===========  ===========  ===========  =========

Rate 3/4:

==============  ==============  ==============  ==============  ==============  ===========  ===========  ===========  ===========  =========
Echo amplitude  Outside, 30 dB  Outside, 24 dB  Outside, 20 dB  Outside, 16 dB  Lost, 30 dB  Lost, 24 dB  Lost, 20 dB  Lost, 16 dB  By window
==============  ==============  ==============  ==============  ==============  ===========  ===========  ===========  ===========  =========
0.0 to 0.5      0 (0)           0 (0)           0 (0)           1 (0)           0            0            0            6            0
0.5 to 1.0      1 (0)           0 (0)           0 (0)           0 (0)           839          829          938          1256         0
1.0 to 2.0      0 (0)           0 (0)           0 (0)           1 (0)           568          570          585          738          3
2.0 to 2.5      0 (0)           0 (0)           0 (0)           0 (0)           1            0            1            2            0
2.5 to 3.0      0 (0)           1 (1)           0 (0)           0 (0)           0            1            1            0            0
3.0 to 4.0      27 (27)         32 (32)         29 (29)         34 (34)         0            2            1            2            0
4.0 to 5.0      287 (287)       277 (277)       291 (291)       313 (313)       52           39           50           46           67
5.0 to 6.0      911 (911)       872 (872)       901 (901)       877 (877)       264          267          215          286          249
==============  ==============  ==============  ==============  ==============  ===========  ===========  ===========  ===========  =========

Up to three times the first path's amplitude every window but five of
64,000 lies in the span, at its nominal place or, where a later path
follows the first within two samples, up to two samples after it, or, where
a side lobe three samples before a strong path's peak reaches the level,
up to three samples before it. Four of the five lay early (up to nine
samples before the nominal place, from 0 to 2 times the first path, two at
30 dB and two at 16 dB), where such a side lobe or one further ahead reached
the level and the later path lay near the end of the prefix; one lay late,
on the later path (2.5 to 3 times, 24 dB, rate 3/4). None of the five lost
a codeword. From 3 to 4 times 1.25% to 2.2% of the windows lay late, on the
later path, from 4 to 5 times 14% to 16%, and from 5 to 6 times 43% to
46%. At rate 1/2 one codeword in all these frames was lost by the window
alone (5 to 6 times, 24 dB). At rate 3/4 paths of comparable strength (0.5
to 2 times) lose 28% to 63% of the codewords with the nominal window as
well, since the channel's notches take more than that code corrects; there
the window alone lost 3 codewords, whose windows lay in the span one or two
samples from the nominal place, and the design's windows decoded 2 that
the nominal window lost. From 3 to 4 times no codeword was lost by the
window alone, and from 4 to 6 times 316 of the 16,000 rate 3/4 codewords.

The eighteen fixed cases were run 400 times each at their own SNR with the
sum of the paths at level 200 (``--fixed --frames 400 --nominal``, at rate
1/2 and at rate 3/4). Every window starts at its nominal place but those of
case 17 (30 samples at 3.83 times, 24 dB), one of 400 at rate 1/2 and two
of 400 at rate 3/4, which lay late on the later path. Both rate 3/4
codewords were lost by the window alone, the rate 1/2 one was decoded. At
rate 3/4 cases 1 to 8 (near-equal paths) lose 11 to 400 of their 400
codewords with the nominal window as well; no other codeword was lost.

The same probe on the model of release 1.7 (``--model`` with the model of
``bd3f555``, rate 3/4, ``--nominal``) gives the table below, 1,200 frames a
band; the last column counts the codewords lost by the window alone.

==============  ==============  ==============  =========  =========  =========
Echo amplitude  Outside, 30 dB  Outside, 24 dB  Lost, 30   Lost, 24   By window
==============  ==============  ==============  =========  =========  =========
2.0 to 3.0      45 (45)         42 (42)         3          8          11
3.0 to 4.0      554 (554)       543 (543)       20         19         39
==============  ==============  ==============  =========  =========  =========

On that model the fixed cases 12 to 18 (80 draws each, rate 3/4) placed 8
to 80 windows each on the later path and lost 8 to 23 codewords each by the
window alone.

9. Unit testbench
-----------------

The unit testbench (``tests/unit/sync``) drives samples that its generator
builds with the model's frame builder at a 25 dB SNR, and compares every
window with the model bit for bit, together with ``sym_kind``, ``sym_last``,
``sym_cfg``, the order of ``ev_frame`` and the channel's status at each
frame. After every reset or change of ``cfg_ch_enable`` that it applies with the
unit idle, it compares ``sync_status`` with the model. An enable change in
mid-traffic is made just before the filter sees a given sample, which the
model then treats as the first sample under the new setting. A SYNC_CFG
write in mid-traffic is made between cycles 1 and 2 of a given sample's
slot, and the model applies it from the next sample on. It also checks that
the gap between windows is at least 2,400 cycles,
that no sample overflows under the port rule, and that 20 samples in 20
cycles into an idle unit give exactly 10 overflow events (the FIFO fills
while the first two slots start). The runs are listed in the table below.

===========  ========  =======  =====================================================
Case         Channels  Pattern  Content
===========  ========  =======  =====================================================
main         8         burst    Eight channels of their own level, CFO and settings,
                                two frames back to back on channel 3, channel 5
                                disabled
main         8         even     As above, one sample every 11 cycles
main         8         random   As above, random arrival within the port rule
reset        8         even     As main, with ``rst_n`` asserted in mid-frame after
                                1,000 samples per channel and a sample in the first
                                cycle after its release
enable       8         random   As main, with channel 2 disabled inside its first
                                frame and enabled again before its second
toggle       8         burst,   As enable, with the changes made in mid-traffic,
                       random   and channel 6 disabled and enabled again inside
                                its LTF window
six          6         burst    ``CHANNELS`` = 6 with samples of channels 6 and 7,
                                non-default advance, end lag and plateau
cfg          8         burst,   As main, starting with THRESHOLD 40 and
                       even,    END_THRESHOLD 33. The reset settings are written
                       random   between cycles 1 and 2 of the slot of a channel 0
                                sample whose run has been confirmed for 20 samples
echo         8         burst,   Every channel through two paths at 30 dB, echoes of
                       random   7 to 24 samples at 0.7 to 1.0 of the first path,
                                channel 0 with 7 samples at 0.92, +7.7 kHz and
                                level 200, channel 3 with an echo as strong as the
                                first path
echo6        6         burst    As echo with ``CHANNELS`` = 6 and other echo phases
sidelobe     8         burst    Echoes of 4 to 15 samples at 0.89 to 0.98 of the
                                first path, without the ADVANCE + 2 limit
sidelobe4    8         random   As sidelobe with other echoes, ADVANCE 4 and
                                END_LAG 3
strong       8         burst    Echoes of 8 to 25 samples at 1.2 to 2.0 times the
                                first path, channel 0 with 16 samples at 1.5,
                                +12 kHz and level 200
floor        8         random   Single paths at 30 dB with THRESHOLD 30 and
                                END_THRESHOLD 4
floor2       8         burst    As floor with THRESHOLD 4 and END_THRESHOLD 24
fixed        8         burst    The model's five fixed two-path cases
                                (``FIXED_ECHOES``, section 8) at level 200 on
                                channels 0 to 4, the first three again on 5 to 7,
                                the sum of the paths at the channel's level
fixed2       8         random   As fixed with other noise, in the order 4, 5, 1,
                                2, 3, 4, 5, 1 of the cases
fixed6       6         even     As fixed with ``CHANNELS`` = 6, cases 3, 4, 5, 1,
                                2, 2
random       8         burst    Echoes with the delay drawn from 1 to 30 samples,
                                the amplitude from 0 to 1.5 times the first path,
                                phase, CFO (+-15 kHz) and level (64 to 400) at
                                random, the sum of the paths at the level
random2      8         random   As random with other draws
random6      6         burst    As random with ``CHANNELS`` = 6 and other draws
fixed7       7         random   As fixed with ``CHANNELS`` = 7, cases 5, 4, 3, 2,
                                1, 5, 4
random7      7         even     As random with ``CHANNELS`` = 7 and other draws
paths        8         burst    Fixed cases 6 to 11 (near-equal paths at 30, 20
                                and 16 dB, later paths of 1.65 to 1.96 times the
                                first at 30 dB), each at its own SNR, on channels
                                0 to 5, cases 6 and 7 again on 6 and 7
paths2       8         even     As paths with other noise, cases 9, 10, 11, 6, 7,
                                8, 9, 10
paths7       7         random   As paths with ``CHANNELS`` = 7, cases 8, 9, 10,
                                11, 6, 7, 8
paths6       6         burst    As paths with ``CHANNELS`` = 6, cases 11, 10, 9,
                                8, 7, 6
random30     8         random   As random with amplitudes from 0 to 2.2 times the
                                first path
random20     8         burst    As random30 at 20 dB
random16     8         even     As random30 at 16 dB
mixed7       7         burst    As random30 with ``CHANNELS`` = 7, the channels at
                                30, 20 and 16 dB in turn
mixed6       6         random   As mixed7 with ``CHANNELS`` = 6
far          8         burst    Fixed cases 12 to 18 (later paths of 2.86 to 3.87
                                times the first at 30 and 24 dB), each at its own
                                SNR, on channels 0 to 6, case 12 again on 7
far2         8         even     As far with other noise, cases 15 to 18, 12 to 15
far7         7         random   As far with ``CHANNELS`` = 7, cases 18 down to 12
far6         6         burst    As far with ``CHANNELS`` = 6, cases 13 to 18
random4_30   8         random   As random with amplitudes from 0 to 4 times the
                                first path; one window may lie late (see below)
random4_24   8         burst    As random4_30 at 24 dB
random4_20   8         even     As random4_30 at 20 dB
random4_16   8         random   As random4_30 at 16 dB
mixed4_7     7         burst    As random4_30 with ``CHANNELS`` = 7, the channels at
                                30, 24, 20 and 16 dB in turn
mixed4_6     6         even     As mixed4_7 with ``CHANNELS`` = 6
strong4_30   8         burst    As random4_30 with amplitudes from 2.5 to 4 times
                                the first path
strong4_16   8         even     As strong4_30 at 16 dB
strong4_7    7         random   As strong4_30 with ``CHANNELS`` = 7, the channels
                                at 30, 24, 20 and 16 dB in turn
strong4_6    6         burst    As strong4_7 with ``CHANNELS`` = 6
===========  ========  =======  =====================================================

In the runs with echoes and the floor runs the testbench also takes the
first sample of each channel's first LTF window from the arrival order. It
must equal the model's and lie within the span that the echo leaves free,
from d - 32 samples before the start of the second LTF symbol to that
start (d = 0 for a single path). In the echo and echo6 runs it must also
lie no more than ADVANCE + 2 samples before that start, which is the
nominal placement. In the random4, mixed4 and strong4 runs one window of
the run may instead lie late, no later than the later path's own place
(the later path's delay less ADVANCE), as the model's self-test allows for
later paths of 3 to 4 times the first (section 8); a second such window
fails the run.

Every window of every run starts in its span, and no late window was taken
up: 282 of the 289 at their nominal place, one a sample before it and six
one or two samples after it. No run is a listed miss. On the RTL and model
of release 1.7 the runs far, far2, far7, far6, strong4_30, strong4_16 and
strong4_7 fail, with windows 19 to 28 samples late; strong4_6, the four
random4 runs and the two mixed4 runs pass there too, with one late window
or none each.

10. Trial synthesis
-------------------

The unit alone was synthesized at the slow corner (1.08 V, 125 C) against
the 8.51 ns clock, with 0.26 ns of setup uncertainty and 5% OCV, samples
arriving 3.8 ns and the other inputs 1.0 ns after the clock, and outputs due
1.0 ns before it. No layout was run. The results are given in the table
below. The area includes ``u_hist`` (96,267 um\ :sup:`2`). The layout
estimate counts wires, the clock tree and port buffers, while the ideal
slack counts wires by fan-out alone, before any repair. The builds of this
section predate the LTF timing of section 3.4, which adds 525 registers per
channel (the 512-bit sign register, peak, climb count and timed flag) and
150 slot registers, 4,350 in all at eight channels. The unit has not been
synthesized alone with it. In the synthesis of the whole block the unit's
cells take 570,202 um\ :sup:`2` at their scan size (the floorplan's region
report of release 1.7).

==========================  ======  =========  ==========  ====================  ===========
Build                       Cells   Registers  Area (um2)  Layout estimate       Ideal slack
==========================  ======  =========  ==========  ====================  ===========
Balanced                    10,763  1,655      262,380     met, 0.04 ns spare    -0.39 ns
Balanced, 274 clock gates   7,967   1,655      244,033     met, 0.06 ns spare    -0.69 ns
inferred
For speed                   12,871  1,655      283,141     period of 5.69 ns     +1.80 ns
==========================  ======  =========  ==========  ====================  ===========

The balanced builds spend the spare time on area. Their latest paths are
the CORDIC's two steps per cycle and the reads of the channel registers into
the average updates and Theta. The build for speed fits every path in 5.69 ns, led by the read of ``u_hist``,
so the pipeline itself leaves about 2.8 ns of the period free. Each channel's
registers take about 360 cells of the balanced build.

The capture of the settings in cycle 0 (section 4) adds 29 registers. The
unit was synthesized without and with it in a further balanced build that
keeps every register, at the same corner and constraints. The results are
given in the table below. Both latest paths are CORDIC steps.

=====================  ======  =========  ====================  ===========
Build                  Cells   Registers  Layout estimate       Ideal slack
=====================  ======  =========  ====================  ===========
Without the capture    10,984  1,655      met, 0.07 ns spare    -0.53 ns
With the capture       11,043  1,684      met, 0.05 ns spare    -0.52 ns
=====================  ======  =========  ====================  ===========

11. Clock gating
----------------

The synchronizer has 36 bank gates under the unit gate ``u_cg_sync``, which hold
5,634 flops. Each gate is a ``clock_gate`` instance with ``scan_en`` as its
test enable, and its bank loads at every edge at which the gate opens. The
slot banks open on the one-hot slot cycle ``step``, a flop, and the channel
banks on their channel's write in cycle 9. The banks are given in the table
below, where a bank loads at the end of the slot cycle named (section 4).

===================================================  =======  =================================  ====================================  ============  ==========
Bank (registers)                                     Bits     Gate                               Enable                                Cycle         Reset
===================================================  =======  =================================  ====================================  ============  ==========
Channel averages (``theta``, ``corr_*``, ``power``)  8 x 90   ``g_chan[c].u_chan.u_cg_average``  ``write`` AND ``enable``              9             rst_n
Channel state (``mode`` to ``timed``)                8 x 535  ``g_chan[c].u_chan.u_cg_state``    ``write`` OR NOT ``enable``           9, or every   rst_n,
                                                                                                                                       cycle while   clear
                                                                                                                                       disabled
FIFO entry k (``u_fifo.g_entry[k].data``)            8 x 27   ``u_fifo.g_entry[k].u_cg_entry``   ``push`` AND NOT ``full`` AND         Cycle after   None
                                                                                                 ``write_ptr`` = k                     the port
Head (``chan``, ``sample_*``, ``hist_addr``)         35       ``u_cg_head``                      ``pop``                               -1            None
Settings (``threshold`` to ``ctx_primed``)           30       ``u_cg_start``                     ``step[0]``                           0             None
Context (``phase_next`` to ``part_level_less``)      104      ``u_cg_context``                   ``step[1]``                           1             None
Symbol count (``symbols``)                           11       ``u_cg_symbol_count``              ``step[2]``                           2             None
Held product (``product_held``)                      24       ``u_cg_held``                      ``step[2]`` OR ``step[4]`` OR         2, 4, 6       None
                                                                                                 ``step[6]``
Power term (``power_term``)                          18       ``u_cg_power_term``                ``step[3]``                           3             None
Power update (``power_new``)                         22       ``u_cg_power``                     ``step[4]``                           4             None
Correlation term (``corr_term``)                     19       ``u_cg_corr_term``                 ``step[5]`` OR ``step[7]``            5, 7          None
Correlation update (``corr_re_new``)                 23       ``u_cg_corr_re``                   ``step[6]``                           6             None
Decision (``corr_im_new`` to ``rotated_q``)          74       ``u_cg_decision``                  ``step[8]``                           8             None
Window sample (``ib_bank`` to ``ib_data``)           42       ``u_cg_sample``                    ``writing``                           9             rst_n
Symbol fields (``sym_chan`` to ``sym_cfg``)          16       ``u_cg_symbol``                    ``closing`` AND                       9             rst_n
                                                                                                 ``cfg_ch_enable[chan]``
===================================================  =======  =================================  ====================================  ============  ==========

In the channel banks ``write`` is ``step[9]`` for the slot's channel and
``enable`` is the channel's bit of ``cfg_ch_enable``. The state bank is also
clocked in every cycle in which the channel is disabled, which holds it in
SEARCH with a count of 0 and its sign register, peak, climb count and timed flag at zero
(section 7). The averages are not clocked while the
channel is disabled and keep their values until its first sample after the
enable, which writes zeros because the channel is not primed.

The symbol fields take their enable from ``closing``, a flop set in cycle 8
when the slot's channel is enabled, is in a frame mode and is at window
sample 127. A channel's mode and count cannot change between cycles 8 and 9,
so only its enable is taken again in cycle 9, and the count compare stays out
of the gate's enable. An assertion compares this enable with ``writing`` AND
window sample 127 in every cycle.

``hist_word`` is captured only in cycle 1, the cycle after its read, so it
needs the output of ``u_hist`` only up to that edge, which the read hold
check of sign-off covers. That the output also holds from one read to the
next, through the write of port B in cycle 1, is what the kit's SRAM model
does. The macro datasheet shows it for a cycle without operation and states
that the two ports operate independently (specification, section 4.1).

The banks below stay on the unit clock.

* The west-edge register (``in_valid``, ``in_chan``, ``in_i``, ``in_q``),
  which loads in every cycle, since its only enable would be the port
  ``smp_valid``.
* Each channel's history index and primed flag (6 flops per channel).
* The CORDIC registers, which step in cycles 0 to 7 of every slot, the
  multiplier's partial products and product, and the threshold levels
  (``pass_level``, ``hold_level``), which load in cycles 1 to 6.
* The LTF correlation's counts (``ones_*``, ``count_real``,
  ``count_imag``), part sizes, magnitude, path tests and countdown, 120
  flops that load in cycles 0 to 7.
* The slot cycle ``step``, the FIFO pointers and level, ``closing`` and the
  pulse outputs ``ib_we``, ``sym_valid``, ``ev_frame`` and
  ``ev_smp_overflow``.
