.. ============================================================================
.. release_1_2.rst : release 1.2 of A0 and B1
.. ============================================================================

=====================================
JIUHUA-RX release 1.2
=====================================

1. Release
==========

Release 1.2 rebuilds the clock tree of release 1.1 to the plan of the
specification (section 9.3), on the RTL frozen at commit ``579899a``. The
gates stand at the centre of their sinks, the tree builder sets the trunk's
cell distance, leaf clusters are bounded by the fanout of 8 alone, and the
flow repairs setup below a margin of 0.8 ns (``clock_tree_1_2.rst``). The
outline, pins and supply grid of release 1.0 stay. B1 was cut again from the
new A0 by the B1 script, which now takes no net that already drives eight
pins.

Release 1.2 is commit ``419d5b9`` (section 7). Its layouts are those of
the first release run of 1.2, from commit ``49fd16e``, which sections 1 to 6
record: the DEF files of both runs are the same files, and the GDS files
the same apart from their dates. In that first run B1 failed its rtl check,
whose cause was then found in the configuration (``runs.rst``, section 13).

The first release run took commit ``49fd16e``. It was cloned into an empty
folder, with no build folder, and built and signed off there with::

    make release THREADS=8 SIGNOFF_FLAGS=--record

``--record`` has the whole runs write their figures to ``signoff.csv``,
against which the release runs then compare theirs, since the figures of
release 1.1 no longer hold. The first run of the command in the clone (from
00:06) built both layouts and passed A0's whole run (S30), and was stopped
in B1's whole run (S31) when the disk filled. The command was started again
in the same clone at 00:48:43 and ended at 03:14:07 (8,724 s, 2 h 25 min). Its layout stages
were up to date and did not run again, so the own checks and the sign-off
runs are those of the second start. The runs are named below as in the run
table.

=====  =====================================================  ===========
Run    Command                                                Folder
=====  =====================================================  ===========
S32    signoff run signoff/jiuhua_rx.toml --record            a0
S33    signoff run signoff/jiuhua_rx_b1.toml --record (B1)    b1
S34    signoff run signoff/jiuhua_rx.toml --release           a0_release
S35    signoff run signoff/jiuhua_rx_b1.toml --release        b1_release
=====  =====================================================  ===========

2. Verdicts
===========

The last line of each run was::

    S32  SIGNOFF PASS jiuhua_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    S33  SIGNOFF OPEN jiuhua_rx_b1 (not signed off): 29 passed; open: rtl; not applicable: rebuilt, levels, faults, record
    S34  SIGNOFF PASS jiuhua_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    S35  SIGNOFF FAIL jiuhua_rx_b1 (not signed off): 30 passed; failed: rtl; not applicable: rebuilt, levels, faults

S32 and S33 wrote their figures to ``signoff.csv`` (the record check is not
applicable in a run that writes), and S34 and S35 compared theirs with them
and passed the record check. ``make release`` ended with the error of S35.

S33 fails only its rtl check, whose row stands in ``signoff/pending`` with a
reason that starts with ``tool:`` (``runs.rst``, section 13), so the whole
run ends OPEN and the release run, whose bars fail an open item, FAIL. The
equivalence checker proved B1's netlist equal to its RTL in the same
``make release`` (``make b1-equiv``)::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register

A0's DEF is the file of S27 and S30, and B1's that of S29.

3. Own checks
=============

The project's own checks passed on both layouts in the same run. The lines
below are from its log::

    check_floorplan: 0 failed                      aspect 1.498, core 5,566,870 um2 (fixed), start 50.9%
    NOTE spare_area   2.10% of cell area           farthest unit cell 37.0 um, spare flops on the ungated clk
    check-clock: SRAM clock pins within the window at both corners, delayed pin fails
    check-gates: every clock gate enable meets setup and hold at both corners, late enables fail
    scan-flush: final netlist flushes, both damaged copies fail          (A0 and B1)
    xcheck: control outputs of the final netlist known from reset on     (A0 and B1)
    cells and spare gates: PASS                    0 and 7 spare gates against 30
    base-layer XOR: PASS
    Verdict: EQUIVALENT (exit 0) ...               B1 netlist against B1 RTL, both proofs
    check-views: PASS                              (A0 and B1)

