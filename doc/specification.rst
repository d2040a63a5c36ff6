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

Each unit's clock is gated by its own clock gate (sg13g2_slgcp_1 behind the clock_gate wrapper) with CTRL.ENABLE as its enable and scan_en as its test enable. Synthesis infers further gates on wide register enables. The register unit and the spare flops run on the ungated clock.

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

The outline is a 3:2 rectangle (width to height) at 52% starting utilization, counted as standard cells after synthesis with scan plus macros, over the core. It is fixed at RTL freeze from the synthesized area. The plan's estimate of 0.85 mm2 of cells and 1.29 mm2 of macros gives a core of about 4.11 mm2, 2,483 x 1,655 um. The figures of the real outline are recorded in the run table.

Macros are placed in bands that follow the data flow, because the strips (685 to 785 um wide) do not fit three abreast, as listed below.

* West column, from the south edge: u_fft.u_work, u_fft.u_in1, u_fft.u_in0 and u_sync.u_hist, stacked with facing pins, with u_fft and u_sync beside them and the sample registers at the west edge.
* North band, east of the west column: u_eq.u_est and u_deint.u_llr side by side, pins to the south, with u_eq and u_deint below them.
* South-east group: u_dec.u_post0 and u_dec.u_post1 side by side above the decoder court with pins down, and u_dec.u_chk0 and u_dec.u_chk1 on the south edge with pins up. The court opens to the east edge, where u_out lies. It holds the shifters, check-node units and the Q shift register, so that the 63-bit buses cross no macro.

The APB pins enter the north edge above the west column and u_regs lies below them. Macros keep halos of at least 40 um, lie on the manufacturing grid, and sit flush with the core edge or at least 40 um from it. Placement regions keep each unit near its macros and the decoder and equalizer logic compact.

8. Power grid
=============

Signals route on Metal1 to Metal5. The block grid uses Metal1 rails under vertical TopMetal1 straps, and every rail reaches each TopMetal1 strap of its net through a full via stack. Metal5 straps run across the supply pins of every SRAM, which lie on Metal4, and join them to the TopMetal1 straps. Metal5 carries no straps over the rows, because a strap there took the via stacks of the rails beneath it and left those rails fed through single vias (runs/close_ir.rst). The block's supply pins are on TopMetal1. TopMetal2 belongs to the chip, whose horizontal straps feed the block where they cross its TopMetal1 straps. The static IR drop is at most 2% per rail at the block level. The chip's own drop adds to it, so the chip must keep its share within its own budget.

9. Scan and clock gating
========================

Every flop is a scan flop. Sixteen chains are clocked by clk and balanced within 10%, and one chain on pclk holds that domain's flops. Chains are stitched by location after global placement and end on no synchronizer's first stage. SRAMs are not on chains, and their outputs are captured by scan flops. Clock gates take scan_en as their test enable.

10. Sign-off
============

The block is one flat hardened level, so timing across levels is not needed. Its sign-off configuration holds the specification's limits. The targets that the sign-off command does not measure are measured by the project's own scripts: starting utilization, aspect ratio, pin sides, macro halos and orientation, chain count and flush, spare coverage and area, the four-state reset check, the ECO gate count and the base-layer comparison.

11. Spares and revision B1
==========================

Spares are about 2% of cell area, in clusters of one each of sg13g2_inv_1, sg13g2_nand2_1, sg13g2_nor2_1 and sg13g2_sdfrbpq_1 (84 um2). Clusters are placed after global placement on a hexagonal grid with 66 um spacing and rows 57 um apart over the decoder and equalizer regions, plus one ring at their edges. Each cell type then forms a lattice of covering radius 38.1 um, so one of each type lies within 40 um, in straight-line distance between cell centres, of every decoder and equalizer cell. Gate inputs are tied. Spare flops are connected to the ungated clk before clock tree synthesis and are stitched into the chains.

Revision B1 makes two changes, each from at most 30 spare gates, with no cell added or moved:

1. A posterior that saturates at write-back is written at three quarters of full scale (plus or minus 48 in place of 63). The saturation value of all nine write-back lanes comes from one constant driven by kept tie cells in A0, so the change reconnects tie outputs.
2. DEC_STATUS.UNCORRECTED becomes a sticky, write-one-to-clear bit set by every codeword that ends at the iteration limit with a nonzero syndrome. A0 drives its read path from a kept tie and provides the clear strobe, the write data bit and the decoder's failure signal on the ungated clock, so B1 needs one spare flop and a few spare gates.

B1 is a script on A0's routed database. It is proved equivalent to the B1 RTL, which is a patch applied to a copy of the A0 RTL, and signed off with the same limits.
