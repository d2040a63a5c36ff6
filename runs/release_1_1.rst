.. ============================================================================
.. release_1_1.rst : release 1.1 of A0 and B1
.. ============================================================================

=====================================
JIUHUA-RX release 1.1
=====================================

1. Release
==========

Release 1.1 gates the clock of the register banks (specification, section
9.2), on RTL frozen again at commit ``579899a``, to bring the power at the
typical corner on the workload run under the specification's goal of
75 mW. The outline, pins and supply grid of release 1.0 stay. B1 was cut
again from the new A0 by the B1 script, which since release 1.0.1 also gives
the status flop's output net the RTL register's name (``runs.rst``, section
11).

Release 1.1 is commit ``5bf1cbd``. It was cloned into an empty folder, with
no build folder, and built and signed off there with one command::

    make release THREADS=8

The run started at 16:11:02 and ended at 18:39:37 (8,915 s, 2 h 29 min), at
eight threads, where release 1.0.1 ran at the Makefile's default of four;
the flow's result does not depend on the thread count (the A0 DEF equals
that of S19, built at four threads). ``make release`` ran, in this order:
``make signoff`` (synthesis of A0 and B1, A0 to GDS, the B1 script and its
GDS, the project's own checks of both layouts, and the whole sign-off run of
each revision), the hand-off views of both revisions with their checks, the
decap table, the worst paths of both, and ``signoff run --release`` for each
revision. The runs are named below as in the run table.

=====  =====================================================  ===========
Run    Command                                                Folder
=====  =====================================================  ===========
S21    signoff run signoff/jiuhua_rx.toml                     a0
S22    signoff run signoff/jiuhua_rx_b1.toml (B1 variables)   b1
S23    signoff run signoff/jiuhua_rx.toml --release           a0_release
S24    signoff run signoff/jiuhua_rx_b1.toml --release        b1_release
S25    the recipe of make drc-extra, at -j 12 (section 5)     a0_extra_drc
S26    make b1-drc-extra DRC_EXTRA_JOBS=12                    b1_extra_drc
=====  =====================================================  ===========

2. Verdicts
===========

The last line of each run was::

    S21  SIGNOFF PASS jiuhua_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    S22  SIGNOFF PASS jiuhua_rx_b1: 31 passed; not applicable: rebuilt, levels, faults
    S23  SIGNOFF PASS jiuhua_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    S24  SIGNOFF PASS jiuhua_rx_b1: 31 passed; not applicable: rebuilt, levels, faults

The goal check of both whole runs passed with power_mw at most 75 mW, and
the record check compared their figures with ``runs/signoff.csv``, which
the runs with ``--record`` on the layout of commit ``6af26ef`` had written,
and passed. The final DEF of A0 is identical to that of S19 (same SHA-256).
B1's DEF differs from S20's only in the names of the two renamed nets and
the order of the nets; with both names mapped, the sorted lines are equal.
The longest checks of S21 were routing (1,893 s), ir (1,633 s) and rtl
(1,582 s), and of S22 routing (1,893 s), rtl (1,727 s) and ir (1,709 s).

3. Own checks
=============

The project's own checks passed on both layouts in the same run. The lines
below are from its log::

    check_floorplan: 0 failed                      aspect 1.498, core 5,566,870 um2 (fixed), start 50.9%
    NOTE spare_area   2.04% of cell area           farthest unit cell 37.8 um, spare flops on the ungated clk
    check-clock: SRAM clock pins within the window at both corners, delayed pin fails
    check-gates: every clock gate enable meets setup and hold at both corners, late enables fail
    scan-flush: final netlist flushes, both damaged copies fail          (A0 and B1)
    xcheck: control outputs of the final netlist known from reset on     (A0 and B1)
    cells and spare gates: PASS                    0 and 7 spare gates against 30
    base-layer XOR: PASS
    check-views: PASS                              (A0 and B1)

The floorplan, clock window, clock gate, scan flush, four-state and view
checks also ran on damaged copies in the same run and failed on them, as
their self-tests ask. The spare check and the B1 gate count have no damaged
copy.

4. Figures
==========

