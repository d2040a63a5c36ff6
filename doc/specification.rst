.. ============================================================================
.. specification.rst : block plan, clocking, budgets and floorplan
.. ============================================================================

=============================
JIUHUA-RX block specification
=============================

1. Design
=========

JIUHUA-RX is an eight-channel Wi-SUN MR-OFDM receiver for the IHP SG13G2 process. It sits between the channelizer and the MAC engine of a smart-meter collector chip that hears eight channels at once. It takes time-interleaved samples of eight channels on its west edge, detects and synchronizes each channel, transforms every symbol with a 128-point FFT, equalizes it, deinterleaves the 6-bit LLRs into codewords and decodes the 648-bit quasi-cyclic LDPC code with a layered offset min-sum decoder. Decoded information bits leave on the east edge as AXI4-Stream packets, one packet per frame. An APB3 port on the north edge configures the block and reads its status.

The block is one flat hardened level, ``jiuhua_rx``, of about 32,000 cells and ten SRAM macros, closed at 117.5 MHz at the slow corner with spare cells. Revision A0 is the tapeout database. Revision B1 is a metal-only change of A0 (section 11).

The documents of the specification are listed below.

==========================  ==============================================================
Document                    Contents
==========================  ==============================================================
specification.rst           This plan: clocking, units, memories, budgets, floorplan
interface.rst               Ports, resets, registers and packet format
spec/frame.rst              The received frame (tones, training, coding, interleaver)
spec/sync.rst               Synchronizer
spec/fft.rst                FFT
spec/equalizer.rst          Equalizer
spec/deinterleaver.rst      Deinterleaver and codeword store
spec/decoder.rst            LDPC decoder
spec/output.rst             AXI4-Stream packing
spec/registers.rst          APB bridge, register file and revision B1 hooks
spec/verification.rst       Testbench and test plan
spec/revision_b1.rst        Metal-only revision B1
integration.rst             Integration notes for the chip
design_review.rst           Review findings and their coverage
==========================  ==============================================================

2. Clocks, resets and modes
===========================

The block has two asynchronous clocks, given in the table below.

=======  ==========  =============================  ==================  ===========================================
Clock    Port        Functional                     Scan shift          Logic
=======  ==========  =============================  ==================  ===========================================
clk      clk         117.5 MHz (8.51 ns), slow      25 MHz (40 ns)      Datapath, memories, register file
                     corner 1.08 V, 125 C
pclk     pclk        40 MHz (25 ns)                 25 MHz (40 ns)      APB front end and irq
=======  ==========  =============================  ==================  ===========================================

There are two modes. In ``func``, scan_en and test_mode are 0. In ``shift``, both are 1 and both clocks run at 25 MHz. Setup uncertainty is 0.26 ns and hold uncertainty 50 ps in both modes, with 5% on-chip variation on cells and nets.

rst_n resets the clk domain and presetn the pclk domain. Each is asserted asynchronously and released through a two-flop reset synchronizer of its own domain, which test_mode bypasses. The effect of each reset alone and the minimum length of 100 ns are specified in the interface document, section 1.2.

Every clock crossing is inside the register unit: a request and acknowledge pair of two-flop synchronizers, data held stable and qualified by them, the synchronized core-ready flag and the synchronized interrupt. Each crossing is bounded by a maximum delay of 8.5 ns in both modes, which is the specification's limit and lies below one clk period.

2.1 SRAM clock arrival
----------------------

The clock pins of the ten SRAMs (A_CLK, and B_CLK of the two-port macros) are reached ahead of the register leaves of clk, and this lead is kept as useful skew. A read path starts with the SRAM's clock-to-output time, the longest launch delay in the block, and ends at a capture register of its unit, so the lead adds to its setup slack. The lead also adds to the hold slack at the SRAM inputs, where the data comes from registers of the same tree. Some of those registers sit behind bank gates and are clocked later than the SRAM by more than the window's lower bound, so the window relies on the hold buffers that the flow adds after the tree (about 0.2 ns at the inputs of u_fft.u_in1). It is paid from setup at the SRAM inputs and hold from the SRAM outputs, which have more than 4 ns and 1.5 ns to spare.

The clock tree is built to the window below. The lead is the mean clock arrival at the rising-edge register leaves of clk less the arrival at the SRAM clock pin. Each arrival is taken midway between early and late, and macros and clock gates are no leaves, as in the sign-off command's insertion delay. The script ``scripts/check_clock_window.tcl`` checks every SRAM clock pin against the window at both corners (``make check-clock``, part of ``make signoff``), and fails on a copy with one clock pin delayed.

The leads in the table below are those of the final layout of release 1.2 on the flow's extraction, from ``make check-clock``.

======  ============  ===========================  =======================
Corner  Window (ns)   Leads, final layout (ns)     Mean leaf arrival (ns)
======  ============  ===========================  =======================
slow    0.20 to 1.00  0.536 to 0.855               2.006
fast    0.10 to 0.50  0.230 to 0.360               0.891
======  ============  ===========================  =======================

The lower bound keeps the read paths ahead of the worst register path of the block, in the synchronizer's CORDIC. The tightest read path, from u_fft.u_in0 to its capture registers, has +0.909 ns at a lead of 0.692 ns and would keep about +0.42 ns at 0.20 ns. At the slow corner the input hold binds first: below a lead of 0.46 ns the inputs of u_fft.u_work would need hold buffers. The upper bound keeps the SRAM branches within a third of the insertion delay, and at 1.00 ns the tightest input setup (u_fft.u_in0) still has 3.9 ns. The fast window is the slow one scaled by the ratio of the mean arrivals and rounded up. The window does not replace the slack checks of sign-off, which judge every SRAM pin.

The worst slack at the pins of each SRAM is listed below for the A0 layout of commit ebf4d58, timed by ``make check-clock`` on the flow's extraction with the functional constraints. Input setup and read hold shrink as the lead grows, while input hold and read setup grow with it. The lead of a two-port macro is the smaller of its two pins.

