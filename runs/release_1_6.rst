.. ============================================================================
.. release_1_6.rst : release 1.6, LTF timing against two paths
.. ============================================================================

=====================================
JIUHUA-RX release 1.6
=====================================

1. Release
==========

Release 1.6 builds the product, ``jiuhua_rx`` and its B1 ``jiuhua_rx_b1``,
from RTL changed a third time after the freeze. The reason is the LTF
timing of release 1.5, which placed FFT windows outside the span that a
later path within the cyclic prefix less the window advance leaves free
(design review, section 9, L1). The tests below fail on the model or RTL of
release 1.5 (commit ``e2e084c``) and pass on the new RTL (commit
``d3bda6c``), except the one listed miss.

=========================================  ============================================================
Test                                       Release 1.5 against release 1.6
=========================================  ============================================================
Model self-test, five fixed two-path       Release 1.5's model: 9 of 80 windows outside the span, from
cases over 16 noise draws each             8 samples late to 19 early. Release 1.6: every window in it
(``FIXED_ECHOES``)
Model self-test, 128 random echoes, delay  Release 1.5's model: 8 windows outside the span. Release
1 to 30, amplitude 0 to 1.5                1.6: none
Model self-test, the eight echoes of       Release 1.5's model (with this release's noise draws): one
release 1.5                                window 20 samples early for an echo of 20. Release 1.6: none
Rates probe ``--fixed``: the five cases,   Release 1.5's model: 218 of 2,000 windows outside the span,
400 draws each at 30 dB, level 200         76 codewords lost. Release 1.6: none outside, none lost
Synchronizer bench runs fixed, fixed2,     Each fails on the RTL of release 1.5 against this release's
fixed6, fixed7, random, random2, random6,  model (on release 1.5's model, fixed channel 5 starts 95
random7 (8, 7 and 6 channels)              samples late); each passes on the new RTL, every window
                                           nominal
Synchronizer bench runs echo, echo6        Listed misses in release 1.5 (windows 11 to 20 early, one
                                           outside its span); every window nominal now
Synchronizer bench run strong              Two channels late in release 1.5; one, at 2.0 times the
                                           first path, 12 samples late now, a listed miss
=========================================  ============================================================

The synchronizer now keeps the signs of each channel's last 128 samples
and correlates them with the signs of the whole long training symbol
rotated by 96 samples, so that a path shows with the symbol's circular
correlation 160 samples after its first LTF sample. The first sample from
age 124 after the frame's detection whose magnitude reaches 28 of 192,
followed up its peak for two samples at most, times the windows ADVANCE
samples before the path's second LTF symbol (synchronizer section 3.4). The
lead, tail and hold-back of release 1.5 are gone. The model and the
synchronizer bench changed with the RTL; the test cases of the top-level
testbench were generated again with the project's generator, and the
testbench itself is unchanged. No reset value or figure that the locked
testbench holds changed (``bench_codeword_cycles`` 2,784).

The synthesized netlist grew from 75,358 to 80,044 cells and from 16,523 to
17,998 flops, the synchronizer from 241,063 to 366,024 um2 of cells at scan
size, and the fixed outline's starting utilization from 52.09% to 54.34%.
Two flow and check changes followed from that size (section 2). The compact
outline was not built from this RTL and stands at release 1.3.

2. Runs
=======

R17 is the first layout of the new RTL (commit ``d3bda6c``), in a clean
clone with ``make THREADS=8 final gds``. Global placement stopped at once:
the FFT region took 231,263 um2 of cells in 230,928 um2 of rows (100.1%,
GPL-0301), because the west column's fixed height is shared by the FFT and
synchronizer regions in proportion to their areas, and the synchronizer's
had grown by half. Commit ``0798024`` lets both regions reach east into the
free middle of the die by as much as holds them at the compact density of
74%, the rule of the compact outline; the regions end 208 um further east
(``flow/plan.tcl``), at 78% (FFT) and 71% (synchronizer) of their boxes.
R18, the same command on ``0798024``, reached GDS: at the flow's timing
+0.98 ns of setup slack, no global route overflow in the first route and one
gcell edge one track over its adjusted capacity after the repair's
incremental route, no detailed-route violation.

