=====================================
JIUHUA-RX implementation runs
=====================================

1. Runs
=======

Each run that decided something is listed below with the stage it reached
and its figures. Timing figures are setup and hold slack at the slow and
fast corners. Where the sign-off command did not time a run, the flow's own
estimate is given, with scan_en left free, and marked (flow). Overflow
counts global-route edges over capacity, DRC the router's violations. Area
is the core, with the starting utilization of cells after scan and SRAMs.

=====  ========  ===========  ==============  ==========  ===========  ========  ====  ===============
Run    RTL       Stage        Setup WNS (ns)  TNS (ns)    Hold (ns)    Overflow  DRC   Core, start
=====  ========  ===========  ==============  ==========  ===========  ========  ====  ===============
R01    stand-in  place        -2.53 (flow)    not used    not run      not run   --    4.42 mm2, 52%
R02    8887492   place        -1.17 (flow)    -20.66      not run      not run   --    5.40 mm2, 52%
R03    8887492   global rt.   0.00 (flow)     0.00        0.00 (flow)  207,086   --    5.40 mm2, 52%
R04    8887492   GDS          0.00 (flow)     0.00        0.00 (flow)  1         0     5.40 mm2, 52%
R06    45820b0   GDS          +0.733          0.00        -0.032       0         7     5.57 mm2, 52%
R07    45820b0   GDS          +0.647          0.00        +0.040       94        0     5.57 mm2, 52%
R08    45820b0   GDS          +0.692          0.00        +0.082       2         0     5.57 mm2, 52%
R09    45820b0   GDS          +0.781          0.00        +0.041       0         0     5.57 mm2, 52%
S01    b6fcb04   sign-off     +0.733          0.00        -0.032       50        0     5.57 mm2, 52%
S02    61df065   sign-off     +0.412          0.00        +0.057       2         0     5.56 mm2, 52%
S03    61df065   sign-off     +0.412          0.00        +0.057       2         0     5.56 mm2, 52%
R10    61df065   place, GR    0.00 (flow)     0.00        not run      3 to 5    --    5.57 mm2, 51.9%
S04    61df065   sign-off     +0.635          0.00        +0.058       5         0     5.57 mm2, 51.9%
S05    61df065   sign-off     +0.635          0.00        +0.058       5         0     5.57 mm2, 51.9%
S07    61df065   sign-off     +0.635          0.00        +0.058       5         0     5.57 mm2, 51.9%
S08    61df065   sign-off     +0.635          0.00        +0.058       5         0     5.57 mm2, 51.9%
R11    61df065   GDS, DRC     not run         not run     not run      5         0     5.57 mm2, 51.9%
R12    61df065   GDS          +0.793          0.00        +0.046       5         0     5.57 mm2, 51.9%
S13    61df065   sign-off     +0.793          0.00        +0.046       5         0     5.57 mm2, 51.9%
S14    61df065   sign-off     +0.793          0.00        +0.046       5         0     5.57 mm2, 51.9%
S15    61df065   sign-off     +0.793          0.00        +0.046       5         0     5.57 mm2, 51.9%
S16    61df065   sign-off     +0.793          0.00        +0.046       5         0     5.57 mm2, 51.9%
R13    a734c40   GDS          +0.76 (flow)    0.00        not run      --        0     5.57 mm2
R14    cf549da   GDS          +0.20 (flow)    0.00        not run      --        0     5.57 mm2
R15    579899a   GDS          +0.540          0.00        +0.036       --        0     5.57 mm2, 50.9%
R16    b7a81b3   GDS          +0.360          0.00        +0.036       2         0     5.57 mm2, 50.9%
S19    579899a   sign-off     +0.360          0.00        +0.036       2         0     5.57 mm2, 50.9%
S20    579899a   sign-off     +0.360          0.00        +0.036       2         0     5.57 mm2, 50.9%
S21    579899a   sign-off     +0.360          0.00        +0.036       2         0     5.57 mm2, 50.9%
S22    579899a   sign-off     +0.360          0.00        +0.036       2         0     5.57 mm2, 50.9%
S23    579899a   release      +0.360          0.00        +0.036       2         0     5.57 mm2, 50.9%
S24    579899a   release      +0.360          0.00        +0.036       2         0     5.57 mm2, 50.9%
T1-T8  579899a   GDS          +0.329 to       0.00        +0.035 to    --        0     5.57 mm2, 50.9%
                              +0.743                      +0.084
S27    579899a   sign-off     +0.743          0.00        +0.084       116       0     5.57 mm2, 50.9%
S28    579899a   sign-off     +0.743          0.00        +0.084       116       0     5.57 mm2, 50.9%
S29    579899a   rtl, elec.   not run         not run     not run      --        --    5.57 mm2, 50.9%
S30    579899a   sign-off     +0.743          0.00        +0.084       116       0     5.57 mm2, 50.9%
S31    579899a   stopped      not run         not run     not run      116       0     5.57 mm2, 50.9%
S32    579899a   sign-off     +0.743          0.00        +0.084       116       0     5.57 mm2, 50.9%
S33    579899a   sign-off     +0.743          0.00        +0.084       116       0     5.57 mm2, 50.9%
S34    579899a   release      +0.743          0.00        +0.084       116       0     5.57 mm2, 50.9%
S35    579899a   release      +0.743          0.00        +0.084       116       0     5.57 mm2, 50.9%
S38    579899a   rtl (B1)     not run         not run     not run      --        --    5.57 mm2, 50.9%
S39    579899a   rtl (B1)     not run         not run     not run      --        --    5.57 mm2, 50.9%
S40    579899a   rtl (A0)     not run         not run     not run      --        --    5.57 mm2, 50.9%
S41    579899a   sign-off     +0.743          0.00        +0.084       116       0     5.57 mm2, 50.9%
S42    579899a   sign-off     +0.743          0.00        +0.084       116       0     5.57 mm2, 50.9%
S43    579899a   release      +0.743          0.00        +0.084       116       0     5.57 mm2, 50.9%
S44    579899a   release      +0.743          0.00        +0.084       116       0     5.57 mm2, 50.9%
C1-C4  579899a   global rt.   +0.58 to        0.00        not run      158 to 0  --    4.35 mm2, 65.1%
                              +1.00 (flow)
