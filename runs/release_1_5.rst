.. ============================================================================
.. release_1_5.rst : release 1.5, second receiver repairs of the product
.. ============================================================================

=====================================
JIUHUA-RX release 1.5
=====================================

1. Release
==========

Release 1.5 builds the product, ``jiuhua_rx`` and its B1 ``jiuhua_rx_b1``,
from RTL changed a second time after the freeze. The reason is the review
of the release 1.4 repairs (design review, section 7), whose findings V1 to
V3 lose frames under input that the specification allows. Each change has
a unit-bench test that fails on the RTL of release 1.4 (commit ``72c6cca``)
and passes on the new RTL. The table below gives them.

=================================  =========  =================================================
Finding                            Commits    Test that failed before and passes now
=================================  =========  =================================================
V1, a later path stronger than or  7b18d23,   Synchronizer run strong: 5 of 8 windows 6 to 17
near the first path takes the      08f3147    samples late before (model of release 1.4); now
LTF timing                                    6 of 8 in the span, 2 listed as misses
V2, THRESHOLD or END_THRESHOLD     7b18d23    Synchronizer runs floor (30 and 4) and floor2
below 16 puts the windows 128                 (4 and 24): 7 of 8 windows late in each before,
samples late                                  6 or 7 of them by 126 samples; now all in the prefix
V3, EN cleared and set again       7b18d23,   Stop bench test ghost: 9 and 7 failed checks at 8
while the LTF is on its way opens  08f3147    and 6 channels before (CW_DROPPED 1,
an empty frame at the                         INT_STATUS.CW_DROP); deinterleaver flight bench
deinterleaver                                 (10 checks), 1 failure on 7b18d23
=================================  =========  =================================================

The synchronizer now takes a lead from the LTF segment's first occurrence:
when a new peak is found, the old peak leads it if it has at least half its
magnitude and lies no more than 32 - ADVANCE samples ahead, and the timing
point comes no later than the lead's second occurrence. A confirmed STF
plateau also ends below 16 / (32 G), whatever the thresholds. The tail
follows later paths up to 32 - ADVANCE samples, and the hold-back counts
END_LAG in (synchronizer sections 3.3 and 3.4). The deinterleaver marks an
LTF that has left the synchronizer and not yet arrived, and a cut while it
is in flight makes its frame start stale (deinterleaver section 4.3). The
second review (design review, section 8) was made on commit ``7b18d23``;
commit ``08f3147`` answers its findings R2, R4 and R5 and part of R1.

The synthesized netlist grew from 74,962 to 75,358 cells and from 16,455
to 16,523 flops (48 for the leads, 16 for the LTF flags, 4 for the
synchronizer's slot tests), and the starting utilization from 51.97% to
52.09% of the fixed core. The flow restores input port buffers after the
global route repair as well (commit ``4bbb1bb``), and the rates run of the
testbench sends a nine-codeword packet on channel 4 (commit ``54d4112``).
The compact outline was not built from this RTL and stands at release 1.3.

2. Runs
=======

The release layout was built from commit ``4bbb1bb``, cloned into an empty
folder with its build folder empty, on a machine with 15 cores and 47 GB
(with 16 GB of swap), with::

    make THREADS=8 final gds scan-flush xcheck check-floorplan check-clock check-gates \
         bench-four-state b1-bench-four-state b1-gds b1-check b1-synth b1-equiv
    make check-spares SPARES_STAGE=6_final
    make scan-flush xcheck FINAL_NETLIST=<B1 final netlist> CHECKS_DIR=build/checks/b1

These are the steps of ``make signoff`` before its sign-off runs. The clone
was then moved to commit ``54d4112``, which changes only the generator and
files of the top-level test cases, the four-state runs of both revisions
were made again on the new cases, and the whole sign-off runs of A0 and B1
ran side by side, each with ``--record``. The rest of ``make
release-outline`` ran by hand with its own commands: the views, their
checks, the decap table and the worst paths in one job, and the two
release runs side by side. The runs of the release are given in the table
below.

=====  ======================================================  ===========  ======================
Run    Command                                                 Commit       Verdict
=====  ======================================================  ===========  ======================
S78    signoff run signoff/jiuhua_rx.toml --record             54d4112      OPEN, 27 passed, rtl
S79    signoff run signoff/jiuhua_rx_b1.toml --record (B1)     54d4112      OPEN, 28 passed, rtl
S80    signoff run signoff/jiuhua_rx.toml --release            54d4112      FAIL, 28 passed, rtl
S81    signoff run signoff/jiuhua_rx_b1.toml --release (B1)    54d4112      FAIL, 29 passed, rtl
=====  ======================================================  ===========  ======================

Three earlier attempts decided changes before these runs. The table below
gives them.

=========  ========  ==================================================================
Runs       Commit    Outcome
=========  ========  ==================================================================
S72, S73   7b18d23   Whole runs of the first change, stopped after about 45 minutes
                     when the review of section 1 led to 08f3147. A0's mutation check
                     had caught 25 of 30 over all modules (bar 26), with the new clear
                     of the deinterleaver's LTF flight flag (``data_sent[1]`` stuck at
                     0) among the survivors. The logs of S72 and S73 were not kept.
