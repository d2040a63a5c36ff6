.. ============================================================================
.. release_1_8.rst : release 1.8, path level for much stronger later paths
.. ============================================================================

=====================================
JIUHUA-RX release 1.8
=====================================

1. Release
==========

Release 1.8 builds the product, ``jiuhua_rx`` and its B1 ``jiuhua_rx_b1``,
from RTL changed a fifth time after the freeze. The reason is the two-bit
LTF correlation of release 1.7, whose path level of 125 a first path does
not reach ahead of a later path of more than about 2.5 times its amplitude:
the window was then placed on the later path, d - 2 samples late, and
16-QAM rate 3/4 frames that the nominal window decodes were lost (design
review, section 11, L8). The path level is now 84 from age 124 on and 125
at ages 116 to 123 (synchronizer section 3.4). The RTL change is commit
``dd49210`` (one constant and the choice between two levels in the path
test of cycle 7); the model changed with it. The tests below fail on the
model or RTL of release 1.7 (commit ``bd3f555``) or on the model with the
level of 125 at every age, and pass on those of ``dd49210``.

=========================================  ============================================================
Test                                       Release 1.7 against release 1.8
=========================================  ============================================================
Model self-test, fixed cases 12 to 18      Level 125: windows of cases 12 to 18 up to 28 samples late.
(later paths 2.86 to 3.87 times the        Release 1.8: every window in the span
first), 16 noise draws each at their SNR
Model self-test, 256 random echoes of up   Level 125: 2, 3, 2 and 4 windows late (2.4 to 3.0 times).
to 3 times at 30, 24, 20 and 16 dB         Release 1.8: none outside
Model self-test, 64 random echoes of 3     Level 125: 29, 27, 38 and 31 of 64 outside. Release 1.8:
to 4 times at each SNR, at most 4 outside  2, 1, 0 and 0, late on the later path
Synchronizer bench runs far, far2, far7,   Fail on the RTL and model of release 1.7 (4 to 6 windows
far6                                       each, 19 to 28 samples late); pass now
Synchronizer bench runs strong4_30,        Fail on release 1.7 (more than one late window); pass now
strong4_16, strong4_7                      with no late window
Synchronizer bench runs strong4_6,         Pass on release 1.7 as well (one late window or none each);
random4_30, random4_24, random4_20,        pass now with no late window
random4_16, mixed4_7, mixed4_6
Grid without noise (``echo_grid.py``),     Release 1.7: 15, 200, 702 and 1,051 windows outside at 2.5,
1,440 frames an amplitude                  3, 3.5 and 4 times. Release 1.8: none up to 3 times, 3 at
                                           3.25, 17 at 3.5, 65 at 4
Rates probe, rate 3/4, with the decode     Release 1.7 (1,200 frames a band, 30 and 24 dB): 87 windows
at the nominal window (``echo_rates.py``)  late from 2 to 3 times and 1,097 from 3 to 4 times, 11 and
                                           39 codewords lost by the window alone; fixed cases 12 to 18,
                                           8 to 23 of 80 each. Release 1.8 (2,000 a band, four SNRs):
                                           one late from 2 to 3 times, 122 from 3 to 4 times, none
                                           lost by the window alone; fixed case 17, 2 of 400
Fixed cases 12 to 18 at the block's        Four draws of eight channels, A0 and B1: BENCH PASS, every
ports (``port_far.py``)                    codeword decoded by the models
=========================================  ============================================================

The test cases of the top-level testbench were generated again with the
project's generator and no file changed, and the testbench itself is
unchanged. No value that the locked testbench holds changed.

The synthesized netlist has 89,434 cells and 20,174 flops (89,346 in
release 1.7), and the fixed outline starts at 58.03% (58.02%). The
floorplan, regions and flow scripts of release 1.7 are unchanged. The
compact outline was not built from this RTL and stands at release 1.3.

2. Runs
=======

R25 is the layout of the new RTL, made with ``make gds`` at four threads in
a clean clone of commit ``dd49210`` (4 minutes 14 seconds). Global route
left one track over on one gcell edge, as R24 of release 1.7, detailed
route no violation, and the flow's worst setup slack was +0.85 ns. The
steps of ``make signoff`` before its sign-off runs (the project's own
checks, both four-state benches, B1's GDS, its checks, synthesis and
equivalence) followed in 10 minutes 21 seconds. The clone was then moved
to commit ``93f9a05``, which adds tests and probes only.

=====  =========================================================  ===========================================
Run    Command                                                    Verdict
=====  =========================================================  ===========================================
S102   signoff run signoff/jiuhua_rx.toml --record                OPEN, 27 passed, rtl
S103   signoff run signoff/jiuhua_rx_b1.toml --record (B1)        killed (out of memory) after coverage
S104   signoff run signoff/jiuhua_rx_b1.toml --record (B1)        OPEN, 28 passed, rtl
S105   signoff run signoff/jiuhua_rx.toml --release               killed (out of memory) after gatesim
S106   signoff run signoff/jiuhua_rx_b1.toml --release (B1)       FAIL, 29 passed, rtl
S107   signoff run signoff/jiuhua_rx.toml --release               FAIL, 28 passed, rtl
=====  =========================================================  ===========================================

