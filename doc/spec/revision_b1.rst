.. ============================================================================
.. revision_b1.rst : revision B1, metal-only respin of A0
.. ============================================================================

===========
Revision B1
===========

1. Design
=========

Revision B1 is a metal-only respin of the routed A0 database for two changes of function. A posterior that saturates at write-back is written at three quarters of full scale, and DEC_STATUS.UNCORRECTED becomes a sticky status bit. Both revisions are delivered.

B1 adds, removes and moves no cell. It reconnects pins of A0's own cells and of the spare cells of the specification's section 11 on Metal1 and above, so every layer below Metal1 is the same as in A0. Each change uses at most 30 spare gates. The RTL of B1 is A0's RTL with the patch ``eco/b1_rtl.patch``, and the layout is made by the script ``eco/b1.tcl`` on A0's final database. B1 is signed off against the same limits as A0 with ``signoff/jiuhua_rx_b1.toml``.

2. Ports and registers
======================

The ports, the register map and every reset value are those of A0. The differences in behaviour are listed in the table below.

=======================  ============================  ========================================
Item                     A0                            B1
=======================  ============================  ========================================
Saturated posterior      Plus or minus 63              Plus or minus 48
DEC_STATUS bit 0         Reads 0, writes ignored       UNCORRECTED, write-one-to-clear
=======================  ============================  ========================================

2.1 Saturation at write-back
----------------------------

The saturation test is unchanged. A write-back sum T above 63 is written as +48, and one below -63 as -48. Every other sum is written as it is, so posteriors from 49 to 63 in magnitude still occur. All nine lanes take the level from the one constant ``u_dec.sat_level``, which the decoder specification (section 8) describes. The model gives the B1 results with ``sat_level`` set to 48.

A posterior written at 48 keeps that level in the layers that follow, because check messages are limited to 16 (decoder specification, section 4.1). B1 therefore decodes clean codewords at every offset and with early stop on or off, as A0 does. On noisy words at one and two LLR steps per nat both revisions lose equally many codewords, and B1 loses more than A0 only at four and eight steps per nat, where the LLRs are strong (4 against 1 and 80 against 34 codewords of the sweep below). The table below gives the codewords in error in the model, from the probe ``tests/probes/b1_saturation.py``, which decodes random words through the model's own channel at 8 iterations. The first rows are at offset 1 with 100 words a point and two LLR steps per nat. The last row sums a sweep over both rates, offsets 0 to 3, early stop on and off, Eb/N0 of 4 to 10 dB and 1 to 8 steps per nat, with 15 words a point (3,840 words).

==========  =======  ==========  ==========  ==========
Rate        Eb/N0    Early stop  A0 wrong    B1 wrong
==========  =======  ==========  ==========  ==========
1/2         3-8 dB   On or off   0           0
3/4         3 dB     On or off   8           8
3/4         5-8 dB   On or off   0           0
Sweep       4-10 dB  On or off   94          143
==========  =======  ==========  ==========  ==========

2.2 DEC_STATUS.UNCORRECTED
--------------------------

The bit is a flop in the ``clk`` domain on the ungated clock, reset to 0 by rst_n. Its next value is given below, with the names of the register specification.

``b1_status = (done_event AND ev_cw_fail) OR (b1_status AND NOT (dec_status_clear AND reg_wdata[0]))``

done_event is ev_cw_done ANDed with units_ticked, so a codeword sets the bit once, in the cycle after the decoder's last clock edge. ev_cw_fail is set only for a codeword that ended at the iteration limit with a nonzero final syndrome. A write of DEC_STATUS with 1 in bit 0 clears the bit at the edge after the access, and a codeword that fails in that cycle leaves it set. Because the flop does not run on the decoder's gated clock, a clear takes effect while CTRL.ENABLE is 0. LIMIT_SEEN (bit 1) and the clearing of bit 0 do not affect each other. presetn does not clear the bit, and it has no INT_STATUS bit or interrupt.

3. RTL patch
============

``make b1-rtl`` copies ``rtl/`` to ``build/b1/rtl`` and applies ``eco/b1_rtl.patch`` with ``patch -p1``. The patch changes two places of the RTL.