S74, S75   08f3147   Stopped after the electrical check of both failed on its
                     port_buffers item: the repair on global-route parasitics had
                     rebuilt m_axis_tready's pin buffer and its load into a
                     ``nor2b_2``. Commit 4bbb1bb restores port buffers after that
                     repair too.
S76, S77   4bbb1bb   A0 (S76) SIGNOFF FAIL on mutants (25 of 30, the flight flag's
                     survivor again) with rtl open, every other check passing; B1
                     (S77) stopped after the same mutation result. Commit 54d4112
                     answers the FFT queue slot survivor with a better test.
=========  ========  ==================================================================

The flight flag's survivor changes nothing at the block's ports: the flag
feeds only the stale mark at a cut, and the channel's next LTF clears that
mark before any frame start of the channel can arrive. It stays a survivor
(verification section 8).

3. Verdicts
===========

The last line of each run was::

    S78  SIGNOFF OPEN jiuhua_rx (not signed off): 27 passed; open: rtl; not applicable: lock,
         frozen, rebuilt, levels, faults, record
    S79  SIGNOFF OPEN jiuhua_rx_b1 (not signed off): 28 passed; open: rtl; not applicable: lock,
         rebuilt, levels, faults, record
    S80  SIGNOFF FAIL jiuhua_rx (not signed off): 28 passed; failed: rtl; not applicable: lock,
         frozen, rebuilt, levels, faults
    S81  SIGNOFF FAIL jiuhua_rx_b1 (not signed off): 29 passed; failed: rtl; not applicable: lock,
         rebuilt, levels, faults

S78 and S79 wrote their figures into ``runs/signoff.csv`` (record: 14
figures written, not compared), and S80 and S81 compared theirs with those
rows (record: 16 of 16 items passed). A0 and B1 pass every check but rtl, which stands open in
``signoff/pending`` (``rtl_check.rst``, section 8), so neither revision is
signed off. The rtl check of A0 finds 1,428 of 15,944 registers and 87 of
3,048 macro inputs different behind 725 registers of the RTL without a
partner, and that of B1 1,246 of 15,961 registers and 77 macro inputs
behind 706. The equivalence checker proved B1's final netlist equal to the
B1 RTL in both of its modes (EQUIVALENT), and the sign-off ``equiv`` check
proved each final netlist equal to its synthesized netlist. The sign-off
output of these runs is excerpted in ``signoff_1_5.txt``.

4. Own checks
=============

The project's own checks passed on both layouts in the release clone. The
lines below are from its log::

    PASS utilization              52.09% at the start, bound <= 53.0%
    check_floorplan: 0 failed
    NOTE spare_area               2.02% of cell area           farthest unit cell 37.9 um
    check_clock_window slow: 0 SRAM clock pins outside 0.20 to 1.00 ns
    check_clock_window fast: 0 SRAM clock pins outside 0.10 to 0.50 ns
    worst enable slack at the slow corner: setup 3.007 ns, hold 0.686 ns, 0 of 413 gates fail
    worst enable slack at the fast corner: setup 6.119 ns, hold 0.252 ns, 0 of 413 gates fail
    PASS clk_chain_balance      1051 to 1052 flops (0.1% spread), pclk chain 81     (A0 and B1)
    scan-flush: final netlist flushes, both damaged copies fail                    (A0 and B1)
    XCHECK PASS: no control output unknown in 500 clk and 170 pclk cycles from reset (A0 and B1)
      group 1:   7 cells (1 inv_1, 5 nand2_1, 1 sdfrbpq_1) ok
      tie loads moved to 3 spare tie-low nets: 15 pins, no gate
    cells and spare gates: PASS
    base-layer XOR: PASS
    Verdict: EQUIVALENT (exit 0) ... mode replace         B1 netlist against B1 RTL
    Verdict: EQUIVALENT (exit 0) ... mode strict, register by register
    bench-four-state: 12 passed, 0 failed on the cases of 54d4112 (A0 and B1)
    check-views: PASS (A0 and B1)               188 pins, 348 arcs a mode and corner within
                                                   1.8 ps optimistic, 9.1 ps pessimistic; damaged copies fail

