.. ============================================================================
.. release_1_3.rst : release 1.3, product and compact outlines
.. ============================================================================

=====================================
JIUHUA-RX release 1.3
=====================================

1. Release
==========

Release 1.3 adds the compact level, ``jiuhua_rx_compact`` with its B1
``jiuhua_rx_compact_b1``, in a 2,572.80 x 1,716.12 um die (specification,
section 12), beside the product ``jiuhua_rx`` and ``jiuhua_rx_b1``. Both
outlines take the RTL frozen at commit ``579899a``, the same constraints,
synthesis and flow scripts, and ``OUTLINE`` selects the floorplan settings
and the sign-off configurations.

Release 1.3 was signed off from commit ``9472311``, whose build inputs
are those of ``be8f10f``: the two commits between them change the run
records and add pictures, none of which the build reads. The commit was
cloned twice into empty folders, each with its build folder empty, on a
machine with 15 cores and 47 GB (with 16 GB of swap), and each clone built
and signed off one outline with::

    make release RELEASE_OUTLINES=product THREADS=6
    make release RELEASE_OUTLINES=compact THREADS=6

Both started at 13:24:02 and ran side by side. The compact clone ended at 16:43:57 (11,995 s, 3 h 20 min) with exit
status 2, from S59 (section 2), and the product clone at 16:59:03
(12,901 s, 3 h 35 min) with exit status 0. Each clone built its two
layouts from the RTL in its first ten minutes; the sign-off runs took the
rest.
The runs are named below as in the run table.

=====  ===========================================================  ===================
Run    Command                                                      Folder
=====  ===========================================================  ===================
S52    signoff run signoff/jiuhua_rx.toml                           a0
S53    signoff run signoff/jiuhua_rx_b1.toml (B1)                   b1
S54    signoff run signoff/jiuhua_rx.toml --release                 a0_release
S55    signoff run signoff/jiuhua_rx_b1.toml --release              b1_release
S56    signoff run signoff/jiuhua_rx_compact.toml                   compact/a0
S57    signoff run signoff/jiuhua_rx_compact_b1.toml (B1)           compact/b1
S58    signoff run signoff/jiuhua_rx_compact.toml --release         compact/a0_release
S59    signoff run signoff/jiuhua_rx_compact_b1.toml --release      compact/b1_release
=====  ===========================================================  ===================

A continuous-integration run (``.ci/run`` with an empty HOME, section 5)
shared the machine for the first 34 minutes.

The layouts were built again from the RTL in both clones. Every figure that
the whole runs S32 and S33 (product, release 1.2) and S46 and S47 (compact,
on the layout of commit ``50f308a``) wrote into ``signoff.csv`` came out
equal in S52, S53, S56 and S57, fourteen figures a level, and so did the
wire length, power, drop and timing figures quoted below. The figures of
S46 and S47 therefore stand for the release layout, and the release runs
compared theirs with those rows. The SHA-256 sums of the final DEF files of
the release, for comparison by later runs, are::

    2bb63a4bb3796cac3d6a6243dad6c0d1b39e176aad02330f62a5fccd33f55c5f  product A0
    6d328b39337d82b62eed632ebc57c59a906b1d576814c921e665efb62dc4144b  product B1
    75d4017006fdb4d6c7d3b4f04bc5be1cd320cd9a8a6bbd75f049b6ee73e76440  compact A0
    31980ad10402bbfd60bbe03aff0af6aec0ced1c18c96e530ec6a35d7513ded97  compact B1

2. Verdicts
===========

The last line of each run was::

    S52  SIGNOFF PASS jiuhua_rx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    S53  SIGNOFF PASS jiuhua_rx_b1: 30 passed; not applicable: lock, rebuilt, levels, faults
    S54  SIGNOFF PASS jiuhua_rx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    S55  SIGNOFF PASS jiuhua_rx_b1: 30 passed; not applicable: lock, rebuilt, levels, faults
    S56  SIGNOFF PASS jiuhua_rx_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    S57  SIGNOFF OPEN jiuhua_rx_compact_b1 (not signed off): 29 passed; open: rtl; not applicable: lock,
         rebuilt, levels, faults
    S58  SIGNOFF PASS jiuhua_rx_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    S59  SIGNOFF FAIL jiuhua_rx_compact_b1 (not signed off): 29 passed; failed: rtl; not applicable: lock,
         rebuilt, levels, faults

