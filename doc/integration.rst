.. ============================================================================
.. integration.rst : notes for placing the block in the chip
.. ============================================================================

=============================
JIUHUA-RX integration notes
=============================

JIUHUA-RX is delivered as one hardened block, ``jiuhua_rx``, in two revisions, A0 and B1. Each comes with its GDS, LEF, Liberty timing models for the slow, typical and fast corners, gate netlist, the SPEF files of its sign-off run and the SDC of both modes, as the record of the hand-off views lists them. B1 is a metal-only respin of A0 with the same outline, pins, supply straps and abstract, so either revision fits the same place in the chip. This document states what the chip must provide and respect.

The figures of the layout are those of the final layout of release 1.2 (built from commit 49fd16e; the release commit 419d5b9 builds the same layout files), A0 as the flow routed it and B1 as the B1 script made it from that A0. Release 1.1 gated the clock of the register banks inside the block (413 clock gates behind the one clk pin, section 4.3), which took the power at the typical corner on the workload run from 113.1 mW to 40.0 mW, and release 1.2 rebuilt the clock tree to a plan, which takes it to 37.4 mW (section 3.5). It has the same outline, pin edges and supply grid as releases 1.0 and 1.0.1 (commits ebf4d58 and a9187f8), with the decap fill and test pin buffers of 1.0.1. The pin placer orders the pins within each edge's window, so their positions along an edge differ between releases, and section 8 gives those of release 1.2. Where a figure comes from another run or layout, it is named. S32 and S33 are the whole sign-off runs of A0 and B1 in release 1.2 (record of release 1.2).

1. Outline
==========

The block is a 3:2 rectangle whose origin is the lower left corner of the die. Its outline is given in the table below.

=========================  ==================================================
Item                       Value
=========================  ==================================================
Die                        (0, 0) to (2,903.04, 1,942.92) um, 5.64 mm2
Core                       (7.68, 7.56) to (2,895.36, 1,935.36) um,
                           2,887.68 x 1,927.80 um, 5.57 mm2
Margin, left and right     7.68 um (16 sites of 0.48 um)
Margin, bottom and top     7.56 um (2 rows of 3.78 um)
Signal routing             Metal1 to Metal5
Block supply pins          TopMetal1 straps (section 3)
Free for the chip          TopMetal2 over the whole block, and TopMetal1
                           between the block's straps
=========================  ==================================================

The abstract blocks Metal1 to Metal5 over the whole die and TopMetal1 over the straps only, which leaves 92% of TopMetal1 free, and the GDS holds no TopMetal2 (views of the layout of commit 3244f07, whose grid is the same).

2. Pins
=======

Signal pins lie on the die edge, on Metal2 at the south and north edges and on Metal3 at the west and east edges. They are grouped by interface as given in the table below. Section 8 lists every pin with its layer and position.

======  ======  ======================  =====================================  ============================================
Edge    Layer   Span along the edge     Interface                              Ports
======  ======  ======================  =====================================  ============================================
West    Metal3  y 1,348.62 to 1,555.26  Channelizer samples                    smp_valid, smp_chan, smp_i, smp_q
East    Metal3  y 307.86 to 338.94      AXI4-Stream to the MAC                 m_axis_tvalid, m_axis_tready, m_axis_tdata,
                                                                               m_axis_tuser, m_axis_tlast
North   Metal2  x 8.16 to 692.64        APB3 and interrupt, above the west     pclk, presetn, paddr, psel, penable, pwrite,
                                        column                                 pwdata, prdata, pready, pslverr, irq
South   Metal2  x 734.88 to 1,369.44    Clock, reset and test                  clk, rst_n, test_mode, scan_en, scan_in,
                                                                               scan_out
======  ======  ======================  =====================================  ============================================

3. Power
========

3.1 Block straps
----------------

The block has one supply, VDD, and ground, VSS, with no other supply pin. Its supply pins are vertical TopMetal1 straps, given in the table below. Section 8 lists every strap with its position.