* ``jiuhua_dec.sv``: the parameter VALUE of ``u_sat_level`` becomes 6'd48, so bits 3 to 0 of the constant come from low ties.
* ``jiuhua_regs.sv``: the tie ``u_b1_status_tie`` is replaced by the flop of section 2.2, driving the same signal ``b1_status`` into the read multiplexer.

4. Metal-only change
====================

4.1 What A0 must keep
---------------------

The script finds every object by query and stops with a message when one is missing. A0 must provide the following.

* The tie cells of ``u_dec.u_sat_level`` and ``u_regs.u_b1_status_tie`` with their output nets ``u_dec.sat_level[5:0]`` and ``u_regs.b1_status``, each net still driven by its one tie cell and read by the loads of synthesis. The floorplan's tie repair, which gives every load a tie of its own, and the resizer, which may merge equal constants, must leave them alone (dont_touch from the netlist on).
* The registers ``u_dec.ev_cw_done``, ``u_dec.ev_cw_fail``, ``u_regs.units_ticked``, ``u_regs.dec_status_clear`` and ``u_regs.reg_wdata[0]`` under their names.
* Spare clusters with their tie-low nets ``spare_N_low``, spare flops clocked from the ``clk`` port through buffers and inverters only, and spare gates whose inputs are all still on their cluster's tie-low net. A spare flop's reset may be tied high, because the script moves it to the register file's reset.

4.2 Steps
---------

``make b1-eco`` runs the script on ``6_final.odb`` of A0 and writes ``6_1_fill.odb`` of the flow variant b1 under ``build/b1/orfs``. The flow's final report step then writes B1's database, DEF and netlist, and ``make b1-gds`` merges the GDS. The script takes these steps.

1. It reads A0's database and opens an incremental global route.
2. For each bit of the saturation level that changes (bits 3 to 0, all from 1 to 0), it moves every load of ``u_dec.sat_level[k]`` from the high tie to the tie-low net of the spare cluster nearest that load. The tie cells stay in place with nothing to drive.
3. It finds the read multiplexer input on ``u_regs.b1_status`` and takes the spare flop nearest to it. It follows that flop's clock back to the ``clk`` port and stops if a clock gate lies on the way.
4. It takes the spare gates nearest to the flop and wires them as listed in section 4.3. Each input is taken from the net of its signal, or from a net behind a buffer of it, whose pins lie nearest to the flop.
5. It moves the flop's D pin from its tie-low net to the new next-state net, and the read multiplexer input from the tie to the flop output. Unless the flop's RESET_B is already on the reset tree of the register file (``u_regs.dec_status_clear``), it is moved to the net of that tree nearest the flop. The flop's scan pins stay on their chain. The flop's output net then takes the name ``u_regs.b1_status`` of the RTL register, and the tie's net, now without loads, is renamed ``u_regs.b1_status_a0_tie``, so that the sign-off comparison of B1 with its RTL pairs the flop with the RTL register by name. Names change no shape.
6. It destroys the wires of every net whose pins changed, closes the incremental global route, runs the detailed router on Metal2 to Metal5 and connects the supply pins.

4.3 Status bit in spare cells
-----------------------------

The status bit is made of the cells below. done_event exists in the RTL but not as a net of the netlist, so it is formed again from its two registers.

=========  ========  =================================  ==================
Cell       Type      Inputs                             Output
=========  ========  =================================  ==================
1          NAND2     ev_cw_done, ev_cw_fail             b1_fail_n
2          INV       b1_fail_n                          b1_fail
3          NAND2     b1_fail, units_ticked              b1_set_n
4          NAND2     dec_status_clear, reg_wdata[0]     b1_clear_n
5          NAND2     b1_clear_n, flop output            b1_hold_n
6          NAND2     b1_set_n, b1_hold_n                b1_status_next
7          SDFRBPQ   D = b1_status_next, RESET_B =      read multiplexer
                     register file reset
=========  ========  =================================  ==================

4.4 Spare cells used
--------------------

The count of each change is given in the table below, as ``scripts/eco_check.py`` reports it from the two DEF files. A spare counts as used when any of its pins has left its A0 net. The number of moved tie loads is that of the final layout (commit ebf4d58), since resizing can change it. Both changes together reroute 28 nets there.