S102 and S103 started side by side at 07:06. With the rates probe, the
verilator build of the port probe and both runs' extraction, DRC and
routing steps at once, the machine ran out of memory at about 07:28 and the
kernel killed S103's sign-off process (its log ends after coverage, with no
verdict). S102 finished in 2,926 s. S104, the B1 run made again, ran beside
the continuous-integration run of a clean clone and finished in 1,878 s.
The continuous-integration run (``.ci/run`` with an empty HOME) in a clean
clone of commit ``c3caafa`` passed its 20 steps in 3,731 s, beside S104 to
S106; the later commits change records and documents, which docutils read
without a warning, and the rates probe's loading of another model, which
no step of it runs.

The release runs were started at 08:45 (S105, A0) and 09:02 (S106, B1).
With both runs' DRC and routing steps and the continuous-integration run's
flow at once, the machine ran out of memory at about 09:11 and the kernel
killed S105's sign-off process (its log ends after gatesim), whose DRC
processes were then stopped by hand. S106 finished in 2,200 s, and S107,
A0's release run made again from 09:39, ran with no other sign-off run
beside it and finished in 2,446 s. Both compared their figures with the
rows of S102 and S104 (record: 16 of 16 items passed).

The kit's extra DRC rules on A0's GDS (S108, ``make drc-extra
DRC_EXTRA_JOBS=6``) ran from 10:24, after S107, with the machine to
themselves, and found no marker (section 7). They were not run on B1's GDS
of this release.

3. Verdicts
===========

The last line of each run was::

    S102 SIGNOFF OPEN jiuhua_rx (not signed off): 27 passed; open: rtl; not applicable: lock, frozen,
         rebuilt, levels, faults, record
    S104 SIGNOFF OPEN jiuhua_rx_b1 (not signed off): 28 passed; open: rtl; not applicable: lock,
         rebuilt, levels, faults, record
    S106 SIGNOFF FAIL jiuhua_rx_b1 (not signed off): 29 passed; failed: rtl; not applicable: lock,
         rebuilt, levels, faults
    S107 SIGNOFF FAIL jiuhua_rx (not signed off): 28 passed; failed: rtl; not applicable: lock, frozen,
         rebuilt, levels, faults

S102 and S104 wrote their figures into ``runs/signoff.csv`` (record: 14
figures written, not compared), and the release runs compared theirs with
those rows. A0 and B1 pass every check but rtl, which stands open in
``signoff/pending`` in the whole runs and fails the release runs, since a
release admits no open item (``rtl_check.rst``, section 8). The rtl check of
A0 finds 1,442 of 19,598 registers and 87 of 3,048 macro inputs different,
as in releases 1.6 and 1.7. That of B1 finds 1,246 of 19,615 registers and
77 macro inputs different behind 705 registers of the RTL without a
partner, and no output (release 1.7: 2,106 of 18,907 registers, 77 macro
inputs and the outputs ``prdata[29]`` and ``prdata[31]``, 1,393 without a
partner). B1's equiv check passes. The equivalence checker proved B1's
final netlist equal to the B1 RTL in both of its modes (EQUIVALENT), and
the sign-off ``equiv`` check proved A0's final netlist equal to its
synthesized netlist. Neither revision is signed off. The sign-off output of
these runs is excerpted in ``signoff_1_8.txt``.

4. Own checks
=============

The project's own checks passed on both layouts in the release clone. The
lines below are from its logs::

    PASS utilization              58.03% at the start, bound <= 59.0%
    check_floorplan: 0 failed
    NOTE spare_area               1.68% of cell area, planned about 2%
    PASS spare inv_1              farthest u_dec or u_eq cell 37.7 um from the nearest, limit 40
    PASS spare nand2_1            farthest u_dec or u_eq cell 36.4 um from the nearest, limit 40
    PASS spare nor2_1             farthest u_dec or u_eq cell 36.4 um from the nearest, limit 40
    PASS spare sdfrbpq_1          farthest u_dec or u_eq cell 36.4 um from the nearest, limit 40
    check_clock_window slow: 0 SRAM clock pins outside 0.20 to 1.00 ns      (leads 0.469 to 0.807 ns)
    check_clock_window fast: 0 SRAM clock pins outside 0.10 to 0.50 ns      (leads 0.190 to 0.347 ns)
    worst enable slack at the slow corner: setup 2.029 ns, hold 0.736 ns, 0 of 413 gates fail  (S102 extraction)
    worst enable slack at the fast corner: setup 5.954 ns, hold 0.261 ns, 0 of 413 gates fail  (S102 extraction)
    PASS clk_chain_balance      1279 to 1280 flops (0.1% spread), pclk chain 81     (A0 and B1)
    SCAN FLUSH PASS: 17 chains, 1344 bits each, 2624 shift cycles at 40 ns           (A0 and B1)
    XCHECK PASS: no control output unknown in 500 clk and 170 pclk cycles from reset (A0 and B1)
      group 1:   7 cells (1 inv_1, 5 nand2_1, 1 sdfrbpq_1) ok
      tie loads moved to 2 spare tie-low nets: 12 pins, no gate
    cells and spare gates: PASS
    base-layer XOR: PASS
    Verdict: EQUIVALENT (exit 0) ... mode replace         B1 netlist against B1 RTL
    Verdict: EQUIVALENT (exit 0) ... mode strict, register by register
    bench-four-state: 12 passed, 0 failed (A0 and B1)
    check-views: PASS (A0 and B1)   188 pins, 348 arcs a mode and corner within 1.7 ps optimistic,
                                    9.1 ps pessimistic; of the damaged copies all fail but
                                    '2,000 decap cells in the DEF only' (no failure)