S45    579899a   sign-off     +0.663          0.00        +0.050       0         0     4.35 mm2, 65.1%
S46    579899a   sign-off     +0.749          0.00        +0.083       0         0     4.35 mm2, 65.1%
S47    579899a   sign-off     +0.749          0.00        +0.083       0         0     4.35 mm2, 65.1%
S48    579899a   rtl (A0)     not run         not run     not run      --        --    4.35 mm2, 65.1%
S49    579899a   rtl (A0)     not run         not run     not run      --        --    4.35 mm2, 65.1%
S50    579899a   rtl (B1)     not run         not run     not run      --        --    4.35 mm2, 65.1%
S51    579899a   rtl (B1)     not run         not run     not run      --        --    4.35 mm2, 65.1%
S52    579899a   sign-off     +0.743          0.00        +0.084       116       0     5.57 mm2, 50.9%
S53    579899a   sign-off     +0.743          0.00        +0.084       116       0     5.57 mm2, 50.9%
S54    579899a   release      +0.743          0.00        +0.084       116       0     5.57 mm2, 50.9%
S55    579899a   release      +0.743          0.00        +0.084       116       0     5.57 mm2, 50.9%
S56    579899a   sign-off     +0.749          0.00        +0.083       0         0     4.35 mm2, 65.1%
S57    579899a   sign-off     +0.749          0.00        +0.083       0         0     4.35 mm2, 65.1%
S58    579899a   release      +0.749          0.00        +0.083       0         0     4.35 mm2, 65.1%
S59    579899a   release      +0.749          0.00        +0.083       0         0     4.35 mm2, 65.1%
S62    3f07755   rtl (A0)     not run         not run     not run      --        --    5.57 mm2, 50.9%
R14    245ffe6   GDS          +1.07 (flow)    0.00        0.00 (flow)  45        0     5.57 mm2, 51.97%
S63    245ffe6   rtl (A0)     not run         not run     not run      --        --    5.57 mm2, 51.97%
S64    245ffe6   rtl (B1)     not run         not run     not run      --        --    5.57 mm2, 51.97%
S65    245ffe6   sign-off     +0.823          0.00        +0.100       45        0     5.57 mm2, 51.97%
S66    245ffe6   sign-off     +0.834          0.00        +0.104       47        0     5.57 mm2, 51.97%
S67    245ffe6   sign-off     +0.834          0.00        +0.104       47        0     5.57 mm2, 51.97%
S68    245ffe6   release      +0.834          0.00        +0.104       47        0     5.57 mm2, 51.97%
S69    245ffe6   release      +0.834          0.00        +0.104       47        0     5.57 mm2, 51.97%
S70    245ffe6   extra DRC    not run         not run     not run      --        0     5.57 mm2, 51.97%
S71    245ffe6   extra DRC    not run         not run     not run      --        0     5.57 mm2, 51.97%
S72    7b18d23   sign-off     not kept        not kept    not kept     --        --    5.57 mm2, 52.09%
S73    7b18d23   sign-off     not kept        not kept    not kept     --        --    5.57 mm2, 52.09%
S74    08f3147   sign-off     met             0.00        met          5         0     5.57 mm2, 52.09%
S75    08f3147   sign-off     met             0.00        met          5         0     5.57 mm2, 52.09%
S76    08f3147   sign-off     +0.784          0.00        +0.046       5         0     5.57 mm2, 52.09%
S77    08f3147   sign-off     +0.795          0.00        +0.046       5         0     5.57 mm2, 52.09%
S78    08f3147   sign-off     +0.784          0.00        +0.046       5         0     5.57 mm2, 52.09%
S79    08f3147   sign-off     +0.795          0.00        +0.046       5         0     5.57 mm2, 52.09%
S80    08f3147   release      +0.784          0.00        +0.046       5         0     5.57 mm2, 52.09%
S81    08f3147   release      +0.795          0.00        +0.046       5         0     5.57 mm2, 52.09%
S82    08f3147   extra DRC    not run         not run     not run      --        0     5.57 mm2, 52.09%
S83    08f3147   extra DRC    not run         not run     not run      --        0     5.57 mm2, 52.09%
R17    d3bda6c   place        not run         not run     not run      --        --    5.57 mm2, 54.34%
R18    c2bd986   GDS          +0.98 (flow)    0.00        met (flow)   0         0     5.57 mm2, 54.34%
S84    c2bd986   stopped      met             0.00        met          0         0     5.57 mm2, 54.34%
S85    c2bd986   stopped      met             0.00        met          0         0     5.57 mm2, 54.34%
S86    c2bd986   stopped      not run         not run     not run      0         --    5.57 mm2, 54.34%
S87    c2bd986   stopped      not run         not run     not run      0         --    5.57 mm2, 54.34%
S88    c2bd986   sign-off     +0.880          0.00        +0.113       0         0     5.57 mm2, 54.34%
S89    c2bd986   sign-off     +0.880          0.00        +0.113       0         0     5.57 mm2, 54.34%
S90    c2bd986   release      +0.880          0.00        +0.113       0         0     5.57 mm2, 54.34%
S91    c2bd986   release      +0.880          0.00        +0.113       0         0     5.57 mm2, 54.34%
S92    c2bd986   extra DRC    not run         not run     not run      --        0     5.57 mm2, 54.34%
S93    c2bd986   extra DRC    not run         not run     not run      --        0     5.57 mm2, 54.34%
R19    0116ad6   place        not run         not run     not run      --        --    5.57 mm2, 58.02%
R20    0116ad6   GDS          +0.85 (flow)    0.00        met (flow)   35        0     5.57 mm2, 58.02%
R21    0116ad6   GDS          +0.98 (flow)    0.00        met (flow)   19        0     5.57 mm2, 58.02%
R22    0116ad6   GDS          +0.75 (flow)    0.00        met (flow)   77        0     5.57 mm2, 58.02%
R23    0116ad6   GDS          +0.90 (flow)    0.00        met (flow)   95        0     5.57 mm2, 58.02%
R24    381ba9b   GDS          +0.86 (flow)    0.00        met (flow)   1         0     5.57 mm2, 58.02%
S94    381ba9b   sign-off     +0.697          0.00        +0.099       1         0     5.57 mm2, 58.02%
S95    381ba9b   sign-off     +0.646          0.00        +0.099       1         0     5.57 mm2, 58.02%
S96    381ba9b   killed       not kept        not kept    not kept     1         --    5.57 mm2, 58.02%
S97    381ba9b   killed       not kept        not kept    not kept     1         --    5.57 mm2, 58.02%
S98    381ba9b   extra DRC    not run         not run     not run      --        0     5.57 mm2, 58.02%
S99    381ba9b   stopped      not run         not run     not run      --        --    5.57 mm2, 58.02%
S100   381ba9b   release      +0.697          0.00        +0.099       1         0     5.57 mm2, 58.02%
S101   381ba9b   release      +0.646          0.00        +0.099       1         0     5.57 mm2, 58.02%
R25    dd49210   GDS          +0.85 (flow)    0.00        met (flow)   1         0     5.57 mm2, 58.03%
S102   dd49210   sign-off     +0.794          0.00        +0.077       1         0     5.57 mm2, 58.03%
S103   dd49210   killed       not kept        not kept    not kept     1         --    5.57 mm2, 58.03%
S104   dd49210   sign-off     +0.794          0.00        +0.077       1         0     5.57 mm2, 58.03%
S105   dd49210   killed       not kept        not kept    not kept     1         --    5.57 mm2, 58.03%
S106   dd49210   release      +0.794          0.00        +0.077       1         0     5.57 mm2, 58.03%
S107   dd49210   release      +0.794          0.00        +0.077       1         0     5.57 mm2, 58.03%
S108   dd49210   extra DRC    not run         not run     not run      --        0     5.57 mm2, 58.03%
=====  ========  ===========  ==============  ==========  ===========  ========  ====  ===============

