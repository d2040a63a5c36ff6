.. ============================================================================
.. registers.rst : register unit, APB bridge and interrupt
.. ============================================================================

=============
Register unit
=============

The register unit ``u_regs`` (module ``jiuhua_regs``) connects the APB3 port to the register file of the block. A small front end in the ``pclk`` domain captures each transfer and passes it to the ``clk`` domain through a four-phase request and acknowledge handshake. The register file, the counters and the interrupt logic run on ``clk``, which no unit clock gate stops, so software can read and clear them while CTRL.ENABLE holds the datapath clocks off. The settings registers and the counters take ``clk`` through bank clock gates of their own, which CTRL.ENABLE does not touch (section 8). The register map and the behaviour at the port are those of the interface specification, sections 1.2, 2.3, 2.4 and 3. This section covers the internals.

1. Ports
========

The ports of ``jiuhua_regs`` are listed below. The unit takes the parameter CHANNELS (6 to 8, default 8).

====================  =====  ======  ========  =====================================================
Port                  Dir    Width   Clock     Description
====================  =====  ======  ========  =====================================================
clk                   in     1       --        Ungated datapath clock
scan_en               in     1       --        Scan enable, test enable of the bank clock gates
clk_rst_n             in     1       --        clk domain reset, asserted asynchronously, released
                                               by the top's reset synchronizer
pclk                  in     1       --        APB clock
pclk_rst_n            in     1       --        pclk domain reset, as clk_rst_n
paddr                 in     12      pclk      APB address, bits 1:0 unused
psel, penable         in     1       pclk      APB select and enable
pwrite                in     1       pclk      APB direction
pwdata                in     32      pclk      APB write data
prdata                out    32      pclk      APB read data
pready, pslverr       out    1       pclk      APB completion and error
irq                   out    1       pclk      Interrupt
unit_clk_en           out    1       clk       Enable of the five unit clock gates and of u_out
smp_enable            out    1       clk       CTRL.ENABLE, admits samples at the port
cfg_ch_enable         out    8       clk       Held CH_CFG[c].EN in bit c, to u_sync
deint_ch_enable       out    8       clk       Held CH_CFG[c].EN in bit c, to u_deint
cfg_ch_frame          out    88      clk       CH_CFG[c] bits 11:1 in bits 11c+10 to 11c
cfg_sync              out    32      clk       SYNC_CFG
cfg_eq                out    32      clk       EQ_CFG
cfg_max_iter          out    4       clk       Effective iteration limit, 1 to 8
cfg_offset            out    2       clk       CTRL.OFFSET
cfg_early_stop        out    1       clk       CTRL.EARLY_STOP
sync_busy             in     1       clk       u_sync holds a sample
cut_pending           in     8       clk       u_deint has a cut of channel c to serve
ev_smp_overflow       in     1       clk       Sample dropped
ev_frame              in     1       clk       Frame detected
sync_status           in     128     clk       CH_STATUS[c] in bits 16c+15 to 16c
ev_fft_late           in     1       clk       Late FFT start
ev_cw_drop            in     1       clk       Codeword dropped
ev_drop_chan          in     3       clk       Channel of the dropped codeword
ev_cw_done            in     1       clk       Codeword decoded
ev_cw_limit           in     1       clk       Last codeword reached the iteration limit
ev_cw_fail            in     1       clk       Last codeword failed its final syndrome
cw_iters              in     4       clk       Iterations run on the last codeword
cw_chan               in     3       clk       Channel of the last codeword
dec_busy              in     1       clk       The decoder holds a codeword
dec_cycles_max        in     16      clk       Longest back-to-back codeword interval
dec_cycles_clear      out    1       clk       Clears dec_cycles_max
====================  =====  ======  ========  =====================================================

ev_smp_overflow, ev_frame, ev_fft_late, ev_cw_drop and ev_cw_done are one-cycle pulses in the clock of the unit that drives them, and ev_drop_chan is valid with ev_cw_drop. The decoder sets cw_iters, cw_chan, ev_cw_limit and ev_cw_fail with ev_cw_done and holds them until the next ev_cw_done, so the register unit reads them directly as the LAST fields of DEC_STATUS and treats ev_cw_limit as an event only together with done_event (section 4.4).

The units that drive the events run on gated clocks, and a unit whose clock stops holds its event outputs. Each event is therefore counted only when it was produced at the edge before, as section 4.4 describes.

2. APB bridge
=============

2.1 Front end
-------------