4. Figures
==========

The main figures of release 1.2 are compared with those of release 1.1 in
the table below. Insertion delay and skew are those of ``make check-gates``
at the slow corner on the extraction of the A0 whole run of each release,
with the flow's extraction in brackets.

=================================  ===============  ===============  ===============  ===============
Figure                             A0, 1.1 (S21)    A0, 1.2 (S32)    B1, 1.1 (S22)    B1, 1.2 (S33)
=================================  ===============  ===============  ===============  ===============
Power, workload, typical corner    40.04 mW         37.37 mW           40.97 mW         38.31 mW
- internal, switching              29.38, 10.52     27.66, 9.56      30.10, 10.73     28.38, 9.78
- clock tree class                 12.93 mW         10.18 mW         12.93 mW         10.18 mW
Power, full load (sign-off         64.5 mW          61.6 mW          66.1 mW          63.2 mW
footing)
Setup slack, slow corner           +0.360 ns        +0.743 ns           +0.360 ns        +0.743 ns
Hold slack                         +0.036 ns        +0.084 ns           +0.036 ns        +0.084 ns
Insertion delay clk, slow, mean    3.358 (3.216)    2.140 (2.006)    as A0            as A0
- min to max                       2.978 to 3.704   1.951 to 2.307
- skew                             0.726 (0.621)    0.356 (0.314)
Clock tree buffers and inverters   6,517            3,710            as A0            as A0
Port registers from the mean       0.358 ns         0.189 ns         as A0            as A0
Cell area                          1.800 mm2        1.754 mm2        1.800 mm2        1.754 mm2
Placed cells                       100,212          94,691           100,212          94,691
Decap cells                        153,031          156,769          as A0            as A0
Static drop VDD, VSS               0.070%, 0.056%   0.081%, 0.045%   0.070%, 0.057%   0.082%, 0.047%
Global route overflow              2                116              as A0            as A0
Spare area, farthest cell          2.04%, 37.8 um   2.10%, 37.0 um   as A0            as A0
B1 spare gates                     --               --               0 and 7          0 and 7
=================================  ===============  ===============  ===============  ===============

The insertion delay by unit at the slow corner on S32's extraction is given
below, in ns, with release 1.1's on S21's extraction.

========  ======  ============================  ============================
Unit      Flops   1.1: min, mean, max, skew     1.2: min, mean, max, skew
========  ======  ============================  ============================
top       377     2.978 3.414 3.595 0.617       1.951 2.130 2.236 0.285
u_dec     6,072   3.334 3.477 3.704 0.370       2.120 2.209 2.296 0.176
u_deint   2,933   3.250 3.311 3.392 0.143       2.033 2.072 2.148 0.115
u_eq      2,295   3.204 3.264 3.372 0.167       2.035 2.092 2.158 0.123
u_fft     1,778   3.158 3.219 3.288 0.130       2.017 2.085 2.140 0.123
u_out     478     3.227 3.312 3.385 0.158       2.044 2.180 2.307 0.263
u_regs    450     3.184 3.312 3.437 0.252       2.045 2.093 2.159 0.115
u_sync    1,685   3.191 3.298 3.377 0.186       2.094 2.137 2.195 0.101
========  ======  ============================  ============================

The power by unit and class of S32 is given below in mW, from ``python3
scripts/power_breakdown.py build/signoff/a0/power/instances.tsv``, with the
totals of S33 and of release 1.1 beside.

========  ==========  =========  ==========  ======  =====  =====  =======  =========  =========  ==========
Unit      Flop clock  Flop data  Clock tree  Clock   Comb.  SRAMs  Leakage  A0 total   B1 total   1.1 A0
          pins                               gates                          (S32)      (S33)      (S21)