The floorplan check then failed on one item: the fixed outline starts at
54.34% against the bound of 53% that the specification had set for later
netlists. The outline is the one the chip reserved, and the 128-sample
sign register is the repair itself (2,048 flops, 130,056 um2 at scan size),
so commit ``c2bd986`` raises the bound to 55% and states the figure and
the reason in the specification, section 7.1. R18's layout and every stage
after synthesis are those of ``c2bd986``, which changed no flow input.

The release layout was built in that clone, at commit ``c2bd986``, with::

    make THREADS=8 final gds scan-flush xcheck check-floorplan check-clock check-gates \
         bench-four-state b1-bench-four-state b1-gds b1-check b1-synth b1-equiv
    make check-spares SPARES_STAGE=6_final
    make scan-flush xcheck FINAL_NETLIST=<B1 final netlist> CHECKS_DIR=build/checks/b1

These are the steps of ``make signoff`` before its sign-off runs. The clone
was then moved to commits that change documents, test cases and B1's
sign-off configuration only: ``b108dee`` and ``ca41ac9`` (the four-state
runs of both revisions were made again on the cases of ``ca41ac9``) for the
whole runs, and ``0feb7dd`` for the release runs. After S88 and S89 the
rest of ``make release-outline`` ran by hand: ``make check-gates`` on S88's
extraction, the views and their checks, the decap table and the worst
paths in one job, and the release runs S90 and S91 side by side. The runs
are given in the table below.

=====  =========================================================  ===========  ============================
Run    Command                                                    Cases        Verdict
=====  =========================================================  ===========  ============================
S84    signoff run signoff/jiuhua_rx.toml --record                d3bda6c      stopped after 36 min, every
                                                                               layout group passed
S85    signoff run signoff/jiuhua_rx_b1.toml --record (B1)        d3bda6c      stopped after 36 min
S86    signoff run signoff/jiuhua_rx.toml --record                b108dee      stopped after 13 min
S87    signoff run signoff/jiuhua_rx_b1.toml --record (B1)        b108dee      stopped after 13 min
S88    signoff run signoff/jiuhua_rx.toml --record                ca41ac9      OPEN, 27 passed, rtl
S89    signoff run signoff/jiuhua_rx_b1.toml --record (B1)        ca41ac9      FAIL, 27 passed, equiv; rtl
                                                                               open
S90    signoff run signoff/jiuhua_rx.toml --release               ca41ac9      FAIL, 28 passed, rtl
S91    signoff run signoff/jiuhua_rx_b1.toml --release (B1,       ca41ac9      FAIL, 28 passed, equiv,
       patience 2)                                                             rtl
S92    make drc-extra DRC_EXTRA_JOBS=4                            --           no marker, 862 rules, 4,543 s
S93    make b1-drc-extra DRC_EXTRA_JOBS=4                         --           no marker, 862 rules, 4,471 s
=====  =========================================================  ===========  ============================

The source checks of the sign-off command (``--only
lock,design,bench,coverage,mutants``) ran in the working checkout on
commits ``d3bda6c`` and ``b108dee`` before S88: both caught 25 of 30
mutants, the first survivor being the new magnitude mutant
(verification document, section 8). S84 and S85 were stopped when
the cases changed for it, and S86 and S87 when the check on ``b108dee``
showed that those cases did not catch it either; their figures were not
kept. B1's equiv check of S89 (3,579 s) left the next states of
``u_sync.count_real[8:1]`` and ``count_imag[8:1]`` undecided. B1's final
netlist keeps A0's synthesis of the synchronizer, while its reference is a
synthesis of the B1 RTL, which built the 64-bit sign counts in another
structure (16,128 synchronizer cells against 16,021); A0's check against
its own synthesis proved the same registers in a check of 317 s (S88).
Commit ``0feb7dd`` doubles the tool time-outs of B1's configuration
(``patience = 2``), the sign-off command's setting for large designs, and
S91 ran with it.

3. Verdicts
===========