The front end in the ``pclk`` domain has three states. It is idle when neither the request flop nor the PREADY flop is set. A transfer is taken when PSEL is high in the idle state and the synchronized acknowledge is low. This can be in the setup cycle or in any later access cycle of the transfer. At that edge the front end either starts the request or, while the ``clk`` domain is not ready, completes the transfer at once with an error.

The table below gives the decisions of the front end at a rising edge of ``pclk``.

============================  ========================================================
Condition at the edge         Action
============================  ========================================================
Idle, PSEL, ack low, ready    Capture PADDR[11:2], PWRITE and PWDATA, set the request
Idle, PSEL, ack low,          Set PREADY and PSLVERR, load PRDATA with zero
not ready
Request, ack high             Clear the request, set PREADY, load PRDATA and PSLVERR
                              from the clk domain's read data and error flag
Request, ack low, not ready   Clear the request, set PREADY and PSLVERR, load PRDATA
                              with zero
PREADY                        Clear PREADY and PSLVERR
============================  ========================================================

In this table "ack" is the acknowledge and "ready" the core-ready flag, both as seen through their two-flop synchronizers in the ``pclk`` domain. PRDATA, PREADY and PSLVERR are driven directly by flops. PRDATA is defined only in the cycle in which PREADY is high.

The captured address, direction and write data are held in flops without reset. They are loaded only at the edge that takes a transfer, which requires the request to be low and the acknowledge to be seen low, so the ``clk`` domain has finished with the previous transfer. Those flops therefore never change while the ``clk`` domain may sample them.

2.2 Register access
-------------------

The ``clk`` side holds the acknowledge flop, the core-ready flag and the read data. It sees the request through a two-flop synchronizer whose reset value is 1, so that after its own reset it waits for a real low request before it becomes ready. The table below gives its flops and their next values.

======================  =======  ============================================================
Flop                    Reset    Next value
======================  =======  ============================================================
core_ready              0        Set when the synchronized request is low, then held
ack                     0        core_ready AND synchronized request
read_data, read_error   none     Read value and unmapped-address flag, loaded at the access
reg_write               0        1 for one cycle after an access that writes a mapped address
reg_addr, reg_wdata     none     Word address bits 7:2 and write data, loaded at the access
dec_status_clear        0        1 for one cycle after an access that writes DEC_STATUS
======================  =======  ============================================================

The access is the edge at which core_ready and the synchronized request are high and ack is low. At that edge the read multiplexer, driven by the captured address, is loaded into read_data and the address check into read_error. The captured address, direction and data are copied into reg_addr, reg_write and reg_wdata, and the write takes effect at the next edge from these flops. Every register write, including the write-one-to-clear strobes, therefore comes from ``clk`` flops. The read of a transfer sees every earlier write, because the next transfer cannot reach the ``clk`` domain within one cycle.

Every crossing is one of the following: the request, the acknowledge, the core-ready flag and the interrupt through a sync_2ff instance, the captured address, direction and data sampled by ``clk`` flops only at the access, and read_data and read_error sampled by ``pclk`` flops only while the acknowledge is seen high. The captured values are stable for at least two ``clk`` cycles before the access, and read_data for at least one ``pclk`` cycle before it is sampled, so a path bound of one ``clk`` period covers them.

2.3 Transfer timing
-------------------

The request rises at the edge that takes a transfer. The ``clk`` synchronizer passes it at the second or third ``clk`` edge, and the access follows one edge later, which is 17.0 to 34.0 ns after the request (two to four periods of 8.51 ns, the upper end when the first stage resolves late). The acknowledge then passes the ``pclk`` synchronizer at the second or third ``pclk`` edge after it rises, and the front end sets PREADY at the next edge. The table below gives the resulting transfer lengths, counted in ``pclk`` cycles from the setup cycle to the cycle in which PREADY is high.

====================================================  ===================================================================
Case                                                  Cycles
====================================================  ===================================================================
Front end idle at the setup cycle                     5 to 7
Transfer directly after the completion of another     6 to 10
First transfer after presetn, set up during reset     up to 12, counted from the first pclk edge after presetn rises
Transfer while the clk domain is not ready            2
====================================================  ===================================================================

The second line follows from the return of the handshake to idle. The request falls at the edge that sets PREADY, and the acknowledge is seen low in the ``pclk`` domain two to four edges later, so a transfer that follows directly is taken one to three edges after its setup cycle. After presetn the front end waits for its acknowledge synchronizer to refill (section 3.2).