========  ==========  =========  ==========  ======  =====  =====  =======  =========  =========  ==========
u_sync    1.35        0.84       0.95        0.09    1.31   0.08   0.00     4.60       4.60       4.81
u_fft     0.75        0.40       0.74        0.07    0.34   0.10   0.00     2.39       2.39       2.55
u_eq      0.61        0.28       0.61        0.07    0.17   0.06   0.00     1.80       1.80       2.03
u_deint   2.28        0.07       1.74        0.36    0.04   0.02   0.00     4.52       4.52       4.90
u_dec     4.82        3.74       2.99        0.15    2.15   3.92   0.01     17.79      18.73      18.97
u_out     0.19        0.01       0.40        0.02    0.00   0.00   0.00     0.61       0.61       0.42
u_regs    0.61        0.00       0.53        0.04    0.00   0.00   0.00     1.19       1.19       1.35
top       1.92        0.02       2.23        0.00    0.20   0.00   0.00     4.36       4.36       4.89
row fill  0.00        0.00       0.00        0.00    0.00   0.00   0.12     0.12       0.12       0.12
all       12.53       5.34       10.18       0.80    4.20   4.17   0.14     37.37      38.31      40.04
========  ==========  =========  ==========  ======  =====  =====  =======  =========  =========  ==========

Against release 1.1 the clock tree class fell by 2.75 mW, most of it in the
decoder (1.24 mW), the top level (0.53 mW) and the deinterleaver (0.38 mW),
while the output unit's rose by 0.19 mW. Flop clock pin power is unchanged (12.53 against
12.55 mW). B1 differs only in the decoder, by its flop data and logic power.
The hold slack rose by 48 ps and the setup slack by 0.383 ns: the worst setup
path is now the output port path of m_axis_tvalid, and the delay line's read
path of release 1.1 has +0.916 ns. The ten worst setup and five worst hold
paths of each mode at the slow and fast corners are listed in
``paths_a0_1_2.rst`` and ``paths_b1_1_2.rst``, the hand-off views and their
checks in ``views.rst``, and the decap table of the release layout in
``decap.rst``.

5. Extra DRC rules
==================

The sign-off command leaves the kit's extra DRC rules out of a release of a
block of over 10,000 cells. After ``make release`` had ended, they ran on
the GDS of both revisions in the release clone of commit ``49fd16e``, in two
runs of the DRC group alone, each from a copy of the configuration with
``extra_rules = true`` as ``make drc-extra`` makes it, one after the other,
each with the machine to itself (no other run was started while either
ran)::

    make drc-extra DRC_EXTRA_JOBS=12        S36, 03:45:02 to 04:49:59 (3,895 s), largest process 8.7 GB
    make b1-drc-extra DRC_EXTRA_JOBS=12     S37, 04:54:32 to 05:59:24 (3,889 s), largest process 8.7 GB

Both found no marker. The verdict lines were::

    S36  PASS  drc  3 of 3 items passed, 3895 s
         deck | pass | ran 862 KLayout rules; markers in build/signoff/a0_extra_drc/drc
    S37  PASS  drc  3 of 3 items passed, 3889 s

S37's items were those of S36 (its report's drc figure is 0 violations). The
layout stages were up to date, so both runs read the GDS files of S32 and
S33. The SRAM macros are black boxes in both runs, as in every DRC run, and
density was not checked. The runs are no sign-off: the command reports
SIGNOFF PARTIAL for a run of one group.

6. Not run or not closed
========================

* In the first release run B1's rtl check stood open (``signoff/pending``,
  ``tool:``), with ``make b1-equiv`` in its place, and run alone again
  (S38) it gave the same result. Its cause was the decoder's entry in the
  configuration; B1 passes without it in the release run of section 7.
* Three targets of the tree are missed: skew 0.356 ns against 0.30 ns,
  3,710 tree cells against 3,000 and 10.18 mW of clock tree power against
  8.6 mW (``clock_tree_1_2.rst``, section 4).