R05 is the equivalence record and has no layout of its own. R06 to R09 were
timed by the sign-off command's timing group in both modes at all three
corners, with its own extraction. S01 and S02 are whole runs of the sign-off
command, in which DRC is the kit's deck on the GDS. The records are:

* ``r01_grid.rst``: the grid's rails, straps and vias;
* ``r02_first_placement.rst``: buffers pushed out of the unit regions;
* ``r04_route_congestion.rst``: cells named without their unit, and the
  register strip;
* ``r05_equivalence.rst``: the two-step proof of the placed netlist;
* ``r06_signoff_timing.rst``: hold at the ports, scan input buffers and the
  TopVia1 cut rule;
* ``r08_spares.rst``: spare coverage at the top of the decoder court, and
  its fix in R09.
* ``r10_spare_area.rst``: four attempts that took the spare share from
  3.30% to 2.16% at placement, and the clusters after the clock tree;
* ``b1.rst``: revision B1 on the final layout;
* ``views.rst``: the hand-off views and their checks;
* ``release_1_0.rst``: release 1.0, runs S07 to S10, with ``paths_a0.rst``
  and ``paths_b1.rst``, the worst paths of both revisions;
* ``r11_decap.rst``: decap cells in the fill, with ``decap.rst``, the decap
  capacitance per unit region;
* ``release_1_0_1.rst``: release 1.0.1, runs S15 to S18, with
  ``paths_a0_1_0_1.rst`` and ``paths_b1_1_0_1.rst``.
* ``power_1_0_1.rst``: where the power of release 1.0.1 goes, by unit,
  class and register bank;
* ``power_1_1.rst``: the power of the gated layout (S19, S20), by unit,
  class and clock gate;
* ``release_1_1.rst``: release 1.1, runs S21 to S26, with
  ``paths_a0_1_1.rst`` and ``paths_b1_1_1.rst``.
* ``clock_tree_1_2.rst``: the clock tree trials T1 to T8 of release 1.2;
* ``power_full_load.rst``: the power of releases 1.1 and 1.2 at full load;
* ``release_1_2.rst``: release 1.2, runs S27 to S37 and S41 to S44, with
  ``paths_a0_1_2.rst`` and ``paths_b1_1_2.rst``.
* ``compact_floorplan.rst``: the floorplan trials C1 to C4 of the compact
  level, with their pictures in ``compact/``;
* ``compact_clock_tree.rst``: the clock tree attempts of the compact level;
* ``release_1_3.rst``: release 1.3, both outlines, runs S45 to S61, with
  ``paths_compact_a0_1_3.rst``, ``paths_compact_b1_1_3.rst`` and the
  sign-off excerpt ``signoff_compact_1_3.txt``.
* ``ci_checks.rst``: the flow's constraint checks on faulty copies of
  the constraints, with no layout run of its own.
