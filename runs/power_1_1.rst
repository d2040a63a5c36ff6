======================================================
Power of release 1.1 candidate by unit, class and gate
======================================================

1. Runs
=======

The layout is that of commit ``6af26ef`` (RTL of commit ``579899a`` with
register-bank clock gates), built by ``make release`` in a clean clone. S19
and S20 are its whole sign-off runs of A0 and B1. Power is taken at the
typical corner (typ_1p20V_25C) on the activity of the gate-level workload run,
exactly as for release 1.0.1 (``power_1_0_1.rst``). The sign-off command
reported::

    S19  PASS  power  4 of 4 items passed    power_mw=40.04
    S20  PASS  power  4 of 4 items passed    power_mw=40.972

Both lie below the goal of 75.0 mW. Against S15 (113.1 mW) the block takes
64.6% less power.

The whole sign-off runs of release 1.1 (S21 and S22, commit ``5bf1cbd``)
measured the same figures, 40.04 mW and 40.97 mW, on the same A0 DEF and a
B1 DEF that differs only in two net names, and the breakdown below gives
the same table on S21's power instance table (``release_1_1.rst``).

2. Power by unit and class
==========================

The table below gives S19 by unit and class, from
``python3 scripts/power_breakdown.py build/signoff/a0/power/instances.tsv
--expect-mw 40.04`` with the same method as for release 1.0.1, with the
figure of S15 beside each unit total. Figures are in mW.

========  ===========  =========  ==========  ===========  =====  =====  =======  ======  ==========
Unit      Flop clock   Flop data  Clock tree  Clock gates  Comb.  SRAMs  Leakage  Total   S15 total
========  ===========  =========  ==========  ===========  =====  =====  =======  ======  ==========
u_sync    1.35         0.84       1.20        0.09         1.26   0.08   0.00     4.81    11.86
u_fft     0.75         0.40       0.89        0.07         0.34   0.10   0.00     2.55    11.60
u_eq      0.62         0.28       0.85        0.07         0.16   0.06   0.00     2.03    13.96
u_deint   2.29         0.07       2.12        0.36         0.04   0.02   0.00     4.90    17.82
u_dec     4.84         3.75       4.23        0.15         2.08   3.92   0.01     18.97   45.68
u_out     0.19         0.01       0.21        0.02         0.00   0.00   0.00     0.42    3.31
u_regs    0.61         0.00       0.69        0.04         0.00   0.00   0.00     1.35    3.82
top       1.91         0.02       2.75        0.00         0.21   0.00   0.00     4.89    4.94
fill      --           --         --          --           --     --     0.12     0.12    0.12
Block     12.55        5.35       12.93       0.80         4.09   4.17   0.14     40.04   113.11
========  ===========  =========  ==========  ===========  =====  =====  =======  ======  ==========

Flop clock pin power fell from 68.19 to 12.55 mW and the clock tree from
30.23 to 12.93 mW, although the tree now holds 6,544 buffers against 3,116,
because the buffers below a closed gate do not switch. The top level (377
spare flops on the free clk, port buffers and the trunk) is unchanged, and
so is the SRAM power. B1 (S20) differs only in the decoder, 19.90 mW, all
of it flop data and logic power. The difference comes from the posterior data
of B1's saturation at plus or minus 48 (revision B1, section 2.1), which
switches the decoder's datapath more often. Layout and parasitics add nothing
measurable (section 2.1).

2.1 Revision B1
---------------

The two runs were compared per instance, per pin and per net with
``python3 scripts/run_compare.py build/signoff/a0 build/signoff/b1``, on the
release runs S21 and S22, and the decoder was split by class with
``scripts/power_breakdown.py`` on both power tables. Every instance is in
both tables with the same cell. The 15,723 instances whose power differs are
decoder cells (0.806 mW) and buffers of the top level on decoder nets
(0.126 mW). By class the decoder gains 0.710 mW of flop data power, 0.221 mW
of logic power and 0.008 mW in the posterior SRAMs, and loses 0.010 mW of
flop clock pin power.