* 75 gate force survivors forced high ran with the workload run alone
  in the release; they went through all twelve runs after it, and 49 pass
  every run (``gate_force_1_2.txt``, verification document, section 6.2).
* The full-load power comes from the project's own power run, not from the
  sign-off command, and its drop from the flow's uncalibrated grid analysis
  (``power_full_load.rst``).
* The typical corner is not in the worst-path tables, LVS of the views'
  netlist against the GDS was not run, the views' models are compared with
  sign-off timing at their port arcs only (``views.rst``), and capture mode
  is not timed.
* ``make views-unscaled`` and ``make views-record`` and
  ``scripts/b1_layers.py`` ran in the release clone beside the release runs;
  ``make release`` does not include them. CI was not run on the release
  commit itself; ``.ci/run`` passed with an empty HOME in clean clones of
  commit 699eb63 (19 passed, 1,206 s) and of commit 327b3b4, which follows
  the release commit with records only (19 passed, 1,376 s).
* The worst-path records time the output port path of m_axis_tvalid at
  +0.565 ns where S32 gives +0.743 ns (``paths_a0_1_2.rst``). Traced after
  the release on A0 (``port_reference_1_2.txt``): the sign-off report counts
  the budget from the reference register's late clock arrival, the record
  from its early arrival; B1's record was not probed.

7. Release run of commit 419d5b9
================================

Commit ``419d5b9`` moves the decoder's ``[[retimed]]`` entry from the common
configuration to A0's, so that B1's rtl check proves the decoder's registers
(S39), and takes the tool row out of ``signoff/pending`` (``runs.rst``,
section 13). The commits between ``49fd16e`` and ``419d5b9`` changed
records, the pending list and the port-reference probe with its make
target, none of which the build reads. It was cloned into an
empty folder, with no build folder, and built and signed off there from
06:55:49 to 08:50:43 (6,894 s, 1 h 55 min) with::

    make release THREADS=8

The whole runs compared their figures with ``signoff.csv`` as written by S32
and S33, so their record check was judged.

=====  =====================================================  ===========
Run    Command                                                Folder
=====  =====================================================  ===========
S41    signoff run signoff/jiuhua_rx.toml                     a0
S42    signoff run signoff/jiuhua_rx_b1.toml (B1)             b1
S43    signoff run signoff/jiuhua_rx.toml --release           a0_release
S44    signoff run signoff/jiuhua_rx_b1.toml --release        b1_release
=====  =====================================================  ===========

The last line of each run was::

    S41  SIGNOFF PASS jiuhua_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    S42  SIGNOFF PASS jiuhua_rx_b1: 31 passed; not applicable: rebuilt, levels, faults
    S43  SIGNOFF PASS jiuhua_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    S44  SIGNOFF PASS jiuhua_rx_b1: 31 passed; not applicable: rebuilt, levels, faults

B1's rtl check passed every item in S42 (``PASS rtl 7 of 7 items passed,
1176 s``), and A0's in S41 (1,372 s). The own checks gave the lines of
section 3 again (floorplan, spares at 2.10% and 37.0 um, SRAM clock window,
clock gate enables, scan flush and reset X checks of both netlists, 0 and 7
spare gates, base-layer XOR, both equivalence proofs of B1, and the view
checks of both revisions).

Both layouts equal those of the first run: ``sha256sum`` gives the same
digest for each DEF of the two clones, and ``python3 scripts/gds_same.py``
found the GDS files equal apart from the dates of the library and cell
headers (12,372,748 records for A0, 12,374,103 for B1). Every figure of
S41 and S42 equals that of S32 and S33, the simulation time of the RTL
aside (58.7 and 57.7 s against 65.7 and 82.2 s), so the figures of section
4 stand for this release, and S36 and S37, the extra DRC rules on the GDS
of the first run, stand for its GDS. The records in ``runs/`` were written
from the first run. This run's worst-path tables and decap cell table are
the same files as the first run's, and its views the same files apart from
the date line of each SPEF and the dates in the GDS copies.