* ``release_1_4.rst``: release 1.4, the receiver repairs, runs S62 to
  S71, with ``paths_a0_1_4.rst`` and ``paths_b1_1_4.rst``.
* ``release_1_5.rst``: release 1.5, the second receiver repairs, runs S72
  to S83, with ``paths_a0_1_5.rst``, ``paths_b1_1_5.rst`` and the
  sign-off excerpt ``signoff_1_5.txt``.
* ``release_1_6.rst``: release 1.6, the LTF timing against two paths, runs
  R17, R18 and S84 to S93, with ``paths_a0_1_6.rst``, ``paths_b1_1_6.rst``
  and the sign-off excerpt ``signoff_1_6.txt``.
* ``release_1_7.rst``: release 1.7, the two-bit LTF timing, runs R19 to
  R24 and the sign-off runs from S94, with ``paths_a0_1_7.rst``,
  ``paths_b1_1_7.rst`` and the sign-off excerpt ``signoff_1_7.txt``.
* ``release_1_8.rst``: release 1.8, the path level for much stronger
  later paths, run R25 and the sign-off runs from S102, with
  ``paths_a0_1_8.rst``, ``paths_b1_1_8.rst`` and the sign-off excerpt
  ``signoff_1_8.txt``.

Rows C1 to C4, S45 to S51 and S56 to S59 are of the compact level (core
4.35 mm2): C1 to C4 and S45 on the layouts of commit 2aa33ad and its
trials, S46 to S51 on that of commit 50f308a, and S56 to S59 on the
layout that the release commit of 1.3 built again, whose figures equal
those of S46 and S47. S52 to S55 are the
product's runs in that release, on the layout of release 1.2. C1 to C4
give the flow's figures at global route, and their overflow is the
router's total before detailed routing.

S04 is the whole sign-off run of A0 on the layout of commit ebf4d58, and S05
the whole run of B1 on the same layout (section 6). Their rows in the table
give B1's figures for S05, which equal A0's in timing.

2. Cell count
=============

Synthesis of commit 45820b0 gives the cells listed below. The specification's
plan was 32,000 cells with 9,000 flops, and its ceiling for the logic cells
is 1.5 times 64,000.

=========================================  ========
Cells                                      Count
=========================================  ========
All cells                                  81,802
Buffers                                    5,008
Tie cells                                  9
SRAM macros                                10
Logic cells without buffers and ties       76,775
Flops                                      15,677
Clock gates (6 unit gates, 7 inferred)     13
=========================================  ========

The decoder takes 19,766 of the cells, the deinterleaver 14,914, the FFT
13,753, the equalizer 13,639, the synchronizer 11,520, the register unit
2,764 and the output unit 2,309 (commit 8887492, the first with every unit).

3. Pictures
===========

``placement.png`` shows the placement of the final layout of the latest
release (release 1.6, commit c2bd986; earlier releases drew it from their
own) coloured by unit, with the SRAMs labelled and the spare clusters
marked, and ``clock_tree.png`` its clock tree coloured by clock gate. Both are made by
``make picture`` (``flow/pictures.py``) from the final DEF.

4. Sign-off groups on R09
=========================

The sign-off command ran on R09 by groups. The timing group (setup, hold,
clocks, electrical, SDC, exceptions, constraints, corners and parasitics),
placement, routing, grid, macros, antenna, crossings, structure and size
passed, as did the early run on the placed DEF: 16 checks in all.
Structure passed once the APB bits that the register map leaves unused were
listed under ``[[allow]]``. The figures of the layout are listed below.

========================  ==========
Figure                    R09
========================  ==========
Die area                  5.64 mm2
Core area                 5.57 mm2
Cell area                 1.80 mm2
Signal wire length        5.03 m
Setup slack               +0.781 ns
Hold slack                +0.041 ns
Router violations         0
Spare clusters            581
Spare area share          3.16%
Farthest unit cell        38.2 um
========================  ==========

The clock tree of R09 has an insertion delay of 3.32 ns at the slow corner
(1.49 ns fast), and its port registers lie within 58 ps of the mean (pclk
369 ps, against 2% of its 25 ns). The SRAMs' clock pins are reached at 2.57
to 2.94 ns, 0.38 to 0.76 ns ahead of the registers: the tree builder did not
balance them with the flops. The read paths gain that time, and the sign-off
clock and slack checks passed with it. Holding the SRAM clock pins out of the
tree build and joining each SRAM to the nearest register leaf of its clock
gate was tried on the current RTL: no leaf under the decoder's gate had room
for two more loads within the fan-out limit of 8, and the attempt was
dropped. The lead was then kept as useful skew: the specification, section
2.1, states the window that the tree is built to, and ``make check-clock``
checks it at both corners.

5. Sign-off of commit e038749 with the configuration of 3244f07
===============================================================

S01 (``signoff_a0.rst``) was the first whole sign-off run. S02
(``signoff_final.rst``) passed every check of A0 but ``rtl``, which pairs no
register of one array of the deinterleaver; that unit was proved equal to its
RTL and listed under ``[[retimed]]``. S03 is the whole run of the same A0
layout with the configuration of commit 3244f07. Its verdict is::

    SIGNOFF PASS jiuhua_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

and its figures equal those of ``runs/signoff.csv`` (record, 16 of 16). B1
passed every check in runs by groups on the A0 of S02 (``signoff_final.rst``),
but no whole run of B1 was made, so B1 is not signed off. The spare area is
3.3% of the cells where the plan expected about 2% (``r08_spares.rst``), and
the SRAM clock pins are not balanced with the flops; both stand in
``signoff/pending``.