S59 fails on the release bar, since its rtl check stands open
(``signoff/pending``, ``tool:``). Its cause lies in the check's draw
(``rtl_check.rst``, section 7): the compact B1 passes the check without the
decoder's entry at seed 1 (S51), and the equivalence checker proves its
final netlist equal to the B1 RTL register by register (``make
OUTLINE=compact b1-equiv``, EQUIVALENT in both proofs, in the release
run).

The kit's extra DRC rules, which the sign-off command leaves out at this
size, ran on the compact GDS files of the release clone after both release
runs had ended, one after the other and each with the machine to itself
(``make OUTLINE=compact drc-extra DRC_EXTRA_JOBS=12``, then
``b1-drc-extra``; the layout stages were up to date)::

    make OUTLINE=compact drc-extra       S60, 16:59:03 to 18:11:32 (4,349 s)
    make OUTLINE=compact b1-drc-extra    S61, 18:11:32 to 19:15:33 (3,841 s)

Both found no marker. The verdict lines were::

    S60  PASS  drc  3 of 3 items passed, 4345 s
         deck | pass | ran 862 KLayout rules
    S61  PASS  drc  3 of 3 items passed, 3837 s
         deck | pass | ran 862 KLayout rules

3. Own checks
=============

The project's own checks passed on the compact layouts in the release run.
The lines below are from its log::

    check_floorplan: 0 failed                      aspect 1.503, core 4,350,205 um2 (fixed), start 65.10%
    NOTE spare_area   2.16% of cell area           farthest unit cell 36.8 um, spare flops on the ungated clk
    check-clock: SRAM clock pins within the window at both corners, delayed pin fails
    check-gates: every clock gate enable meets setup and hold at both corners, late enables fail
    scan-flush: final netlist flushes, both damaged copies fail          (A0 and B1)
    xcheck: control outputs of the final netlist known from reset on     (A0 and B1)
    cells and spare gates: PASS                    0 and 7 spare gates against 30, no cell added or moved
    base-layer XOR: PASS
    Verdict: EQUIVALENT (exit 0) ...               B1 netlist against B1 RTL, both proofs
    check-views: PASS (A0 and B1)               188 pins, 348 arcs a mode and corner within
                                                   1.4 ps optimistic, 8.7 ps pessimistic; damaged copies fail

The SRAM clock pins lead the mean register arrival by 0.310 to 0.743 ns at
the slow corner and 0.141 to 0.319 ns at the fast corner on the flow's
extraction, inside the windows of 0.20 to 1.00 ns and 0.10 to 0.50 ns. The
product's own checks gave the lines of release 1.2 again.

4. Figures
==========

The figures of the compact level are compared with those of the product in
the table below. Timing, power and drop are those of the whole runs (S46
and S47 for the compact level, equal to S56 and S57; S32 and S33 for the
product), insertion delay and skew those of ``make check-gates`` at the
slow corner on the extraction of the A0 whole run, with the flow's
extraction in brackets.

=================================  ===================  ===================
Figure                             Product (1.2)        Compact (1.3)
=================================  ===================  ===================
Die                                5.64 mm2             4.42 mm2
Core                               5.57 mm2             4.35 mm2
Starting utilization               50.9%                65.10%
Cells in the final layout, fill    279,960              181,989
and decap included
Cell area                          1,753,980 um2        1,745,620 um2
Wire length (sign-off)             5.49 m               5.05 m
Global route overflow              116                  0
Setup, slow corner                 +0.743 ns            +0.749 ns
Hold, fast corner                  +0.084 ns            +0.083 ns
Power, workload, A0 / B1           37.37 / 38.31 mW     37.13 / 38.05 mW
Power, full load, A0 / B1          61.6 / 63.2 mW       61.2 / 62.8 mW
Static drop, VDD / VSS (A0)        0.081% / 0.045%      0.078% / 0.045%
Largest insertion delay            2.307 (2.146) ns     2.146 (1.973) ns
Skew, all clk registers            0.356 (0.314) ns     0.268 (0.246) ns
Skew, fast corner                  0.205 ns             0.161 ns
Tree buffers and inverters         3,710                3,680
Clock tree class, workload         10.18 mW             10.20 mW
Spare area, farthest unit cell     2.10%, 37.0 um       2.16%, 36.8 um
B1 spare gates per change          0 and 7              0 and 7
=================================  ===================  ===================