=================  ============  =====================================================
Change             Spare cells   Other connections
=================  ============  =====================================================
Saturation level   0             18 tie loads on the tie-low nets of 4 clusters
Status bit         7             5 NAND2, 1 INV and 1 scan flop
=================  ============  =====================================================

5. Checks
=========

The checks of B1 are listed in the table below. ``make b1-check`` runs the project's own two, and ``make b1-frozen`` the sign-off command's comparison with A0. The limit of 30 gates applies to each change, and the XOR covers every GDS layer except Metal1 to TopMetal2 and their vias.

=====================  ===================================  ==============================================
Check                  Command                              Pass condition
=====================  ===================================  ==============================================
RTL, decoder           tests/unit/dec/run.sh with           Every codeword matches the model at level 48
                       RTL_DIR=build/b1/rtl, SAT_LEVEL=48
RTL, status bit        tests/unit/regs_b1/run.sh            Every check of the bench passes
RTL, top level         signoff ... --only bench             BENCH PASS in every run with +revision=B1
Gates and placement    make b1-check                        No cell added, removed, moved or resized, and
                                                            at most 30 spare cells for each change
Base layers            make b1-check                        The XOR of A0 and B1 is empty on every layer
                                                            below Metal1
Equivalence            make b1-equiv                        B1 synthesis equal to the B1 RTL, and the
                                                            routed B1 netlist equal to that synthesis,
                                                            register by register
Frozen layout          make b1-frozen                       base_layers, placement, pins and outline kept
Sign-off               make b1-signoff                      SIGNOFF PASS
=====================  ===================================  ==============================================

For the second step of the equivalence the netlist of ``eco/b1_netlist.tcl`` drops the unused spares and gives the status-bit flop the name of the RTL register in the B1 synthesis, so that every register pairs by name. ``make b1-synth`` writes that synthesis, which is also the netlist that the sign-off configuration names.

The testbench of ``tests/unit/regs_b1`` checks that only a failed codeword sets the bit, that it holds through good codewords and writes of 0, that a write of 1 to LIMIT_SEEN alone leaves it, that it clears while CTRL.ENABLE is 0 and the decoder clock stands, that the next failed codeword sets it again, that a failed codeword in the cycle of the clear leaves it set and a good one does not, and that rst_n clears it. It fails on the A0 RTL.

5.1 Runs
--------

The RTL checks were run on the patched copy of commit afa6c88. The decoder unit bench passed 109 of 109 checks in Verilator and in the four-state simulator, and fails on the A0 RTL at level 48. The status-bit bench passed 37 of 37 checks in both simulators and fails on the A0 RTL. The top-level testbench passed all ten runs with +revision=B1 (bench_codeword_cycles 2,784), and the B1 RTL elaborates in Yosys read_slang.

The A0 databases routed before the flow kept its ties did not serve: the floorplan's tie repair split the ties of ``u_sat_level`` into one per load, and the script stopped with ``b1: no net u_dec.sat_level[0], so A0 did not keep its tie``. The flow now sets dont_touch on the seven tie cells and their nets once the netlist is read.

On the final A0 layout (commit ebf4d58) the script made both changes and the project's checks of B1 passed, as the table below summarizes. The B1 record on that layout gives the cells, their places, the tie loads, the slack of the new paths and the XOR of every layer.

=====================  ==================================================================
Check                  Result
=====================  ==================================================================
ECO script             7 spare cells, 18 tie loads moved, reset of the flop moved,
                       28 nets rerouted, no routing violation left
Gates and placement    PASS: 0 cells added, removed, moved or resized, 7 spare cells in
                       the status bit and none in the saturation change
Base layers            PASS: every layer below Metal1 clean. Metal1, TopVia1 and
                       TopMetal1 are also unchanged
Equivalence            PASS in both steps (scan_en held at 0)
Scan and four-state    Scan trace, flush and four-state check of the B1 netlist pass
Timing (slow corner)   The new paths have 4.77 ns of setup slack into the flop, 4.87 ns
                       into read_data[0] and 1.37 ns of hold slack
=====================  ==================================================================

The sign-off command's checks of B1 on this layout, including the frozen-layout comparison, belong to the whole B1 sign-off run, which the implementation runs record.