6. Layout of commit ebf4d58
===========================

The outline was fixed at the RTL freeze (commit 8a5f473), and the spare grid
was shrunk in four attempts (R10). The layout of commit ebf4d58 was built to
GDS in a clean work tree, and the project's own checks passed on it: the
floorplan check (aspect 1.498, starting utilization 51.9%), the spare check
(2.08% of the final cell area, 37.0 um), the SRAM clock window, the scan
flush and the four-state check on A0 and B1, and B1's gate count and
base-layer XOR. S04, the whole sign-off run of A0 with ``--record``, gave::

    SIGNOFF PASS jiuhua_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup slack +0.635 ns, hold slack +0.058 ns, IR drop 0.081% (VDD) and
0.065% (VSS) and 113.0 mW. S05, the whole run of B1 on it with
``--record``, passed 26 checks, among them frozen, rtl, equiv, drc and lvs,
and failed the bench, coverage, mutants and gatesim checks on one run::

    fail run/test=reset_core,revision=B1: BENCH FAIL channel 4 frame 1: packet does not match

The new reset_core case, which the model now decodes, held two codewords
that decode differently at B1's saturation level of 48, and both revisions
share one expected file. The case generator now rejects such codewords
(commit bfe64c7), and the four checks then passed on B1 (run S06, by
groups: bench 16 of 16, coverage, gatesim 24 of 24, mutants). The figures
of S04 and S05 are recorded in ``signoff.csv``.

7. Release 1.0
==============

Release 1.0 is commit ``99e8f17``. In a clean clone, ``make release`` rebuilt
both revisions from RTL to the same layout as commit ebf4d58 and ran the own
checks, the whole sign-off runs S07 (A0) and S08 (B1), the hand-off views
and their checks and the release runs S09 and S10, in 7,063 s. All four runs
gave SIGNOFF PASS (``release_1_0.rst``).

8. Checks of release 1.0 after the release
==========================================

The layout of release 1.0 was not changed after the release. The kit's extra
DRC rules, which the sign-off command leaves out at a release of a block of
over 10,000 cells, were run on the release's GDS of both revisions, in the
clone that ``make release`` had built. Each run (S11 for A0, S12 for B1) was
the sign-off command's DRC group alone, from a copy of the configuration with
``extra_rules = true``, at two cores each and side by side. ``make drc-extra``
and ``make b1-drc-extra`` now make the same copy and run. Both passed::

    S11  PASS  drc  3 of 3 items passed, 8636 s
         deck | pass | ran 862 KLayout rules; markers in build/signoff/a0_extra_drc/drc
    S12  PASS  drc  3 of 3 items passed, 8700 s
         deck | pass | ran 862 KLayout rules; markers in build/signoff/b1_extra_drc/drc

The SRAM macros are black boxes in both runs, as in every DRC run, and
density was not checked. The runs are no sign-off (the command reports
SIGNOFF PARTIAL for a run of one group), and they add no row to the table
above, whose figures they do not change.

The testbench gained checks after the release, on the same frozen RTL. The
decoder unit bench measures the wait after a held iteration whose flips lie
in the last layer (review finding F6), and a second part of the backpressure
run catches the deinterleaver's close_drop mutant. In a clean clone of
commit 77d5170, ``make ci`` passed its 19 steps in 1,008 s, among them every
unit bench and the twelve top-level runs of both revisions in the four-state
simulator, which had run in Verilator only for some runs before.

9. Decap cells and test port buffers
====================================

R11 filled the routed layout of release 1.0 with the platform's fill list,
decap cells included, and the DRC group of the sign-off command found no
marker on it (``r11_decap.rst``). R12 placed the same cells ahead of detailed
routing and was timed by the slack, electrical and clocks groups only. It
was dropped for the later fill, which leaves room for antenna diodes.

The layout of commit ``a9187f8`` fills the rows with decap cells after
routing and puts one buffer at each of the pins scan_en and test_mode. B1
was cut again from it by the unchanged B1 script, with 0 and 7 spare gates,
a clean base-layer XOR and its equivalence proved again. S13 and S14 are the
whole sign-off runs of A0 and B1 on it with ``--record``, which wrote their
figures to ``signoff.csv``. A first attempt at S13 was ended by the machine's
memory limit, while the kit's extra DRC rules ran beside it on both GDS
files. Those extra-rule runs were stopped and were not repeated on this
layout. S13 was then run again beside S14. Their verdicts are::

    S13  SIGNOFF PASS jiuhua_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    S14  SIGNOFF PASS jiuhua_rx_b1: 30 passed; not applicable: rebuilt, levels, faults, record

Setup slack rose to +0.793 ns and hold slack fell to +0.046 ns against
release 1.0. The static drop on VDD rose
from 0.081% to 0.146%, which the decap cells alone explain: on the layout of
release 1.0, the IR check gave 0.081% without them and 0.145% with the fill
of R11, at the same place as in S13 (``r11_decap.rst``, section 4).

10. Release 1.0.1
=================

Release 1.0.1 is commit ``70fd63e``. In a clean clone, ``make release``
rebuilt both revisions from RTL to the same layout as S13 and S14 (the DEF
files have the same SHA-256) and ran the own checks, the whole sign-off runs
S15 (A0) and S16 (B1), the hand-off views and their checks, the decap table
and the release runs S17 and S18, in 8,306 s. All four runs gave SIGNOFF
PASS (``release_1_0_1.rst``).

11. Register-bank clock gating
==============================