=============  =====  ========  =======  ========  =======  =====  =======  =======
Corner         Slow                                         Fast
-------------  -------------------------------------------  -----------------------
SRAM           Lead   In setup  In hold  Rd setup  Rd hold  Lead   In hold  Rd hold
=============  =====  ========  =======  ========  =======  =====  =======  =======
u_sync.u_hist  0.468  5.858     0.367    2.384     4.650    0.195  0.158    1.647  
u_fft.u_in0    0.692  4.246     0.286    0.909     5.836    0.307  0.137    2.061  
u_fft.u_in1    0.582  5.732     0.175    1.330     5.753    0.239  0.083    2.050  
u_fft.u_work   0.725  6.338     0.270    2.412     4.395    0.299  0.117    1.542  
u_eq.u_est     0.690  6.012     0.405    1.697     5.459    0.292  0.164    1.949  
u_deint.u_llr  0.745  6.013     0.298    1.440     5.443    0.301  0.115    1.939  
u_dec.u_post0  0.374  6.547     0.327    2.538     4.540    0.172  0.144    1.595  
u_dec.u_post1  0.513  5.350     0.323    2.484     4.379    0.224  0.136    1.536  
u_dec.u_chk0   0.620  5.846     0.344    1.228     5.547    0.278  0.152    1.957  
u_dec.u_chk1   0.412  5.432     0.313    1.097     5.963    0.182  0.129    2.133  
=============  =====  ========  =======  ========  =======  =====  =======  =======

All figures are in ns. Only the functional mode at the slow and fast corners was timed. The flow's extraction reads the block's worst setup slack as +0.760 ns, against +0.635 ns from the sign-off command's own extraction of the same layout (run S04), so these figures are slightly optimistic.

3. Units and data flow
======================

The units are listed below in data-flow order with their instance names. The cell figures are the plan's estimates. The synthesized figures are recorded in the run table.

=========  =============  =============================================================================  ==========
Instance   Unit           Function                                                                       Est. cells
=========  =============  =============================================================================  ==========
u_sync     Synchronizer   Sample FIFO, STF detection, LTF timing, CFO estimate and correction by one     4,500
                          pipelined CORDIC, cyclic prefix removal
u_fft      FFT            128-point in-place radix-2 DIF in passes of 2, 2 and 3 stages                  5,500
u_eq       Equalizer      Channel estimate per tone, pilot phase tracking, max-log LLRs up to 16-QAM     5,000
u_deint    Deinterleaver  Codeword store as a block pool, load of completed codewords to the decoder     1,500
u_dec      Decoder        Layered offset min-sum, nine posteriors per cycle, at most eight iterations    11,500
u_out      Output         Packing of information bits into AXI4-Stream packets                           500
u_regs     Registers      APB3 bridge, register file in the clk domain, interrupt                        2,500
=========  =============  =============================================================================  ==========

The sizing parameter CHANNELS is 8. Every memory keeps its size whatever its value.

The clock of the synchronizer, FFT, equalizer, deinterleaver and decoder passes a unit clock gate with CTRL.ENABLE as its enable, and inside each unit every register bank that loads in few cycles has a clock gate of its own (section 9.2). The output and register units take clk directly and gate their own banks. The RTL holds the 5 unit gates and 408 bank gates. The spare flops run on the ungated clock.

4. Memories
===========

The ten macros are IHP SG13G2 SRAMs, each behind a wrapper. Their use is given in the table below. The DLY pins are tied to 1 and the BIST ports are held inactive.

=================  ===================================  ===============  =========================================================
Instance           Macro                                Size (um)        Contents
=================  ===================================  ===============  =========================================================
u_sync.u_hist      RM_IHPSG13_2P_256x32_c2_bm_bist      702.8 x 137.0    32 samples per channel
u_fft.u_in0        RM_IHPSG13_2P_512x32_c2_bm_bist      685.5 x 219.8    Samples 0 to 63 of each channel's current window
u_fft.u_in1        RM_IHPSG13_2P_512x32_c2_bm_bist      685.5 x 219.8    Samples 64 to 127
u_fft.u_work       RM_IHPSG13_2P_256x32_c2_bm_bist      702.8 x 137.0    Two 128-word FFT frames
u_eq.u_est         RM_IHPSG13_1P_512x64_c2_bm_bist      784.5 x 191.3    Channel estimates (416 words) and a 53-word staging area
u_deint.u_llr      RM_IHPSG13_1P_512x64_c2_bm_bist      784.5 x 191.3    Pool of LLR blocks for assembling and completed codewords
u_dec.u_post0/1    RM_IHPSG13_2P_256x32_c2_bm_bist      702.8 x 137.0    Three codeword slots of 72 words of nine 7-bit posteriors
u_dec.u_chk0/1     RM_IHPSG13_2P_512x32_c2_bm_bist      685.5 x 219.8    Check messages, nine 6-bit messages per word, 267 words
=================  ===================================  ===============  =========================================================

The macros take 1,287,871 um2. At the slow corner their read clock-to-output time is 5.26 ns for the 256x32, 6.56 ns for the 512x32 and 6.42 ns for the 512x64. The worst read path is therefore 6.56 ns plus 0.33 ns of derate, 0.26 ns of uncertainty and about 0.1 ns of setup, 7.25 ns of the 8.51 ns period, and every read is captured in a flop at the macro's pins with no logic before it.

4.1 Output between reads
------------------------

A port's DOUT takes a new word only at an edge of its own clock that reads (MEN and REN) or writes through (MEN, REN and WEN), and holds it through every other cycle. The kit's views of the three macro types were read on this point, with the results given in the table below. The kit holds one text datasheet per macro and no other SRAM document. None of the views says that DOUT goes unknown or changes in a cycle without a read.

===================  ============================================  ===================================================================
View                 Section or construct                          Output while the port is not read
===================  ============================================  ===================================================================
Datasheet            Macro Interface Signal List                   DOUT has no high-impedance function
Datasheet            Operation Tables                              MEN low, or REN and WEN low, is No Operation. WEN alone is Write
Datasheet            Timing Diagrams                               DOUT keeps the write-through word through the No Operation cycle.
                                                                   The Write cycle is drawn before any read, with DOUT unknown on
                                                                   both sides, so a write after a read is not shown