=========================  ==================================================
Item                       Value
=========================  ==================================================
Width                      4.00 um
Pitch of each net          100.32 um
Order                      VSS, VDD, VSS, ... 50.16 um apart, centre to centre
First strap                VSS, centred at x = 30.72 um (23.04 um from the
                           core edge)
Last strap                 VDD, centred at x = 2,889.84 um
Full-height straps         29 VDD and 29 VSS, from y = 7.34 um to 1,935.58 um
                           (VSS to 1,935.99 um at some straps)
Short straps               2 VSS, in the channels between SRAMs, at
                           x = 2,078.54 um (y 1,738.17 to 1,935.99 um) and
                           x = 2,176.58 um (y 6.93 to 234.99 um)
=========================  ==================================================

Each Metal1 rail of the rows reaches every TopMetal1 strap of its net that crosses it through a full via stack. The SRAMs are joined to the straps by Metal5 straps of their own.

3.2 Chip feed
-------------

The chip must run horizontal TopMetal2 straps across the block and connect each to the block's TopMetal1 straps of the same net where they cross. The table below gives their positions. The sign-off run of the block feeds its grid at exactly these crossings, 290 points on VDD and 261 on VSS at the full-height straps, which the sign-off configuration lists as its power sources. The short straps are not fed.

=====  ========================================  ==================================
Net    TopMetal2 strap centre                    Feed points
=====  ========================================  ==================================
VDD    y = 57.56 + 200 k um, k = 0 to 9          Every full-height VDD strap, 290
VSS    y = 157.56 + 200 k um, k = 0 to 8         Every full-height VSS strap, 261
=====  ========================================  ==================================

The straps alternate VDD and VSS every 100 um, the first (VDD) 50 um above the core's lower edge. Their width and the TopVia2 arrays are the chip's choice, and must carry the block's current without a drop of their own that the budget below does not allow.

3.3 IR budget
-------------

The specification allows a static IR drop of 2% of the supply per rail inside the block, from the feed points to the cells. The chip's own drop, from its pads to the feed points, adds to it, so the chip must hold that share within its own budget. The block's measured drop is given in the table below. The drop is static, with ideal supplies at the 290 VDD and 261 VSS feed points. The figure that counts is that of S32, the whole sign-off run of A0 in release 1.2, on the workload run. Against release 1.0.1 the drop fell with the power of the clock gating; its rise from release 1.0 to 1.0.1 came from the decap cells, which refine the solver's network of the rails (run record R11, section 4).

==========================  ==================================  =========================================
Run                         Layout                              Worst static drop
==========================  ==================================  =========================================
S32, release 1.2            Commit 49fd16e                      VDD 0.081% (0.97 mV), VSS 0.045% (0.54 mV)
S21, release 1.1            Commit 5bf1cbd                      VDD 0.070% (0.84 mV), VSS 0.056% (0.68 mV)
S13, release 1.0.1 layout   Commit a9187f8                      VDD 0.146% (1.75 mV), VSS 0.071% (0.86 mV)
S07, release 1.0            Commit 99e8f17, equal to ebf4d58    VDD 0.081% (0.97 mV), VSS 0.065% (0.78 mV)
S03, earlier layout         Layout of commit e038749            0.094% (1.13 mV), worst rail
==========================  ==================================  =========================================

The drop was signed off on the workload run only. At full load (section 3.5) the drop scales to about 0.081% x 61.6 / 37.37 = 0.13% on VDD. The flow's own grid analysis, which is not calibrated against sign-off and reads 0.33% where S21 read 0.070%, gives 0.44% on VDD and 0.48% on VSS at full load on the layout of release 1.2 (runs/power_full_load.rst, section 5). Both lie far below 2%.

3.4 Decoupling capacitance
--------------------------

The rows of the block are filled with the kit's decap cells (sg13g2_decap_8 and sg13g2_decap_4) wherever they fit, and with plain fill cells in the narrower gaps. The chip's dynamic supply analysis can take the block's own decoupling capacitance from the table below, which is summed from the final layout of commit 5bf1cbd (release 1.1) in the decap table (runs/decap.rst); release 1.0.1 had 155,868 cells and 5.324 nF. The capacitance of each cell between VDD and VSS was simulated on the kit's cell netlist and models at 100 MHz (17.92 fF for sg13g2_decap_4 and 35.47 fF for sg13g2_decap_8, typical). It does not include the capacitance of the logic cells, wells or grid, and the SRAMs are counted as having none.

