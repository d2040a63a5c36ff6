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
of it flop data and logic power; the cause of the difference was not traced.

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