Datasheet, two-port  Introduction                                  The ports are independent and have no conflict handling
Verilog model        ``SRAM_1P_behavioral_bm_bist`` and            Loaded only by a read or a write-through of its own port. Held
                     ``SRAM_2P_behavioral_bm_bist``, output        through a write, MEN low and every edge of the other port, and
                     register (``dr_r``, ``dr_a_r``, ``dr_b_r``)   never set unknown
Verilog model        Macro modules, specify block                  One unconditional path from the port's clock to DOUT. The notifier
                                                                   of the timing checks does not reach the core
Liberty views        Pin A_DOUT (B_DOUT), its timing group,        One rising_edge arc from A_CLK (B_CLK), non_unate, with no when or
                     all three corners                             sdf_cond and no three_state. No arc from the other port's clock or
                                                                   from the BIST clock
===================  ============================================  ===================================================================

The Liberty views let DOUT change at every edge of the port's clock whatever MEN, REN and WEN are, so sign-off checks the read hold at every edge. The only case the datasheets leave open is a write on a port after a read, which in the FFT and synchronizer only ``u_fft.u_work`` does. Every capture of ``u_fft`` (``in0_capture``, ``in1_capture``, ``work_a_capture``, ``work_b_capture``) and of ``u_sync`` (``hist_word``) loads at the first edge after its read, so it needs the word only up to that edge, which the read hold check covers. That DOUT also holds after that edge is what makes a gated capture equal to one taken in every cycle.

5. Cycle budgets
================

5.1 FFT drain
-------------

A channel's 128 window samples must be read before the next window overwrites them. The next window starts after the 32-sample cyclic prefix less the window advance of up to 4 samples, so 28 sample periods of 88 cycles, 2,464 cycles, are available. The FFT unit must start pass 1 within 2,400 cycles of the symbol's completion. Its engine takes at most 300 cycles per symbol, so the eighth of eight symbol-aligned channels starts its pass 1 no later than 2,100 cycles after completion. A later start is counted in FFT_LATE.

5.2 Equalizer
-------------

The equalizer reads a staged symbol while the FFT runs passes 1 and 2 of the next one (192 cycles). It reads the pilots first, then data tones by interleaver column group. At 16-QAM a symbol costs about 40 accesses of the single-port LLR memory.

5.3 Decoder
-----------

A layer of row weight d_c reads 3 d_c words, one per cycle, and issues its first write-back 8 cycles after its last read. The next layer's first read is issued in the same cycle as that write-back, so a layer costs 3 d_c + 7 cycles, one less than the plan's budget of 3 d_c + 8. The table below derives the decoder's figures from the two base matrices of IEEE Std 802.11-2020, Annex F, for n = 648. The rate 3/4 matrix has 88 circulants, not the 89 that the plan assumed, so its check memory needs 264 words.

=====  ======  ==========  =================  ======================  ================
Rate   Layers  Circulants  Row weights        Cycles per iteration    Eight iterations
=====  ======  ==========  =================  ======================  ================
1/2    12      88          8 of 7, 4 of 8     3 x 88 + 12 x 7 = 348   2,784
3/4    6       88          2 of 14, 4 of 15   3 x 88 + 6 x 7 = 306    2,448
=====  ======  ==========  =================  ======================  ================

The specification's limit is 2,900 cycles per codeword. A rate 1/2 codeword that follows a rate 3/4 one waits 17 more cycles, so that two write-backs never share the write port. Eight channels at 16-QAM and rate 1/2 deliver 8 x 384 coded bits per symbol period of 160 x 88 = 14,080 cycles, so one codeword every 2,970 cycles.

6. Port budgets
===============

The port budgets are the specification's and count from the mean clock arrival at the registers. They are given in the table below.

==================  ========  ============  =============  ======================================================
Ports               Clock     Input delay   Output delay   Design consequence
==================  ========  ============  =============  ======================================================
smp_*               clk       3.8 ns        --             Registered at the west edge
m_axis_*            clk       5.5 ns        5.5 ns         Outputs straight from flops at the east edge, tready
                                                           only to the enables of a two-entry buffer
APB (p*)            pclk      10 ns         10 ns          Registered in the APB front end
irq                 pclk      --            12.5 ns        Driven by a flop
other, func         own       50%           50%            Static test inputs and scan outputs
every port, shift   40 ns     10 ns         10 ns          Scan chains start and end at flops near the pins
==================  ========  ============  =============  ======================================================

Port drivers are sg13g2_buf_4 and output loads are 20 fF. The east interface leaves about 3 ns inside the block (8.51 ns less 5.5 ns of outside delay), so its flops are placed at the east edge.

7. Floorplan
============

7.1 Outline
-----------

The outline is a 3:2 rectangle (width to height) at 52% starting utilization, counted as standard cells after synthesis, with every flop at the size of its scan twin, plus the macros, over the core. It was fixed at RTL freeze (commit b6fcb04) from that synthesis and is set as numbers in the floorplan settings (``flow/config.mk``). The derivation is given in the table below.

==================================  ==========================================  ==================
Quantity                            Derivation                                  Value
==================================  ==========================================  ==================
Standard cells after scan           Frozen synthesis                            1,602,727 um2
Macros                              4 x 96,267 + 4 x 150,650 + 2 x 150,103      1,287,872 um2
Core area at 52%                    (1,602,727 + 1,287,872) / 0.52              5,558,845 um2
Core width                          sqrt(5,558,845 x 1.5), in 0.48 um sites     2,887.68 um
Core height                         2,887.68 / 1.5, in double rows of 7.56 um   1,927.80 um
Core                                2,887.68 x 1,927.80                         5,566,872 um2
Margin, each side                   16 sites and 2 rows                         7.68 um, 7.56 um
Die                                 2,903.04 x 1,942.92                         5,640,374 um2
==================================  ==========================================  ==================