===============  ===========  ========  ========  ========  ===============
Unit region      Decap cells  Typical   Slow      Fast      Typical per mm2
===============  ===========  ========  ========  ========  ===============
u_fft            10,123       0.325 nF  0.309 nF  0.338 nF  0.874 nF
u_sync           5,183        0.162 nF  0.154 nF  0.168 nF  0.609 nF
u_regs           11,076       0.381 nF  0.363 nF  0.396 nF  1.930 nF
u_dec            9,481        0.288 nF  0.274 nF  0.299 nF  0.383 nF
u_eq             5,791        0.177 nF  0.168 nF  0.184 nF  0.470 nF
u_deint          6,264        0.194 nF  0.185 nF  0.202 nF  0.520 nF
Rest of the die  108,851      3.850 nF  3.665 nF  4.002 nF  1.165 nF
Block            156,769      5.377 nF  5.118 nF  5.589 nF  0.953 nF
===============  ===========  ========  ========  ========  ===============

A cell is counted in the unit region that holds its centre. The unit regions are those of the floorplan (specification, section 7.3), and the rest of the die includes the SRAMs, their halos and the channels between the regions, where most of the free rows lie. The decap cells add about 0.12 mW of leakage at the typical corner.

3.5 Power
---------

The block's power at the typical corner (1.20 V, 25 C) is given in the table below for two activities, each on the final netlist of release 1.2 without cell delays (so glitch power is left out). The workload is the testbench's workload run, all eight channels in staggered traffic with 64 codewords decoded in 3.38 ms (396,633 clk cycles at 8.51 ns, pclk at 25 ns), and its figure is the power check of the sign-off runs S32 and S33, the mean over the run. Full load is eight channels of 16-QAM at rate 1/2 in back-to-back frames with early stop off, which feed the decoder one codeword every 3,009 cycles, taken over a window of 349,002 cycles in which all channels are in their data fields (runs/power_full_load.rst). Its figure comes from the project's power run of the same kind, which reads 0.7% below the sign-off check on the workload run, and is given on the sign-off footing. The decoder's pipeline gates are open in 34% of the cycles on the workload and 70% at full load.

==============================  ============  ============  ============  ============
Figure                          A0 workload   B1 workload   A0 full load  B1 full load
==============================  ============  ============  ============  ============
Total                           37.37 mW      38.31 mW      61.6 mW       63.2 mW
Internal                        27.66 mW      28.38 mW      --            --
Switching                       9.56 mW       9.78 mW       --            --
Leakage                         0.14 mW       0.14 mW       0.14 mW       0.14 mW
Clock tree (buffers, wires)     10.18 mW      10.18 mW      11.60 mW      11.60 mW
SRAMs                           4.18 mW       4.18 mW       16.3 mW       16.3 mW
Mean supply current at 1.20 V   31.1 mA       31.9 mA       51.3 mA       52.7 mA
==============================  ============  ============  ============  ============

Release 1.1 took 40.04 mW (A0) and 40.97 mW (B1) on the workload run (S21, S22) and 64.5 mW (A0) at full load on the same footing. Release 1.8 takes 41.02 mW (A0) and 41.14 mW (B1) on the workload run (S102, S104), of which the synchronizer, with the two-bit LTF correlation of release 1.7, takes 7.68 mW; its full-load power was not measured. The clock tree of release 1.2 takes 10.18 mW of the workload figure against 12.93 mW. B1 takes about 0.9 mW more than A0 in the decoder's flops and logic, because posteriors that saturate at plus or minus 48 keep changing their low bits. The power of each unit and class is given in the release record (runs/release_1_2.rst) and the full-load record. With CTRL.ENABLE low the five unit gates stop the clock of the synchronizer, FFT, equalizer, deinterleaver and decoder; that state was not measured.