3. Resets
=========

3.1 The faults that are avoided
-------------------------------

Two faults of a bridge with reset flops in the crossing are excluded by construction.

If the captured address, data and direction were reset flops, an assertion of presetn just before the ``clk`` edge of the access would clear them at slightly different times. That edge could sample a mixture and write a wrong value, possibly to another register, and since the ``clk`` domain is not reset the error would remain. The captured values are therefore flops without reset, and a transfer cut by presetn takes either full effect with its own address and data or no effect.

If read_data and read_error were reset flops, an assertion of rst_n alone as the acknowledge arrives in the ``pclk`` domain could let PRDATA sample a mixture of old and cleared bits. They are flops without reset, so such a read returns the value read at the access.

3.2 Each reset alone
--------------------

presetn clears the request, PREADY, PSLVERR, PRDATA and the ``pclk`` synchronizers. The acknowledge synchronizer resets to 1, so after the release of pclk_rst_n the front end waits two edges until it has sampled the true acknowledge before it takes a transfer. A transfer cut by presetn is finished on the ``clk`` side within four ``clk`` periods (34.0 ns) after the request falls, well inside the 100 ns minimum, so the acknowledge is low again before the front end leaves reset. The first transfer can be taken at the fifth or sixth ``pclk`` edge after presetn rises.

rst_n clears core_ready together with the register file. The front end sees core_ready low two or three ``pclk`` edges later. From then on a waiting transfer completes with PSLVERR and without effect, and a new transfer completes with PSLVERR in its setup cycle. A transfer that reached the access before the reset completes normally if the front end saw its acknowledge, otherwise with PSLVERR. Its write is then lost in the reset in either case, and its read data is intact.

After the release of clk_rst_n the request synchronizer shows 1 until it has sampled the real request. core_ready is set only when the request is seen low, so a request left high from before the reset is never executed: the front end ends it with PSLVERR when it sees core_ready low, and only then does core_ready rise. The release of rst_n at time t gives the following bounds. clk_rst_n rises within 3 periods, the request is seen low within 5 periods and core_ready rises within 6 periods (51.1 ns). core_ready is seen by the front end at most three ``pclk`` edges after that. A transfer whose setup cycle ends at one of the first two ``pclk`` edges after t completes with PSLVERR, and one whose setup cycle ends at the seventh edge or later completes normally. Between them either outcome is possible.

3.3 Both resets
---------------

The two resets can overlap in any order. Both front-end synchronizers and the ``clk`` flags start from their reset values, and the front end takes no transfer until it sees the acknowledge low. If core_ready is still low at that point, the transfer completes with PSLVERR, as in section 3.2. No combination of the two resets executes a request twice or executes a request that was abandoned.

3.4 Minimum length
------------------

The interface specification gives each reset a minimum length of 100 ns, four ``pclk`` cycles. The bridge needs less, with the two bounds below.

* presetn must outlast the 34.0 ns in which the ``clk`` side finishes a cut transfer, so that the acknowledge is low again when the front end first samples it (section 3.2).
* rst_n must last long enough for the front end to see core_ready low before the ``clk`` side can be ready again. Otherwise the front end can take a transfer on a stale view of core_ready, and then end it with PSLVERR on the delayed low although the ``clk`` side executes it. The front end stops taking transfers on the stale view within three ``pclk`` edges (75 ns) of the assertion. The ``clk`` side sees a request high, and never executes it, if it was raised up to one ``clk`` period after the release (two periods, less one for a late first stage). rst_n must therefore last more than 75 - 8.5 = 66.5 ns.

The unit testbench also runs rst_n at lengths from 70 to 100 ns.

4. Register file
================

4.1 Storage and outputs
-----------------------

The register map, access types and reset values are those of the interface specification, section 3. SYNC_CFG and EQ_CFG reset to jiuhua_pkg::SYNC_CFG_RESET and jiuhua_pkg::EQ_CFG_RESET. Only the bits that the synchronizer and equalizer sections define are stored, bits 28:0 of SYNC_CFG and bits 20:0 of EQ_CFG. The others read zero. The stored bits of each register are set by one mask constant in the RTL. The table below gives how the stored fields reach the other units.

================  ==========================================================================
Output            Source
================  ==========================================================================
unit_clk_en       Flop of section 4.4, set while CTRL.ENABLE is set and until u_sync is idle
smp_enable        CTRL.ENABLE
cfg_early_stop    CTRL.EARLY_STOP
cfg_offset        CTRL.OFFSET
cfg_max_iter      CTRL.MAX_ITER when it is 1 to 8, otherwise 8. CTRL reads back the value written
cfg_ch_enable     CH_CFG[c].EN in bit c as held for u_sync (section 4.5), 0 for c at or above
                  CHANNELS