The margins keep the tracks and the rails of the double rows aligned with the core, and leave room for the pins. The RTL change after the freeze (commit 61df065) gives 1,599,833 um2 of cells, so the fixed outline starts at 51.87%. The register-bank clock gates of release 1.1 (section 9.2) replace the hold multiplexers of the gated banks, and the fixed outline then starts at 50.9%. The chip has reserved the outline, so it stays. The receiver repairs of releases 1.4 and 1.5 brought it to 52.09%. The 128-sample LTF correlation of release 1.6 (synchronizer section 3.4) adds 2,048 sign flops and takes the synchronizer from 241,063 to 366,024 um2 of cells, so the outline started at 54.34%, above the 52% at which it was fixed; no layout of this outline had started above 53% before. The FFT and synchronizer regions reach east into the free middle of the die to keep both units at 74% (``flow/plan.tcl``). The two-bit LTF correlation of release 1.7 adds 2,048 magnitude flops and takes the synchronizer to 570,202 um2 of cells, so the outline now starts at 58.02%. The FFT and synchronizer regions then stop one halo short of the equalizer region and the decoder group, and take what they lack at 74% in a second box each in the middle of the die, east of the input buffers. The floorplan check (``make check-floorplan``) reports the starting utilization that the outline gives for the current netlist, and fails when the core differs from the fixed one or the starting utilization exceeds 59%, a bound raised from 53% for release 1.6 (55%) and again for release 1.7.

7.2 Macros
----------

Macros are placed in bands that follow the data flow, because the strips (685 to 785 um wide) do not fit three abreast, as listed below.

* West column, from the south edge: u_fft.u_work, u_fft.u_in1, u_fft.u_in0 and u_sync.u_hist, stacked with facing pins, with u_fft and u_sync beside them and the sample registers at the west edge.
* North band, east of the west column: u_eq.u_est and u_deint.u_llr side by side in the north-east corner, pins to the south, with u_eq under u_est and u_deint under u_llr.
* South-east group: u_dec.u_post0 and u_dec.u_post1 side by side above the decoder court with pins down, and u_dec.u_chk0 and u_dec.u_chk1 on the south edge with pins up. The court opens to the east edge, where u_out lies. It holds the shifters, check-node units and the Q delay line, so that the 63-bit buses cross no macro.

The APB pins enter the north edge above the west column and u_regs lies below them. Every macro keeps a halo of 40 um, which is a hard placement blockage, lies on the manufacturing grid, and sits flush with the core edge or at least 40 um from it. Adjacent macros stand one halo apart, except the posterior memories, which stand two halos apart to leave the court one path north that crosses no SRAM. The halo of 40 um is the narrowest width at which global routing of the ten SRAM pin rows passed.

7.3 Placement regions
---------------------

Each unit is placed in a region beside the macro pins that it drives. The regions shape the global placement and are released after it, so that repair and clock buffers can go where they are needed. The regions of the decoder, the equalizer and the deinterleaver are sized for 74% local density of their synthesized area, which keeps the spare grid over the decoder and equalizer near 2% of the cell area (section 11). The deinterleaver has a region of its own under u_deint.u_llr, beside the equalizer, because the spares need not cover it. The FFT and synchronizer regions share the height of the west column that the macros leave, in proportion to their areas, and the register unit takes at least 200 um under the APB pins.

The regions of the final layout are given in the table below, with the synthesized area of each unit (commit 61df065, flops at scan size).

========  ====================================  ==================  ==============  ===============
Unit      Region                                Size (um)           Unit area       Area / region
========  ====================================  ==================  ==============  ===============
u_dec     Court between check and posterior     1,485.6 x 494.0     506,778 um2     69%
          rows
u_eq      Under u_eq.u_est                      804.5 x 479.3       275,613 um2     71%
u_deint   Under u_deint.u_llr                   804.5 x 509.5       295,562 um2     72%
u_fft     West column, above u_fft.u_work       782.8 x 444.5       224,436 um2     65%
u_sync    West column, above u_fft.u_in0        782.8 x 369.3       196,964 um2     68%
u_regs    North strip under the APB pins        1,238.7 x 159.5     53,441 um2      27%
========  ====================================  ==================  ==============  ===============

The sizing count of the floorplan step includes the tie cells that it adds, so the regions come out a few percent larger than 74% of the synthesized area. Placement runs at a target density of 62% outside the regions.

8. Power grid
=============

Signals route on Metal1 to Metal5. The block grid uses Metal1 rails under vertical TopMetal1 straps, and every rail reaches each TopMetal1 strap of its net through a full via stack. Metal5 straps run across the supply pins of every SRAM, which lie on Metal4, and join them to the TopMetal1 straps. Metal5 carries no straps over the rows, because a strap there took the via stacks of the rails beneath it and left those rails fed through single vias (runs/close_ir.rst). The block's supply pins are on TopMetal1. TopMetal2 belongs to the chip, whose horizontal straps feed the block where they cross its TopMetal1 straps. The static IR drop is at most 2% per rail at the block level. The chip's own drop adds to it, so the chip must keep its share within its own budget.

The grid's sizes are given in the table below. The TopMetal1 pitch gives every rail a via stack at most 50 um from its nearest strap of each net, except over the core's west end, where the VDD rails run 73 um past the first VDD strap. The feed points follow the chip's TopMetal2 straps, which the sign-off configuration places every 200 um along each TopMetal1 strap (``signoff/jiuhua_rx.power.toml``, written by ``make power-sources``).

=====================  =========  ==========  ===========================================
Straps                 Width      Pitch       Placement
=====================  =========  ==========  ===========================================
Metal1 rails           0.44 um    3.78 um     Every row boundary
TopMetal1, VDD and     4.00 um    100.32 um   VSS first, centred 30.72 um from the die's
VSS                                           west edge, and VDD 50.16 um east of each
                                              VSS strap
Metal5, SRAMs only     1.60 um    10.08 um    Over each macro, 2 um inside its outline
Chip feed points       --         200 um      VDD from 50 um, VSS from 150 um above the
                                              core's south edge, on every strap
=====================  =========  ==========  ===========================================

After routing, the rows are filled with decap cells (sg13g2_decap_8 and sg13g2_decap_4) wherever they fit and with plain fill cells in the narrower gaps. They add about 5.3 nF between VDD and VSS at the typical corner, and the integration notes give the figure per unit region (section 3.4).

9. Scan and clock gating
========================

9.1 Scan
--------