4. Clocks and resets
====================

4.1 Clocks
----------

clk (117.5 MHz) and pclk (40 MHz) are asynchronous and may come from any sources. The block's constraints place no requirement on their relative phase. Both must run whenever the block is used, and during its resets. In scan shift both run at up to 25 MHz.

The port budgets count from the mean clock arrival at the block's registers, so the chip times a port path from its clock at the block's pin plus the insertion delay below. The table gives the insertion delay (the mean arrival at the registers) and the spread of the registers at the ports around it, for the functional clocks at both corners, from the clock tree stage of the final layout of release 1.2.

=====  ======  ==================  ===================  ======================================
Clock  Corner  Insertion delay     Port registers       Port registers' arrival
=====  ======  ==================  ===================  ======================================
clk    slow    2.226 ns            66                   2.226 ns +- 0.034 ns
clk    fast    1.084 ns            66                   1.084 ns +- 0.054 ns
pclk   slow    0.364 ns            74                   0.364 ns +- 0.002 ns
pclk   fast    0.170 ns            74                   0.170 ns +- 0.006 ns
=====  ======  ==================  ===================  ======================================

The slow corner is 1.08 V and 125 C, the fast corner 1.32 V and -40 C (-55 C for the SRAMs). These figures are estimates of the clock tree stage, with the parasitics of placement. On the routed layout the arrival at the 16,069 register clock pins of clk is 1.951 to 2.307 ns, mean 2.140 ns (slow), and 0.854 to 1.059 ns, mean 0.941 ns (fast), with the extraction of the sign-off run S32, in the clock gate check of section 4.3. Release 1.1 had 3.348 ns and 1.465 ns at the clock tree stage and a mean of 3.358 ns (slow) on its sign-off extraction. The Liberty models of the block carry the timing of the routed layout with the parasitics of its sign-off run (section 5.1).

4.2 Resets
----------

rst_n resets the clk domain and presetn the pclk domain. Each is asserted asynchronously and released through a two-flop synchronizer of its own clock. Each must be held low for at least 100 ns, with both clocks running. They may be asserted together or alone, in any order and with any overlap.

A start-up sequence follows from these rules and the release behaviour of the interface specification (section 1.2).

#. Start both clocks, and hold rst_n and presetn low for at least 100 ns.
#. Release the resets in any order. The MAC's AXI4-Stream input must be reset together with rst_n, because a packet in progress at that reset ends without m_axis_tlast.
#. Begin APB transfers whose setup cycle ends at the seventh pclk edge after the release of rst_n or later. An earlier transfer may complete with PSLVERR and no effect.
#. Configure the registers and set CTRL.ENABLE last. Samples are ignored until it is set.

4.3 Clock gates
---------------

Inside the block clk passes 413 clock gates, all sg13g2_slgcp_1 integrated clock gates (a latch and an AND, with a test enable): five unit gates, on CTRL.ENABLE, for the synchronizer, FFT, equalizer, deinterleaver and decoder, and 408 bank gates below them and in the output and register units (specification, section 9.2). pclk has no gate. For the chip the gates are inside the block: its clock analysis sees the clk pin only, and the Liberty models carry the timing through the gates. The clock tree was built with the gates as its nodes, each gate placed at the centre of its sinks (specification, section 9.3). The gates' enables were timed for clock-gating setup and hold in every mode and corner by the sign-off runs, and by the block's own clock gate check at the slow and fast corners on the extraction of S32 (worst enable slack +2.986 ns setup and +0.623 ns hold slow, +6.333 and +0.224 ns fast). scan_en opens every gate (section 6), so the shift clock reaches every flop.

The insertion delay of the register clock pins by unit is given in the table below, from that check at the slow corner on the extraction of the sign-off run S32. 514 registers take clk without a gate, the 374 spare flops among them, and the row top holds the flops outside the units, most of them spares.

