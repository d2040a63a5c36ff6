=====================================================
Power of releases 1.1 and 1.2 at full decoder load
=====================================================

1. Workload
===========

The sign-off power of release 1.1 (40.04 mW for A0 at the typical corner)
is the mean over the locked workload run, in which the decoder decodes 64
codewords in 396,634 clk cycles and its pipeline gates are open in 34% of
the cycles. This record gives the power of the same layout while the
decoder is fed at the highest rate that the specification allows.

The heaviest load comes from eight channels at 16-QAM and rate 1/2 with early
stop off. A rate 1/2 codeword takes 2,784 cycles in eight iterations,
against 2,448 at rate 3/4 (block specification, section 5.3), and 16-QAM
delivers the most coded bits per symbol. Eight such channels complete one
codeword every 2,970 cycles on average. The channels are staggered by 20
samples, so that their symbols end 1,762 cycles apart, as in the workload.
Symbol-aligned channels would load the decoder no harder on average, but
would drop codewords for want of memory (deinterleaver specification,
section 7), which the run must not do.

The full-load case is given in the table below. It is written by
``tests/full_load/gen_full_load.py`` from the models in ``model/``, and the
files in ``tests/full_load/cases`` carry the name of the locked run
(``workload``), so that the locked testbench runs them unchanged from a
folder in which ``tests/cases`` points to them.

==============================  ==========================================================
Setting                         Value
==============================  ==========================================================
Channels                        8, 16-QAM, rate 1/2, SNR 25 dB, CFO within 12 kHz
Frames per channel              2, back to back: 16 codewords (27 symbols), then 5
Stagger                         20 samples per channel (symbol ends 1,762 cycles apart)
CTRL                            early stop off, eight iterations
Interrupts enabled              CW_DROP, FFT_LATE, SMP_OVERFLOW (irq must stay low)
Sample events                   63,200 of the driver's 65,536
Codewords                       168, completing from stream cycle 115,432 to 690,966
Last sample                     stream cycle 695,190
==============================  ==========================================================

The length is set by the sample driver, which holds 65,536 events, and by
the scoreboard's packet limit of 256 beats, which allows at most 25 rate 1/2
codewords in a frame. Sixteen codewords fill 27 symbols exactly, and the
second frame is the longest that still fits.

The whole run is checked by the scoreboard against the models. Power is
counted over a window inside it, from the second round of completions to the
last completion of the first frames (1,110,000 ns to 4,080,000 ns, stream
cycles about 130,200 to 479,200). In that window all eight channels are in their
data fields, and the decoder sees the full rate. Outside it the run holds
reset, set-up, the preambles of the second frames and the drain, which the
chip does not see in steady traffic.

2. Decoder load
===============

The full-load run passed on the routed netlist, as did the RTL. The bench
reported::

    FIGURE codeword_cycles 2784
    [6010889 ns] workload: 168 codewords in 16 packets, 0 dropped, 16 frames, 1704 beats
    BENCH PASS

The load in the counting window is given in the table below, beside the
locked workload run. Codewords are counted from the toggles of the
decoder's done flag (ev_cw_done), and the fraction of cycles in which a gate
is open from the toggles of its gated clock, both in the gate-level SAIF.

==========================================  ==================  ==================
Figure                                      Workload, run       Full load, window
==========================================  ==================  ==================
clk cycles counted                          396,634             349,002
Codewords decoded                           64                  116
DEC_CYCLES (back to back, rate 1/2)         2,784               2,784
Cycles per decoded codeword                 6,197               3,009
Decoder busy (codewords x 2,784 / cycles)   44.9%               92.5%
Pipeline gates open, mean of nine           34.2%               70.5%
Stage B and C gates open                    34.8%               71.4%
==========================================  ==================  ==================

The nine pipeline gates are those of stages B to E, the running minimum, the
delay tap, write-back 2 and 3 and the message write (decoder specification,
section 10). They open only in read cycles, 264 of the 348 cycles of a rate
1/2 iteration, so at 92.5% decoder load they are open in 0.759 x 0.925 =
70% of the cycles. The estimate of about 94% (Power of release 1.1
candidate by unit, class and gate, section 3) is the decoder's busy share at
2,784 of 2,970 cycles, which the gates never reach. The per-gate fractions
of both runs are written to ``activity/gates.tsv`` of each run.

3. Method and calibration
=========================