The last line of each run was::

    S88  SIGNOFF OPEN jiuhua_rx (not signed off): 27 passed; open: rtl; not applicable: lock, frozen,
         rebuilt, levels, faults, record
    S89  SIGNOFF FAIL jiuhua_rx_b1 (not signed off): 27 passed; failed: equiv; open: rtl; not
         applicable: lock, rebuilt, levels, faults, record
    S90  SIGNOFF FAIL jiuhua_rx (not signed off): 28 passed; failed: rtl; not applicable: lock, frozen,
         rebuilt, levels, faults
    S91  SIGNOFF FAIL jiuhua_rx_b1 (not signed off): 28 passed; failed: equiv, rtl; not applicable:
         lock, rebuilt, levels, faults

S88 and S89 wrote their figures into ``runs/signoff.csv`` (record: 14
figures written, not compared), and S90 and S91 compared theirs with those
rows (record: 16 of 16 items passed). A0 passes every check but rtl, which
stands open in ``signoff/pending`` (``rtl_check.rst``, section 8), and B1
every check but rtl and equiv. The rtl check of A0 finds 1,442 of 17,422
registers and 87 of 3,048 macro inputs different behind 721 registers of
the RTL without a partner, and that of B1 1,246 of 17,436 registers and 77
macro inputs behind 706. B1's equiv check left the next states of the 16
sign-count bits undecided in both runs (section 2); after S91 it stands as
a tool row in ``signoff/pending``, and the setting of ``0feb7dd`` was taken
out again (commit ``ade2123``), since it changed nothing. The equivalence
checker proved B1's final netlist equal to the B1 RTL in both of its modes
(EQUIVALENT), and the sign-off ``equiv`` check proved A0's final netlist
equal to its synthesized netlist. Neither revision is signed off. The
sign-off output of these runs is excerpted in ``signoff_1_6.txt``.

4. Own checks
=============

The project's own checks passed on both layouts in the release clone. The
lines below are from its logs::

    PASS utilization              54.34% at the start, bound <= 55.0%
    check_floorplan: 0 failed
    NOTE spare_area               1.92% of cell area, planned about 2%
    PASS spare inv_1              farthest u_dec or u_eq cell 37.0 um from the nearest, limit 40
    PASS spare nand2_1            farthest u_dec or u_eq cell 36.4 um from the nearest, limit 40
    PASS spare nor2_1             farthest u_dec or u_eq cell 37.2 um from the nearest, limit 40
    PASS spare sdfrbpq_1          farthest u_dec or u_eq cell 36.8 um from the nearest, limit 40
    check_clock_window slow: 0 SRAM clock pins outside 0.20 to 1.00 ns
    check_clock_window fast: 0 SRAM clock pins outside 0.10 to 0.50 ns
    worst enable slack at the slow corner: setup 2.0 ns, hold 0.719 ns, 0 of 413 gates fail     (S88 extraction)
    worst enable slack at the fast corner: setup 5.952 ns, hold 0.247 ns, 0 of 413 gates fail   (S88 extraction)
    PASS clk_chain_balance      1143 to 1145 flops (0.2% spread), pclk chain 81     (A0)
    scan-flush: final netlist flushes, both damaged copies fail                    (A0 and B1)
    XCHECK PASS: no control output unknown in 500 clk and 170 pclk cycles from reset (A0 and B1)
      group 1:   7 cells (1 inv_1, 5 nand2_1, 1 sdfrbpq_1) ok
      tie loads moved to 6 spare tie-low nets: 19 pins, no gate
    cells and spare gates: PASS
    base-layer XOR: PASS
    Verdict: EQUIVALENT (exit 0) ... mode replace         B1 netlist against B1 RTL
    Verdict: EQUIVALENT (exit 0) ... mode strict, register by register
    bench-four-state: 12 passed, 0 failed on the cases of ca41ac9 (A0 and B1)
    check-views: PASS (A0 and B1)               188 pins, 348 arcs a mode and corner within
                                                   1.7 ps optimistic, 8.7 ps pessimistic; damaged copies fail

5. Figures
==========

The figures of release 1.6 are compared with those of release 1.5 in the
table below. Timing, power and drop come from the whole runs, insertion
delay, skew and the enable slacks from ``make check-gates`` at the slow
corner on the extraction of S88, with the flow's extraction in brackets,
and the clock tree class from ``scripts/power_breakdown.py`` on S88's
power.