========  =====  ========  ========  ========  ========
Unit      Flops  Min (ns)  Mean      Max       Skew
========  =====  ========  ========  ========  ========
top       378    1.951     2.130     2.236     0.285
u_dec     6,072  2.120     2.209     2.296     0.176
u_deint   2,933  2.033     2.072     2.148     0.115
u_eq      2,295  2.035     2.092     2.158     0.123
u_fft     1,778  2.017     2.085     2.140     0.123
u_out     478    2.044     2.180     2.307     0.263
u_regs    450    2.045     2.093     2.159     0.115
u_sync    1,685  2.094     2.137     2.195     0.101
========  =====  ========  ========  ========  ========

The skew over all clk registers is 0.356 ns at the slow corner (0.205 ns fast), against 0.726 ns in release 1.1 on its own sign-off extraction. The tree holds 3,710 buffers and inverters, against 6,517 in release 1.1 (runs/clock_tree_1_2.rst). The SRAM clock pins lead the mean register arrival by 0.536 to 0.855 ns at the slow corner and 0.230 to 0.360 ns at the fast corner on the flow's extraction, inside the specification's window.

5. Port timing
==============

The block is closed with the budgets given in the specification (section 6): 3.8 ns of input delay on the sample port, 5.5 ns in and out on the AXI4-Stream port, 10 ns on the APB port and 12.5 ns on irq, against the mean clock arrival at the block's registers. Port drivers of the strength of sg13g2_buf_4 and loads of 20 fF are assumed. m_axis_tready may come from combinational logic in the MAC, and m_axis_tdata may feed logic before a flop, since every AXI4-Stream output of the block leaves a flop directly.

5.1 Timing models
-----------------

The Liberty models are written from the routed layout with the SPEF files of the sign-off run of the same revision, and those SPEF files are delivered with them. The models' port arcs therefore agree with the timing that was signed off at each corner (record of the hand-off views, section 4). The model for each mode of the chip is given in the table below, where CORNER stands for slow, typ or fast.

==============  ==================  ======================  ===================
Chip mode       test_mode, scan_en  Timing model            Constraints
==============  ==================  ======================  ===================
Functional      0, 0                jiuhua_rx_CORNER.lib    jiuhua_rx_func.sdc
Scan shift      1, 1                jiuhua_rx_CORNER.lib    jiuhua_rx_shift.sdc
Capture         1, 0                none                    none
==============  ==================  ======================  ===================

One model serves both modes. It is written in functional mode, but it holds the setup and hold arcs of scan_in against the clock of each chain and the clock-to-output arcs of scan_out, and the block's timing at each of its ports is the same in shift. No shift-mode model is therefore delivered. The view check compares each model with the block timed in shift mode on the sign-off SPEF as well as in functional mode. scan_en and test_mode have no arc, because each mode holds them constant. The resets must be static during shift (section 6), and capture is not timed.

6. Test
=======

Every flop of the block is a scan flop. The rules of the test ports are listed below.

=====================  ==========================================================================
Item                   Rule
=====================  ==========================================================================
Functional operation   test_mode and scan_en held at 0
Shift                  test_mode and scan_en at 1, clk and pclk at up to 25 MHz (40 ns)
Chains                 17: scan_in[15:0] to scan_out[15:0] on clk, 1,004 or 1,005 flops each,
                       and scan_in[16] to scan_out[16] on pclk, 81 flops
Resets in test mode    test_mode takes rst_n and presetn straight to the flops past their
                       synchronizers. Both must be held high during shift, and may change
                       only while both clocks are stopped
Clock gates            scan_en opens every clock gate, whatever CTRL.ENABLE holds
Test input pins        scan_en and test_mode each drive one sg13g2_buf_2 beside the pin,
                       which drives the rest of the net
Port budgets, shift    10 ns in and out of the 40 ns period, on the clock of each chain
SRAMs                  Not on chains. Their outputs are captured by scan flops, and their BIST
                       ports are held inactive inside the block
=====================  ==========================================================================

The chain lengths are those that the scan trace of the final layout reports, and a flush of 2,074 shift cycles at 40 ns passed on every chain of the A0 and B1 netlists of release 1.2. Capture (test_mode 1, scan_en 0) is not a mode of the constraints and was not timed.

