.. ============================================================================
.. release_1_4.rst : release 1.4, receiver repairs of the product
.. ============================================================================

=====================================
JIUHUA-RX release 1.4
=====================================

1. Release
==========

Release 1.4 builds the product, ``jiuhua_rx`` and its B1 ``jiuhua_rx_b1``,
from RTL changed after the freeze for four defects, each seen at the ports
in a failing case under input that the specification allows. The cases
are the reason for the change, and each has a unit-bench test that fails
on the RTL of release 1.3 and passes on the new RTL.

===================================  =========  ==============================================
Defect                               Commit     Test that failed before and passes now
===================================  =========  ==============================================
An echo inside the cyclic prefix     245ffe6    Synchronizer bench runs echo, sidelobe and
moves the STF plateau end late, so              sidelobe4 (windows 5 to 14 samples late
the FFT windows take in the next                before; 771 and 772 model mismatches on the
symbol's prefix and the frame fails             sidelobe runs)
Samples frozen in the sample FIFO    6b59050    Stop bench (tests/unit/stop): SMP_OVERFLOW 9
by a CTRL.ENABLE stop make later                at 8 channels, samples left unprocessed at 6
legal samples overflow
CH_CFG.EN cleared and set while      6b59050    Stop bench: packets of cut frames delivered,
CTRL.ENABLE is 0 is never seen                  fresh frames lost, FRAMES 13 instead of 8
B1 leaves correct words: a           5624bcd    Decoder bench phases over OFFSET 0 to 3 and
posterior written at 48 decays                  early stop: 39 of 217 checks fail with the
against messages of up to 23                    B1 patch on the old RTL
===================================  =========  ==============================================

The synchronizer now times the LTF by a sign correlation of the last 32
samples of each channel with a segment of the long training symbol, found
twice in the LTF, and holds the timing point back to the last path's
prefix (synchronizer section 3.4). The stop of CTRL.ENABLE waits until the
synchronizer holds no sample, at most 83 cycles, and a low CH_CFG.EN is
held in the register unit until the synchronizer and the deinterleaver
have taken it (interface sections 3.1 and 3.2). Check messages are limited
to 16 in both revisions (decoder section 4). The synthesized netlist grew
from 72,409 to 74,962 cells and from 15,774 to 16,455 flops, and the
starting utilization from 50.9% to 51.97% of the fixed core.

The release also narrows the rtl check's ``[[retimed]]`` entries to the
registers that their reasons name (commit ``a12037e``, ``rtl_check.rst``,
section 8) and makes the flow's constraint checks of CI able to fail
(``ci_checks.rst``). The compact outline was not built from this RTL and
stands at release 1.3.

2. Runs
=======

Release 1.4 was built from commit ``151bb05``, cloned into an empty
folder with its build folder empty, on a machine with 15 cores and 47 GB
(with 16 GB of swap), with::

    make release RELEASE_OUTLINES=product THREADS=8 SIGNOFF_FLAGS=--record

The clone built both layouts from the RTL, ran the project's own checks on
both (section 4) and the whole sign-off runs of A0 and B1 one after the
other, each with ``--record``, since the repaired RTL moves the recorded
figures. Once B1's whole run had ended, the rest of ``make
release-outline`` was run by hand with its own commands, the views and
worst paths in one job and the two release runs side by side in two
others, to save the hour that the two release runs take one after the
other.

=====  ===========================================================  ===========
Run    Command                                                      Folder
=====  ===========================================================  ===========
S66    signoff run signoff/jiuhua_rx.toml --record                  a0
S67    signoff run signoff/jiuhua_rx_b1.toml --record (B1)          b1
S68    signoff run signoff/jiuhua_rx.toml --release                 a0_release
S69    signoff run signoff/jiuhua_rx_b1.toml --release              b1_release
=====  ===========================================================  ===========

The clone started at 06:28:37 and had both layouts by 06:36:05. A0's
whole run ended at 07:17:13 and B1's at 07:55:10. The views, their checks,
the decap table and the worst paths then ran from 07:55:25 to 08:17:01,
and the two release runs side by side from 07:55:25 to 08:44:49 (A0) and
08:43:10 (B1). Beside the release runs the clone also ran ``make
full-load`` (section 5), ``make check-gates`` on the extraction of S66 and
``scripts/power_breakdown.py`` on S66's power (``build/extra`` of the
clone).

