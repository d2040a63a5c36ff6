.. ============================================================================
.. b1.rst : revision B1 on the final A0 layout
.. ============================================================================

====================================================
B1 Metal-only respin of the layout of commit ebf4d58
====================================================

1. Run
======

The B1 script ran on the routed A0 database of commit ebf4d58 (``make b1-eco``), and the flow's final report step and the GDS merge wrote B1's database, DEF, netlist and GDS (``make b1-gds``). The project's own checks were run on both layouts (``make b1-check``, the scan trace and flush and the four-state check on the B1 netlist), and the two equivalence steps with ``make b1-equiv``. The new paths were timed on the flow's extraction of the B1 database at the slow corner in the functional mode.

Both changes were made, and the script's detailed route ended clean::

    b1: saturation level, 18 tie loads moved to spare tie-low nets
    b1: spare_372_sdfrbpq_1      594.3 um from (629.8 1835.2)
    b1: reset of spare_372_sdfrbpq_1 moved to that of the register file
    b1: 28 nets rerouted
    [INFO DRT-0199]   Number of violations = 0.

The first pass of the detailed route left 2 violations on Metal2, which the second pass removed.

2. Spare cells
==============

The spare cells used by each change are given below against the limit of 30 gates for each change, as ``scripts/eco_check.py`` counts them from the two DEF files. No cell was added, removed, moved or resized (270,624 cells in both).

=================  ============  ======  =====================================================
Change             Spare cells   Limit   Other connections
=================  ============  ======  =====================================================
Saturation level   0             30      18 tie loads on the tie-low nets of 4 clusters
Status bit         7             30      Flop reset moved to the register file's reset tree
=================  ============  ======  =====================================================

The cells of the status bit are listed below with the lower left corner of each and its cluster. The gates lie 13 to 165 um from the flop. The nearest spare flop to the read multiplexer of DEC_STATUS, which sits in the register unit at (630, 1,835) um outside the spare grid, is that of cluster 372, 594 um away, and the flop output is routed over that distance.

===================  ========  ==================================================  ====================  =======
Cell                 Type      Function                                            Corner (um)           Cluster
===================  ========  ==================================================  ====================  =======
spare_372_nand2_1    NAND2     b1_fail_n from ev_cw_done and ev_cw_fail            (1,207.20, 1,776.60)  372
spare_372_inv_1      INV       b1_fail                                             (1,205.76, 1,776.60)  372
spare_371_nand2_1    NAND2     b1_set_n from b1_fail and units_ticked              (1,259.04, 1,697.22)  371
spare_344_nand2_1    NAND2     b1_clear_n from dec_status_clear and reg_wdata[0]   (1,291.68, 1,685.88)  344
spare_330_nand2_1    NAND2     b1_hold_n from b1_clear_n and the flop output       (1,259.04, 1,632.96)  330
spare_345_nand2_1    NAND2     b1_status_next from b1_set_n and b1_hold_n          (1,357.92, 1,685.88)  345
spare_372_sdfrbpq_1  Flop      b1_status, read by u_regs._3280_                    (1,212.96, 1,776.60)  372
===================  ========  ==================================================  ====================  =======

ev_cw_done, ev_cw_fail and reg_wdata[0] are taken behind the buffers that drive their nearest loads. The flop keeps its clock (``clknet_leaf_80_clk``, the ungated clk) and its scan input and enable, so it stays on its chain.

3. Tie loads
============

The four bits of the saturation level that change (bits 3 to 0, from 1 to 0) had 18 load pins on 16 cells of the decoder. Each was moved to the tie-low net of the spare cluster nearest to it, as listed below. The high ties of bits 3 to 0 stay in place, now with no load, and bits 5 and 4 keep their loads.

=======  ==============  ====  =========================================  ===================================
Cluster  Net             Pins  Bits                                       Loads, x and y (um)
=======  ==============  ====  =========================================  ===================================
176      spare_176_low   2     1, 2                                       2,127 to 2,134, 631 to 635
177      spare_177_low   1     2                                          2,151, 639
178      spare_178_low   11    0 (4), 1 (4), 2 (3)                        2,226 to 2,267, 635 to 643
179      spare_179_low   4     3                                          2,280 to 2,292, 639
=======  ==============  ====  =========================================  ===================================

The A0 database of this layout keeps the ties of ``u_dec.u_sat_level`` and ``u_regs.u_b1_status_tie`` with their nets, so the script found every object it needs. It did not on the A0 databases before the ties were kept, as the revision B1 specification records (section 5.1).