7. Revisions A0 and B1
======================

For the chip the two revisions differ in a few metal layers only. B1 adds, removes, moves and resizes no cell, and keeps the outline, every pin, the supply straps and the abstract of A0, so the chip's floorplan, TopMetal2 straps and feed points serve both. The XOR of the two GDS files is given layer by layer in the record of revision B1. Its summary is given below.

===================  ===================================================================
Layers               B1 against A0
===================  ===================================================================
Below Metal1         Same (Activ, GatPoly, Cont, pSD, NWell, DigiBnd, SRAM and the rest)
Metal1               Same, drawing, pin and label shapes
Via1 to Metal5       Changed along the 27 rerouted nets, from x 297 to 2,140 um and
                     y 705 to 1,931 um (release 1.2)
TopVia1, TopMetal1   Same
TopVia2, TopMetal2   Not used by the block
===================  ===================================================================

The changes lie in two groups. The saturation change touches Metal2 to Metal5 near the decoder's ties, at x 2,116 to 2,315 um and y 633 to 653 um. The status bit touches Via1 to Metal5 around the spare cells at x 1,172 to 1,361 um and y 1,634 to 1,836 um, along the routes from there to the register unit at x 630 to 941 um and y 1,677 to 1,844 um, and along one route from the decoder, x 822 to 1,202 um and y 705 to 1,283 um. A B1 respin therefore needs new masks of Via1 to Metal5 only. These extents are those of the layout of release 1.0. On the layout of release 1.0.1 (commit a9187f8) the same comparison by scripts/b1_layers.py found the changes in the same areas, within x 630 to 2,315 um and y 633 to 1,844 um. On the layout of release 1.2 (commit 49fd16e) it found them within x 297 to 2,140 um and y 705 to 1,931 um, the saturation change at x 2,083 to 2,140 um and y 705 to 725 um and the status bit within x 297 to 1,366 um and y 1,254 to 1,931 um. On the layout of release 1.1 (commit 5bf1cbd), where the spare cells chosen lie elsewhere, it found them within x 334 to 2,240 um and y 708 to 1,928 um: the saturation change at x 2,210 to 2,240 um and y 708 to 762 um, the status bit's spare cells at x 1,184 to 1,361 um and y 1,638 to 1,823 um, and its routes to the register unit and the decoder between them. Metal1 and every layer below it are the same.

8. Pin and strap tables
=======================

.. include:: integration_pins.rst

9. Compact outline
==================

The compact level, ``jiuhua_rx_compact`` (A0) and ``jiuhua_rx_compact_b1`` (B1), is the same design in a 3:2 slot of 4.42 mm2 (specification, section 12). It keeps the product's pin edges, interfaces, port budgets, supply pins and test rules, so sections 2 to 7 apply to it except for the figures given here. Its figures are those of the compact layout of release 1.3, A0 built by the flow and B1 by the B1 script from that A0. S46 and S47 are the whole sign-off runs of the compact A0 and B1 on that layout.

9.1 Outline and pins
--------------------

The outline of the compact level is given in the table below.

=========================  ==================================================
Item                       Value
=========================  ==================================================
Die                        (0, 0) to (2,572.80, 1,716.12) um, 4.42 mm2
Core                       (7.68, 7.56) to (2,565.12, 1,708.56) um,
                           2,557.44 x 1,701.00 um, 4.35 mm2
Margins                    As the product, 7.68 um and 7.56 um
Signal routing             Metal1 to Metal5
Free for the chip          TopMetal2 over the whole block, and TopMetal1
                           between the block's straps
=========================  ==================================================

The pins lie on the same edges and layers as in the product, in the spans given in the table below. Section 10 lists every pin and strap of the compact layout.

======  ======  ======================  ============================================
Edge    Layer   Span along the edge     Ports
======  ======  ======================  ============================================
West    Metal3  y 1,111.74 to 1,269.66  smp_valid, smp_chan, smp_i, smp_q
East    Metal3  y 336.42 to 586.74      m_axis_tvalid, m_axis_tready, m_axis_tdata,
                                        m_axis_tuser, m_axis_tlast