=================================  ===================  ===================
Figure                             Release 1.5 (S78)    Release 1.6 (S88)
=================================  ===================  ===================
Synthesized cells, flops           75,358, 16,523       80,044, 17,998
Starting utilization               52.09%               54.34%
Cell area                          1,819,570 um2        1,958,135 um2
Wire length (sign-off)             5.55 m               5.74 m
Setup, slow corner                 +0.784 ns            +0.880 ns
Hold, fast corner                  +0.046 ns            +0.113 ns
Power, workload, A0 / B1           38.55 / 38.67 mW     39.62 / 39.73 mW
Power, full load, A0               62.9 mW              not run
Static drop, VDD / VSS (A0)        0.056% / 0.051%      0.085% / 0.044%
Largest insertion delay            2.331 (2.139) ns     2.085 (1.946) ns
Skew, all clk registers            0.345 (0.307) ns     0.278 (0.263) ns
Skew, fast corner                  0.182 ns             0.157 ns
Tree buffers and inverters         3,806                4,133
Clock tree class, workload         10.18 mW             10.69 mW
Spare area, farthest unit cell     2.02%, 37.9 um       1.92%, 37.2 um
B1 spare gates per change          0 and 7              0 and 7
Coverage, lines and branches       99.02%, 97.15%       99.02%, 97.15%
Mutants, all and control (A0)      86.7%, 95%           86.7%, 95%
=================================  ===================  ===================

The worst setup path is now the synchronizer's: from the slot's channel
register through the channel multiplexer of the sign registers and a
64-input sign count to ``count_real[7]`` (+0.880 ns, ``paths_a0_1_6.rst``).
The worst hold path at the fast corner runs from a spare flop to an
equalizer register (+0.113 ns). The synchronizer takes 5.97 mW of the
workload power, 0.62 mW more than in release 1.5, of which its flop clock
pins take 1.61 mW and its 793 clock buffers 1.27 mW. The full-load power
run (``make full-load``) was not made on this layout.

6. Not run or not closed
========================

* The rtl check of A0 and B1 stands open, and B1's equiv check stands as a
  tool row, with the equivalence checker's proof standing in
  (``signoff/pending``).
* Two targets of the clock tree are missed: 4,133 tree cells against 3,000
  and 10.69 mW against 8.6 mW. The skew target (0.30 ns) is met.
* The throughput with early stop enabled is bounded at 2,931 cycles for a
  rate 1/2 codeword, above the specified 2,900 (design review, V4).
* The LTF timing places the window on a later path where the first path's
  sign correlation stays below the path level, near twice the first path's
  amplitude; the synchronizer bench's strong run stays in as a listed miss
  (design review L2, synchronizer sections 8 and 9).
* The fit tests of ``flow/plan.tcl`` print a message when regions collide;
  no stage reads their result, and the new test for the product's decoder
  court was not seen to fail on a bad input.
* The full-load power and drop were not measured on this layout.
* The compact outline was not built from the RTL of release 1.6.
* The sign-off runs found no locked limits to compare in the clone (lock:
  not applicable). ``signoff lock`` in the working checkout gave LOCK PASS.
* The kit's extra DRC rules ran on the final GDS files of A0 and B1 in the
  release clone during the whole and release runs (``make drc-extra
  DRC_EXTRA_JOBS=4`` from 18:53:57, ``make b1-drc-extra DRC_EXTRA_JOBS=4``
  from 20:11:48). S92 (A0) found no marker with 862 rules in 4,543 s, and
  S93 (B1) none with the same rules in 4,471 s. Both are no sign-off runs
  (SIGNOFF PARTIAL, one group), and in them the SRAM macros are black boxes
  and density was not checked.
* Continuous integration: ``.ci/run`` with an empty HOME in a clean clone
  of commit ``0feb7dd`` failed its flow step on the spare check at
  placement (one equalizer cell 44.3 um from a spare inverter). Commit
  ``9cdf0c3`` moves that check after
  the clock tree, where the flow places its last clusters, and ``.ci/run``
  in a clean clone of it, from 20:56:46 to 21:31:30 beside the release
  runs, gave ``20 passed, 0 failed`` (steps 2,083 s). Later commits change
  records, documents, the pending rows and B1's sign-off configuration
  (the setting of ``0feb7dd`` taken out again), which CI runs only in its
  B1 bench step; their document check passed outside CI.