The workload activity of the other six units is the same in both runs, pin
for pin, and so are the decoder's control registers. The iteration counters and
the codeword events have the same toggle densities and duties, every
codeword ran its eight iterations in both runs, and the output unit
delivered the same bits. The decoder's input and its schedule are therefore
unchanged, and only the values it computes differ. The toggle densities of
the output pins in the table below are summed over each group, in 10\ :sup:`6`
toggles per second.

========================================  =========  =========  =======
Group                                     A0         B1         Change
========================================  =========  =========  =======
Decoder, all outputs                      93,172     101,204    +8.6%
Delay line words (Q and hard bits)        1,509      1,775      +17.6%
Delay line output and differences         2,266      2,879      +27.0%
Write-back rows (``rows_e``)              3,064      3,435      +12.1%
Posterior write data (``post_wdata``)     1,234      1,311      +6.3%
Posterior read capture                    1,184      1,260      +6.4%
Check-node second minima (``min2``)       372        455        +22.3%
Decoder logic cells                       72,854     79,267     +8.8%
Other decoder groups (234 of 251)         unchanged
Other units                               unchanged
========================================  =========  =========  =======

The pattern matches the saturation level. In A0 a posterior that saturates is
written as plus or minus 63 and stays there while its messages agree. In B1
it is written as plus or minus 48 and climbs again with the following
messages until it saturates once more, so its low magnitude bits keep
changing. Counted from the same two activity files, bit 0 of the nine
posteriors in ``post_wdata`` toggles 2.3 times as often in B1
(186 against 80 x 10\ :sup:`6` per second) and bits 1 to 4 about 4% less
often, while bits 5 and 6 (the top magnitude bit and the sign) toggle exactly
as in A0. The extra toggles travel on through the delay line, the
differences and the check-node minima, and the decoded bits are the same.

Layout and parasitics were ruled out. The typical SPEF of B1 differs in 1,310
nets, most of them in the register unit around the status bit, and the
decoder's 18,828 nets lose 0.004 pF of their 119.5 pF. Weighted with each
net's toggle density, the changed capacitance accounts for about 0.3 uW
outside the decoder and 0.01 uW inside it. The power was not computed again
with one run's activity on the other's parasitics.

3. Gates and banks
==================

The block has 413 clock gates: the five unit gates on CTRL.ENABLE, open in
every cycle of the run, and 408 bank gates. The fraction of cycles in which
each gate is open was measured in an RTL run of the locked workload
(``python3 scripts/bank_activity.py rtl --gates-tsv ...``, 396,633 clk
cycles), and is listed per gate in ``power_1_1_gates.tsv``, which the script
generated. The fraction of cycles in which each register bank loads a new
value is in ``power_1_1_banks.tsv`` from the same run. The bank gates by
unit are summarized below.

========  =====  =============  ==========
Unit      Gates  Mean open      Most open
========  =====  =============  ==========
u_dec     69     0.073          0.348
u_deint   202    0.001          0.193
u_eq      34     0.015          0.048
u_fft     33     0.028          0.067
u_out     11     0.002          0.007
u_regs    23     0.000          0.000
u_sync    36     0.041          0.265
========  =====  =============  ==========

The decoder's pipeline gates are open in 34% of the cycles, its valid duty on
this workload. The workload delivers 64 codewords in 396,633 cycles, so the
decoder is idle most of the time. At full load (one codeword every 2,970
cycles, 2,784 of them decoding) its pipeline gates would be open in about
94% of the cycles and the decoder would take more; that load was not run.

4. What the remaining power is
==============================

Of the 12.55 mW of flop clock power, 4.84 mW is in the decoder, whose
control and read-side registers stay on the unit clock (schedule look-ups,
read addresses, counters, the 47-bit write pointer of the delay line), 2.29
mW in the deinterleaver (the 128-bit free map, the load beat and control),
and 1.91 mW in the 377 spare flops, which must stay on the free clk. The
unit gates themselves and their trunks run in every cycle.

5. Not measured
===============

Glitch power is left out, as in the sign-off run. The gate and bank
fractions come from the RTL workload run only. No run at full decoder load
and none with CTRL.ENABLE cleared was measured.