North   Metal2  x 8.16 to 692.64        APB3 and irq
South   Metal2  x 733.92 to 874.08      clk, rst_n, test_mode, scan_en, scan_in,
                                        scan_out
======  ======  ======================  ============================================

9.2 Power
---------

The supply straps keep the product's width, pitch and order from the die's west edge (section 3.1), over the narrower die. The chip's TopMetal2 straps follow the same rule as for the product (section 3.2), VDD at y = 57.56 + 200 k um for k = 0 to 8 and VSS at y = 157.56 + 200 k um for k = 0 to 7, and feed 225 points on 25 full-height VDD straps and 208 on 26 full-height VSS straps (``signoff/jiuhua_rx_compact.power.toml``). The grid adds short straps in the gap between the posterior memories (x = 1,757.06 and 1,763.90 um) and between the check memories (x = 1,857.38 and 1,864.22 um, y 7 to 235 um), which are not fed.

The power and the static drop of the compact level are given in the table below, at the typical corner on the workload run, from S46 and S47.

==============================  ============  ============  ============
Figure                          Compact A0    Compact B1    Product A0
==============================  ============  ============  ============
Total                           37.13 mW      38.05 mW      37.37 mW
Internal                        27.83 mW      28.56 mW      27.66 mW
Switching                       9.23 mW       9.43 mW       9.56 mW
Leakage                         0.07 mW       0.07 mW       0.14 mW
Clock (sign-off class)          11.00 mW      11.00 mW      10.98 mW
SRAMs                           4.17 mW       4.18 mW       4.18 mW
Worst static drop, VDD          0.078%        0.078%        0.081%
Worst static drop, VSS          0.045%        0.047%        0.045%
==============================  ============  ============  ============

The compact block takes the same power in a core 22% smaller, so its power density rises from 6.7 to 8.5 mW/mm2 on the workload. Its leakage is half the product's because it holds fewer decap and fill cells. At full load (section 3.5) the project's power run gives about 61.2 mW (A0) and 62.8 mW (B1) on the sign-off footing, against 61.6 and 63.2 mW for the product, and the drop scales to about 0.078% x 61.2 / 37.13 = 0.13% on VDD; the drop at full load was not analysed on the compact grid (runs/release_1_3.rst, section 4).

9.3 Clocks
----------

The insertion delay and the spread of the port registers, from the clock tree stage of the compact layout, are given in the table below.

=====  ======  ==================  ===================  ======================================
Clock  Corner  Insertion delay     Port registers       Port registers' arrival
=====  ======  ==================  ===================  ======================================
clk    slow    2.015 ns            66                   2.015 ns +- 0.043 ns
clk    fast    1.005 ns            66                   1.005 ns +- 0.053 ns
pclk   slow    0.521 ns            74                   0.521 ns +- 0.002 ns
pclk   fast    0.241 ns            74                   0.241 ns +- 0.007 ns
=====  ======  ==================  ===================  ======================================

On the routed layout with the extraction of S46, the arrival at the 16,077 register clock pins of clk is 1.878 to 2.146 ns, mean 1.999 ns (slow), and 0.834 to 0.995 ns, mean 0.919 ns (fast), in the clock gate check. The tree holds 3,680 buffers and inverters, the skew over all clk registers is 0.268 ns at the slow corner and 0.161 ns at the fast corner, and the worst enable slack of the 413 clock gates is +2.889 ns setup and +0.604 ns hold slow, +6.358 and +0.201 ns fast. The chip's clock analysis uses the compact level's own Liberty models, which carry these figures.

9.4 Port timing and views
-------------------------

The port budgets are those of section 5. The hand-off views of the compact level (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC) are written and checked as the product's, from the compact layout and its sign-off runs, and their names begin with ``jiuhua_rx``, as the block's top module. A chip must therefore take the views of one outline only.

10. Pin and strap tables of the compact outline
===============================================

.. include:: integration_pins_compact.rst