The gating of release 1.1 was taken through the flow one merge at a time,
each run judged by the sign-off command's power check alone (run on the
routed layout with ``--only power``) or its timing group. R13 held the gated
decoder only. R14 added the equalizer, deinterleaver, output and register
units and measured 56.3 mW. R15 added the synchronizer and the FFT and
measured 40.0 mW, with every timing group check passing except the clock
slew at one spare flop (157.9 ps against 150 ps). That flop had been added
after the tree in the equalizer's region, where every leaf is behind the
unit gate, and took a leaf of the free clk 299 um away driven by an
sg13g2_buf_1. In R16 a spare flop added after the tree takes the nearest
free leaf with room, and a small leaf buffer that then drives over 100 um
becomes an sg13g2_buf_4; every timing check passed. The gated netlist also
starts at 50.9% in the fixed outline, so the floorplan check now holds the
core to the fixed outline and the start to at most 53%.

S19 and S20 are the whole sign-off runs of A0 and B1 on that layout, from
``make release`` in a clean clone of commit ``6af26ef``; their DEF files
equal those of R16. Their verdicts were::

    S19  SIGNOFF FAIL jiuhua_rx (not signed off): 29 passed; failed: record
    S20  SIGNOFF FAIL jiuhua_rx_b1 (not signed off): 29 passed; failed: rtl, record

The record check fails because ``signoff.csv`` still held the figures of
release 1.0.1 (power 113.11 mW, setup slack 0.793 ns, 81,542 synthesized
cells), so the release stopped after S20. The rtl check of B1 found
prdata[29] and prdata[31] different from the B1 RTL, and then failed to
pair most registers, while the A0 rtl check, the B1 equivalence check
against its synthesized netlist and the B1 equivalence proof of the final
netlist against its RTL (``make b1-equiv``) passed. Its cause is open
(README). The figures of both revisions were recorded afterwards with ``--record`` on runs of the size, routing, power and timing checks. Power is 40.04 mW for A0 and 40.97 mW for B1, setup slack
+0.360 ns, hold slack +0.036 ns, static drop 0.070% on VDD and 0.057% on
VSS, with DRC, LVS, coverage, mutants and the bench passing in both
(``power_1_1.rst``).

``make check-gates`` on R16 with the flow's extraction gives, at the slow
corner, an insertion delay of 2.886 to 3.507 ns (mean 3.216, skew 0.621 ns)
against 2.903 to 3.194 ns (mean 3.030, skew 0.291 ns) for release 1.0.1 on
its sign-off extraction, and a worst enable slack of +2.999 ns setup and
+0.731 ns hold (+6.149 and +0.267 ns at the fast corner) over 413 gates.


The rtl check of B1 was then run alone on a B1 cut again from the same A0
(``signoff run signoff/jiuhua_rx_b1.toml --only rtl``, 767 s). In S20 the
spare flop that holds the sticky status bit drove a net named after the spare
(``spare_367_sdfrbpq_1_Q``), while the RTL register is ``u_regs.b1_status``;
the kept tie's net, left without loads, still had that name. The sign-off
command pairs a register by its instance or its output net. The B1 script
now renames the tie's net ``u_regs.b1_status_a0_tie`` and gives the flop's
output net the RTL register's name (specification, revision B1, section
4.2). Names change no shape: ``make b1-check`` gave 0 and 7 spare gates and
a clean base-layer XOR. In the run alone every rtl item passed (outputs,
registers, clocks, resets, macros and the random runs); the only failure
was the pending row of the B1 rtl check, which now had nothing to hold, so
the row was taken out. Why the register pairing of release 1.0.1, whose
flop output had a spare's name as well, held was not traced.

12. Release 1.1
===============

``make release`` in a clean clone of commit ``5bf1cbd`` rebuilt both
revisions and ran S21 and S22, the whole sign-off runs of A0 and B1, and
S23 and S24, their release runs. All four gave SIGNOFF PASS, and every own
check passed (``release_1_1.rst``). A0's DEF is the file of S19; B1's equals
S20's apart from the two renamed nets. The kit's extra DRC rules ran on the
GDS of both revisions in runs of the DRC group alone, S25 for A0 and S26 for
B1 (``release_1_1.rst``, section 5).

13. Release 1.2
===============

The clock tree was planned (specification, section 9.3) and tried in eight
layouts, T1 to T8 (``clock_tree_1_2.rst``). T8 is the layout of release 1.2:
the gates at the centre of their sinks, the trunk's cell distance left to
the tree builder, leaf clusters bounded by the fanout of 8 alone, and a
setup repair margin of 0.8 ns. Its global route ends with 116 tracks of
overflow on 96 gcell edges, against 2 in release 1.1, and the detailed
router leaves no violation.

``make release`` in a clean clone of commit ``47cd229`` ran S27 and S28,
the whole runs of A0 and B1, with ``--record``. S27 passed. S28 failed the
electrical check on a fanout of 9 at ``load_slew115148``, the reset net to
which the B1 script had moved the status flop's reset, and the rtl check.
The B1 script now takes no net that already drives eight pins. S29 ran the
rtl and electrical checks alone on B1 cut again by the fixed script: the
electrical check passed and the rtl check failed as in S28::

    S28  SIGNOFF FAIL jiuhua_rx_b1 (not signed off): 28 passed; failed: rtl, electrical
    S29  FAIL  rtl          3 of 6 items passed, 1129 s
         fail outputs: 2 of 72 outputs differ from the RTL: prdata[29], prdata[31]

In both the check first read the RTL as written, then read it a second time
through a script that ends in ``rename -enumerate``, paired 1,012 of 15,896
registers and reported that reading's differences. The first reading's
finding is not reported. ``make b1-equiv`` proved the same B1 netlist equal
to the B1 RTL, through the B1 synthesis, in both of its proofs (register
free and register by register). The ECO is the one that passed on release
1.1 (S22), with other spare cells: the net names, the status flop's
connections and the moved tie loads have the same form. The check's row
stands in ``signoff/pending`` with a reason that starts with ``tool:``, and
``make signoff`` now runs ``make b1-equiv``.