The routed netlist is simulated with the locked testbench and a C++ main of
the project's (``tests/full_load/activity.cpp``), which counts the toggles
and the high time of every net of the block in a SAIF over a window given in
ns. The cells are zero-delay models written from the typical Liberty file
(``tests/full_load/cell_models.py``), and the SRAMs take the kit's models.
``tests/full_load/saif_activity.py`` turns the SAIF into a density and a duty
for every net, and ``tests/full_load/power.tcl`` annotates them on every pin
of the net and writes each instance's internal, switching and leakage power
at the typical corner (typ_1p20V_25C Liberty of the cells and SRAMs, the
sign-off typical SPEF). Decap, fill and antenna cells, which are in the DEF
only, take the leakage of their cell. The breakdown by unit and class is
``scripts/power_breakdown.py`` on that table, unchanged. It reads the
settings file ``power/inputs.tcl`` and the pin activity
``activity/activity.tcl``, both written in the form of the sign-off run.

The method was calibrated on the locked workload run, counted over the whole
run as at sign-off. The run ends at 3,374,764 ns with 64 codewords and
396,634 clk cycles, exactly as the sign-off simulation. The table below
compares it with the release 1.1 sign-off breakdown of S21 (Power of
release 1.1 candidate by unit, class and gate, section 2). Figures are in
mW.

========  ==================  ===========  ==========
Unit      Sign-off (S21)      This method  Difference
========  ==================  ===========  ==========
u_sync    4.81                4.80         -0.01
u_fft     2.55                2.52         -0.03
u_eq      2.03                2.03         0.00
u_deint   4.90                4.89         -0.01
u_dec     18.97               18.79        -0.18
u_out     0.42                0.42         0.00
u_regs    1.35                1.35         0.00
top       4.89                4.89         0.00
fill      0.12                0.12         0.00
Block     40.04               39.80        -0.24 (-0.6%)
========  ==================  ===========  ==========

The method reads 0.6% below the sign-off figure, most of it in the decoder.

The power is taken by the static timer (OpenSTA 3.1.0, ``sta``). The router
gives 32.76 mW for the same workload activity and 54.29 mW for the full-load
window, 18% and 15% lower, because its per-instance power charges a flop's
clock pin with the conditional internal power group alone (a spare flop
2.51 uW against 5.06 uW). The sign-off power check adds the unconditional
group as well (Power of release 1.0.1 by unit, class and bank, section 2),
so the timer's figure is the one that compares with sign-off.

4. Power at full load
=====================

The power of the A0 layout over the full-load window is given in the table
below by unit and class, from ``scripts/power_breakdown.py`` on the window's
instance table. Figures are in mW, with the workload run beside each unit
total.

========  ===========  =========  ==========  ===========  =====  =====  =======  ======  ========
Unit      Flop clock   Flop data  Clock tree  Clock gates  Comb.  SRAMs  Leakage  Total   Workload
========  ===========  =========  ==========  ===========  =====  =====  =======  ======  ========
u_sync    1.36         0.88       1.20        0.09         1.38   0.08   0.00     4.98    4.80
u_fft     0.94         0.60       0.96        0.07         0.56   0.25   0.00     3.38    2.52
u_eq      0.83         0.53       0.94        0.07         0.32   0.14   0.00     2.83    2.03
u_deint   2.52         0.14       2.20        0.37         0.09   0.04   0.00     5.36    4.89
u_dec     7.10         7.73       5.60        0.17         4.11   15.83  0.01     40.55   18.79
u_out     0.18         0.01       0.21        0.02         0.00   0.00   0.00     0.42    0.42
u_regs    0.62         0.00       0.69        0.04         0.00   0.00   0.00     1.36    1.35
top       1.91         0.03       2.75        0.00         0.41   0.00   0.00     5.11    4.89
fill      --           --         --          --           --     --     0.12     0.12    0.12
Block     15.46        9.92       14.55       0.83         6.88   16.34  0.14     64.11   39.80
========  ===========  =========  ==========  ===========  =====  =====  =======  ======  ========

At full load the A0 block takes 64.1 mW at the typical corner, 24.3 mW more
than on the workload run and below the goal of 75 mW, which is set on the
workload run. With the 0.6% of the calibration added back, the figure on
the sign-off method's footing is 64.5 mW.

