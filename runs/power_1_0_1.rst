=====================================================
Power of release 1.0.1 by unit, class and bank
=====================================================

1. Run
======

The figures rest on S15, the whole sign-off run of release 1.0.1 (A0), with
power at the typical corner (typ_1p20V_25C) on the activity of the gate-level
workload run. The sign-off command reported for that run::

    PASS  power        4 of 4 items passed, 908 s
            note: activity comes from a run without cell delays, so glitch power is left out
    total      113.1 mW on the run test=workload, mode func, corner typ_1p20V_25C
    annotated  100 % (at least 95), of 355535 pins

Its per-instance table holds 284,636 leaf instances, and they add up to
113.111 mW. The report's own groups give 30.27 mW for the clock network and
74.87 mW for sequential cells.

2. Method
=========

``scripts/power_breakdown.py`` reads the table, the Liberty files, SPEF and
activity named by the run's power script, and the run's flat netlist. Every
cell named with a unit path belongs to that unit, and a unit clock gate
(``u_cg_dec`` and the like) to the unit it feeds. The clock network is
traced from the ports clk and pclk through buffers, inverters and clock
gates. A clock buffer belongs to the unit that holds more than half of the
flop, gate and SRAM clock pins below it, and otherwise to the trunk (top).
Buffers that the layout added without a unit path (load_slew, rebuffer,
fanout, hold, max_cap, remap) follow the majority of their loads. Spares,
port buffers and the two reset synchronizers stay at the top. Decap, fill
and antenna cells form the row fill, which has leakage only.

Leakage is a class of its own, and the other classes hold internal and
switching power. SRAMs, clock buffers and clock gates take their whole
dynamic power. A flop's clock pin power is the Liberty CLK-pin internal
power at the flop's own clock slew, evaluated by OpenSTA 3.1.0 on a one-flop
netlist with the same Liberty file. The timer charges the clock pin
according to the static state of D and Q, so three states are evaluated
(D = Q = 0, D = Q = 1, D differs from Q) at eleven slews between 10 ps and
200 ps. The value is then interpolated at the flop's slew, weighted with the
D and Q probabilities of the activity file, and scaled to the flop's clock
toggle rate. The slews come from a timing run of the final netlist with the
typical SPEF (19.9 ps to 68.4 ps, median 44.5 ps). The flop data class is
the remainder of the flop's internal power plus the switching power of its
output net.

A one-flop model reproduces the table's value for a spare flop (5.30 uW).
The same model shows that the timer adds the CLK pin's unconditional
internal power group to the conditional group whose state holds. A flop is
therefore charged 5.03 uW at a 50 ps slew while D equals Q, and 2.54 uW
while it loads a new value. About half the clock pin power in the sign-off
figure comes from this unconditional group, and the whole amount is saved
only while the flop's clock is stopped.

A simpler method, the mean internal power of the 377 spare flops,
was also run (``--clock-model spare``). Spares hold D = Q = 0 and take the
higher charge in every cycle, so that estimate gives 83.26 mW of clock pin
power and a negative data class of -8.41 mW. It is not used.

3. Power by unit and class
==========================

The power of S15 in mW, split by unit and class, is listed below.

=========  ==========  =========  ==========  ======  =============  =====  =======  ======
Unit       Flop clock  Flop data  Clock tree  Clock   Combinational  SRAMs  Leakage  Total
           pins                               gates
=========  ==========  =========  ==========  ======  =============  =====  =======  ======
u_sync     6.92        0.59       2.88        0.01    1.39           0.08   0.00     11.86
u_fft      7.39        0.39       3.30        0.00    0.41           0.11   0.00     11.60
u_eq       9.59        0.33       3.70        0.01    0.27           0.06   0.00     13.96
u_deint    12.75       0.04       4.95        0.01    0.05           0.02   0.00     17.82
u_dec      25.09       5.25       10.08       0.01    1.32           3.93   0.01     45.68
u_out      2.22        0.00       1.08        0.00    0.00           0.00   0.00     3.31
u_regs     2.32        0.00       1.50        0.00    0.00           0.00   0.00     3.82
top        1.92        0.05       2.73        0.00    0.23           0.00   0.00     4.94
row fill   0.00        0.00       0.00        0.00    0.00           0.00   0.12     0.12
all        68.19       6.66       30.23       0.03    3.67           4.18   0.14     113.11
=========  ==========  =========  ==========  ======  =============  =====  =======  ======

Flop clock pins and the clock tree together are 98.4 mW, or 87% of the
block. Data activity in flops, combinational logic and SRAMs is 14.5 mW. For
3,448 flops the internal power is slightly below the estimated clock pin
power, and the data class of u_regs sums to -0.0002 mW. The estimate leaves
out the reset and scan-data terms of the timer's model.

4. Flops and clock buffers per unit
===================================

The flops and clock tree cells of each unit are counted below. The top
holds the 377 spare flops and the 4 flops of the reset synchronizers.

=========  =====  ===============
Unit       Flops  Clock buffers
=========  =====  ===============
u_sync     1684   276
u_fft      1746   339
u_eq       2295   507
u_deint    2916   478
u_dec      6025   986
u_out      478    106
u_regs     529    171
top        381    253
all        16054  3116
=========  =====  ===============