deint_ch_enable   CH_CFG[c].EN in bit c as held for u_deint (section 4.5), 0 for c at or
                  above CHANNELS
cfg_ch_frame      CH_CFG[c] bits 11:1 ({CW_PER_PKT, RATE, MOD}, jiuhua_pkg::FRAME_CFG_WIDTH bits)
                  in bits 11c+10 to 11c, 0 for c at or above CHANNELS
cfg_sync          SYNC_CFG
cfg_eq            EQ_CFG
================  ==========================================================================

The mapped addresses are 0x000 to 0x034, 0x040 to 0x05C, 0x080 to 0x09C and 0x0C0 to 0x0DC. Every other address is unmapped and completes with PSLVERR. The per-channel addresses of channels at or above CHANNELS are mapped, read zero and ignore writes, because they have no registers.

4.2 Counters and sticky bits
----------------------------

The counters are CW_DECODED (done_event), CW_LIMIT (limit_event), FFT_LATE (late_event), SMP_OVERFLOW (overflow_event), FRAMES (frame_event) and CW_DROPPED[c] (drop_event with ev_drop_chan equal to c), with the qualified events of section 4.4. Each is 16 bits wide and stops at 65,535. A write to a counter sets it to 0, or to 1 when its event occurs in the same cycle as the write takes effect.

The INT_STATUS bits and DEC_STATUS.LIMIT_SEEN are set by their events and cleared by a write with a 1 in their position. The CW_LIMIT bit of INT_STATUS and LIMIT_SEEN are set by limit_event. The event has priority, so a bit whose event occurs in the cycle of the clearing write stays set.

4.3 Decoder status
------------------

LAST_ITERS, LAST_CHAN, LAST_LIMIT and LAST_FAIL read cw_iters, cw_chan, ev_cw_limit and ev_cw_fail, which the decoder holds and clears in its own reset. DEC_STATUS bit 0 reads b1_status, the output of a kept tie cell in revision A0 and of the sticky flop in revision B1 (section 6).

A write to DEC_CYCLES sets dec_cycles_clear. It stays high until a cycle in which unit_clk_en is high has passed, so the decoder sees it for exactly one cycle of its own clock even when a write reaches DEC_CYCLES while CTRL.ENABLE is clear.

4.4 CTRL.ENABLE
---------------

unit_clk_en (reset 0) drives the latch clock gates of ``u_sync``, ``u_fft``, ``u_eq``, ``u_deint`` and ``u_dec``. Such a gate ticks at a ``clk`` edge exactly when its enable was high in the cycle before that edge. unit_clk_en is a flop on ``clk`` with the next value

``unit_clk_en = ctrl_enable_next OR ctrl_enable OR sync_busy``

where ctrl_enable_next is the value that CTRL.ENABLE takes at the same edge. Setting CTRL.ENABLE starts the unit clocks at the edge at which the bit is written. Clearing it stops them only once ``u_sync`` is idle, with no sample in its input register, its FIFO or a slot, and every unit clock runs until then, so the units stay in step. The term ctrl_enable keeps the clocks running for one more cycle, in which the sample taken in the last enabled cycle reaches the input register and raises sync_busy. smp_enable, which is CTRL.ENABLE itself, is ANDed with smp_valid at the top level, so no sample is taken from the cycle in which the clear takes effect and the wait is bounded (interface specification, section 3.1). sync_busy is a combinational output of ``u_sync`` from flops on its unit clock. When those flops stand still, sync_busy is low, because the clocks stop only when it is.

The register file, the counters, the interrupt and the output unit take the free ``clk``, their gated banks through gates that unit_clk_en does not touch. The output unit finishes the beats it holds, and its drain handshake with the decoder takes a beat only at an edge at which the decoder's clock ticks (output unit section 7). Its clk_en input is unit_clk_en.

A stopped unit can hold an event input high for any number of cycles. The flop units_ticked (reset 0) therefore takes the value of unit_clk_en at every edge, so in each cycle it shows whether the unit clocks ticked at the edge that began the cycle. Every event input is ANDed with units_ticked before it reaches a counter, an INT_STATUS bit or LIMIT_SEEN. An event that is high when the clocks stop is then counted once, in the cycle after the last tick, and cannot set a status bit again after software has cleared it. The table below gives the qualified events.