Every flop is a scan flop. Sixteen chains are clocked by clk and balanced within 10%, and one chain on pclk holds that domain's flops. Chains are stitched by location after global placement and end on no synchronizer's first stage. SRAMs are not on chains, and their outputs are captured by scan flops. Clock gates take scan_en as their test enable.

9.2 Register-bank clock gates
-----------------------------

At the typical corner nine tenths of the block's power is clocking: a scan flop whose clock runs costs about 4.7 uW at 117.5 MHz whatever its data does, and its share of the clock tree's leaf buffers about 1.9 uW more. Most registers load in a small fraction of cycles. The eight channels deliver one sample every 11 cycles, the equalizer, deinterleaver and output work at the tone and bit rate that follows from it, and the decoder's pipeline holds valid words in about a third of all cycles (runs/power_1_0_1.rst). Every register bank that loads in under half of the cycles and has eight flops or more therefore has a clock gate of its own, and its flops have no hold multiplexer. A bank is one register, one entry of a register array, or a group of registers loaded by the same condition.

Each gate is a clock_gate wrapper (sg13g2_slgcp_1) with the bank's load condition as its enable and scan_en as its test enable. One-cycle pulse flops (events, write strobes, clears) stay on their unit's clock even where they load with a gated bank, because behind a gate that opens only to set them they would stay set. The pclk front end of the register unit stays ungated, since its load condition comes from psel and cannot be known a cycle ahead. Gates in the five gated units take the unit's clock, so they form a second level under the unit gates. The clock tree is built below each gate, so that a stopped gate also stops the leaf buffers of its bank, and the gate is placed at the centre of its bank (section 9.3).

The gate's latch is transparent while its clock is low and holds the enable from the rising edge on. The gate sits at the top of its bank's subtree, so its clock edge comes earlier than its flops' edge by the subtree's delay, which ``make check-gates`` reports for every gate (the lead). The enable must therefore settle before that earlier edge, and every enable is the output of a flop or of at most a few gates behind flops of the same clock. No enable comes from a port. Where the natural load condition comes late, it is computed one cycle ahead and registered. The same lead makes the enable's hold check easy, because the launching flop is clocked after the gate. Setup and hold of every enable are timed at both corners by the sign-off command and by ``make check-gates``, which also gives the insertion delay and skew by unit.

A missed enable is a functional fault: a bank whose gate stays closed keeps a stale value, and one whose gate opens in a wrong cycle loads a wrong one. The top-level testbench fails when any one gate's enable is forced low, and when the enable of a bank that holds state read while its gate is closed is forced high. A pipeline bank whose content is read only together with its valid bit loads harmlessly when its gate opens too often, so that fault costs power only. It is seen in the measured fraction of cycles in which each bank loads (runs/power_1_1.rst).

Resets are unchanged. Flops with an asynchronous reset are cleared by rst_n whether their clock runs or not, and every enable flop is reset, so that after rst_n every bank gate is closed until its unit loads it. The one exception is the decoder's delay line, whose write pointer resets to its first word and opens one word's gate in every cycle. A synchronous clear, flush or frame abort that writes a bank is part of that bank's enable. presetn alone touches no gate of the clk domain.

In scan shift, scan_en opens every gate, so each chain shifts on every edge whatever the enables hold. The gates are not on chains. In capture, scan_en is 0 and each gate follows its functional enable, which comes from scan flops, so a pattern sets it. The spare flops stay on the ungated clk, so that a metal-only change can clock them whatever the gates do.

The gated banks are listed by unit in the unit documents, with their enables. The plan and the result by unit are given in the table below. The result is the fall of each unit's power at the typical corner on the workload run, from S15 (release 1.0.1) to S19 (the layout of commit 6af26ef), from runs/power_1_1.rst. The block falls from 113.1 mW to 40.0 mW, below the goal of 75 mW.

=============  ===============================================================  ========  ========
Unit           Gated banks                                                      Planned   Result
=============  ===============================================================  ========  ========
u_dec          The Q delay line as 47 words in place, one gate per word on a    25 mW     26.7 mW
               one-hot write pointer, so that each word is clocked once in 47
               cycles; check-node rows and pipeline registers on the valid of
               the stage that loads them
u_deint        Pool tables, queue entries, group and load registers on their    9 mW      12.9 mW
               write selects
u_eq           Tone pipeline on the tone valid, estimate and chain registers    7 mW      11.9 mW
               on their loads
u_sync         Channel correlators and CORDIC state per channel slot, FIFO      6 mW      7.1 mW
               entries on their write selects
u_fft          Delay lines and butterfly stages on the sample valid of each     6 mW      9.0 mW
               stage, pipeline and queue registers on their loads
u_out, u_regs  Packet stores and counters on their loads, settings on their     2 mW      5.4 mW
               writes
=============  ===============================================================  ========  ========

9.3 Clock tree
--------------

clk enters on the south edge (at x = 837.6 um in the layout of release 1.2) and reaches about 16,070 register clock pins, the 18 SRAM clock pins and 413 clock gates. The router's tree builder builds the whole network of clk at once, with the gates as nodes, and balances each branch against the delay below it. The gates divide the network into three levels, whose sinks are given in the table below for the netlist of commit 579899a.

=====  ===================  =============================================  ==========================
Level  Root                 Sinks                                          Clocked
=====  ===================  =============================================  ==========================
Trunk  clk pin              5 unit gates, 34 bank gates of u_out and       Every cycle
                            u_regs, 514 flops (374 of them spares)
Unit   5 unit gates         374 bank gates, 1,502 flops, 18 SRAM pins      While CTRL.ENABLE is set
Bank   408 bank gates       14,051 flops (7 to 486 a gate, median 12)      While the bank's enable is
                                                                           set
=====  ===================  =============================================  ==========================

The delays of the cells that the tree uses are given in the table below, from the slow corner's Liberty view at an input edge of 80 ps, as delay and output edge in ps. Clock wires on Metal2 to Metal5 add about 0.15 fF per um.