Two earlier attempts decided changes before this run. A first release
clone of commit ``48a8ed3`` built the same RTL (S65, A0's whole run
without ``--record``), and failed the record check, since the figures had
moved (cell area, power, synthesized cells, timed and excepted endpoints,
up to 8% off the recorded rows). In the same clone ``make check-gates``
read a skew of 1.647 ns over all registers: spare gap cluster 379's flop
hung on the leaf that also clocks the FFT's unit gate, 0.483 ns from the
root. Commit ``151bb05`` keeps spare flops off such leaves
(``flow/spare_gaps.tcl``); the cluster's flop now hangs on a register
leaf 349 um away, and the skew fell to 0.324 ns on the flow's extraction.
The first clone's runs were stopped and the release started again from
``151bb05``.

3. Verdicts
===========

The last line of each run was::

    S66  SIGNOFF OPEN jiuhua_rx (not signed off): 27 passed; open: rtl; not applicable: lock,
         frozen, rebuilt, levels, faults, record
    S67  SIGNOFF OPEN jiuhua_rx_b1 (not signed off): 28 passed; open: rtl; not applicable: lock,
         rebuilt, levels, faults, record
    S68  SIGNOFF FAIL jiuhua_rx (not signed off): 28 passed; failed: rtl; not applicable: lock,
         frozen, rebuilt, levels, faults
    S69  SIGNOFF FAIL jiuhua_rx_b1 (not signed off): 29 passed; failed: rtl; not applicable: lock,
         rebuilt, levels, faults

S66 and S67 wrote their figures into ``runs/signoff.csv`` (record: 14
figures written, not compared), and S68 and S69 compared theirs with
those rows (record: 16 of 16 items passed).

A0 and B1 pass every check but rtl, which stands open in
``signoff/pending`` with the narrowed ``[[retimed]]`` entries
(``rtl_check.rst``, section 8), so neither revision is signed off. The
release runs fail on that open item, since a release admits no open
item. The equivalence checker proved B1's
final netlist equal to the B1 RTL in both of its modes (EQUIVALENT), and
the sign-off ``equiv`` check proved each final netlist equal to its
synthesized netlist.

4. Own checks
=============

The project's own checks passed on both layouts in the release clone. The
lines below are from its log::

    PASS utilization              51.97% at the start, bound <= 53.0%
    check_floorplan: 0 failed                      self-test: 5 checks fail on the damaged design
    NOTE spare_area               2.05% of cell area           farthest unit cell 37.0 um
    check_clock_window slow: 0 SRAM clock pins outside 0.20 to 1.00 ns     leads 0.386 to 0.777 ns
    check_clock_window fast: 0 SRAM clock pins outside 0.10 to 0.50 ns     leads 0.159 to 0.339 ns
    worst enable slack at the slow corner: setup 2.724 ns, hold 0.644 ns, 0 of 413 gates fail
    worst enable slack at the fast corner: setup 5.989 ns, hold 0.233 ns, 0 of 413 gates fail
    PASS clk_chain_balance      1047 to 1048 flops (0.1% spread), pclk chain 81     (A0 and B1)
    scan-flush: final netlist flushes, both damaged copies fail                    (A0 and B1)
    XCHECK PASS: no control output unknown in 500 clk and 170 pclk cycles from reset (A0 and B1)
      group 1:   7 cells (1 inv_1, 5 nand2_1, 1 sdfrbpq_1) ok
      tie loads moved to 5 spare tie-low nets: 22 pins, no gate
    cells and spare gates: PASS
    base-layer XOR: PASS
    Verdict: EQUIVALENT (exit 0) ... mode replace         B1 netlist against B1 RTL
    Verdict: EQUIVALENT (exit 0) ... mode strict, register by register
    check-views: PASS (A0 and B1)               188 pins, 348 arcs a mode and corner within
                                                   2.3 ps optimistic, 8.4 ps pessimistic; damaged copies fail

5. Figures
==========

The figures of release 1.4 are compared with those of release 1.2, whose
product layout files release 1.3 built again, in the table below. Timing,
power and drop come from the whole runs, insertion delay, skew and the
enable slacks from ``make check-gates`` at the slow corner on the
extraction of the A0 whole run, with the flow's extraction in brackets,
and the clock tree class from ``scripts/power_breakdown.py`` on the A0
whole run's power.