Setup did not lose against release 1.2. The compact level's worst path
runs through the decoder's delay line, from ``u_dec.u_delay.write_select[3]``
to ``u_dec.u_delay.data_out[24]`` (+0.749 ns), whose read selects and OR
trees cross the court, 1,538 um wide against 1,486 um in the product, where
the same kind of path had +0.916 ns. The product's worst path, the output
port path of m_axis_tvalid (+0.743 ns), has +1.659 ns in the compact layout,
whose AXI4-Stream registers lie 45 to 346 um from their pins against 698 to
813 um. The worst hold path is the scan link from the spare flop of
cluster 194 to a word of the delay line in both revisions (+0.083 ns).

The power on the workload run is given below by unit and class in mW for
the compact A0 (S46), from ``python3 scripts/power_breakdown.py`` on its
instance table, with the totals of the compact B1 (S47) and of the
product's A0 (S32) beside.

========  ==========  =========  ==========  ======  =====  =====  =======  =========  =========  ==========
Unit      Flop clock  Flop data  Clock tree  Clock   Comb.  SRAMs  Leakage  A0 total   B1 total   Product A0
          pins                               gates                          (S46)      (S47)      (S32)
========  ==========  =========  ==========  ======  =====  =====  =======  =========  =========  ==========
u_sync    1.35        0.84       0.99        0.09    1.26   0.08   0.00     4.59       4.59       4.60
u_fft     0.75        0.40       0.77        0.07    0.33   0.10   0.00     2.43       2.43       2.39
u_eq      0.61        0.28       0.61        0.07    0.16   0.06   0.00     1.79       1.79       1.80
u_deint   2.28        0.07       2.15        0.36    0.04   0.02   0.00     4.93       4.93       4.52
u_dec     4.82        3.77       2.89        0.15    1.96   3.92   0.01     17.52      18.43      17.79
u_out     0.19        0.01       0.28        0.02    0.00   0.00   0.00     0.49       0.49       0.61
u_regs    0.61        0.00       0.53        0.04    0.00   0.00   0.00     1.18       1.18       1.19
top       1.96        0.02       1.98        0.00    0.20   0.00   0.00     4.16       4.16       4.36
row fill  0.00        0.00       0.00        0.00    0.00   0.00   0.05     0.05       0.05       0.12
all       12.57       5.38       10.20       0.80    3.95   4.17   0.07     37.13      38.05      37.37
========  ==========  =========  ==========  ======  =====  =====  =======  =========  =========  ==========

The compact level takes 0.24 mW less than the product. Its combinational
power is lower (3.95 against 4.20 mW), with 8% less wire, and its leakage
halves with the smaller core's fill. The deinterleaver's clock tree takes
0.41 mW more than in the product, which was not traced.