=================  ===========  ===========  ===========  ===========  ===========
Cell               10 fF        20 fF        50 fF        100 fF       200 fF
=================  ===========  ===========  ===========  ===========  ===========
sg13g2_inv_8       45 / 30      51 / 37      71 / 59      104 / 95     169 / 167
sg13g2_inv_16      44 / 28      48 / 31      58 / 42      74 / 60      107 / 96
sg13g2_buf_8       124 / 31     130 / 39     148 / 61     179 / 97     239 / 171
sg13g2_buf_16      121 / 28     124 / 32     133 / 43     148 / 61     179 / 98
sg13g2_slgcp_1     185 / 84     233 / 143    366 / 327    583 / 637    1016 / 1258
=================  ===========  ===========  ===========  ===========  ===========

Trunk. The five unit gates stand at the centre of their sinks, so that each unit level starts in the middle of its unit. The pin lies 0.97 mm (u_cg_fft) to 3.1 mm (u_cg_deint) from them along the rows. The builder sets the distance between trunk cells from the wire's resistance and the cells' drive, about 300 to 500 um of Metal3 and Metal4 for an inv_16 stage of about 0.1 ns, so the trunk to u_cg_deint takes 0.6 to 1.0 ns at the slow corner. The builder delays the nearer unit gates to match, and on the trial layout of this plan the unit gates are clocked 0.8 to 1.0 ns after the pin. A fixed distance of 100 um, as in release 1.1, split the trunk into chains of up to 20 cells that stood 50 to 120 um apart, and the insertion delay rose to 3.5 ns.

Gates. Every gate is an sg13g2_slgcp_1, whose output switches 20 fF in 233 ps with an edge of 143 ps at the slow corner, and 50 fF in 366 ps with 327 ps. The sign-off limit of 150 ps on register clock pins at the typical corner is about 230 ps at the slow corner, so a gate drives at most about 34 fF. The smallest bank (7 flops) has 19 fF of clock pins before any wire, so no gate drives its flops directly. Each gate drives one or two cells of its subtree, and those drive the leaves. A bank of 8 flops or fewer has a single leaf.

Bank gates. Before the tree is built, each bank gate moves to the centre of its flops and each unit gate to the centre of its bank gates, flops and SRAM pins (``flow/gate_places.tcl``), and detailed placement makes the places legal. Placement does not group a bank's flops around its gate. The flops follow their data nets inside their unit's region, which keeps most banks within a few hundred um. The 47 words of the decoder's delay line are the exception. Each word's 72 flops are placed bit by bit next to the lane that reads them, so a word spans the 1.2 mm of the decoder court and its subtree needs repeaters. Grouping each word would shorten those trees but stretch the 72 write and 72 read nets of the line across the court, so it was not done.

Leaves. A leaf drives at most 8 sinks, the fanout limit of the Liberty views, which sign-off also applies to clock nets (``CTS_CLUSTER_SIZE``). Eight flops load a leaf with 22 fF of pins, and an inv_8 drives that with 500 um of wire (about 100 fF) in 104 ps with a 95 ps edge at the slow corner. The span of a cluster therefore need not split clusters that the fanout limit allows, and the largest span is set to 1,000 um (``CTS_CLUSTER_DIAMETER``). The builder sizes each leaf and branch cell by its load from the buffers and inverters of the table. A bank of N flops needs at least ceil(N/8) leaves, 1,856 in all, and the unit and trunk levels at least 309.

Ungated registers, spares and SRAMs. The 514 flops on the free clock and the 1,502 unit-level flops are leaves of the trunk and unit levels, balanced by the builder against the bank levels, which are about 0.5 ns deeper. The spare flops have no functional paths, only their scan links, so nothing in the timing holds them to the mean, and they come out a little early. They set the low end of the skew. The SRAM clock pins are sinks of their unit level beside the bank gates, so they are reached earlier than the flops by about a bank subtree's delay (0.3 to 0.8 ns at the slow corner), which gives the lead of section 2.1.

Targets. The expected figures and the targets are given in the table below, at the slow corner, measured on the routed layout by ``make check-gates``. The longest branch is the trunk to a unit gate (1.0 ns), the unit gate (0.22 ns), three unit-level stages (0.4 ns), the bank gate (0.23 ns) and its driver and leaf (0.25 ns), 2.1 ns in all. The least count of leaves and drivers is about 2,470, and the trial layout of this plan took 3,113 cells in the bank subtrees (837 of them under the 47 words of the delay line) and 648 in the trunk and unit levels. The clock tree power at the typical corner on the workload run is set by the trunk and unit levels, which switch in every cycle and hold 2,447 sinks. Their pins (7.5 pF), about 118 mm of wire (18 pF) and 648 cells took 8.9 mW in the trial layout of this plan, estimated on the activity of release 1.1's workload run. The bank levels add 1.7 mW at the workload's open fractions (runs/power_1_1.rst). The plan therefore does not reach the power target, and no cell or setting of the tree can, because the ungated sinks are fixed by the frozen RTL. The bank subtrees need more cells than their least leaf count, since large and spread banks take intermediate stages, so the plan does not reach the count target either.

========================================  ==============  ==============  ===============
Figure                                    Release 1.1     Plan            Target
========================================  ==============  ==============  ===============
Largest insertion delay                   3.507 ns        2.1 ns          At most 3.0 ns
Skew, all clk registers                   0.621 ns        0.30 ns         At most 0.30 ns
Skew within a unit                        0.313 ns        0.20 ns         --
clk tree buffers and inverters            6,517           3,800           At most 3,000
Clock tree power (workload, typical)      12.93 mW        10.7 mW         At most 8.6 mW
========================================  ==============  ==============  ===============

The results of the layout of release 1.2 are given in runs/clock_tree_1_2.rst, with the trials that led to this plan.

10. Sign-off
============

The block is one flat hardened level, so timing across levels is not needed. Its sign-off configuration holds the specification's limits. The targets that the sign-off command does not measure are measured by the project's own scripts: starting utilization, aspect ratio, pin sides, macro halos and orientation, chain count and flush, spare coverage and area, the SRAM clock window (section 2.1), the four-state reset check, the ECO gate count and the base-layer comparison.

11. Spares and revision B1
==========================