=================================  ===================  ===================
Figure                             Release 1.2 (S32)    Release 1.4 (S66)
=================================  ===================  ===================
Synthesized cells, flops           72,409, 15,774       74,962, 16,455
Starting utilization               50.9%                51.97%
Cell area                          1,753,980 um2        1,813,800 um2
Wire length (sign-off)             5.49 m               5.48 m
Global route overflow              116                  47
Setup, slow corner                 +0.743 ns            +0.834 ns
Hold, fast corner                  +0.084 ns            +0.104 ns
Power, workload, A0 / B1           37.37 / 38.31 mW     38.49 / 38.61 mW
Power, full load, A0 / B1          61.6 / 63.2 mW       63.2 / 63.4 mW
Static drop, VDD / VSS (A0)        0.081% / 0.045%      0.091% / 0.047%
Largest insertion delay            2.307 (2.146) ns     2.319 (2.131) ns
Skew, all clk registers            0.356 (0.314) ns     0.370 (0.324) ns
Skew, fast corner                  0.205 ns             0.195 ns
Tree buffers and inverters         3,710                3,905
Clock tree class, workload         10.18 mW             10.13 mW
Spare area, farthest unit cell     2.10%, 37.0 um       2.05%, 37.0 um
B1 spare gates per change          0 and 7              0 and 7
Coverage, lines and branches       98.98%, 97.05%       99.01%, 97.14%
Mutants, all and control           86.7%, 95%           86.7%, 95%
=================================  ===================  ===================

The 681 new flops, 648 of them in the synchronizer's LTF timing, added
195 buffers and inverters to the tree. The tree's power class stayed
within 0.05 mW, and the skew over all registers rose by 14 ps. The
synchronizer takes 5.16 mW of the workload power. The same five mutants
survive as in releases 1.1 to 1.3.

The full-load case of ``power_full_load.rst`` (eight 16-QAM rate 1/2
channels at 25 dB, codewords back to back) ran on the A0 layout in the
release clone with ``make full-load``, on the typical extraction of S66.
The method gave 38.272 mW on the workload run against the sign-off
figure of 38.489 mW, 0.56% low, and 62.799 mW over the full-load window
(349,002 cycles, 116 codewords decoded). With the calibration added back,
A0 takes about 63.2 mW at full load, against 61.6 mW in release 1.2. The
decoder takes 40.3 mW of it, 15.7 mW in its SRAMs, and the synchronizer
5.35 mW. B1 ran the same way on its own layout and extraction (section 5.1).

5.1 B1 at full load
-------------------

B1's full-load run (``make full-load-workload full-load-peak`` with
B1's netlist and the typical extraction of S67) gave 38.358 mW on the
workload run against the sign-off figure of 38.608 mW, 0.65% low, and
63.018 mW over the same full-load window (116 codewords decoded). With the
calibration added back, B1 takes about 63.4 mW at full load, against
63.2 mW in release 1.2.

6. Not run or not closed
========================

* The rtl check of A0 and B1 stands open with the narrowed entries
  (``signoff/pending``, section 3).
* Three targets of the clock tree are missed: 0.370 ns of skew against
  0.30 ns, 3,905 tree cells against 3,000 and 10.13 mW against 8.6 mW.
* The throughput with early stop enabled is bounded at 2,931 cycles for a
  rate 1/2 codeword, above the specified 2,900 (design review, V4).
* The review of the repairs found seven faults (design review, section 7),
  of which V1 to V4 were not mended in the RTL.
* The kit's extra DRC rules ran on the release GDS files after the release
  runs, in the release clone (``make drc-extra DRC_EXTRA_JOBS=12`` from
  08:44:50, ``make b1-drc-extra DRC_EXTRA_JOBS=8`` from 08:57, side by
  side; a first A0 run beside the release runs was stopped after a
  minute, since the machine's memory was taken). S70 (A0) found no
  marker with 862 rules in 3,686 s, ending at 09:46:20. S71 (B1) found no
  marker with the same rules in 3,637 s, ending at 09:57:11. Both are no sign-off runs (SIGNOFF
  PARTIAL, one group), and in them the SRAM macros are black boxes and
  density was not checked.
* The compact outline was not built from the RTL of release 1.4.
* The sign-off runs found no locked limits to compare in the clone (lock:
  not applicable). ``signoff lock`` in the working checkout, with the same
  configurations and limits, gave LOCK PASS.
* Continuous integration ran on the release commit: ``.ci/run`` with an
  empty HOME in a clean clone of ``151bb05``, from 06:36:34 to 07:04:08
  beside the release run, gave ``20 passed, 0 failed`` (1,654 s).