The decoder takes 21.8 mW more than on the workload run, and 12 mW of that
is its four SRAMs, whose reads and writes follow the decode cycles. The
front units gain less, because the workload already fed them for most of
its length. The clock tree and flop clock power rise by 4.6 mW, most of it
in the decoder, whose pipeline gates open twice as often.

4.1 Revision B1
---------------

B1 was run the same way on its own routed netlist and sign-off SPEF, with
``+revision=B1``. Both runs passed, with the same codeword counts, gate
fractions and DEC_CYCLES as A0. The totals are given in the table below in
mW. B1 differs from A0 only in the decoder (and 0.01 mW at the top), as at
sign-off.

==============================  ========  ========  ===========  ==========
Run                             u_dec     Block     Sign-off     Difference
==============================  ========  ========  ===========  ==========
B1 workload, whole run          19.74     40.75     40.97 (S22)  -0.22 (-0.5%)
B1 full load, window            42.17     65.74     --           --
A0 full load, window            40.55     64.11     --           --
==============================  ========  ========  ===========  ==========

On the sign-off footing B1 takes about 65.7 x 40.97 / 40.75 = 66.1 mW at
full load, also below 75 mW. The decoder's extra 1.6 mW over A0 is flop data
and logic power, as in the sign-off runs.

4.2 Release 1.2
---------------

The layout of release 1.2 (commit ``49fd16e``, A0 DEF equal to that of S27
and S32) was run the same way, on its final netlists and the typical SPEF of
its sign-off runs (S27 for A0, S29 for B1). Both full-load runs and both
workload runs passed the testbench with 168 and 64 codewords. The table
below gives the A0 window by unit and class in mW, with release 1.1's unit
totals beside.

========  ===========  =========  ==========  ===========  =====  =====  =======  ======  ========
Unit      Flop clock   Flop data  Clock tree  Clock gates  Comb.  SRAMs  Leakage  Total   1.1
========  ===========  =========  ==========  ===========  =====  =====  =======  ======  ========
u_sync    1.35         0.87       0.95        0.09         1.43   0.08   0.00     4.78    4.98
u_fft     0.93         0.60       0.81        0.07         0.56   0.25   0.00     3.22    3.38
u_eq      0.83         0.53       0.69        0.07         0.32   0.14   0.00     2.58    2.83
u_deint   2.52         0.14       1.81        0.36         0.09   0.04   0.00     4.97    5.36
u_dec     7.08         7.72       4.18        0.17         4.19   15.83  0.01     39.18    40.55
u_out     0.18         0.01       0.40        0.02         0.00   0.00   0.00     0.61    0.42
u_regs    0.62         0.00       0.53        0.04         0.00   0.00   0.00     1.20    1.36
top       1.92         0.04       2.23        0.00         0.40   0.00   0.00     4.58    5.11
fill      --           --         --          --           --     --     0.12     0.12    0.12
Block     15.43        9.90       11.60       0.82         7.00   16.34  0.14     61.23    64.11
========  ===========  =========  ==========  ===========  =====  =====  =======  ======  ========

The clock tree of release 1.2 takes 11.60 mW at full load against 14.55 mW,
and the block 61.2 mW against 64.1 mW. On the workload run the method reads
37.12 mW against 37.37 mW of S32 (-0.7%), so on the sign-off footing A0
takes about 61.2 x 37.37 / 37.12 = 61.6 mW at full load. B1 takes 62.88 mW
in the window (u_dec 40.82 mW) and 38.08 mW on the workload run, which puts
it at about 63.2 mW on the footing of its own sign-off figure (38.31 mW in
S28, whose layout differs from S29's only in the reset net of the status
flop). Both lie below 75 mW. The pipeline gates and codeword counts equal
those of release 1.1.

5. Static IR drop
=================

The router's grid analysis (``analyze_power_grid``, ``tests/full_load/ir.tcl``,
``make full-load-ir``) takes the per-instance power of the full-load
activity and solved both supply nets of the A0 layout in a few seconds, so
the flow's grid analysis can take this load. It computes the power with the
router's own engine, and it feeds the grid at the points of the sign-off
configuration, each modelled as a 4 um square. Its results on the workload
and the full-load activity are given in the table below.