Spares are about 2% of cell area, in clusters of one each of sg13g2_inv_1, sg13g2_nand2_1, sg13g2_nor2_1 and sg13g2_sdfrbpq_1 (84 um2, and 98 um2 with the tie-low and tie-high cells that hold their inputs). Clusters are placed after the placement repair on a hexagonal grid with 66 um spacing and rows 57 um apart or closer over the decoder and equalizer regions. Each cell type then forms a lattice of covering radius 38.1 um, so one of each type lies within 40 um, in straight-line distance between cell centres, of every decoder and equalizer cell. The rows stand 15 um inside each region edge, and a ring of points beyond the edges serves the cells that repair pulls out. The grid is then thinned to the points that the placed cells need: a point goes when every cell that it reaches within 37 um is as near to each spare type of another point. A cell that still lies over 38.2 um from some type gets a cluster of its own, both after placement and after the clock tree, whose legalization moves a few buffers towards the SRAM pins. Gate inputs are tied. Spare flops are connected to the ungated clk before clock tree synthesis, or after it to the leaf of the nearest spare flop, and are stitched into the chains.

The deinterleaver is placed outside the grid (section 7.3), because only decoder and equalizer cells need a spare nearby. The layout of commit ebf4d58 holds 377 clusters, 2.08% of the final cell area (2.16% at placement), with every decoder and equalizer cell within 37.0 um of each type (runs/r10_spare_area.rst).

Revision B1 makes two changes, each from at most 30 spare gates, with no cell added or moved:

1. A posterior that saturates at write-back is written at three quarters of full scale (plus or minus 48 in place of 63). The saturation value of all nine write-back lanes comes from one constant driven by kept tie cells in A0, so the change reconnects tie outputs.
2. DEC_STATUS.UNCORRECTED becomes a sticky, write-one-to-clear bit set by every codeword that ends at the iteration limit with a nonzero syndrome. A0 drives its read path from a kept tie. The clear strobe, the write data bit and units_ticked are flops of the register unit on the ungated clock, and the decoder's done and failure flags (ev_cw_done, ev_cw_fail) are flops of the decoder on its unit clock behind u_cg_dec, behind no bank gate. The new flop is a spare flop on the ungated clock, so B1 needs one spare flop and a few spare gates.

B1 is a script on A0's routed database. It is proved equivalent to the B1 RTL, which is a patch applied to a copy of the A0 RTL, and signed off with the same limits.

12. Compact outline
===================

The compact level ``jiuhua_rx_compact`` is the same design in a 3:2 slot of at most 4.42 mm2, for chips that cannot reserve the product's 5.64 mm2. It shares the RTL (frozen at commit 579899a), the constraints, the synthesis and the flow scripts with ``jiuhua_rx``. Its own settings are the outline, the macro places, the regions, the pins, the grid's feed points and the spares, which the floorplan scripts derive from the outline (``flow/outline_compact.mk``, ``make OUTLINE=compact``). Its B1 is ``jiuhua_rx_compact_b1``, cut by the same B1 script on the compact A0's routed database. The channelizer (west), the MAC (east) and APB (north) keep their edges.

12.1 Outline
------------

The outline is derived from the netlist of release 1.2 at 65% starting utilization, counted as in section 7.1. The derivation is given in the table below.

==================================  ==========================================  ==================
Quantity                            Derivation                                  Value
==================================  ==========================================  ==================
Standard cells after scan           Netlist of release 1.2                      1,544,112 um2
Macros                              As section 7.1                              1,287,872 um2
Core area at 65%                    (1,544,112 + 1,287,872) / 0.65              4,356,898 um2
Core width                          sqrt(4,356,898 x 1.5), in 0.48 um sites     2,557.44 um
Core height                         2,557.44 / 1.5, in whole double rows        1,701.00 um
Core                                2,557.44 x 1,701.00                         4,350,205 um2
Margin, each side                   16 sites and 2 rows                         7.68 um, 7.56 um
Die                                 2,572.80 x 1,716.12                         4,415,234 um2
==================================  ==========================================  ==================

The height is rounded down to 225 double rows, so the core starts at 65.10%. ``make OUTLINE=compact check-floorplan`` fails when the core differs from this one or the starting utilization is below 65%.

12.2 Macros
-----------

The macros keep the product's bands (section 7.2), pin sides and halo of 40 um. The west column shrinks from 1,928 to 1,701 um. Its four strips and the halo between the input buffers take 754 um, so the channels of the FFT, the synchronizer and the register unit share 947 um with their halos, against 1,174 um in the product. The FFT and synchronizer regions therefore reach east of the column until they hold their units at 74%, and the decoder court reaches west to them, past the posterior row. The posterior memories stand three halos (120 um) apart, because the equalizer and deinterleaver regions lie only 75 um above that row and the nets through the gap fan out into them at once. With two halos, 78 of the 158 overflowing tracks of global routing lay in and above the gap (trial 2 in runs/compact_floorplan.rst). The places are given in the table below, as lower left corners in um.

==============  ===========  ========  ==================  ==========
Macro           Type         Orient    Place (um)          Pins face
==============  ===========  ========  ==================  ==========
u_fft.u_work    2P 256x32    MX        7.68, 7.56          North
u_fft.u_in1     2P 512x32    R0        7.68, 585.90        South
u_fft.u_in0     2P 512x32    MX        7.68, 846.72        North
u_sync.u_hist   2P 256x32    R0        7.68, 1,421.28      South
u_eq.u_est      1P 512x64    R0        956.16, 1,517.22    South
u_deint.u_llr   1P 512x64    R0        1,780.64, 1,517.22  South
u_dec.u_chk0    2P 512x32    MX        1,153.92, 7.56      North
u_dec.u_chk1    2P 512x32    MX        1,879.63, 7.56      North
u_dec.u_post0   2P 256x32    R0        1,039.68, 797.58    South
u_dec.u_post1   2P 256x32    R0        1,862.29, 797.58    South
==============  ===========  ========  ==================  ==========

The halo stays at 40 um. It was the narrowest at which the ten pin rows routed in the product, and in the compact outline no channel between macros is narrower than one halo, the gap of the input buffers (41.05 um), whose pins face away from it.

12.3 Placement regions
----------------------