The main figures of release 1.1 are compared with those of release 1.0.1 in
the table below. Insertion delay and skew are those of ``make check-gates``
at the slow corner (release 1.0.1 on its sign-off extraction, release 1.1
on the flow's extraction of the routed layout).

=========================  ===============  ===============  ===============  ===============
Figure                     A0, 1.0.1 (S15)  A0, 1.1 (S21)    B1, 1.0.1 (S16)  B1, 1.1 (S22)
=========================  ===============  ===============  ===============  ===============
Power, typical corner      113.11 mW        40.04 mW         113.92 mW        40.97 mW
- internal, switching      92.81, 20.16     29.38, 10.52     93.41, 20.37     30.10, 10.73
- leakage                  0.14 mW          0.14 mW          0.14 mW          0.14 mW
Setup slack, slow corner   +0.793 ns        +0.360 ns        +0.793 ns        +0.360 ns
Hold slack                 +0.046 ns        +0.036 ns        +0.046 ns        +0.036 ns
Insertion delay clk, slow  3.030 ns         3.216 ns         as A0            as A0
- min to max, skew         2.903 to 3.194,  2.886 to 3.507,
                           0.291 ns         0.621 ns
Clock tree buffers (clk)   3,057            6,517            as A0            as A0
Cell area                  1.768 mm2        1.800 mm2        1.768 mm2        1.800 mm2
Flops (registers)          15,677           15,774           15,678           15,775
Clock gates                13               413              13               413
Synthesized cells          81,542           72,409           81,909           72,369
Placed cells               98,807           100,212          98,807           100,212
Decap cells                155,868          153,031          155,868          153,031
Static drop VDD, VSS       0.146%, 0.071%   0.070%, 0.056%   0.146%, 0.073%   0.070%, 0.057%
Codeword cycles            2,784            2,784            2,784            2,784
Spare area, farthest cell  2.09%, 37.0 um   2.04%, 37.8 um   as A0            as A0
B1 spare gates             --               --               0 and 7          0 and 7
=========================  ===============  ===============  ===============  ===============

The power by unit and class of S21 and S22 is given below in mW, from
``python3 scripts/power_breakdown.py build/signoff/a0/power/instances.tsv
--expect-mw 40.04`` (and the same for B1), by the method of
``power_1_0_1.rst``, section 2, with release 1.0.1's unit totals beside.

========  ==========  =========  ==========  ======  =====  =====  =======  =========  =========  ==========
Unit      Flop clock  Flop data  Clock tree  Clock   Comb.  SRAMs  Leakage  A0 total   B1 total   1.0.1 A0
          pins                               gates                          (S21)      (S22)      (S15)
========  ==========  =========  ==========  ======  =====  =====  =======  =========  =========  ==========
u_sync    1.35        0.84       1.20        0.09    1.26   0.08   0.00     4.81       4.81       11.86
u_fft     0.75        0.40       0.89        0.07    0.34   0.10   0.00     2.55       2.55       11.60
u_eq      0.62        0.28       0.85        0.07    0.16   0.06   0.00     2.03       2.03       13.96
u_deint   2.29        0.07       2.12        0.36    0.04   0.02   0.00     4.90       4.90       17.82
u_dec     4.84        3.75       4.23        0.15    2.08   3.92   0.01     18.97      19.90      45.68
u_out     0.19        0.01       0.21        0.02    0.00   0.00   0.00     0.42       0.42       3.31
u_regs    0.61        0.00       0.69        0.04    0.00   0.00   0.00     1.35       1.35       3.82
top       1.91        0.02       2.75        0.00    0.21   0.00   0.00     4.89       4.89       4.94
row fill  0.00        0.00       0.00        0.00    0.00   0.00   0.12     0.12       0.12       0.12
all       12.55       5.35       12.93       0.80    4.09   4.17   0.14     40.04      40.97      113.11
========  ==========  =========  ==========  ======  =====  =====  =======  =========  =========  ==========

The class columns are A0's (S21). B1 differs only in the decoder: 4.46 mW
of flop data and 2.30 mW of combinational power against 3.75 and 2.08 mW;
the cause was not traced. Against release 1.0.1, flop clock pin power fell
from 68.19 to 12.55 mW and the clock tree from 30.23 to 12.93 mW, although
the tree holds twice the buffers, because a buffer below a closed gate does
not switch. The figures equal those of S19 and S20 on the layout of commit
``6af26ef`` (``power_1_1.rst``), whose A0 DEF is the same file.

The hold slack fell by 10 ps against release 1.0.1 (fast corner), and the
setup slack by 0.433 ns; the worst setup path now runs in the decoder
(``u_dec.wb2_weight[3]`` to ``u_dec.u_delay.data_out[48]``, +0.360 ns),
where release 1.0.1's ran in the synchronizer. The ten worst setup and five
worst hold paths of each mode at the slow and fast corners are listed in
``paths_a0_1_1.rst`` and ``paths_b1_1_1.rst``. The hand-off views of both
revisions and their checks are recorded in ``views.rst``, and the decap
table of the release layout is ``decap.rst``.

5. Extra DRC rules
==================

The sign-off command leaves the kit's extra DRC rules out of a release of a
block of over 10,000 cells. They were run in two runs of the DRC group
alone, each from a copy of the configuration with ``extra_rules = true``, as
``make drc-extra`` and ``make b1-drc-extra`` make it. The command splits the
extra rules into deck parts that run side by side, so ``-j 12`` took each
run to about 70 minutes, against about 2 h 24 min at two cores in release
1.0 (S11, S12); the Makefile now takes the count as ``DRC_EXTRA_JOBS``. The
largest process held 8.7 GB.

S26 ran B1's GDS in the release clone with ``make b1-drc-extra
DRC_EXTRA_JOBS=12``, after ``make release`` had ended, with the machine to
itself, from 18:39:44 to 19:47:29 (4,060 s), and passed: no marker.

S25 ran A0's GDS of the clean clone of commit ``6af26ef`` (S19), by the same
commands as the recipe of ``make drc-extra`` at ``-j 12``, from 15:10:54 to
16:19:44 (4,126 s). That GDS and the release's A0 GDS come from the same
DEF (same SHA-256), and ``python3 scripts/gds_same.py`` found their
12,991,578 GDS records equal apart from the dates of the library and cell
headers (its self-test on a copy with one changed coordinate saw the
difference). S25 did not have the machine to itself throughout: the B1
script (33 s) and a run of B1's rtl check alone (13 minutes, one core) ran
beside it from 15:25 to 15:46, and ``make release`` from 16:11, when one
deck part was left. Nothing was stopped, and free memory was 19 GB or more
whenever it was read. It was not repeated on the release clone.

S25 passed as well. The verdict lines were::

    S25  PASS  drc  3 of 3 items passed, 4126 s
         deck | pass | ran 862 KLayout rules; markers in build/signoff/a0_extra_drc/drc
    S26  PASS  drc  3 of 3 items passed, 4060 s
         deck | pass | ran 862 KLayout rules; markers in build/signoff/b1_extra_drc/drc

The SRAM macros are black boxes in both runs, as in every DRC run, and
density was not checked. The runs are no sign-off (the command reports
SIGNOFF PARTIAL for a run of one group).

6. Not run or not closed
========================

* S25, the extra rules on A0, ran on the GDS of the 6af26ef clone, equal to
  the release's apart from its dates, and shared the machine for part of
  its time (section 5).
* The gate force test (``make gate-force``) ran over all 413 gates with the
  workload run only (``gate_force_1_1.txt``): 119 gates forced high and 43
  forced low pass it. Those were not run through the other eleven runs.
* The capture flops of the FFT and synchronizer memories load only in the
  cycle after a read, which relies on the SRAM output holding between reads.
  The simulation model does so; the macro's datasheet was not checked.
* The clock tree's skew at the slow corner doubled (0.621 ns against
  0.291 ns) with twice the tree buffers. Timing closes; the tree was not
  balanced by hand.
* Power was measured on the workload run only. The decoder is idle most of
  that run, and full load (a codeword every 2,970 cycles) was not run. B1's
  0.93 mW more than A0 in the decoder was not traced.
* The typical corner is not in the worst-path tables, LVS of the views'
  netlist against the GDS was not run, the views' models are compared with
  sign-off timing at their port arcs only (``views.rst``), and capture mode
  is not timed.
* Why B1's rtl check paired the status flop in release 1.0.1, whose output
  net also had a spare's name, and not on the layout of commit ``6af26ef``,
  was not traced (``runs.rst``, section 11).
* ``make views-unscaled`` (release 1.0's view script, on which the view
  check must fail, and did) and ``make views-record`` ran in the release
  clone beside the last release run (S24), ``scripts/b1_layers.py`` on the
  release GDS beside it too; ``make release`` does not include them.