==========================  ====================  ====================
Figure                      Workload, run         Full load, window
==========================  ====================  ====================
Power of the router         32.8 mW               54.3 mW
VDD drop, mean              0.098 mV              0.130 mV
VDD drop, worst             3.95 mV (0.33%)       3.99 mV (0.33%)
VSS drop, mean              0.097 mV              0.129 mV
VSS drop, worst             3.44 mV (0.29%)       3.72 mV (0.31%)
==========================  ====================  ====================

On the layout of release 1.2 the same analysis read 0.44% (5.32 mV) on VDD
and 0.48% (5.71 mV) on VSS at full load, with 51.4 mW of the router's
power. This set-up is not calibrated. On the workload it reads a worst VDD drop of
0.33% against 0.070% of the sign-off run, and the worst node lies in both
runs at a fill cell on the west edge of the die (8.2 um, 1,432.6 um), where
it hardly moves with the load. Scaled with the power, the sign-off figure
would become about 0.070% x 64.5 / 40.04 = 0.11% at full load, and the
uncalibrated run's mean drop rises by a third. Both lie far below the limit
of 2% per rail, but no sign-off IR figure at full load exists.

6. Commands
===========

The figures come from the make include of the full-load run. The runs of
release 1.1 were made before the Makefile included it, with a makefile that
held only ``include tools/tools.mk`` and ``include tests/full_load/full_load.mk``,
from the top of the working tree. The runs of release 1.2 were made with
``make full-load`` and ``make full-load-ir`` (A0) and ``make full-load-peak
full-load-workload`` (B1) with the netlists and SPEF named in section 4.2
and the folders ``rel12_a0`` and ``rel12_b1``. The A0 runs of release 1.1
were::

    make full-load -j2 \
      FULL_LOAD_NETLIST=/var/cache/jiuhua/rel11r_build/flow/orfs/results/ihp-sg13g2/jiuhua_rx/base/6_final.v \
      FULL_LOAD_SPEF=/var/cache/jiuhua/rel11r_build/signoff/a0/parasitics/typ_1p20V_25C.spef \
      FULL_LOAD_DIR=/var/cache/jiuhua/full_load/make_a0
    make full-load-ir (same variables)

and the B1 runs ``make full-load-peak full-load-workload`` with the B1
netlist of ``/var/cache/jiuhua/rel11r_build/b1/orfs``, the SPEF of the B1
sign-off run, ``FULL_LOAD_BENCH_ARGS=+revision=B1`` and
``FULL_LOAD_DIR=/var/cache/jiuhua/full_load/make_b1``. Each run leaves
``run.log``, ``activity/``, ``power/`` (timer), ``router/``, ``breakdown.txt``
and ``breakdown.json`` in its folder (``workload``, ``peak``).

``full-load`` builds the gate-level testbench, runs the workload over the
whole run and the full-load case over ``FULL_LOAD_WINDOW``, requires BENCH
PASS of each (the testbench exits 0 on a failure too), converts the SAIF,
takes the power with the timer and the router, prints the breakdown, and
checks that the conversion refuses a copy of the SAIF without the clk net.
``full-load-ir`` runs the grid analysis on the peak run's activity, and
``make full-load-case`` writes the case files again. Each gate-level run
took 22 to 28 minutes on one core.

The checks were seen to fail on bad inputs. The RTL testbench with one
expected bit of the full-load case inverted ended in ``BENCH FAIL channel 0
frame 0: packet does not match (codeword 0 bit 96 differs)``. The
conversion refused the SAIF without clk (``1 nets of the netlist are not in
damaged.saif``), and the power script stopped with ``ANNOTATE FAIL 1 nets
without activity, first clk`` on an activity file without it.

7. Not run or unchecked
=======================

* The sign-off command itself was not run on the full-load activity, and
  its IR check was not matched (section 5).
* The whole full-load run was counted only over its window, so no run mean
  of the full-load case was taken. Glitch power is left out, as at sign-off,
  because the cells switch without delay.
* The per-pin densities of the workload run agree with the sign-off
  activity to 0.25% in their sum. They differ where unreset flops and SRAM
  outputs start from other random values (duty) and by one transition at
  reset. Those differences were not traced further.
* Frames of more than 25 codewords, which CW_PER_PKT allows, were not run, because the locked scoreboard ends a packet at 256
  beats and the driver holds 65,536 sample events. In steady traffic with
  such frames a channel spends less time in its preamble, and the window
  stands for that state.
* Only the typical corner was taken. The grid analysis of release 1.2 was
  not run on its workload activity, so it has no calibration of its own.