The regions follow section 7.3 with three changes. The output unit has no room east of the posterior row, so it takes the court's east mouth beside the AXI4-Stream pins. The register strip is 110 um high, and a second box east of the history memory lets the registers that read the synchronizer's status sit beside the sync region. Without it, those nets crowded round the memory's north-east corner and overflowed two Metal3 tracks at global route (trial 3). The port buffers, which the placer adds during global placement and which join no region, are moved back to their pins after it, because the court and the output region fill the east edge and the placer had put the AXI4-Stream buffers 300 um north of their pins, past u_dec.u_post1 (trial 2). The regions are given in the table below (trial 4, commit 2aa33ad, flops at scan size).

========  ================================  ==================  ==============  ===============
Unit      Region                            Size (um)           Unit area       Area / region
========  ================================  ==================  ==============  ===============
u_dec     Court, west to the FFT region     1,537.8 x 490.3     556,959 um2     74%
u_out     Court's east mouth                112.8 x 490.3       38,070 um2      69%
u_eq      Under u_eq.u_est                  804.5 x 468.0       278,968 um2     74%
u_deint   Under u_deint.u_llr               804.5 x 464.2       276,945 um2     74%
u_fft     West column, above u_fft.u_work   866.8 x 361.4       232,372 um2     74%
u_sync    West column, above u_fft.u_in0    866.8 x 274.8       176,372 um2     74%
u_regs    North strip, and east of          908.5 x 110.3, and  50,431 um2      50% of the
          u_sync.u_hist                     165.7 x 217.0                       strip
========  ================================  ==================  ==============  ===============

12.4 Pins
---------

The pins keep their edges and windows of section 6, fitted to the compact plan, and the pin placer orders them within each window. The integration notes list every pin's place. The sync region reaches 867 um east of the west edge, so the sample registers lie up to 869 um from their pins (340 um in the product). The west budget leaves 4.7 ns inside the block, and those paths keep about 3 ns of setup slack at the slow corner. The windows are given in the table below (trial 4).

=======  ==================================  =====  =======================  ========  ==========
Edge     Ports                               Pins   Window (um)              Layer     Tracks
=======  ==================================  =====  =======================  ========  ==========
West     smp_*                               28     y 1,106 to 1,381         Metal3    654
East     m_axis_*                            38     y 307 to 718             Metal3    978
North    APB, irq                            84     x 8 to 693               Metal2    1,427
South    clk, rst_n, test_mode, scan         38     x 733 to 875             Metal2    295
=======  ==================================  =====  =======================  ========  ==========

12.5 Channels
-------------

The decoder's 63-bit buses (shifters, check-node units, the Q delay line) stay inside the court, as in the product. The channels that the unit-to-unit flows cross were measured on the routed layout of trial 4 by ``scripts/channel_tracks.py``, which counts the routed wires across a cut by layer against the tracks of the cut. The counts are given in the table below, as wires over tracks on the layers that cross the cut.

============================================  ========  ===============  ===============  =====
Cut                                           Length    Metal2 / Metal3  Metal4 / Metal5  Nets
============================================  ========  ===============  ===============  =====
Posterior gap, at mid-row                     119.8 um  16 / 249         90 / 249         106
Middle, west of u_dec.u_post0                 266.5 um  9 / 555          170 / 555        179
FFT region, east edge                         361.5 um  76 / 860         16 / 860         87
Sync region, east edge                        274.8 um  57 / 654         54 / 654         106
Court to the output region                    490.3 um  111 / 1,167      32 / 1,167       140
Equalizer to deinterleaver                    467.9 um  363 / 1,114      86 / 1,114       441
Under the equalizer and deinterleaver         1,608.9   31 / 3,351       115 / 3,351      147
North band pin rows                           1,608.9   542 / 3,351      157 / 3,351      698
East of u_sync.u_hist                         205.7 um  99 / 428         159 / 428        249
Sync region to u_fft.u_in0 (west gap)         866.8 um  208 / 1,805      288 / 1,805      498
Register strip, bottom edge                   908.5 um  79 / 1,892       202 / 1,892      271
============================================  ========  ===============  ===============  =====

No channel uses more than a third of its tracks on any layer. Global routing is limited by the pin access inside the regions at 74%, not by the channels: the tightest gcell of trial 4 (106 to 111% of what detailed routing can fill) lies at the mouth of the posterior gap, and the total overflow is zero.

12.6 Power grid
---------------

The grid of section 8 is kept. Its TopMetal1 pitch gives every rail a via stack within 50 um of a strap of each net, except at the core's ends, where the VDD rails run 73 um (west) and 77 um (east) past the last VDD strap. The chip's feed points follow its TopMetal2 straps every 200 um (``signoff/jiuhua_rx_compact.power.toml``, written by ``make OUTLINE=compact power-sources``). The power density rises with the smaller core, from 6.7 to 8.6 mW/mm2 on the workload (37.37 mW of release 1.2) and from 11.1 to 14.2 mW/mm2 at full load (61.6 mW). The static drop of release 1.2 was 0.081% of the supply, so the same grid is expected to stay far below the 2% limit. The sign-off IR check measures it.

12.7 Spares
-----------

The spare grid of section 11 is applied to the compact regions unchanged. On trial 4 it holds 384 clusters, 2.15% of the final cell area, and every decoder and equalizer cell lies within 36.8 um of each spare type (``make OUTLINE=compact check-spares SPARES_STAGE=6_final``). B1's status bit uses the spare flop of cluster 379, 166 um from the register unit's read multiplexer, against 594 um in the product, because the register unit's second box lies beside the spare grid over the equalizer.

12.8 Clock tree
---------------

The tree is built as in section 9.3, with the same settings and the same targets, measured by ``make OUTLINE=compact check-gates``. The clk pin lies on the south edge between the west column and the court. On trial 4 the tree took 3,680 buffers and inverters for 16,077 register clock pins, with an insertion delay of 1.729 to 1.971 ns and a skew of 0.243 ns at the slow corner, and 0.113 ns at the fast corner. The cell count misses its target for the reasons of section 9.3, since the bank subtrees are set by the frozen RTL.