The flops are 15,768 sg13g2_sdfrbpq_1 and 286 sg13g2_sdfrbpq_2. The
clock trace reached 16,085 clock pins and 13 clock gates.

5. Bank activity
================

``scripts/bank_activity.py`` elaborates the RTL of release 1.0.1 with the
simulator's JSON output and takes every variable written in an
``always_ff`` block as one bank. An unpacked array is one bank, with its
elements counted as well. A generated probe, bound into the locked
testbench, samples every bank through hierarchical references at each
falling edge of the block's clk or pclk, and counts the cycles in which the
value differs from the previous sample. The testbench ran the workload
(``+test=workload``, BENCH PASS, 396,633 clk and 135,013 pclk cycles). All
1,012 registers behind the flops of the S15 netlist were found. The RTL has
1,024 banks with 16,092 bits, and 12 of them have no flop in the netlist.

The largest banks of each unit and the fraction of cycles in which they
load a new value are listed below. For an array, the mean fraction of its
elements is given as well.

=======  ====================================  =====  ========  =============
Unit     Bank                                  Bits   Fraction  Per element
=======  ====================================  =====  ========  =============
u_sync   ``u_fifo.entry`` (8)                  216    0.0883    0.0110
u_sync   ``hold_level``                        28     0.5260
u_sync   ``pass_level``                        28     0.5260
u_fft    ``u_ctrl.u_queue.entry_data`` (8)     128    0.0001    0.0000
u_fft    ``u_ctrl.u_queue.entry_stamp`` (8)    96     0.0003    0.0000
u_fft    ``g_lane[0].u_stage_a.delay_re`` (4)  64     0.0642    0.0416
u_eq     ``chain`` (4)                         288    0.0271    0.0271
u_eq     ``u_tone.rounded`` (4)                92     0.0481    0.0481
u_eq     ``est_word``                          64     0.0213
u_deint  ``next_table`` (128)                  896    0.0011    0.0000
u_deint  ``group_bits``                        320    0.0115
u_deint  ``u_queue.entries`` (24)              312    0.0002    0.0000
u_deint  ``u_load.fifo`` (3)                   192    0.0147    0.0057
u_dec    ``u_delay.line`` (47)                 3384   0.4241    0.3481
u_dec    ``rows_e``                            243    0.3581
u_dec    ``pending``                           216    0.2154
u_dec    ``wb2_rows``                          162    0.0247
u_out    ``fetch_bits``                        32     0.0004
u_out    ``g_store[0].g_used.bits_q``          32     0.0000
u_regs   ``read_data``                         32     0.0001
u_regs   ``u_apb.prdata``                      32     0.0003
=======  ====================================  =====  ========  =============

Weighted by bits, the banks load in 10.3% of the cycles in u_sync, 5.7% in
u_fft, 3.5% in u_eq, 0.5% in u_deint, 29.4% in u_dec, 0.2% in u_out and
0.01% in u_regs. The full table of all 1,024 banks is generated next to
this record as ``power_1_0_1_banks.tsv``.

150 banks with 431 bits never changed in the workload run. Most are error
flags, error counters and configuration registers, and they include
``u_dec.u_syndrome.parity``, ``u_dec.u_syndrome.gathered``, the
``message_sign`` registers of every CNU row and the dropped-sample counters
of u_regs.

6. Not measured
===============

* The clock pin power is the timer's model at the typical corner, not a
  measurement. Glitch power is left out, as in the sign-off run.
* The clock pin estimate takes RESET_B as high and SCE and SCD as quiet, so
  the small reset and scan terms stay in the data class.
* The bank fractions come from an RTL run of the workload alone. The other
  eleven runs of the testbench were not measured.
* A bank counts a cycle whenever any of its bits changed. A load that writes
  the value already held is not counted.
* The row fill is not split by unit region.

7. Commands
===========

The breakdown, its comparison with the spare flops, and the bank table
were made with the commands below::

    python3 scripts/power_breakdown.py \
        /var/cache/jiuhua/rel101/build/signoff/a0/power/instances.tsv \
        --expect-mw 113.111 --work /var/cache/jiuhua/power_build/breakdown \
        --json /var/cache/jiuhua/power_build/breakdown/power_1_0_1.json
    python3 scripts/power_breakdown.py \
        /var/cache/jiuhua/rel101/build/signoff/a0/power/instances.tsv \
        --clock-model spare --expect-mw 113.111 \
        --work /var/cache/jiuhua/power_build/breakdown_spare
    PDK_ROOT=/opt/pdk python3 scripts/bank_activity.py /var/cache/jiuhua/wt_101/rtl \
        --build /var/cache/jiuhua/power_build/bank_101 \
        --flops /var/cache/jiuhua/rel101/build/signoff/a0/power/instances.tsv \
        --tsv /var/cache/jiuhua/power_build/bank_101/banks.tsv
    cp /var/cache/jiuhua/power_build/bank_101/banks.tsv runs/power_1_0_1_banks.tsv

``power_breakdown.py`` stops with an error on a damaged table. A copy with
one total raised by 1% gave::

    power_breakdown: .../a/instances.tsv:1000: total 7.9911e-10 W differs from the sum of its parts 7.91198e-10 W by more than 0.1%

A copy without the total_w column, one with a number replaced by text, one
with a netlist instance left out and one with half an SRAM's internal power
removed failed in the same way, each with exit status 1.