==============  ==========================================
Net             Source
==============  ==========================================
done_event      ev_cw_done AND units_ticked
drop_event      ev_cw_drop AND units_ticked
late_event      ev_fft_late AND units_ticked
overflow_event  ev_smp_overflow AND units_ticked
frame_event     ev_frame AND units_ticked
limit_event     done_event AND ev_cw_limit
==============  ==========================================

The held status fields (cw_iters, cw_chan, ev_cw_limit, ev_cw_fail) and the levels (sync_status, dec_busy, dec_cycles_max) are read as they are. In the scan shift mode every gate ticks whatever CTRL.ENABLE holds, and the qualification does not matter there.

4.5 Channel enables
-------------------

``u_sync`` and ``u_deint`` act on a falling EN only at edges of their unit clocks: the synchronizer holds a disabled channel in reset, and the deinterleaver turns a falling bit of its registered copy into a cut request. A low pulse of EN that begins and ends while the unit clocks stand would reach neither. Each channel therefore has four flops on ``clk`` (reset values in brackets), which hold a low EN until the units have taken it.

=============  =====  ==========================================================================
Flop           Reset  Next value
=============  =====  ==========================================================================
sync_live      0      EN AND (sync_live OR sync_taken)
sync_taken     1      NOT sync_live AND (sync_taken OR unit_clk_en)
deint_live     0      EN AND (deint_live OR (deint_taken AND NOT cut_pending[c]))
deint_taken    1      NOT deint_live AND (deint_taken OR unit_clk_en)
=============  =====  ==========================================================================

sync_live drives cfg_ch_enable[c] and deint_live drives deint_ch_enable[c]. Both follow a write of EN one cycle later while the unit clocks run. After EN has been cleared, sync_taken shows that one edge of the unit clock has passed with sync_live low, and only then can sync_live rise again. deint_live also waits until cut_pending[c] is clear in the cycle after that edge, which is when the deinterleaver's cut request of that edge is visible, so it rises only once the cut has been served. The taken flags reset to 1 because the units start from reset themselves.

CH_STATUS[c] reads sync_status with bits 3:0 (PRIMED, RUN and STATE) forced to zero while sync_live is low, which is the state the synchronizer holds the channel in, or will hold it in at its next clock edge.

5. Interrupt
============

A ``clk`` flop holds the OR of the enabled INT_STATUS bits, one cycle after the register state. Its output passes a sync_2ff instance in the ``pclk`` domain whose second stage drives irq. irq therefore follows the register state within one ``clk`` period and three ``pclk`` edges, 83.5 ns at most.

6. DEC_STATUS bit 0 in A0 and B1
================================

Bit 0 of DEC_STATUS (UNCORRECTED) reads the signal b1_status in both revisions. In revision A0 b1_status is driven by the one-bit tie_const instance ``u_b1_status_tie``, whose tie cell and output net are kept from synthesis to the final layout, so the bit reads 0 and ignores writes. In revision B1 the RTL replaces the tie by a flop on the ungated ``clk``, reset by clk_rst_n, with the next value

``b1_status = (done_event AND ev_cw_fail) OR (b1_status AND NOT (dec_status_clear AND reg_wdata[0]))``

ev_cw_fail must be qualified by done_event because the decoder holds it until the next codeword, and done_event rather than ev_cw_done is used so that a status held by a stopped decoder clock cannot set the bit again after a clear. The event has priority over the clear, as for the other sticky bits, and the write to LIMIT_SEEN (reg_wdata[1]) does not touch it.

The B1 layout builds the flop from spare cells and keeps every A0 cell in place. It reads the A0 nets listed below, which all lie in the ``clk`` domain. units_ticked, dec_status_clear and reg_wdata[0] are flops of the register unit on the free ``clk``, behind no clock gate. ev_cw_done and ev_cw_fail are flops of the decoder's drain sequencer on the decoder's unit clock, behind ``u_cg_dec`` and no bank gate, so a stopped decoder clock holds them, which done_event covers. done_event is merged into its loads by synthesis and is no net of the netlist, so the spare gates form it again from ev_cw_done and units_ticked. That takes five NAND2 gates and one inverter, which the revision B1 specification lists (section 4.3).