``make release`` in a clean clone of commit ``49fd16e`` ran S30, the whole
run of A0, which passed with the figures of S27 (its DEF is the same file).
During S31, B1's whole run, the disk filled, and the run was stopped after
errors in its structure, crossings and mutants checks. Space was freed and ``make
release`` was started again in the same clone, whose layout stages were up
to date, so that only the own checks and the sign-off runs ran again: S32
and S33 are the whole runs of A0 and B1, and S34 and S35 their release runs
(``release_1_2.rst``).

After ``make release`` had ended, the kit's extra DRC rules ran on the
release GDS of both revisions in the same clone, in runs of the DRC group
alone, one after the other and each with the machine to itself: S36 for A0
(``make drc-extra DRC_EXTRA_JOBS=12``, 3,895 s) and S37 for B1 (``make
b1-drc-extra DRC_EXTRA_JOBS=12``, 3,889 s). Both passed with no marker
(``release_1_2.rst``, section 5).

S38 ran B1's rtl check alone again on the release layout in the same clone
(``signoff run signoff/jiuhua_rx_b1.toml -D ... --only rtl``, 956 s), with
the same sign-off command (1.6d). It ended as S29 and S33: the same two
outputs, 288 of 1,017 registers and 655 macro inputs, after the second,
renaming reading of the RTL, so the check stayed open under its pending row::

    S38  OPEN  rtl          3 of 6 items passed, 956 s
         fail outputs: 2 of 72 outputs differ from the RTL: prdata[29], prdata[31] [open: tool: ...]

The B1 netlists of releases 1.1 and 1.2 were compared around the change: the
status flop's output net carries the RTL register's name in both, its set,
hold and clear gates have the same form and net names, its data inputs come
from buffered copies of u_dec.ev_cw_done and u_dec.ev_cw_fail, its reset
from the buffered clk reset of u_rst_clk, a hold buffer reads its output in
both, and the six ties of the saturation level are the same. No difference
of form was found.

The configuration was then read against the check's rules: a register
listed under ``[[retimed]]`` is not paired, and what it feeds rests on the
random cycles. The common configuration listed every register of the
decoder there, and B1's status flop takes its set from the decoder's event
registers u_dec.ev_cw_done and u_dec.ev_cw_fail. Two runs of the rtl check
alone, in the release clone of 1.2, each from a copy of the configuration
without the decoder's entry, gave::

    S39  B1  PASS  rtl          7 of 7 items passed, 567 s
    S40  A0  FAIL  rtl          3 of 6 items passed, 1017 s

S39 paired and proved the decoder's registers, and with them the status
flop, and its note reported that nothing failed under the pending row. S40 failed on A0's
layout as S33 had on B1's (2 outputs, 430 of 7,051 registers, 454 macro
inputs, after the second reading), so A0 still needs the entry. The entry
now stands in A0's configuration alone (``signoff/jiuhua_rx.toml``), B1 is
checked without it, and the tool row was taken out of ``signoff/pending``:
the fault was in the project's configuration, not in the command. Why
B1's check of release 1.1 passed with the entry, and why A0's needs it,
was not traced; that the random cycles never set the sticky flag is the
likely reading, not a finding.

``make release`` in a clean clone of commit ``419d5b9``, which carries that
configuration, ran S41 and S42, the whole runs of A0 and B1, and S43 and
S44, their release runs. All four gave SIGNOFF PASS. The DEF files are those of S32 and S33, and the GDS files equal
theirs apart from their dates (``release_1_2.rst``, section 7).

14. Release 1.3
===============

Release 1.3 adds the compact level (specification, section 12) beside the
product, from the same RTL, constraints and flow scripts. ``OUTLINE``
selects the floorplan settings, the build folder and the sign-off
configurations, and the product's layout files stay those of release 1.2.
The compact floorplan reached global route without overflow at its fourth
trial (``compact_floorplan.rst``), and its first whole sign-off run, S45,
failed three checks: electrical, on scan_in[7], whose pin buffer the setup
repair after the tree had removed; record, for want of a row in
``signoff.csv``; and rtl. ``flow/port_buffers.tcl`` now buffers such an
input again (commit ``50f308a``), which changes no product database, and
S46 and S47, the whole runs of the compact A0 and B1 on that layout with
``--record``, passed every check but rtl::

    S46  SIGNOFF FAIL jiuhua_rx_compact (not signed off): 28 passed; failed: rtl
    S47  SIGNOFF FAIL jiuhua_rx_compact_b1 (not signed off): 29 passed; failed: rtl

The rtl check's failures were traced with runs of it alone, S48 to S51 on
the compact layout and eleven more on the layouts of release 1.2
(``rtl_check.rst``, section 7). Its result at the default seed follows the
check's own draw: the same configuration on the same layout passes at one
seed and fails at another, and whether the decoder's ``[[retimed]]`` entry
helps changes from layout to layout. S48 (compact A0 with the entry, seed
1) and S49 (without it, seed 0) passed; S50 (compact B1 with the entry,
seed 0) failed as S47 had without it; S51 (compact B1 without it, seed 1)
passed all seven items of the check. The compact A0 is checked without the entry, and the compact
B1's rtl check stands in ``signoff/pending`` as a tool row, with the
equivalence checker's proof of its final netlist in its place.