5. Figures
==========

The figures of release 1.8 are compared with those of release 1.7 in the
table below. Timing, power and drop come from the whole runs, insertion
delay, skew and the enable slacks from ``make check-gates`` at the slow
corner on the extraction of S102, with the flow's extraction in brackets,
and the clock tree class from ``scripts/power_breakdown.py`` on S102's
power.

=================================  ===================  ===================
Figure                             Release 1.7 (S94)    Release 1.8 (S102)
=================================  ===================  ===================
Synthesized cells, flops           89,346, 20,174       89,434, 20,174
Starting utilization               58.02%               58.03%
Cell area                          2,180,040 um2        2,193,245 um2
Wire length (sign-off)             6.28 m               6.30 m
Setup, slow corner                 +0.697 ns            +0.794 ns (B1 +0.794)
                                   (B1 +0.646)
Hold, fast corner                  +0.099 ns            +0.077 ns
Power, workload, A0 / B1           41.05 / 41.16 mW     41.02 / 41.14 mW
Power, full load, A0               not run              not run
Static drop, VDD / VSS (A0)        0.082% / 0.044%      0.066% / 0.047%
Largest insertion delay            2.125 (1.998) ns     2.123 (1.976) ns
Skew, all clk registers            0.232 (0.227) ns     0.252 (0.242) ns
Skew, fast corner                  0.140 ns             0.135 ns
Tree buffers and inverters         4,579                4,558
Clock tree class, workload         10.93 mW             10.70 mW
Spare area, farthest unit cell     1.67%, 37.8 um       1.68%, 37.7 um
B1 spare gates per change          0 and 7              0 and 7
Coverage, lines and branches       99.03%, 97.19%       99.03%, 97.19%
Mutants, all and control (A0)      90%, 95%             86.7%, 95%
=================================  ===================  ===================

The synchronizer takes 7.68 mW of the workload power (7.59 mW in release
1.7). A0 and B1 have the same worst setup and hold slack. The worst setup path
(+0.7931 ns, ``paths_a0_1_8.rst``) now runs in the synchronizer's CORDIC,
from its pair register to its y register; the two-bit correlation's counts,
which held release 1.7's worst path, follow at +0.8479 ns. The worst hold
path at the fast corner (+0.0769 ns) runs from the clk reset synchronizer
to a flop of channel 6's sign and magnitude register.

The model's rates with noise are given in synchronizer section 8 (probe of
commit ``db92591``, rates 1/2 and 3/4, with the decode of every frame with
its window at the nominal place). In short: up to three times the first
path's amplitude 5 of 64,000 windows lie outside the span, four of them
early, none losing a codeword; from 3 to 4 times 1.25% to 2.2% lie late and
no codeword is lost by the window alone; from 4 to 5 times 14% to 16% lie
late, and at rate 3/4 0.8% of the codewords are lost by the window alone.
The fixed case of 30 samples at 3.83 times and 24 dB lost 2 of 400 rate 3/4
codewords by the window alone.

6. Not run or not closed
========================

* The rtl check of both revisions (pending row, ``rtl_check.rst``).
* The kit's extra DRC rules on B1's GDS of this release.
* Full-load power and its drop, and the gate force runs.
* The compact outline, which stands at release 1.3.
* The noise-free grid of release 1.7 (delays 1 to 30, amplitudes 0.5 to 2.0
  in steps of 0.05, 44,640 frames) was not run again; the grid probe of
  this release takes 0.25 steps, 16 phases and three CFOs.

7. Extra DRC rules
==================

S108 ran the DRC group alone from a copy of the configuration with the
kit's extra rules on A0's GDS, in 5,491 s at six jobs. It ran 862 rules and
found no marker; every shape of the database is in the GDS and no cell
differs (verdict SIGNOFF PARTIAL, the other groups not run). The SRAM
macros are black boxes in it and density was not checked. The run is no
sign-off run.

