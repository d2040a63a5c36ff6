.. ============================================================================
.. design_review.rst : review findings and their coverage
.. ============================================================================

=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who received only the requirements and the plan. They worked concrete cases through it by hand and reported the faults that they could show. A second review of the plan reported four further cases (S1 to S4). The table below keeps each finding, its severity, the fix now in the specification, and the test or run that covers it. Runs of the testbench are named by their plusargs (``+test=NAME``).

1. Findings
===========

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A rate 3/4 codeword ends with a layer of row weight 15, and a rate 1/2 codeword of first-layer weight 7 starts at once. For 17 cycles two write-backs need the one write port, and the first codeword's drain reads columns not yet written back.
     - High
     - The next codeword waits max(0, 3 (d_last - d_first) - 7) cycles, at most 17. Drain starts after the last write-back. An assertion checks that at most one write-back is in progress.
     - ``+test=mixed``; ``+test=dec_cycles`` (DEC_CYCLES of 2,465 from the one rate 3/4 to rate 1/2 pair); the decoder's write-back assertion in every run
   * - R2
     - Eight symbol-aligned 16-QAM channels: codewords complete 300 cycles apart, the decoder takes three, and holds of the rest delay every later FFT pass 1 past its deadline, so input buffers are overwritten without a count. TREADY held low does the same.
     - Critical
     - Completed codewords wait in the deinterleaver's block pool (S1), so the equalizer never holds the FFT. A codeword is dropped only when the pool is full, at once, and counted per channel. A late pass 1 is counted.
     - ``+test=aligned``, ``+test=backpressure``; FFT unit testbench (late pass 1 and lost symbols counted)
   * - R3
     - The throughput figure as first defined includes the decoder's idle time between arrivals, so it is at least 2,974 cycles and fails the 2,900 limit although the decoder meets it.
     - High
     - The figure counts only back-to-back codewords with early stop disabled (register DEC_CYCLES).
     - ``+test=workload`` (``FIGURE codeword_cycles``), goal ``bench_codeword_cycles``; ``+test=dec_cycles``
   * - R4
     - Every layer's checks hold on the posteriors as read, then a later layer's update flips hard decisions of variables that earlier layers checked. Early stop delivers a word that fails those checks.
     - High
     - An iteration is satisfied only if every layer's checks hold and no hard decision changes at write-back. At the limit without a satisfied iteration, the final syndrome is computed during the drain.
     - Decoder model self-test and unit testbench case; final status compared with the model; ``+test=last_layer`` (final syndrome failing in the last layer alone)
   * - R5
     - A tone-by-tone writer needs about 408 accesses of the single-port LLR memory per 16-QAM symbol, and the FFT then misses its drain deadline.
     - Medium
     - The equalizer visits data tones by interleaver column group and writes bit-masked words, about 40 accesses per symbol.
     - The deinterleaver's assertion on writes per group and per symbol, active in every run; ``+test=aligned``
   * - R6
     - Pass 1 read four samples a cycle on both ports of both input buffers, so a sample of another channel arriving during pass 1 had no port.
     - Medium
     - Pass 1 reads n with n + 64 and then n + 32 with n + 96 on one port of each buffer. The other port takes arriving samples.
     - ``+test=unaligned``
   * - R7
     - The first floorplan placed the posterior pair (1,446 um) in an eastern third of 828 um, and the macro groups took 2,893 um of a 2,483 um core.
     - Critical
     - Macros in bands: front-end column west, estimate and LLR memories in a north band, decoder group south-east around a court open to the east edge.
     - ``make check-floorplan`` (macro places, orientation, spacing, halos, pin sides), in CI and in ``make signoff``; the sign-off ``macros`` and ``placement`` checks of every whole run
   * - R8
     - A spare flop clocked from the decoder's gated clock never clocks the B1 status bit while the decoder is idle, and no metal-only change can repair it.
     - High
     - Spare flops are connected to the ungated clk before clock tree synthesis and stay on the scan chains.
     - ``make check-spares`` (clock source of every spare flop); tests/unit/regs_b1 (a clear while the decoder idles with its clock stopped)
   * - R9
     - A staggered 60 um spare grid forces about 85% local density in the decoder court, where B1 must route without moving cells.
     - Medium-high
     - Hexagonal grid, 66 um spacing, rows 57 um apart (covering radius 38.1 um in straight-line distance), thinned to the placed cells, with the decoder and equalizer regions at 74% local density (runs R10).
     - ``make check-spares`` after the clock tree (in CI) and on the final layout; global-route overflow and router violations of each layout (runs R10, S04). Since release 1.6 the placed layout itself fails: one equalizer cell moved out of its region by the last placement step lies 44.3 um from the nearest spare inverter until the clock tree step adds its cluster
   * - R10
     - The crossing bound equal to one clk period (8.51 ns) exceeds the limit of 8.5 ns.
     - Minor
     - Crossings are bounded at 8.5 ns or less in both modes.
     - ``make early`` in CI; the sign-off ``crossings`` and ``exceptions`` checks of every whole run
   * - R11
     - 17 chains balanced within 10% is impossible with about 100 pclk flops and about 556 per clk chain.
     - Minor
     - Only the 16 clk chains are balanced within 10%.
     - ``make check-floorplan`` (scan_balance) and ``make scan-flush``, in ``make signoff`` on A0 and B1
   * - S1
     - Eight 16-QAM channels evenly staggered (symbol ends 1,762 cycles apart, frames started in one symbol period) each complete a codeword in both symbol 6 and symbol 7. With one fixed LLR region per channel at least two of the 16 completions are dropped, although the average load is within the decoder's throughput.
     - High
     - The LLR memory is a pool of blocks with a free list. Completed codewords wait there for a decoder slot.
     - ``+test=workload`` (staggered case, no drop allowed)
   * - S2
     - One AXI4-Stream packet per codeword ends a rate 1/2 codeword in mid-byte with 28 unused bits and no TKEEP, so a MAC frame of more than one codeword fails its check.
     - High
     - A packet carries all codewords of a frame, packed without gaps, with TLAST after the last one.
     - Every run's scoreboard
   * - S3
     - presetn asserted just before the clk edge that performs a captured APB write clears the captured address and data at slightly different times, and the clk domain writes a mixture to any register.
     - High
     - The captured address, data and direction, and the returned read data, are held in flops without reset and reloaded only after the previous handshake has cleared in both domains.
     - ``+test=reset_both`` (reset sweeps across a transfer); register unit testbench
   * - S4
     - The sample port rule allowed eight samples in eight consecutive cycles, while a synchronizer built for one sample every 11 cycles has no room for a burst.
     - Medium
     - The specification allows bursts of eight consecutive samples within 88 cycles, and an eight-entry FIFO takes them.
     - ``+test=aligned`` and ``+test=reset_both`` (bursts) and the synchronizer unit testbench