4. Timing of the new paths
==========================

The paths through the new cells were timed on B1's routed database with the flow's extraction and the functional constraints, at the slow corner, as given below. The flow's final report of B1 gives no setup or hold violation and a worst setup slack of +0.76 ns, as for A0.

==================================================  ===========  ==========
Path                                                Setup (ns)   Hold (ns)
==================================================  ===========  ==========
reg_wdata[0] to the status flop                     +4.768       --
units_ticked to the status flop                     --           +1.373
Status flop to read_data[0] through u_regs._3280_   +4.866       +1.703
Register file reset to the flop's RESET_B           +2.857       --
==================================================  ===========  ==========

The reset path is the recovery check from the clk domain's reset synchronizer. The fast corner was not timed in this run.

5. XOR of A0 and B1
===================

``scripts/b1_layers.py`` compared the two GDS files layer by layer. Every layer below Metal1 is the same, as ``make b1-check`` also reports, and the change is confined to Via1 to Metal5. The table below gives each layer that holds shapes, with the areas in which the XOR is not empty (lower left and upper right corners, x y in um).

================  ==========  ==========  ===========  ==================================
Layer             Shapes A0   Shapes B1   XOR shapes   Extent of the XOR (um)
================  ==========  ==========  ===========  ==================================
Activ             8,435,041   8,435,041   0            --
GatPoly           6,524,833   6,524,833   0            --
Cont              16,797,128  16,797,128  0            --
pSD               1,425,335   1,425,335   0            --
DigiBnd           418,978     418,978     0            --
SRAM              302,976     302,976     0            --
NWell             964,996     964,996     0            --
Recog.diode       102         102         0            --
prBoundary        271,059     271,059     0            --
Metal1            12,233,800  12,233,800  0            --
Via1              4,488,749   4,488,749   52           631 640 to 2,315 1,838
Metal2            7,032,204   7,032,228   634          630 633 to 2,315 1,844
Via2              2,377,651   2,377,674   124          631 633 to 2,315 1,843
Metal3            2,703,495   2,703,557   256          631 633 to 2,315 1,843
Via3              1,245,737   1,245,748   39           700 633 to 2,264 1,836
Metal4            284,752     284,788     161          700 633 to 2,264 1,836
Via4              508,978     508,989     35           700 637 to 2,264 1,836
Metal5            94,934      94,964      74           700 637 to 2,264 1,836
TopVia1           55,812      55,812      0            --
TopMetal1         14,073      14,073      0            --
================  ==========  ==========  ===========  ==================================

The pin, label and resistor datatypes of Metal1 to TopMetal1 and the TEXT layer are the same in both, shapes and labels compared by string and place.

The changes lie in two groups. The saturation change is near the decoder's ties at x 2,116 to 2,315 um and y 633 to 653 um. The status bit spans the spare clusters 330 to 372 (x 1,172 to 1,361 um, y 1,634 to 1,836 um), the routes to the register unit (x 630 to 941 um, y 1,677 to 1,844 um) and one route from the decoder (x 822 to 1,202 um, y 705 to 1,283 um). Neither layout holds TopVia2 or TopMetal2.

6. Equivalence
==============

``make b1-equiv`` proves the routed B1 netlist equal to the B1 RTL in two steps, as for A0. Both passed on this layout, with scan_en held at 0.

===================================  ==================================================  ==========
Step                                 Setup                                               Result
===================================  ==================================================  ==========
B1 synthesis against the B1 RTL      The RTL with ``eco/b1_rtl.patch``, synthesized by   Equal
                                     ``make b1-synth``, against the RTL itself, from
                                     reset, with the synthesis stages as hints and the
                                     10 SRAMs compared at their pins
Routed B1 against the B1 synthesis   The netlist of ``eco/b1_netlist.tcl``, without the  Equal
                                     unused spares and with the status flop named as
                                     the RTL register, against that synthesis, register
                                     by register, both without scan_out
===================================  ==================================================  ==========

Clocks and resets are not checked for glitches in either step, and the crossings are left to the sign-off command. The scan path is not part of the proof. The scan trace and flush of the B1 netlist (17 chains, 2,062 shift cycles) and its four-state check passed.

7. Sign-off
===========

The whole B1 sign-off run is recorded in JIUHUA-RX implementation runs.