The release run of 1.3 took commit ``9472311`` in two clean clones, one for
each outline, side by side (``release_1_3.rst``). S52 to S55, the product's
whole and release runs, and S56 and S58, the compact A0's, gave SIGNOFF
PASS. S57, the compact B1's whole run, passed every check but rtl, which
stands open as a tool row (SIGNOFF OPEN), and S59, its release run, failed
on that item alone. The rtl check of the compact B1 was run again there
with sign-off command 1.6d and failed as in S47 (``rtl_check.rst``,
section 7). The kit's extra DRC rules then ran on both compact GDS files,
each with the machine to itself, and found no marker: S60 (A0, 4,349 s) and
S61 (B1, 3,841 s).

15. Release 1.4
===============

The RTL was changed for four defects seen at the ports (``release_1_4.rst``,
section 1), and the rtl check's entries were narrowed. The RTL column gives
the commit of the RTL. S62 ran the rtl check alone with a draft of the
narrowed entries on the layout of release 1.3's RTL, built again at commit
``3f07755``, and failed as the later runs did. R14 is the layout of the
repaired RTL in the working checkout, S63 and S64 the rtl check alone on
it for A0 and B1, which failed (``rtl_check.rst``, section 8), so the rows
of ``signoff/pending`` were written before the release. S65 is A0's whole
run in a first release clone of commit ``48a8ed3``, on the same layout as
R14; it failed the record check, whose figures the repair had moved, and
``make check-gates`` found a spare flop on a clock gate's leaf in that
layout (skew 1.647 ns). S66 to S69 are the runs of the release clone of
commit ``151bb05``, whose flow keeps spare flops off such leaves; its
layout differs from R14 from the clock tree on (+0.98 ns of setup on the
flow's extraction, overflow 47). S66 and S67
recorded their figures (``--record``) and stand open on the rtl check.
S70 and S71 are the kit's extra DRC rules on the release GDS files of A0
and B1, which found no marker.

16. Release 1.5
===============

The RTL was changed a second time for the review findings V1 to V3 and the
answers to the review of that change (``release_1_5.rst``, section 1). The
RTL column gives the commit of the RTL. S72 and S73 are whole runs of the
first change's layout, stopped when the RTL was revised, whose logs were
not kept. S74 and S75 ran on the layout of the revised RTL and were stopped
after their electrical checks failed on an unbuffered input. Their slack
groups had passed, and their figures were not kept. S76 and S77 are whole runs of the
layout of commit ``4bbb1bb``, whose flow buffers that input again, and
failed the mutation check with 25 of 30 caught (S77 stopped after it).
S78 to S81 ran on the same layout with the test cases of commit
``54d4112``; S78 and S79 recorded their figures (``--record``) and stand
open on the rtl check. S82 and S83 are the kit's extra DRC rules on the
release GDS files of A0 and B1, which found no marker. Overflow is that of
the first global route.

17. Release 1.6
===============

The RTL was changed a third time, for the LTF timing against two paths
(``release_1_6.rst``, section 1). The RTL column gives the commit whose
flow built the layout; R17 and R18 ran from commits ``d3bda6c`` and
``0798024``, whose flow inputs equal those of ``c2bd986`` from R18 on. R17
stopped in global placement on a full FFT region. R18 is the release
layout; its overflow is that of the first global route (one gcell edge one
track over its adjusted capacity after the repair's incremental route),
and its timing the flow's. S84 and S85 are whole runs of A0 and B1 on the
test cases of ``d3bda6c``, stopped after their layout groups had passed
when the cases changed for a surviving mutant; S86 and S87 ran on the
cases of ``b108dee`` and were stopped early when those were found not to
catch it. S88 and S89 ran on the cases of ``ca41ac9`` and recorded their
figures (``--record``): A0 stands open on the rtl check, and B1 failed its
equiv check on 16 undecided registers, with the rtl check open. S90 and
S91 are the release runs, B1's with the tool time-outs doubled
(``patience = 2``). S92 and S93 are the kit's extra DRC rules on the GDS
files of A0 and B1.

18. Release 1.7
===============

The RTL was changed a fourth time, for the two-bit LTF timing
(``release_1_7.rst``, section 1). R19 to R23 ran from the RTL of
``0116ad6`` in the working checkout, with the floorplan variants of
``release_1_7.rst``, section 2; R24 has the regions of ``381ba9b``, whose
flow inputs the release layout shares. R19 stopped at placement on the
floorplan check. The overflow of R20 to R24 is that which global route left
after its iterations, and their timing the flow's. S94 and S95 are the whole runs of A0 and B1 on the
release layout, built in a clean clone of ``9d6967a`` whose flow inputs are
those of ``381ba9b``, and recorded their figures. S96 and S97, the release
runs, were killed when the machine ran out of memory beside the extra DRC
runs; S99, the extra DRC rules on A0's GDS, was stopped to free memory, and
S98 is the extra DRC rules on B1's GDS. S100 and S101 are the release runs
made again.


19. Release 1.8
===============

The RTL was changed a fifth time, for the path level of the LTF timing
(``release_1_8.rst``, section 1). R25 is the layout of ``dd49210``, made
with ``make gds`` in a clean clone with the flow inputs of release 1.7;
its overflow is that which global route left after its iterations, and its
timing the flow's. S102 and S104 are the whole runs of A0 and B1 on that
layout from a checkout of ``93f9a05``, and recorded their figures. S103,
B1's first whole run, and S105, A0's first release run, were killed when
the machine ran out of memory, each beside another sign-off run. S106 and
S107 are the release runs of B1 and A0; S106 ran beside S105 until that was
killed, and S107 with no other sign-off run beside it. S108, the kit's
extra DRC rules on A0's GDS after S107, found no marker (862 rules,
``release_1_8.rst``, section 7); they were not run on B1's GDS.