===================  ============================================================
Net                  Meaning
===================  ============================================================
ev_cw_done           Decoder output, one-cycle pulse per codeword, decoder's unit clock
units_ticked         unit_clk_en delayed by one cycle (section 4.4)
ev_cw_fail           Decoder output, held status of the codeword, read as LAST_FAIL, decoder's unit clock
dec_status_clear     Write strobe of DEC_STATUS, high for one cycle per write
reg_wdata[0]         Bit 0 of the write data, valid with dec_status_clear
clk_rst_n            Reset of the clk domain, through the register file's reset tree
===================  ============================================================

The flop output is connected in place of the tie output, so the read multiplexer and every other cell stay where A0 has them.

7. Verification
===============

The unit testbench in tests/unit/regs checks the register map, access types, reset values, counters with saturation and clearing, the priority of events over clears, the interrupt, an event held high by a unit clock that CTRL.ENABLE stopped (a gated flop behind the clock_gate wrapper fires in every cycle until the clear, and each counter must read the number of pulses it produced, before and after the clock runs again, and INT_STATUS must stay clear), the stop of unit_clk_en only after sync_busy falls, the held channel enables of section 4.5 with an EN pulse made while the unit clock stands and cuts pending for half of the channels, CH_CFG.EN read through cfg_ch_enable, the masked CH_STATUS, the transfer lengths of section 2.3 and the reset behaviour of section 3. The reset cases are run at the minimum length of 100 ns, for each reset alone and for both together, and with the reset asserted at every ``clk`` period offset across a write and a read transfer. After every case the testbench reads all registers and checks that a cut write took full effect or none and touched no other register. The run starts from random values in every flop and is made with CHANNELS set to 8 and to 6 (tests/unit/regs/run.sh).

An RTL simulation clears every flop of one reset at the same instant, so it cannot show the mixture of old and cleared bits of section 3.1. That fault is excluded by the structure, not by the testbench.

8. Clock gating
===============

The register unit has no unit clock gate, and 23 bank gates on the free clk hold 354 of its flops. Each gate is a ``clock_gate`` instance with scan_en as its test enable, and its bank loads at every edge at which the gate opens, whatever CTRL.ENABLE holds. The banks are given in the table below, where a bank loads at the end of the cycle named and "access + 1" is the cycle after the access, in which a write takes effect (section 2.2).

========================================  =======  ==============================  ====================================  ============  ==========
Bank (registers)                          Bits     Gate                            Enable                                Cycle         Reset
========================================  =======  ==============================  ====================================  ============  ==========
SYNC_CFG (``g_sync.sync_q``)              29       ``u_cg_sync_cfg``               ``write_sync_cfg``                    Access + 1    rst_n
EQ_CFG (``g_eq.eq_q``)                    21       ``u_cg_eq_cfg``                 ``write_eq_cfg``                      Access + 1    rst_n
CH_CFG[c] (``g_chan[c].g_used.cfg_q``)    8 x 12   ``g_chan[c].g_used.u_cg_cfg``   ``reg_write`` AND ``reg_addr`` =      Access + 1    rst_n
                                                                                   CH_CFG[c]
Counter (``value``)                       13 x 16  ``u_cnt_*.u_cg_count``          ``event_in`` OR ``clear``             Event, or     rst_n,
                                                                                                                         access + 1    clear
========================================  =======  ==============================  ====================================  ============  ==========

There are 13 counters: CW_DECODED, CW_LIMIT, FFT_LATE, SMP_OVERFLOW, FRAMES and CW_DROPPED[0] to CW_DROPPED[7]. Each is clocked at its qualified event (section 4.4) and at a write to it. A counter at 65,535 adds zero at its event, so it stays there without a hold multiplexer. With CHANNELS below 8 the unused channels have no CH_CFG or CW_DROPPED gates.

The banks below stay on clk.

* The whole ``pclk`` front end, whose load condition comes from psel and cannot be registered a cycle ahead.
* The crossing registers ``read_data``, ``read_error``, ``reg_addr`` and ``reg_wdata``, and the synchronizers.
* CTRL (8 flops), INT_ENABLE (6 flops), unit_clk_en, which drives the five unit gates, and the four enable flops of each channel (section 4.5).
* INT_STATUS, LIMIT_SEEN, ``irq_pending``, ``units_ticked``, ``core_ready``, ``ack`` and the one-cycle pulse flops ``reg_write``, ``dec_status_clear`` and ``dec_cycles_clear``.
* The B1 status path of section 6: the kept tie ``u_b1_status_tie`` in A0, and in B1 the sticky flop, which the metal-only change builds from a spare flop on clk.