5. Figures
==========

The figures of release 1.5 are compared with those of release 1.4 in the
table below. Timing, power and drop come from the whole runs, insertion
delay, skew and the enable slacks from ``make check-gates`` at the slow
corner on the extraction of S78, with the flow's extraction in brackets,
and the clock tree class from ``scripts/power_breakdown.py`` on S78's
power.

=================================  ===================  ===================
Figure                             Release 1.4 (S66)    Release 1.5 (S78)
=================================  ===================  ===================
Synthesized cells, flops           74,962, 16,455       75,358, 16,523
Starting utilization               51.97%               52.09%
Cell area                          1,813,800 um2        1,819,570 um2
Wire length (sign-off)             5.48 m               5.55 m
Setup, slow corner                 +0.834 ns            +0.784 ns
Hold, fast corner                  +0.104 ns            +0.046 ns
Power, workload, A0 / B1           38.49 / 38.61 mW     38.55 / 38.67 mW
Power, full load, A0               63.2 mW              62.9 mW
Static drop, VDD / VSS (A0)        0.091% / 0.047%      0.056% / 0.051%
Largest insertion delay            2.319 (2.131) ns     2.331 (2.139) ns
Skew, all clk registers            0.370 (0.324) ns     0.345 (0.307) ns
Skew, fast corner                  0.195 ns             0.182 ns
Tree buffers and inverters         3,905                3,806
Clock tree class, workload         10.13 mW             10.18 mW
Spare area, farthest unit cell     2.05%, 37.0 um       2.02%, 37.9 um
B1 spare gates per change          0 and 7              0 and 7
Coverage, lines and branches       99.01%, 97.14%       99.02%, 97.15%
Mutants, all and control           86.7%, 95%           86.7%, 95%
=================================  ===================  ===================

The worst hold path at the fast corner runs from spare flop 84 to a scan
input of the decoder's delay line (0.046 ns). The synchronizer takes
5.35 mW of the workload power, 0.19 mW more than in release 1.4.

The full-load case of ``power_full_load.rst`` (eight 16-QAM rate 1/2
channels at 25 dB, codewords back to back) ran on the A0 layout in the
release clone with ``make full-load``, on the typical extraction of S78.
The method gave 38.369 mW on the workload run against the sign-off figure
of 38.549 mW, 0.47% low, and 62.613 mW over the full-load window (349,002
cycles, 116 codewords decoded). With the calibration added back, A0 takes
about 62.9 mW at full load, against 63.2 mW in release 1.4. B1's run
(``make full-load-workload full-load-peak`` with B1's netlist, the typical
extraction of S79 and ``+revision=B1``) gave 38.453 mW on the workload run
against 38.671 mW, 0.56% low, and 62.834 mW over the same window (116
codewords decoded), about 63.2 mW with the calibration, against 63.4 mW in
release 1.4.

6. Not run or not closed
========================

* The rtl check of A0 and B1 stands open (``signoff/pending``).
* Three targets of the clock tree are missed: 0.345 ns of skew against
  0.30 ns, 3,806 tree cells against 3,000 and 10.18 mW against 8.6 mW.
* The throughput with early stop enabled is bounded at 2,931 cycles for a
  rate 1/2 codeword, above the specified 2,900 (design review, V4).
* The LTF timing still loses frames in the model with echoes near or above
  the first path's strength, and three runs of the synchronizer bench stay
  in as listed misses (synchronizer sections 8 and 9, design review R1).
* The kit's extra DRC rules ran on the release GDS files after the release
  runs, in the release clone (``make drc-extra DRC_EXTRA_JOBS=8`` from
  14:37:38, ``make b1-drc-extra DRC_EXTRA_JOBS=6`` from 14:53:43, side by
  side). S82 (A0) found no marker with 862 rules in 3,867 s, ending at
  15:42:14. S83 (B1) found no marker with the same rules in 3,884 s, ending
  at 15:58:34. Both are no sign-off runs (SIGNOFF PARTIAL, one group), and
  in them the SRAM macros are black boxes and density was not checked.
* The compact outline was not built from the RTL of release 1.5.
* The sign-off runs found no locked limits to compare in the clone (lock:
  not applicable). ``signoff lock`` in the working checkout gave LOCK PASS.
* Continuous integration ran on commit ``54d4112``: ``.ci/run`` with an
  empty HOME in a clean clone, from 14:53:47 to 15:20:12 beside the extra
  DRC runs, gave ``20 passed, 0 failed`` (steps 1,585 s). Later commits
  change records, documents and ``scripts/signoff_excerpt.py`` only; their
  document check passed outside CI.
