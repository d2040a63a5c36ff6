.. ============================================================================
.. release_1_0_1.rst : release 1.0.1 of A0 and B1
.. ============================================================================

=====================================
JIUHUA-RX release 1.0.1
=====================================

1. Release
==========

Release 1.0.1 corrects four faults of what release 1.0 hands to the chip,
on the same frozen RTL and with the same targets. The hand-off views take
the extraction of the sign-off run (``views.rst``). The functional timing
model was found to hold the scan arcs, and it now serves scan shift as well,
checked against shift timing. The rows carry decap cells (``r11_decap.rst``,
``decap.rst``). scan_en and test_mode each drive one buffer at their pin.
The decap cells and the buffers changed the base layers, so B1 was cut again
from the new A0 by the unchanged B1 script.

Release 1.0.1 is commit ``70fd63e``. It was cloned into an empty folder, with
no build folder, and built and signed off there with one command::

    make release

at the Makefile's default of four threads. The run started at 02:54:46 and
ended at 05:13:12 (8,306 s, 2 h 18 min). ``make release`` ran, in this order: ``make
signoff`` (synthesis of A0 and B1, A0 to GDS, the B1 script and its GDS, the
project's own checks of both layouts, and the whole sign-off run of each
revision), the hand-off views of both revisions with their checks, the decap
table, the worst paths of both, and ``signoff run --release`` for each
revision. The runs are named below as in the run table.

=====  =====================================================  ===========
Run    Command                                                Folder
=====  =====================================================  ===========
S15    signoff run signoff/jiuhua_rx.toml                     a0
S16    signoff run signoff/jiuhua_rx_b1.toml (B1 variables)   b1
S17    signoff run signoff/jiuhua_rx.toml --release           a0_release
S18    signoff run signoff/jiuhua_rx_b1.toml --release        b1_release
=====  =====================================================  ===========

2. Verdicts
===========

The last line of each run was::

    S15  SIGNOFF PASS jiuhua_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    S16  SIGNOFF PASS jiuhua_rx_b1: 31 passed; not applicable: rebuilt, levels, faults
    S17  SIGNOFF PASS jiuhua_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    S18  SIGNOFF PASS jiuhua_rx_b1: 31 passed; not applicable: rebuilt, levels, faults

The record check of S15 and S16 compared their figures with
``runs/signoff.csv``, which runs S13 and S14 had written, and passed. The
final DEF files of A0 and B1 are identical to those of S13 and S14 (same
SHA-256). The GDS files of A0 have the same size and differ in 2,724 bytes,
all of them in the date fields of the library and cell headers. The longest checks of S15 were ir (1,629 s), routing (1,604 s) and rtl (1,449 s). The
kit's extra DRC rules were left out in every run, as the sign-off command
does at a release of a block of over 10,000 cells.

3. Own checks
=============

The project's own checks passed on both layouts in the same run. The lines
below are from its log::

    check_floorplan: 0 failed                      aspect 1.498, start 51.9%
    NOTE spare_area   2.09% of cell area           farthest unit cell 37.0 um
    check-clock: SRAM clock pins within the window at both corners, delayed pin fails
    scan-flush: final netlist flushes, both damaged copies fail          (A0 and B1)
    xcheck: control outputs of the final netlist known from reset on     (A0 and B1)
    cells and spare gates: PASS                    0 and 7 spare gates against 30
    base-layer XOR: PASS
    check-views: PASS                              (A0 and B1)

The floorplan, clock window, scan flush, four-state and view checks also ran
on damaged copies in the same run and failed on them, as their self-tests
ask. The spare check and the B1 gate count have no damaged copy.

4. Figures
==========

The main figures of release 1.0.1 are compared with those of release 1.0 in
the table below.

=========================  ==============  ===============  =============  ===============
Figure                     A0, 1.0 (S07)   A0, 1.0.1 (S15)  B1, 1.0 (S08)  B1, 1.0.1 (S16)
=========================  ==============  ===============  =============  ===============
Synthesized cells          81,542          81,542           81,909         81,909
Die area                   5.640 mm2       5.640 mm2        5.640 mm2      5.640 mm2
Cell area                  1.777 mm2       1.768 mm2        1.777 mm2      1.768 mm2
Decap cells                0               155,868          0              155,868
Decap, typical corner      0               5.32 nF          0              5.32 nF
Signal wire length         5.009 m         5.004 m          5.012 m        5.007 m
Setup slack, slow corner   +0.635 ns       +0.793 ns        +0.635 ns      +0.793 ns
Hold slack                 +0.058 ns       +0.046 ns        +0.058 ns      +0.046 ns
Power, typical corner      113.0 mW        113.1 mW         113.8 mW       113.9 mW
Static drop VDD, VSS       0.081%, 0.065%  0.146%, 0.071%   not recorded   0.146%, 0.073%
Codeword cycles            2,784           2,784            2,784          2,784
Spare area, farthest cell  2.08%, 37.0 um  2.09%, 37.0 um   as A0          as A0
B1 spare gates             --              --               0 and 7        0 and 7
=========================  ==============  ===============  =============  ===============

The sign-off command's cell area counts no fill or decap cell (the decap
cells alone cover 1.92 mm2), and its fall of 0.5% against release 1.0 was
not traced. The static drop rose with the decap cells alone, as
the IR check on the layout of release 1.0 with and without them showed
(``r11_decap.rst``, section 4). The hold slack fell by 12 ps at the same
endpoint as in release 1.0, and the cause was not traced. The decap cells add about 0.12 mW of leakage at
the typical corner.

The ten worst setup and five worst hold paths of each mode at the slow and
fast corners are listed in ``paths_a0_1_0_1.rst`` and ``paths_b1_1_0_1.rst``.
The period is limited by the synchronizer in both revisions
(``u_sync.chan[0]`` to ``u_sync.phase_next[20]``, +0.792 ns in this
re-timing), and the worst hold is at the sample ports at the fast corner
(smp_q[9], +0.045 ns). The hand-off views of both revisions, with the
before-and-after comparison of their port arcs and the failure of the view
check on views written the way of release 1.0, are recorded in ``views.rst``.
The decap table of the release layout is ``decap.rst``.

5. Not run or not closed
========================

The kit's extra DRC rules were not run on the GDS of release 1.0.1. They ran
on release 1.0 and found no marker (S11, S12), but release 1.0.1 adds the
decap cells. Two runs of them beside S13, and one beside this release, were
stopped when the machine's memory ran short, and they were not repeated.
The typical corner is not in the worst-path tables, and LVS of the views'
netlist against the GDS was not run. The views' models are compared with
sign-off timing at their port arcs only (``views.rst``), and capture mode is
not timed. Review finding F6 is tested in the decoder unit bench, which CI
runs, and not in these sign-off runs.

``make views-unscaled`` (the views of release 1.0's script, on which the
view check must fail, and did) and ``make views-record`` ran in the same
clone beside and after ``make release``, which does not include them. The
hand-off record ``views.rst`` was written there.