2. Review of the specification
==============================

The specification changed the plan in several places (the block pool of the LLR memory, the decoder's schedule and message range, the packet format, the APB bridge, the sample FIFO). It was reviewed again in the same way, from the requirements, the plan and the specification only. The findings are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Channel 2 (16-QAM, rate 1/2, 16 codewords per packet) is disabled after data symbol 5. No last symbol ever reaches the deinterleaver, so the MAC's packet never ends and the 15 blocks of the assembling codeword stay taken.
     - High
     - A falling CH_CFG.EN closes the channel's frame in the deinterleaver early: a drop marker with the packet's end, blocks freed, later groups of that channel discarded.
     - tests/unit/eqdeint (frames cut by a cleared CH_CFG.EN)
   * - F2
     - With TREADY low, software clears CTRL.ENABLE while the output buffer holds the last beats of a packet. The port's clock stops with TVALID high, and the MAC takes the same beat in every cycle of TREADY. A unit whose clock stops during an event pulse has its event counted in every cycle.
     - High
     - The output unit runs on the ungated clock and takes a drain beat only in a cycle in which the decoder's clock ticks. Event inputs of the register file are qualified the same way.
     - tests/unit/out (CTRL.ENABLE cleared at random while beats wait on TREADY) and tests/unit/regs (events held while the unit clock is stopped)
   * - F3
     - Codewords A and B of one channel with one codeword per packet drain back to back. B's first beat reads the bit store in the cycle before A's end-of-packet clear is written and starts from A's 4 leftover bits.
     - Medium
     - A read that meets the pending end-of-packet clear takes an empty store.
     - tests/unit/out (a read that meets the pending store clear)
   * - F4
     - SYNC_CFG is written between cycles 1 and 2 of a slot. The thresholds, built one bit per cycle, mix old and new bits, and a frame is declared in the middle of the STF.
     - Medium
     - The settings used in a slot are captured at its first cycle.
     - tests/unit/sync (SYNC_CFG written inside a slot)
   * - F5
     - rst_n released just before a clk edge can make its synchronizer take one more cycle, so the first accepted sample is in the fourth cycle, not the third.
     - Minor
     - The interface document states the third or fourth cycle.
     - Not testable at the ports: rst_n also clears CTRL.ENABLE and every CH_CFG.EN, so no sample counts until software writes them again, and the interface document now says so. Only the register reset that makes it so is checked (``+test=reset_core``, ``+test=registers``)
   * - F6
     - With early stop enabled, an iteration that held as read but changed a hard decision waits 3 d_c cycles for its last write-back, so the decoder's stated maximum is exceeded.
     - Minor
     - The interface document states the figures for early stop disabled, the wait of 3 d_c cycles after a held iteration whose flips lie in its last layer alone, and the maxima with early stop enabled (2,931 and 2,763 cycles).
     - tests/unit/dec (first-read intervals with early stop on after the words with the most last-layer flips found at each rate, 2,805 with one wait and 2,538 with two against 2,784 and 2,448, after a flip seen in time and after an early stop, each against the schedule model). ``+test=workload`` and ``+test=dec_cycles`` measure the figures with early stop off
   * - F7
     - The unit estimates and the floorplan figures of the plan are below the synthesized sizes.
     - Minor
     - The run table records the synthesized figures, and the outline is derived from them.
     - runs/runs.rst, section 2 (synthesized cells by unit); the outline derived in the specification, section 7.1, and checked by ``make check-floorplan``
   * - F8
     - rst_n asserted in mid-packet ends the packet without TLAST, and the MAC appends the channel's next packet to it.
     - Minor
     - The interface document and the integration notes require the MAC's stream input to be reset with rst_n.
     - ``+test=reset_core``: m_axis_tready is held low inside the first packet, so rst_n cuts it without TLAST, and the run fails if no packet is open at the reset. The sink fails on m_axis_tvalid high during rst_n or before the first codeword after the reset has completed, and the cut channel's next packet is matched from the first bit of a new frame

The review also confirmed that both B1 changes fit in the spare budget with the nets that A0 provides: the sticky bit needs one spare flop and four NAND2 gates, and the saturation change reconnects tie outputs. The saturation constant of A0 (63) is built from tie-high cells only, so the value 48 takes its four low bits from an existing tie-low net or one spare inverter.

3. Review of the clock gating
=============================

The register-bank clock gating of release 1.1 changed the architecture, so the plan (section 9.2 of the specification) was reviewed again by a reviewer who had no part in it, while the RTL was being written. The reviewer worked the cases through the plan and the decoder's RTL of that time, and ran the decoder unit testbench on copies with enables tied high or moved by one cycle, and a synthesis of the delay line alone. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Twelve decoder pipeline gates tied open at once leave every unit testbench result unchanged, because their contents are read only with their valid bits. The plan's claim that a forced-high enable always fails a test cannot hold for such banks, and a gate stuck open would cost power unseen.
     - High
     - The specification states that forced-low enables fail for every gate, forced-high enables for banks that hold state read while their gate is closed, and that an enable open too often in a pipeline bank is seen in the measured load fraction of each bank.
     - ``make gate-force`` (every gate forced high and low, survivors listed in runs/power_1_1.rst); the bank load table of runs/power_1_1.rst
   * - G2
     - The delay line kept in place adds about 36,800 um2 to the decoder (the 47-to-1 read and the input fan-out to 47 words), which takes the decoder region from 69% to about 74% of its area.
     - Medium
     - The regions are sized from the synthesized netlist, and the floorplan check reports the new starting utilization of the fixed outline.
     - ``make check-floorplan``; specification section 7.1
   * - G3
     - One-cycle pulse flops grouped with a gated bank would stay set behind a gate that opens only to set them (ev_cw_done, reg_write, dec_status_clear).
     - Medium
     - Pulse flops stay on their unit's clock (specification section 9.2).
     - ``+test=registers``, ``+test=workload`` (interrupt and counter checks); ``make gate-force``
   * - G4
     - The APB capture registers and PRDATA qualify for gates, but their load condition comes from psel, a port, and cannot be registered a cycle ahead without writing the previous transfer.
     - Medium
     - The pclk front end stays ungated (specification section 9.2).
     - ``+test=registers``, ``+test=reset_apb``
   * - G5
     - A one-cycle-early enable of the decoder's layer register is caught only in the mixed-rate phase, and only by an RTL assertion.
     - Low
     - Assertions stay on in every forced run.
     - ``make gate-force`` uses the testbench's assertions unchanged
   * - G6
     - The lead of a gate's clock over its flops was an estimate (0.6 ns), and may reach 0.8 to 1.0 ns for the largest banks.
     - Low
     - The specification takes the lead from ``make check-gates``, which reports it for every gate with its enable slack.
     - ``make check-gates`` at both corners; the sign-off command's gating slack
   * - G7
     - Chains stitched by location join flops under different gates, which adds shift-mode hold pessimism of about 0.1 ns a link.
     - Low
     - Hold in shift mode is repaired and signed off like any other path.
     - Sign-off timing in mode ``shift``
   * - G8
     - Capture mode is timed in neither mode, since func holds scan_en at 0 and shift at 1.
     - Low
     - Listed as a weakness in the README, as before.
     - Not covered
   * - G9
     - The plan said every bank gate is closed after rst_n, but the delay line's write pointer resets to its first word and opens a gate in every cycle.
     - Low
     - The specification names the exception.
     - ``+test=reset_core``
   * - G10
     - The decoder document did not list its gated banks, the specification placed the decoder's event flops on the ungated clock, and the decoder's planned saving is a workload figure while the decoder is busy 2,784 of 2,970 cycles at full load.
     - Low
     - The unit documents list their gated banks, and the power record gives the workload on which the figures hold.
     - runs/power_1_1.rst

The reviewer found no fault in the resets of the decoder, the ring's delay (3d + 3 cycles for d = 7, 8, 14 and 15, the oldest word read at the edge that overwrites it), the decoder's eight-cycle turnaround and bypass, or the B1 changes, whose spare flop stays on the free clock. The SRAM chip enables are already asserted only on a read or write. The same-edge read of the oldest word is a hold path between two gated subtrees, and the check-message SRAM inputs are now launched from gated banks, so both are timed at the fast corner by the sign-off run.

4. Figures checked without a fault
==================================

The reviewers recomputed and found right the macro area (1,287,871 um2), the first core estimate (4.11 mm2, 2,483 x 1,655 um), the edge pin counts (28, 38, 84 and 38), the SRAM clock-to-output times and the 512x32 read path, the east-edge budget, the FFT drain window (2,464 cycles), the codeword arrival interval (2,974 cycles), the Q register depth (53 words), the memory fills and the spare area. A layer costs 3 d_c + 7 cycles when the next read is issued exactly with the first write-back; the specification budgets 3 d_c + 8. A 66 um hexagonal grid covers every point within 38.1 um in straight-line distance but only within 45 um in Manhattan distance, so the coverage script states its metric.

5. Review of the clock tree
===========================

The clock tree plan (specification, section 9.3) was reviewed by a reviewer who had no part in it, on the plan and on the trial layout of the plan. ``make check-clock`` was run on the trial layout, and the router timed the trial layout and release 1.1 in the functional mode at the slow and fast corners on the flow's extraction. The sign-off timing of the trial layout in both modes, its clock gate check, its clock tree log and its clock power listing were read, the scan chains were traced in its netlist, and the delay table was recomputed from the slow Liberty view. No layout was rebuilt, and the typical corner and the power analysis were not rerun. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The trial layout of the plan misses the skew target of 0.30 ns over all clk registers, with 0.320 ns in the clock gate check (1.866 to 2.186 ns, slow) and 0.365 ns in its sign-off. The low end is the top row (376 flops, 374 of them spares), whose skew is 0.222 ns against 0.20 ns within a unit. Without that row the skew is 0.286 ns. The early spares launch the worst scan links of the layout into u_eq flops behind two gates, with 56 hold endpoints under 0.10 ns at the fast corner (+0.071 ns at worst), where release 1.1 had none. Sign-off reads +0.085 ns (spare_340_sdfrbpq_1 to u_eq.chain[3][3]) in both modes.
     - Medium
     - The target stays over all clk registers, spares included. The plan names the spares as the low end, and the miss stands in the README's open items with the best figure of the release layout. The top row's own skew is given by unit.
     - ``make check-gates`` (skew over all registers and by unit, reported, not failed); hold of the spare links by sign-off timing at the fast corner in modes ``func`` and ``shift``
   * - T2
     - The trial layout holds 3,761 clk tree buffers and inverters, against the plan's 2,700 to 3,000 and the target of at most 3,000. The bank subtrees hold 3,113 cells for a least count of 1,856 leaves, because the estimate takes no intermediate stage in large banks. The 48 gates of the decoder's delay line alone drive 837 cells for 432 leaves, and u_dec.u_cnu.u_cg_message 82 for 58. The trunk and unit levels hold 648 cells, against a least count of 309 leaves and about 250 trunk and repeater cells.
     - Medium
     - The plan takes its estimate per level from the trial layout (3,800). The target of 3,000 stays, and its miss stands in the README's open items, with the delay line's subtrees as the largest share.
     - ``make check-gates`` reports the count, which no check limits
   * - T3
     - The plan's clock tree power of 10.5 mW is not the sum of its parts (8.9 mW for the trunk and unit levels and 1.7 mW for the bank levels). The clock power listing of the trial layout gives 8.93 mW for its 648 trunk and unit cells and 1.74 mW for the 3,113 bank cells, 10.67 mW in all. The target of at most 8.6 mW stays in the table, although the plan states that no tree can meet it.
     - Low
     - The plan gives 10.7 mW and states that the tree alone cannot reach the target, because the ungated sinks are fixed by the frozen RTL. The target stays, and its miss stands in the README's open items.
     - The power check of the release sign-off runs, split by class with ``scripts/power_breakdown.py`` (runs/clock_tree_1_2.rst)

The reviewer found no fault in the other cases. On the trial layout the SRAM leads are 0.338 to 0.844 ns slow and 0.144 to 0.358 ns fast, inside both windows, with read setup of +0.948 ns or more, read hold of +1.503 ns or more and input setup of +3.763 ns or more. The input hold from u_sync.ib_data[2] to u_fft.u_in1 is +0.035 ns at sign-off (+0.036 ns in release 1.1), held by 0.21 ns of hold buffers. That SRAM leads by 0.144 ns at the fast corner, so any shift beyond 0.044 ns, such as the 0.30 ns skew budget (-0.265 ns), leaves the window and fails ``make check-clock``, and a smaller one is judged by sign-off. The worst enable slacks are +2.906 ns setup (u_sync.u_cg_sample) and +0.695 ns hold slow, and +0.255 ns hold fast (u_eq.u_cordic.u_cg_result), against +2.999, +0.731 and +0.267 ns in release 1.1, although the gate leads moved by -0.587 to +0.063 ns. The 16 clk chains hold 1,004 or 1,005 flops each, with 13 to 44 of the 374 spare flops, and shift mode has +1.781 ns setup and +0.035 ns hold. B1's status flop, the spare flop nearest the read multiplexer (spare_367_sdfrbpq_1), is clocked at 2.061 ns slow and 0.906 ns fast, within 0.06 ns of the register unit flops and decoder flags that it reads and feeds. The 66 port registers lie 0.032 ns below and 0.011 ns above the mean of 2.044 ns slow, and within 0.015 ns fast, inside the integration notes' 0.060 ns. Sign-off puts its 98 port registers within 0.164 ns of the mean, against its limit of 0.5 ns. The delay table agrees with the slow Liberty view, and the trunk distances (964 and 3,117 um), the least leaf counts (1,856 and 309) and the sinks of each level agree with the trial layout, which has 374 spare flops where the plan gives 375.

6. Review of the compact outline
================================

The compact outline (specification, section 12) was reviewed by a reviewer who had no part in it, on the plan, the floorplan scripts and the layout of floorplan trial 4 (commit ``2aa33ad``), with the first whole sign-off run of the compact A0 (S45) as far as it had run. The reviewer counted pins and routed wires per edge and channel (``scripts/channel_tracks.py``), measured the decoder court's wire use and density, the spare distances, the SRAM clock window and the fast-corner hold of the SRAM inputs, the IR drop of S45, B1's spare cells in the compact B1's ECO log, and the places and clock arrivals of the port registers. The findings are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - S45 fails ``electrical`` (port_buffers) on scan_in[7], which meets the first flop of chain 7 at 1.65 mm from its pin with no buffer. The setup repair after the tree took out its pin buffer (and those of scan_in[13] and scan_in[14], which got inverter pairs). The same path is the layout's worst hold, +0.050 ns at the fast corner in S45.
     - High
     - After the repair on the built tree, every input that meets logic other than buffers, inverters, delay cells and antenna diodes gets a new buffer at its pin (``flow/port_buffers.tcl``, commit ``50f308a``). The product's databases of release 1.2 have no such input, so its layout is unchanged.
     - Sign-off ``electrical`` and fast-corner ``slack`` of the compact A0 (S46) and of the release runs
   * - K2
     - The compact level has no pin table, strap table or integration figures, and the product's pin table (integration notes, section 8) was that of release 1.0: 129 of its 188 rows differ from the layout of release 1.2, and the specification placed clk at x = 939 um against 837.6 um in that layout. The pin placer orders the pins within each window, so positions move between releases.
     - Medium
     - The pin and strap tables are generated by ``scripts/pin_table.py`` from the release layouts, the product's from release 1.2 and the compact's from release 1.3, and the integration notes give the compact outline its own section. The specification names the layout for the clk position. The pins stay ordered by the placer; the release layout files are the hand-off.
     - ``doc/integration_pins.rst`` and ``doc/integration_pins_compact.rst``, generated from the release DEF files
   * - K3
     - B1's status bit in the compact layout uses the spare flop of cluster 379, 166 um from the DEC_STATUS read multiplexer, and NAND2 gates 62 to 86 um from it (594 um in the product). The spare grid covers the decoder and equalizer only, and the register unit, where the bit is read, lies outside it. Seven gates are used, and the status bit's paths have +5.5 ns of setup and +0.25 ns of hold.
     - Medium
     - Not changed in release 1.3: the spare grid covers the units that the specification names, and the distance costs only wire on paths with over 5 ns of slack. A spare cover over the register unit is listed as an open item.
     - B1's ECO log (distances per spare cell) and the sign-off ``slack`` of the compact B1 (S47)
   * - K4
     - The 28 sample registers lie 50 to 869 um from their west pins, against 21 to 340 um in the product, because the sync region reaches 867 um east of the edge. Setup from the pins is +3.03 ns at the slow corner (product +3.08 ns) and hold +0.128 ns at the fast corner.
     - Low
     - The specification's compact section states the spread with its slack. The west budget leaves 4.7 ns inside the block, so no region is added.
     - Sign-off ``slack`` (port paths) of every compact run
   * - K5
     - The plan's figures differed from the layout: 388 spare clusters (384 in the final layout), no channel over a quarter of its tracks (equalizer to deinterleaver 363 of 1,114), every rail within 50 um of a strap (the VDD rails run 73 and 77 um past the last strap at the core's ends, in the product's west end too), a section number in the compact settings, and no SRAM clock window result in the record.
     - Low
     - Figures and statements corrected in the specification and the settings. The SRAM clock window of the compact layout is given in the release record.
     - ``make OUTLINE=compact check-clock`` in the release record

The reviewer found no fault in the other cases. The pins per edge use at most 13% of their window's tracks. The channels between units carry at most 349 routed wires over 1,114 tracks (equalizer to deinterleaver), and the halo bands along the SRAM pin rows 1 to 20 nets lengthwise against 95 tracks. The decoder court uses 22.7%, 32.2%, 27.6% and 24.5% of Metal2 to Metal5 (product 22.7%, 33.1%, 26.3% and 26.1%), at a final density of 80.1% against 80.8% in the product. Every decoder and equalizer cell lies within 36.8 um of each spare type. The SRAM leads are 0.317 to 0.745 ns at the slow corner and 0.144 to 0.315 ns at the fast corner, inside both windows, and the input hold from u_sync.ib_data to u_fft.u_in1 is +0.229 ns fast and +0.585 ns slow (+0.036 ns in release 1.1). The static IR drop in S45 is 0.942 mV (0.078%) at 37.1 mW, about 0.13% when scaled to full load. The 66 clk port registers arrive within 0.075 ns of the mean at the slow corner, and the AXI4-Stream registers lie 45 to 346 um from their pins (698 to 813 um in the product), with +1.659 ns of output setup. The reviewer ran no full-load simulation or full-load IR analysis of the compact layout and did not time the compact B1 on a sign-off extraction.

7. Review of the receiver repairs
=================================

The repairs of release 1.4 (the synchronizer's LTF timing, the stop of CTRL.ENABLE once the synchronizer holds no sample, the hold of a low CH_CFG.EN until the units have taken it, and the check-message limit of 16) were reviewed by a reviewer who had no part in them, on the requirements and the specification alone. The reviewer worked the cases by hand and with a short model of synchronizer sections 3.1 to 3.5 of their own, which gave the specification's own echo rates within a factor of two. Release 1.4 was signed off without a change for them, and release 1.5 changes the RTL for V1 to V3. The findings are given in the table below, with the fix of each.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Reset settings, CFO 12 kHz, level 200, 30 dB, an echo 16 samples late at 1.5 times the first path. The echo's first occurrence gives the peak (m = 25), the first path's second occurrence gives m = 17, below 11/16 of it, so the timing point falls on the echo and every window starts 14 samples into the next symbol's prefix. Echoes of 1.0 to 1.2 times the first path misplace 25 of 120 frames in the reviewer's model, and 1.4 to 1.6 times 78 of 120.
     - High
     - Release 1.5: a new peak of the first occurrence is led by the old peak at half its magnitude or more, and the timing point comes at the latest at the lead's second occurrence (synchronizer section 3.4). Lost codewords in the model at 30 dB fall from 22 to 11 of 800 (0.9 to 1.0) and from 194 to 3 (1.4 to 1.6).
     - Synchronizer unit bench run strong (the case above on channel 0, passing); two of its channels, at 1.6 and 2.0 times, stay late and are listed
   * - V2
     - THRESHOLD 30 with END_THRESHOLD 4, or THRESHOLD 4 with END_THRESHOLD 24, single path at 30 dB: the plateau ends at LTF offset 33 or later, after the first occurrence was judged, so the second occurrence becomes the peak, the third the timing point, and the windows land 128 samples late (10 of 10 frames). END_THRESHOLD 8 with a 0.9 echo at 30 samples misplaces 12 of 12.
     - Medium
     - Release 1.5: a confirmed plateau also ends below 16 / (32 G), whatever the thresholds (synchronizer section 3.3).
     - Synchronizer unit bench runs floor and floor2
   * - V3
     - EN is cleared 10 cycles after a channel's LTF window and set again by the next APB write, about 30 cycles later. The LTF is still in the FFT and the equalizer, reaches the deinterleaver at least 448 cycles after the window, and opens an empty frame there. The channel's next frame ends it with CW_DROPPED[c] = 1 and INT_STATUS.CW_DROP set, which interface section 3.2 excludes for a cut frame. A stop of CTRL.ENABLE around the toggle shortens the gap in running cycles to about 20.
     - Medium
     - Release 1.5: the deinterleaver marks an LTF that has left the synchronizer and not yet arrived, and a cut while it is in flight makes its frame start stale (deinterleaver section 4.3).
     - Stop bench test ghost (EN toggled 10 to 302 cycles after the LTF windows, 8 and 6 channels)
   * - V4
     - With early stop enabled (the reset value) a rate 1/2 codeword that waits after each of its first seven iterations takes 2,931 cycles, above the specified 2,900. Six waits need two pairs of successive waits, each of which needs the last layer's flips to form a codeword of the last layer's columns (rank 187 of 189).
     - Medium
     - None in the RTL (a cap of five waits, 2,889 cycles, or no wait right after a wait, 2,868 cycles, would meet it). Interface section 4 states the bound against the specification's limit, and the README lists it as missed.
     - Decoder unit bench (2,805 cycles with one wait, the most found in the model; ``model/late_waits_a0.txt``)
   * - V5
     - The echo6 run of the synchronizer unit bench checks the window against ADVANCE + 2 samples before the second LTF symbol, and synchronizer section 9 states that its channel 3 lands 12 samples early, inside the interference-free span. The run is specified to fail.
     - Low
     - Kept as a listed miss. In release 1.5 the leads of section 3.4 move channel 3 to 17 samples early, one sample before its span, and channels 1 and 5 beyond the stricter limit, and the echo run fails the same limit on channels 0 and 2 (synchronizer section 9).
     - ``scripts/unit.sh`` (sync: 15 of 19 runs pass, the four failing ones listed)
   * - V6
     - The frame section gave the allowed delay spread as the prefix less ADVANCE, but the window lies ADVANCE + END_LAG - 2 samples early. END_LAG 0 with ADVANCE 0 places it 2 samples late on a single path, and END_LAG 15 with ADVANCE 4 leaves 15 samples for the spread.
     - Low
     - The frame section gives the window advance as ADVANCE + END_LAG - 2 samples.
     - Synchronizer unit bench run sidelobe4 (ADVANCE 4, END_LAG 3)
   * - V7
     - Decoder section 4 stated that a posterior written at SAT keeps that level. Against an opposing message, Q = SAT + 16 is limited to 63 and the posterior falls to 47 in both revisions.
     - Low
     - Decoder section 4 states both cases.
     - Decoder unit bench phases over OFFSET 0 to 3 and early stop

The reviewer found no fault in the other cases: the 83-cycle stop bound, a sample offered in the cycle of the ENABLE write, EN cleared and set while stopped, a one-cycle low of EN while running, a cut pending across a stop, rst_n during a held stop, events held by a stopped unit, the single-path window at CFO up to 15 kHz and levels 64 to 512 for several ADVANCE and END_LAG pairs, back-to-back frames, the decoder's cycle figures and the message widths.

8. Review of the second repair change
=====================================

The lead, the plateau floor and the stale LTF of release 1.5 were reviewed apart from their design, on the specification, the models and the unit benches, before the release layout. The review ran the synchronizer and stop benches, the models on the same seeds with the synchronizer model of release 1.4, and a bench of the deinterleaver alone for the LTF flight, which was seen to fail on release 1.4's RTL. No top-level run with EN edges placed against ``sym_valid``, no FFT_LATE case and no run at ``CHANNELS`` = 7 was made. The findings and what release 1.5 does about them are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A bump of the first occurrence ahead of the peak reaches half of it and is taken as the lead: about 8% of single-path frames start their window 18 samples earlier. With a later path that the tail does not follow this brings ISI. Echoes of 29 to 30 samples at 0.3 to 1.0 lost 24 and 21 of 800 codewords at 30 and 20 dB against 1 and 1 in release 1.4 (the review's draw).
     - High
     - The tail now follows paths up to 32 - ADVANCE samples (synchronizer section 3.4), which brings the 29 to 30 samples case to 9 and 2 of 800 against 4 and 1 (``echo_rates.py`` draw). A test that tells a real first path from a sidelobe was not found: checking the lead in the second occurrence cost more frames with echoes of 0.9 to 1.0 than it saved. The early single-path windows stay, and are listed in the README.
     - Synchronizer section 8 tables; the echo and echo6 runs show the early windows as listed misses
   * - R2
     - ADVANCE 4 with END_LAG 15, single path: the lead limit and the hold-back ignored END_LAG, and windows started 35 to 40 samples early, before the prefix.
     - Medium
     - The hold-back counts END_LAG - 2 in, B = 94 + 2 ADVANCE + END_LAG + tail. Single paths at 30 and 12 dB then lose none of 800 (windows from 17 to 27 samples early).
     - ``echo_rates.py --sync-cfg 0x1f10661e``; no unit-bench run
   * - R3
     - THRESHOLD 0 with END_THRESHOLD 0 finds frames in noise (64 in 96,000 samples), which synchronizer section 7 excluded before the floor.
     - Low
     - Synchronizer section 7 states that a THRESHOLD below 16 finds false frames in noise through the floor.
     - Not covered by a run
   * - R4
     - ``scripts/unit.sh`` accepted any number of failures in a listed run, and echo6 now fails on three channels.
     - Low
     - Each listed run names the error count of each of its patterns, and the bench was seen to fail with a wrong count.
     - ``scripts/unit.sh``
   * - R5
     - A stale mark was cleared only by its own frame start, so a cut LTF that never arrives (a held staging area) would cost the channel's next frame.
     - Low
     - The channel's next LTF leaving the synchronizer also clears the mark (deinterleaver section 4.3).
     - Deinterleaver flight bench (``tests/unit/flight``), which fails on the RTL before the fix

The review found no fault in the floor at the other settings tried (lost codewords of 400 at 30 and 12 dB: THRESHOLD 30 with END_THRESHOLD 4, 0 and 0 against 309 and 180 before; 4 with 24, 0 and 172 against 305 and 305), in the deinterleaver flight with EN falling 0 to 300 cycles after ``sym_valid``, a frame start in the cycle in which EN returns and reset in the middle, and in the stop bench at 8 and 6 channels.

9. LTF timing against two paths after release 1.5
=================================================

The LTF timing of release 1.5 (the 32-sample segment, its lead, tail and hold-back) was measured against two-path channels within the delay spread, in the synchronizer model and in the synchronizer bench: the five fixed cases that the model now keeps as ``FIXED_ECHOES``, each over 16 noise draws, 128 random echoes of up to 1.5 times the first path, and the rates of ``tests/probes/echo_rates.py``. The findings and what release 1.6 does about them are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Reset settings, level 200, 30 dB, two paths within the cyclic prefix less the advance, the sum scaled to the level: 11 samples at 0.89 (-9 kHz), 9 at 0.94, 6 at 0.97, 28 at 0.95 and 24 at 0.97, each with a fixed phase. The model of release 1.5 placed 9 of the 80 windows of the model's check (16 draws a case) outside the span, and on the bench's vectors of these cases it placed windows from 95 samples late to 20 early. Its peak, lead and tail came from the 32-sample segment correlation, whose side lobes reach the magnitude of a path, and the synchronizer bench listed echo, echo6 and strong as misses.
     - High
     - Release 1.6 correlates the signs of the last 128 samples with the whole long training symbol, so a path shows with the symbol's circular correlation, and times the window from the first sample from age 124 that reaches 28 of 192, followed up its peak for two samples at most (synchronizer section 3.4). Lead, tail and hold-back are gone. At 30 dB, 800 frames a band, 0 to 4 windows lie outside the span up to 1.6 times the first path, all early and none lost; the five cases over 400 draws each lose no codeword and place every window in the span, against 6 to 24 lost and 6 to 75 outside with the model of release 1.5 (synchronizer section 8).
     - Model self-test (fixed cases, 16 draws each; 128 random echoes), which fails on the model of release 1.5; synchronizer bench runs fixed, fixed2, fixed6, random, random2 and random6, of which all but random fail on the RTL and model of release 1.5; echo, echo6, sidelobe and sidelobe4 now nominal
   * - L2
     - A later path near twice the first path's amplitude: the first path's sign correlation stays below the level of 28 in about 4% of frames at 30 dB (7% at 20 dB), which are timed on the later path, late by its delay; 1 to 3 of 800 frames lost (synchronizer section 8). The strong run's channel 6 (14 samples at 2.0) is one of them.
     - Medium
     - None in release 1.6, whose sign correlation does not separate a first path 6 dB below a later one from the side lobes of two near-equal paths. Release 1.7 replaces it (section 10, L4 and L5).
     - Section 10
   * - L3
     - The sign register of 128 samples grows the synchronizer from 241,063 to 366,024 um\ :sup:`2` of cells, and the west column's fixed height left the FFT region at 100.1%, where global placement stopped.
     - Medium
     - The FFT and sync regions reach east by as much as holds both at 74%, as in the compact outline (``flow/plan.tcl``); they end 208 um further east.
     - The layout of release 1.6 (``runs/release_1_6.rst``)

10. LTF timing against two paths after release 1.6
==================================================

The 128-sample sign correlation of release 1.6 was measured against two paths with later paths from below the first path's amplitude to 2.2 times it, at 30, 20 and 16 dB: six further fixed cases (the model's ``FIXED_ECHOES`` 6 to 11), a noise-free grid of delays 1 to 30, amplitudes 0.5 to 2.0 in steps of 0.05, 16 phases and three CFOs (44,640 cases), and random draws in the model and in ``tests/probes/echo_rates.py``. The findings and what release 1.7 does about them are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L4
     - A later path stronger than the first (30 samples at 1.96, 24 at 1.84, 28 at 1.65, 30 dB): the signs of the sum follow the later path, so the first path's sign correlation falls below the level of 28, and the window is placed on the later path, up to 28 samples late. With the receiver model, 8 of 1,600 frames at 1.0 to 2.0 times lay late at 30 dB and 8 at 20 dB.
     - High
     - Release 1.7 keeps a magnitude bit for each part of the received samples (set at about the part RMS, from P) and of the reference, and correlates the two-bit parts, which adds the paths nearly linearly. Without noise a first path gives 155 or more of about 470 below a later path of twice its amplitude, against a level of 125 (synchronizer section 3.4). The search starts at age 116, since a stronger later path can end the plateau past offset 35 (8 of 240 frames with 28 samples at 1.97 at 16 dB in the model were then searched from after the first path's peak).
     - Model self-test: fixed cases 9 to 11 over 16 draws each, and 256 random echoes of up to 2.2 times the first path at each of 30, 20 and 16 dB, which fail on the model of release 1.6; synchronizer bench runs strong, paths and paths2, which fail on the RTL and model of release 1.6, and paths7, paths6, random30, random20, random16, mixed7 and mixed6. The late start of the search is covered by the rates probe only.
   * - L5
     - Two paths of near-equal strength (29 samples at 0.98, 30 dB; 19 at 0.84, 20 dB; 24 at 1.0, 16 dB): their sign correlations raise side lobes to the level of 28 up to 31 samples before the first path, and the window starts that early.
     - High
     - The two-bit correlation's side lobes stay below 110 without noise. The peak is the largest of the sample that reaches the level and the two after it, so a side lobe two samples before the peak (about 105 for one path) is passed.
     - Model self-test fixed cases 6 to 8; synchronizer bench runs paths, paths2, paths7 and paths6
   * - L6
     - The magnitude bits add 2,048 flops: the synchronizer's cells grow from 366,024 to 570,202 um\ :sup:`2`, and the fixed outline starts at 58.02%, above the floorplan check's bound of 55%. At 74% the west regions reached past the equalizer region.
     - Medium
     - The bound is 59% (specification section 7.1). The FFT and sync regions stop one halo short of the north band and take what they lack in the free middle of the die (``flow/plan.tcl``).
     - The layout of release 1.7 (``runs/release_1_7.rst``)
   * - L7
     - Weaknesses that remain: beyond about twice the first path's amplitude the first path can fall below the level (1 of 4,000 frames at 2.0 to 2.2 times at 20 dB was placed late). The bench's random runs and paths7 and paths6 pass on release 1.6 as well, so only strong, paths and paths2 show that defect there.
     - Low
     - The first part is answered in release 1.8 up to about three times the first path's amplitude (section 11, L8); what remains beyond that is L9.
     - Synchronizer section 8


11. LTF timing against stronger later paths after release 1.7
=============================================================

The two-bit correlation of release 1.7 was measured against later paths of 2.5 to 5 times the first path's amplitude: seven fixed cases of delays 21 to 30 at 2.86 to 3.87 times, at 30 and 24 dB (the model's ``FIXED_ECHOES`` 12 to 18), random draws in the model's self-test and in the rates probe with 16-QAM rate 3/4 codewords decoded both with the design's windows and with every window at its nominal place (``tests/probes/echo_rates.py --rate 3/4 --nominal``), and a grid without noise of delays 1 to 30, 16 phases and three CFOs (``tests/probes/echo_grid.py``, 1,440 frames an amplitude). The findings and what release 1.8 does about them are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L8
     - A later path of more than about 2.5 times the first: the first path's correlation, about 470 / sqrt(1 + a\ :sup:`2`) with the later path's side lobe added, stays below the path level of 125, and the window is placed on the later path, d - 2 samples late. At rate 3/4 frames that the nominal window decodes are lost. Without noise 15 of 1,440 windows of the grid lie outside the span at 2.5 times, 200 at 3, 702 at 3.5 and 1,051 at 4.
     - High
     - Release 1.8 takes the first path at 84 from age 124 on and keeps 125 at ages 116 to 123, while the register still holds samples from before the frame was found (synchronizer section 3.4, commit ``dd49210``). Without noise every window of the grid lies in the span up to 3 times the first path.
     - Model self-test: fixed cases 12 to 18 over 16 draws each, random echoes of up to 3 times the first path at 30, 24, 20 and 16 dB, and 64 frames of 3 to 4 times at each SNR with at most 4 windows outside; all three fail on the path level of release 1.7. Synchronizer bench runs far, far2, far7, far6, strong4_30, strong4_16 and strong4_7, which fail on the RTL and model of release 1.7, and strong4_6, random4_30, random4_24, random4_20, random4_16, mixed4_7 and mixed4_6. The rates probe at rate 3/4 (synchronizer section 8). The fixed cases at the ports, ``tests/probes/port_far.py``.
   * - L9
     - What remains: from about 3.2 times the first path's amplitude the first path's correlation, lowered by the later path's side lobe at its place, can stay below 84, and the window is placed on the later path. Without noise 3 of 1,440 windows of the grid lie outside the span at 3.25 times, 17 at 3.5, 34 at 3.75, 65 at 4, 194 at 4.5 and 400 at 5, all late; the rates with noise are given in synchronizer section 8. A first path three or four samples ahead of a later path more than about three times as strong cannot be told apart from that path's own rising side lobes, and its window can start one or two samples late.
     - Medium
     - None. The two-bit correlation's side lobes three or more samples ahead of a path reach about a fifth of its peak (94 without noise), where such a first path lies; a lower level would place windows early on those side lobes instead.
     - Synchronizer section 8; the self-test's bounded check and the bench's one late window a run in the random4, mixed4 and strong4 runs.
   * - L10
     - The lower level lets a side lobe three samples before a strong path's peak reach it, and the window then starts up to three samples before its nominal place, which the span allows unless a later path ends within one to three samples of the prefix's end.
     - Low
     - None
     - Synchronizer sections 3.4 and 8; the echo and echo6 runs keep their check of at most ADVANCE + 2 samples and pass.
   * - L11
     - Weaknesses of the new tests: the random4 and mixed4 runs and strong4_6 pass on release 1.7 as well (one late window or none each), so only far, far2, far7, far6, strong4_30, strong4_16 and strong4_7 show that defect in the bench. In the random4, mixed4 and strong4 runs the bench admits one late window a run, whatever the echo, and the self-test 4 of 64 frames from 3 to 4 times, which L9 makes necessary.
     - Low
     - None
     - Synchronizer section 9