The full-load power of the compact A0 over the window of
``power_full_load.rst`` is given below by unit and class in mW, from the
project's power run on the release's final netlist and the typical SPEF of
its whole run S56 (``make OUTLINE=compact full-load`` with
``FULL_LOAD_NETLIST``, ``FULL_LOAD_SPEF`` and ``FULL_LOAD_DIR`` set to the
release clone's files), with the product's A0 of release 1.2 beside. Both
runs passed the testbench, with 64 codewords on the workload and 168 at
full load, and the conversion refused the SAIF copy without the clk net.

========  ===========  =========  ==========  ===========  =====  =====  =======  ======  ========
Unit      Flop clock   Flop data  Clock tree  Clock gates  Comb.  SRAMs  Leakage  Total   Product
========  ===========  =========  ==========  ===========  =====  =====  =======  ======  ========
u_sync    1.35         0.87       0.99        0.09         1.38   0.08   0.00     4.76    4.78
u_fft     0.94         0.61       0.84        0.07         0.56   0.25   0.00     3.27    3.22
u_eq      0.83         0.54       0.69        0.07         0.31   0.14   0.00     2.58    2.58
u_deint   2.52         0.14       2.23        0.36         0.09   0.04   0.00     5.38    4.97
u_dec     7.07         7.78       4.04        0.17         3.89   15.83  0.01     38.78   39.18
u_out     0.18         0.01       0.28        0.02         0.01   0.00   0.00     0.49    0.61
u_regs    0.62         0.00       0.53        0.04         0.00   0.00   0.00     1.19    1.20
top       1.96         0.04       1.98        0.00         0.39   0.00   0.00     4.37    4.58
fill      --           --         --          --           --     --     0.04     0.04    0.12
Block     15.46        9.98       11.58       0.82         6.62   16.34  0.07     60.87   61.23
========  ===========  =========  ==========  ===========  =====  =====  =======  ======  ========

On the workload run the method reads 36.91 mW against 37.13 mW of S56
(-0.6%), so on the sign-off footing the compact A0 takes about
60.87 x 37.13 / 36.91 = 61.2 mW at full load. The compact B1, run the same way on its
final netlist and the SPEF of S57 with ``FULL_LOAD_BENCH_ARGS=+revision=B1``
(both runs BENCH PASS), takes 62.48 mW in the window (u_dec 40.38 mW) and
37.85 mW on the workload run, about 62.48 x 38.05 / 37.85 = 62.8 mW on the
footing of its sign-off figure, against 63.2 mW for the product's B1. Both lie below
75 mW.

The insertion delay by unit at the slow corner on S46's extraction is given
below, with the product's of S32 beside.

========  ======  ============================  ============================
Unit      Flops   Compact: min, mean, max,      Product: min, mean, max,
                  skew (ns)                     skew (ns)
========  ======  ============================  ============================
top       386     1.889 1.978 2.059 0.170       1.951 2.130 2.236 0.285
u_dec     6,072   1.971 2.056 2.146 0.176       2.120 2.209 2.296 0.176
u_deint   2,933   1.910 1.987 2.038 0.128       2.033 2.072 2.148 0.115
u_eq      2,295   1.889 1.945 2.013 0.124       2.035 2.092 2.158 0.123
u_fft     1,778   1.878 1.944 1.982 0.104       2.017 2.085 2.140 0.123
u_out     478     1.955 1.978 2.013 0.058       2.044 2.180 2.307 0.263
u_regs    450     1.919 1.974 2.018 0.099       2.045 2.093 2.159 0.115
u_sync    1,685   1.907 1.963 2.030 0.123       2.094 2.137 2.195 0.101
========  ======  ============================  ============================

5. Not run or not closed
========================

* The compact B1's rtl check stands open (``signoff/pending``, ``tool:``),
  with the equivalence checker's proof in its place (section 2).
* Two targets of the compact tree are missed: 3,680 tree cells against
  3,000 and 10.20 mW against 8.6 mW (``compact_clock_tree.rst``).
* The extra DRC runs are no sign-off runs (SIGNOFF PARTIAL, one group),
  and in them, as in every DRC run, the SRAM macros are black boxes and
  density was not checked.
* The full-load power comes from the project's own power run, and the
  compact level's drop at full load was not analysed.
* The views of the compact level were written and checked in the release
  run (``make OUTLINE=compact release-outline``); no views record like
  ``views.rst`` was written for them, since its script compares with the
  unscaled views of release 1.0, which exist for the product only.
* The sign-off runs of the release found no locked limits to compare in
  the clones (lock: not applicable). ``signoff lock`` in the working
  checkout at commit ``5a77bc2``, with the same configurations and limits,
  gave LOCK PASS (no locked file missing or changed).
* Continuous integration ran on the release commit: ``.ci/run`` with an
  empty HOME in a third clean clone of ``9472311``, from 13:24:46 to
  13:58:35 beside both release runs, gave ``19 passed, 0 failed``
  (2,029 s). The commits after it change records alone.
