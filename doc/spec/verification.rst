.. ============================================================================
.. verification.rst : top-level testbench and test plan
.. ============================================================================

============================
Top-level testbench and plan
============================

The testbench ``jiuhua_rx_tb`` checks the whole block at its ports, against the interface specification and the unit sections, without reference to the RTL's internals. The block stands once as ``dut`` with its default parameters. Every input comes from a case file written by ``tests/gen_cases.py`` from the transmitter model ``model/transmitter.py``, and every packet is compared with the information bits that the transmitter encoded. The testbench has twelve runs, chosen by the plusarg ``+test=NAME``. Each run ends with ``BENCH PASS`` as its last line, or with ``BENCH FAIL`` and the reason of the first failed check.

1. Structure
============

The testbench has one driver or checker per interface, listed in the table below. Each is a module of its own in ``tb/``.

======================  ==================  ===================================================
Module                  Instance            Function
======================  ==================  ===================================================
tb_sample_source        u_source            Drives the sample port from the case's events and
                                            numbers the stream's clock cycles
tb_apb_master           u_apb               APB3 transfers with wait states, abandons a
                                            transfer that presetn cuts
tb_axis_sink            u_sink              Drives m_axis_tready (always high, random, or held
                                            low) and checks the AXI4-Stream rules
tb_scoreboard           gen_board[c]        Expected packets of channel c and their check
jiuhua_tb_pkg           (package)           Register map, reset values and the verdict
jiuhua_rx_tb            (top)               Clocks, resets, watchdog, runs and final checks
======================  ==================  ===================================================

clk runs at the period given by ``+period_ns`` (8.51 ns by default) and pclk at 25 ns. Each reset is applied for exactly its specified minimum of 100 ns. Power-on takes two pulses of both resets, 75 ns apart. The first starts at time 0 and resets a four-state simulation before any RTL assertion sees unknown state. A two-state simulation sees no falling edge there, because the synchronized resets start low, so the flops on the gated unit clocks are reset by the second pulse. test_mode, scan_en and scan_in are held at 0. The bench reads its case files with ``$readmemh`` and writes no file. ``+trace`` prints the status registers every 20,000 cycles while a run waits for its last packets.

2. Test inputs
==============

2.1 Transmitter
---------------

The transmitter builds each frame as the frame section of the specification defines it: random information bits, the LDPC encoder of ``model/ldpc.py``, the coded stream cut into symbols and padded, the MR-OFDM interleaver, Gray mapping, the 128-point inverse DFT with cyclic prefix, and the STF and LTF in front. The channel adds a carrier frequency offset, white Gaussian noise and 12-bit rounding with clipping at plus or minus 2,047. Unless a run says otherwise, the data-field RMS level is drawn between 96 and 320, the offset between -12 and +12 kHz, and the signal-to-noise ratio is 25 dB, where the transmitter's self-test finds no hard-decision error in any modulation. Decoding is then certain, so expected packets are the transmitted information bits.

The generator also decodes every case with the bit-accurate unit models (synchronizer, FFT, equalizer, deinterleaver and decoder), sample by sample and with each register write taking effect at its cycle, and stops unless every codeword comes out as transmitted. The models skip the samples that arrive while CTRL.ENABLE is clear. This confirms that the chosen conditions decode with certainty in the block's own arithmetic, and it gives the iteration count, limit and fail flags of every codeword. A codeword planted to fail, and every codeword of the mixed run, takes its expected bits from the models. The generator requires those, and every codeword with inverted bits, to decode alike at the B1 saturation level, because both revisions use the same expected files. A codeword that must converge only in its last iteration, and one that must end with its unsatisfied checks in the last layer alone, is checked for that property whenever the files are written. In the reset_core case the models follow rst_n: every unit and register returns to reset and the synchronizer's history memory keeps its contents, as in the block. The settings written after the reset reach the block later than their cycle, by the length of the transfers, so the generator decodes the case again with those writes up to 600 cycles later and stops unless every result is the same.

Every channel delivers a sample every 88 cycles from the start of the stream to its end, carrying noise outside its frames. Sample n of channel c is placed at cycle 64 + p(c) + 88 n. The phase p(c) sets the pattern at the port, as given in the table below.

==============  =========================  =================================================
Pattern         p(c)                       Port
==============  =========================  =================================================
Even            11 c                       One sample every 11 cycles
Burst           c                          Eight samples in eight consecutive cycles
Staggered       2 c                        With frame starts 20 c samples apart, symbol ends
                                           1,762 cycles apart
Unaligned       eight distinct random      Irregular
                phases
==============  =========================  =================================================

The generator checks every case against the port rule of the interface specification (one sample per cycle, at most eight in any 88 consecutive cycles).

2.2 Case files
--------------

``python3 tests/gen_cases.py`` writes three files per run into ``tests/cases/``, and ``--check`` reads them back as the testbench does. Each file begins with a comment line that names its generator. The files are listed in the table below.

===============  ==========================================================================
File             Content
===============  ==========================================================================
NAME_smp.hex     40-bit sample events: valid (bit 39), cycles since the previous event
                 (38:27), channel (26:24), I (23:12), Q (11:0)
NAME_exp.hex     Per codeword a header of four words, then its information bits, bit 0 of
                 the first word first. The header holds the channel, frame, index and N_cw
                 of the frame, then the rate, an unchecked flag and the models' verdict
                 (known, limit, fail, iterations), then the frame's first cycle and the
                 cycle that completes the codeword
NAME_cfg.hex     Event and word counts, the last sample cycle, register writes as (cycle,
                 address, data) with cycle 0 for the set-up before the stream, and the
                 run's own marks
===============  ==========================================================================

3. Checks of every run
======================

3.1 Packets
-----------

Each channel's scoreboard collects the beats whose m_axis_tuser is its channel until m_axis_tlast, then matches the packet with the next expected frame of the channel, codeword by codeword in order. The following must hold:

* the bits of every delivered codeword equal the expected bits, which are the transmitted information bits or, for a codeword planted to fail, the models' decoded bits,
* the packet has ceil(L / 32) beats for its L delivered bits, and the bits beyond L are zero,
* a beat of another channel comes only directly before the beat that holds the end of a codeword (output section 3.3),
* in a run that allows drops, a codeword missing from a packet and every codeword of a frame that sends no packet count as dropped, and in any other run no codeword may be missing.

3.2 Ports
---------

A packet that rst_n cuts is discarded without m_axis_tlast, as interface section 1.2 states, together with every frame that began before the reset. The sink checks at every clk edge that m_axis_tvalid is low while rst_n is asserted, that it is never unknown after reset, and that a beat with m_axis_tvalid high keeps m_axis_tvalid, tdata, tuser and tlast unchanged until a cycle with m_axis_tready high. Every APB transfer must complete within 64 pclk cycles. Away from resets, a transfer must take 5 to 7 pclk cycles from its setup cycle to the cycle with PREADY high when it starts four or more cycles after the previous one ended, and 5 to 10 cycles otherwise (interface section 2.3).

3.3 End of a run
----------------

A run waits until every expected codeword has been delivered or counted in CW_DROPPED, then reads the registers and compares them with the scoreboards. The table below gives the comparison, counted from the last rst_n.

================  ===========================================================================
Register          Expected
================  ===========================================================================
CW_DROPPED[c]     Codewords of channel c found missing, zero in a run without drops
CW_DECODED        Codewords delivered
CW_LIMIT          Codewords that the models end at the iteration limit
FRAMES            Frames sent on enabled channels
FFT_LATE          0
SMP_OVERFLOW      0
STATUS            0 (the decoder holds no codeword)
INT_STATUS        CW_DONE, CW_DROP, CW_LIMIT and FRAME set exactly when their counts are
                  nonzero, FFT_LATE and SMP_OVERFLOW clear
DEC_STATUS        LIMIT_SEEN as CW_LIMIT. UNCORRECTED 0 (1 after a failing codeword with
                  ``+revision=B1``). LAST_ITERS from 1 to MAX_ITER, and equal to MAX_ITER
                  with early stop off. In runs without drops, LAST_CHAN is the channel of
                  the last packet, and LAST_ITERS, LAST_LIMIT and LAST_FAIL are the
                  models' verdict on its last codeword
CTRL, INT_ENABLE  The values written
CH_CFG[c]         The values written
CH_STATUS[c]      SEARCH and primed on an enabled channel, bits 3:0 zero on a disabled one
irq               The OR of INT_STATUS and INT_ENABLE, five pclk cycles after the read
================  ===========================================================================

A watchdog ends every run with ``BENCH FAIL`` 150,000 clk cycles after the last sample of the case.

4. Runs
=======

The runs are summarized in the table below with the rules and review findings they cover. Review findings are those of the design review record (R1 to R11 of the plan, S1 to S4 of its second review, F1, F2 and F8 of the review of the specification). Every run's scoreboard also covers S2, the packet format. Each run is then described in its own subsection.

=============  ============  ==========  ============================================================
Run            Sampling      Drops       Covers
=============  ============  ==========  ============================================================
workload       Staggered     Not         R3, S1, interface section 4, CH_CFG change at the next frame
rates          Even          Not         Interface section 3.2, frame section (BPSK, QPSK, 16-QAM)
aligned        Burst         Allowed     R2, R5 through FFT_LATE, S4, interface section 2.2
mixed          Staggered     Not         R1, CTRL.ENABLE pause (F2 at block level), interface
                                         section 3.1
unaligned      Unaligned     Not         R6, F1, synchronizer section 6, interface section 4
backpressure   Even          Allowed     R2, interface sections 2.2 and 4, deinterleaver
                                         sections 4.3 and 6, decoder section 7
reset_core     Even          Not         F8, interface sections 1.2 and 2.3
reset_apb      Even          Not         Interface sections 1.2 and 2.4
reset_both     Burst         Not         S3, S4, interface section 1.2, register unit section 3
registers      Even          Not         R4, R8 (with ``+revision=B1``), interface sections 2.3
                                         and 3, decoder section 6, register unit section 2.3
last_layer     Even          Not         R4 (final syndrome), decoder section 6.3, interface
                                         section 3.6
dec_cycles     Staggered     Not         R1, R3, decoder section 7.5, interface section 3.7
=============  ============  ==========  ============================================================

4.1 workload
------------

Eight 16-QAM channels are staggered so that their symbol ends fall 1,762 cycles apart, with all frames starting in one symbol period. Each channel sends a rate 1/2 frame of four codewords followed at once by a rate 3/4 frame of four, with early stop off and MAX_ITER 8. CH_CFG is rewritten for rate 3/4 during the first frame, so the first frame must still decode at rate 1/2. Every channel completes a codeword in its sixth and its seventh data symbol, so sixteen codewords complete one every 1,762 cycles, and the specification requires that none is dropped. The run prints ``FIGURE codeword_cycles`` from DEC_CYCLES, which must be 2,784, and checks CW_DROPPED on every channel apart from the packets. irq is enabled for CW_DROP, FFT_LATE and SMP_OVERFLOW and must stay low throughout. At the end DEC_CYCLES is cleared while CTRL.ENABLE is clear and must read zero once the clocks run again.

4.2 rates
---------

Channels 0 to 6 carry BPSK and QPSK at both rates, 16-QAM at rate 3/4, MOD = 3 (taken as 16-QAM), CW_PER_PKT = 0 (one codeword) and two-codeword packets, with early stop on and TREADY random at 70%. Channel 4's 16-QAM rate 3/4 packet has nine codewords, so that CW_PER_PKT bit 3 is set in the frame settings that travel with its 17 symbols through every slot of the FFT's symbol queue. Channel 6 reaches the block through two paths, the second 19 samples late at 1.94 times the first, so its windows must be timed on the weaker first path (synchronizer section 3.4). Its frame ends 200 samples after every other, so its last codeword is the run's last, whose iterations DEC_STATUS must show at the end (two in the models). Channel 7 is disabled but carries a frame, which must give no packet and no FRAMES count. Clearing INT_STATUS.CW_DONE must drop irq within five pclk cycles.

4.3 aligned
-----------

Eight 16-QAM rate 1/2 channels send symbol-aligned frames of four codewords, with samples in bursts of eight cycles and early stop off. Drops are allowed, and each must be counted on its channel and raise CW_DROP and irq. FFT_LATE must stay zero, and every packet must be whole or shortened as interface section 2.2 states.

4.4 mixed
---------

Eight 16-QAM channels alternate between rates 3/4 and 1/2 and are staggered so that codewords of alternating rates are decoded back to back, with early stop off and TREADY random at 80%. Any codeword lost in a write-back collision shows as a wrong or missing packet. While every channel is in its data field, CTRL.ENABLE is cleared for ten sample periods by two timed writes, each placed in the 73 cycles between two rounds of samples. The samples of the pause must be ignored and the units must resume where they stopped, so the models decode the stream without those samples. Every codeword then ends at the limit with a nonzero syndrome, and its packet must carry the models' bits exactly, which depend on every LLR. When the stream ends, the decoder still holds a backlog. TREADY is held low for 300 cycles so that the port fills, CTRL.ENABLE is cleared, and TREADY is released, so the port must send the beats it holds exactly once. For the rest of the 3,200-cycle pause no beat may leave, STATUS.DEC_BUSY must stay set and CW_DECODED must not change. Once the clocks run again, every packet and count must be exact, which shows that events held by the stopped clocks count once.

4.5 unaligned
-------------

Sample phases and frame starts are random. The channels mix QPSK and 16-QAM at both rates, data-field levels from 64 to 512 and offsets up to 14.9 kHz either way, so samples arrive during every FFT pass. Early stop is off with MAX_ITER 3 and OFFSET 2, so LAST_ITERS must be 3. CH_STATUS of each channel is read in its second data symbol and must show DATA and a CFO within 30 units (306 Hz) of the transmitted offset. Channel 0 is disabled in the third data symbol of its two-codeword frame and enabled again 40 samples later. Its packet must end after the first codeword, and no drop may be counted, because a frame cut by CH_CFG.EN ends its packet without a count.

4.6 backpressure
----------------

Eight 16-QAM rate 1/2 channels send three-codeword frames while TREADY is random at 50%. TREADY is held low for about 35,700 cycles, from before the first completion until the fourth frame has completed its second codeword. The deinterleaver's memory runs out during the hold, so most second codewords are dropped, and their drop markers stand at entries 8 to 15 of its completed queue. The load engine takes the markers once TREADY is released. Five frames are then cut by clearing CH_CFG.EN in the symbol before their third codeword completes, and each cut must end its packet after the codewords delivered before it. The frame order places the markers of three cut frames at entries 9 to 11, which the queue reaches only after entries 1 to 3 have left it. Drops are allowed and must be counted, and the cuts must not be counted.

A second part checks the rule of deinterleaver section 4.3 that a cut queues no marker when its frame has already dropped its last codeword. It starts once every frame of the first part has ended its packet, which the bench checks, and runs with early stop off. Channels 1 to 4 send 16-QAM rate 1/2 frames of three, three, three and two codewords under a new TREADY hold. The decoder takes three of the eleven codewords into its slots, and the memory holds the other eight in its 128 blocks. Channel 0 then sends a QPSK frame of one codeword, and that codeword is dropped at its first block with pkt_last set. TREADY is released and the eight waiting codewords decode in turn, 2,784 cycles each, so the drop marker enters the decoder's order queue when the sixth has drained. TREADY is held low again in the middle of the seventh decode, and the bench checks that exactly two packets of the part have ended by then. The bench clears CH_CFG[0].EN 1,000 cycles later, while the codeword is still being discarded. Channels 5 to 7 then send three frames of three codewords, which complete under the hold. Without a second marker the decoder takes one of them beside the first marker and the memory holds the other eight exactly. A second marker would take the last entry of the order queue, so the decoder would keep two codewords and one codeword of the last frames would be dropped. The part must drop the codeword of channel 0 alone, counted once in CW_DROPPED[0], and deliver every other codeword. The models know no memory limit, so they decode that codeword in full, and the bench expects it as dropped. The generator checks the holds and the cut against a decoder timeline with 0 to 600 cycles from the release to the first decode, keeping 1,000 cycles to every decoder event.

4.7 reset_core
--------------

rst_n is asserted alone in mid-traffic, while the decoder holds a backlog and the output is busy, with a write made during the reset, which must end with PSLVERR and no effect. m_axis_tready is taken low once the first packet has begun and held low until the reset, so that the reset cuts that packet after its first beat or two, and the run fails if no packet is open when rst_n is asserted. From the release until the first codeword of a frame after the reset has completed, m_axis_tvalid must stay low. The channel whose packet was cut must send a new packet, which its scoreboard matches from the first bit of its next frame. Every register must then read its reset value. Two more pulses each have a transfer set up in the first pclk cycle after the release, which must end with PSLVERR (a read returns zero). The case then writes the settings again 2,500 cycles after the first reset, now with early stop on and MAX_ITER 6, and the run fails if its reset checks have not ended by then, because those writes share the APB master. Frames cut by the reset must give no packet. The eight new frames carry 0 to 20 inverted coded bits and start 40 samples apart, so each codeword is decoded alone and runs one to six iterations. DEC_STATUS is read after every packet and its LAST_ITERS, LAST_LIMIT and LAST_FAIL must equal the models' verdict.

4.8 reset_apb
-------------

presetn is asserted alone in mid-traffic. irq must be low during the reset and return after it, a write started during the reset must complete normally with its effect, and a read set up in the first pclk cycle after a second pulse must complete normally. Every frame must decode with the counters untouched.

4.9 reset_both
--------------

The run starts with no reset and random traffic on every port, then asserts both resets together (presetn first). For each of 30 clk-period offsets from the setup edge of a transfer (a write of CH_CFG[5] or a read of ID), it then applies rst_n alone, presetn alone, and both in three orders and overlaps. The transfer must complete, a cut write must take full effect or none and touch no other register, a read must return ID or an error, the registers must be at their reset values after rst_n, and the next write and read must work. Frames with burst sampling must then decode.

4.10 registers
--------------

The run checks the reset values, the writable fields, read-only registers (no error, no effect), twelve unmapped addresses (PSLVERR, read zero, no aliasing), PADDR[1:0] being ignored and the transfer lengths from idle. Five channels then send frames with a planted codeword of 200 inverted coded bits, which must end at the limit with LAST_LIMIT and LAST_FAIL and deliver the models' bits, and one with three inverted bits, which must be corrected. Channel 4 carries the case of review finding R4 at 10.5 dB. In the fifth iteration of its codeword every layer holds as read while a hard decision changes at write-back, so the decoder must not stop there and must run six iterations, as the models do. The generator found the case by trying seeds and checks the property whenever it writes the files. Channels 5 to 7 carry codewords with 24 to 28 inverted coded bits that converge only in their eighth and last iteration, so each ends at the limit with a zero final syndrome, and DEC_STATUS must show LAST_LIMIT set, LAST_FAIL clear and eight iterations. Channel 6 starts ten samples after channel 5, so its codeword is decoded while the final syndrome of channel 5 is formed in the free read cycles. DEC_STATUS is read after every packet and compared with the models. INT_STATUS and DEC_STATUS.LIMIT_SEEN are then cleared by writing ones with the decoder idle, and the counters are cleared one by one. Last, 30 samples of channel 0 are sent in 30 consecutive cycles, against the port rule. At most eight can wait in the synchronizer's FIFO and one is taken every ten cycles, so SMP_OVERFLOW must count 17 to 30 of them and raise its interrupt. Then SMP_OVERFLOW is cleared in the middle of a burst of about 200 samples. The write reaches the counter one clk edge after its access, which comes 17.0 to 34.0 ns after the pclk edge that takes the transfer, and a dropped sample is counted two edges after the edge that registers it. One sample in ten is taken, so the count after the burst must lie between the drops that follow the latest and the earliest possible access. A request executed twice or late leaves fewer. A burst of 75,000 cycles then drops about 67,500 samples, and SMP_OVERFLOW must read 65,535 and clear to zero.

4.11 last_layer
---------------

Channels 0, 2 and 4 each send a codeword (16-QAM at rate 1/2, QPSK and 16-QAM at rate 3/4) in which the transmitter inverts the parity bits that fail one check row of the last layer and no other row: 17 bits at rate 1/2 and 8 at rate 3/4. Every other layer then holds, and a message of at most 16 cannot turn the strong posteriors of the failing row, so the decoder keeps the word. MAX_ITER is 3, with early stop on. In the models the failing row stays alone at every limit from 3 to 8, at both saturation levels. Each codeword must therefore end at the limit with its only unsatisfied check in the last layer, and DEC_STATUS must show LAST_LIMIT, LAST_FAIL and three iterations, as the models give. A final syndrome that leaves out the last layer reports LAST_FAIL clear. Channels 1 and 3 carry clean codewords. DEC_STATUS is read after every packet and compared with the models, and with ``+revision=B1`` UNCORRECTED must be set from the first failed codeword on. No codeword of this kind came from noise alone: of about 10,000 words that the decoder model left failing at 1 to 3 dB, none had its unsatisfied checks in the last layer alone.

4.12 dec_cycles
---------------

Eight single-codeword 16-QAM frames come in two bursts, with early stop off and MAX_ITER 8. Within a burst the frames start 20 samples apart, so codewords complete 1,762 cycles apart while the decoder takes 2,448 cycles or more for each, and every codeword is loaded before its predecessor begins its last iteration. The first burst holds four rate 3/4 codewords and then the run's one rate 1/2 codeword, which is the fifth loaded. The second burst of three rate 3/4 codewords starts after the decoder has gone idle, so the pair across the bursts does not count. DEC_CYCLES must then read 2,465, the interval of the one rate 3/4 to rate 1/2 pair, against 2,448 for every other pair. A register that leaves out a pair whose second codeword sits in the first entry of the decoder's order queue reads 2,448. The generator checks the pair structure with a timeline of the decoder for load delays of 200 to 1,200 cycles after a codeword's last sample, and takes the interval from the schedule model.

5. Figures
==========

The workload prints ``FIGURE codeword_cycles N`` with DEC_CYCLES, the longest interval between the first reads of two back-to-back codewords. Interface section 4 gives 2,784 cycles at rate 1/2 and 2,448 at rate 3/4 (2,465 before a rate 1/2 codeword) with early stop disabled, and the specification's limit is 2,900. The run also gives the activity for the power estimate, since it keeps every unit busy for about 400,000 cycles.

6. Not covered
==============

The following are not checked by this testbench. Where a unit testbench covers an item, it is named.

* An event in the same clk cycle as a clearing write. The bench cannot place a write in a given clk cycle, because the transfer crosses into the clk domain through synchronizers. The register unit's bench places the event of every counter, every INT_STATUS bit and LIMIT_SEEN once in the cycle in which the clearing write takes effect, which must leave the counter at 1 or the bit set, and once in the cycle before, which must clear it.
* A counter other than SMP_OVERFLOW at its saturation, which needs 65,535 events. The register unit's bench runs every counter to 65,534, 65,535 and past it, and clears it from there with and without an event in the same cycle. The B1 unit bench does the same for CW_DECODED and CW_LIMIT on the B1 RTL, with UNCORRECTED set throughout.
* The iteration count of every codeword. DEC_STATUS shows only the last codeword, so the bench compares it with the models after each packet of the registers and last_layer runs and of the reset_core run after its reset, and after the last packet of every other run without drops.
* LLR-memory accesses per symbol (R5), which are inside the block. The aligned run covers their effect through FFT_LATE.
* Scan.
* FFT_LATE above zero, which no input of the block can raise. The synchronizer starts at most one sample every ten cycles whatever the port carries, so symbols reach the FFT far apart compared with its 272 cycles for each, and the equalizer, which alone can hold the staging area, has no input that stalls it. The FFT unit's bench (``tests/unit/fft``) reaches it with inputs that the unit's own ports allow. Eight symbol-aligned channels whose staging area is held for 4,000 cycles past their last sample give late pass 1 starts, twelve symbols queued behind a held staging area lose three, and ev_fft_late is compared with the bench's expectation in every cycle. The register unit's bench counts, saturates and clears FFT_LATE and raises its interrupt, so the connection between the two units is the one part checked only at zero.
* The first sample accepted after rst_n (the third or fourth cycle after the release), because every channel is disabled by the reset and no sample is accepted until software enables it.
* Stops of the datapath by CTRL.ENABLE timed against the sample bursts, and CH_CFG.EN cleared and set again while the datapath stands. The top-level stop bench (``tests/unit/stop``), at 8 and 6 channels, clears CTRL.ENABLE in the cycle after a burst of eight samples twelve times and sets it again 100 to 2,000 cycles later. It checks that every sample taken has been processed before each restart, that none overflows and that the unit clocks stop within the bound of interface section 3.1. It also stops 16-QAM frames on every channel in their WAIT state, pulses EN low on every channel during the stop and checks that only the fresh QPSK frames sent after the restart come out, each whole, with no codeword dropped. A third test clears and sets EN on every channel 10 to 302 cycles after the synchronizer has signaled the channel's LTF window, with the datapath running, so that the LTF is still on its way to the deinterleaver, and checks the same, with CW_DROPPED at zero and INT_STATUS.CW_DROP clear.
* The decoder's wait after a held iteration whose flips lie in its last layer (F6). Such words come only from a search of the models, and the top-level runs measure DEC_CYCLES with early stop off. The decoder unit bench measures the first-read intervals with early stop on after such a word at each rate, after a flip seen in time and after an early stop, against the schedule model.

``make unit`` runs every unit testbench and judges each by its exit status and its expected result lines. A bench with listed misses passes only when exactly those runs fail, every pattern of each; no bench has one since release 1.7 (synchronizer section 9). CI runs it.

6.1 Clock gate enables
----------------------

Each register bank behind a clock gate (specification, section 9.2) is checked through the outputs that depend on it, not by a check of its own. ``make gate-force`` builds the testbench once with a test copy of the clock gate wrapper (``tests/gating/clock_gate_force.sv``), whose enable a plusarg forces high or low in one instance, and runs each chosen gate forced each way until a run fails. A forced-low enable must fail a run at every gate. A forced-high enable must fail where the bank holds state that is read while its gate is closed. A pipeline bank whose content is read only with its valid bit loads harmlessly when its gate opens too often, so that fault costs power only and is seen in the fraction of cycles in which each gate is open, which ``scripts/bank_activity.py`` measures on the workload run (runs/power_1_1.rst). ``GATING_RUNS`` limits the runs tried after a forced run passes.

The table below gives a run of six gates of the decoder, deinterleaver, equalizer, synchronizer and FFT on the RTL of release 1.1 (``tests/gating/force_enable.sh`` with the six paths, 692 s). The baseline without a force passed all twelve runs first.

=====================================================  ===========================  ===========================
Gate                                                   Forced high                  Forced low
=====================================================  ===========================  ===========================
u_dec.u_cnu.u_cg_message                               workload fails (packet)      workload fails (CW_LIMIT)
u_dec.u_delay.g_entry[5].u_cg_delay_entry              workload fails (packet)      workload fails (packet)
u_deint.g_link[3].u_cg_link                            workload fails (irq)         workload fails (irq)
u_eq.u_cg_chain                                        workload fails (packet)      workload fails (packet)
u_sync.g_chan[2].g_used.u_chan.u_cg_average            workload fails (packet)      workload fails (watchdog)
u_fft.u_cg_output                                      passes every run             workload fails (packet)
=====================================================  ===========================  ===========================

u_fft.u_cg_output gates the FFT's output word, which the equalizer reads only with st_we, so forcing it high changes no port. The five unit gates, forced low, each fail the workload run. Forced high, u_cg_fft, u_cg_eq and u_cg_deint pass every run, because no run clears CTRL.ENABLE while those units hold work.

6.2 Survivors of release 1.1 over all runs
------------------------------------------

In release 1.1 the gate force test ran every gate with the workload run alone, and 162 forcings of 140 gates passed it, 119 forced high and 43 forced low. Those gates were then run through all twelve runs with ``tests/gating/force_enable.sh`` on the RTL of commit 579899a, three benches at a time. The script forces each named gate both ways, so the direction that had failed in release 1.1 was run again and failed the workload run again. A forcing that survives takes about 320 s of simulation through the twelve runs. The 43 gates with a forced-low survivor were run first, then 22 of the 97 gates that survived forced high alone, in 7,980 s for the three calls. The other 75 of those were run after release 1.2 in three calls side by side, four benches each (2,227 s). The gate force record of the twelve runs gives every gate's row, and the table below counts the first run that fails each forcing.

=================  ===========  ==========
First failing run  Forced high  Forced low
=================  ===========  ==========
rates              1            1
aligned            20           10
mixed              4            11
unaligned          3            1
backpressure       10           8
registers          3            4
None               78           8
Total              119          43
=================  ===========  ==========

Eight forcings low pass all twelve runs, and a unit testbench fails on each, as the table below gives. None is listed as unused, because every bank among them reaches an output. Each bench was built with the test copy of the clock gate wrapper in place of ``rtl/clock_gate.sv`` and run with ``+force_gate`` and ``+force_value=0``, and it passes without the force.

================================================  ===========================================  =======================================
Gate                                              Why the twelve runs pass                     Unit testbench run that fails
================================================  ===========================================  =======================================
u_deint.g_chan[c].u_cg_total, c = 2, 4, 5         The frame total is read only when a frame    eqdeint close run on every channel, and
                                                  closes between its first and last codeword,  the first run on channel 2
                                                  which no run does on these channels
u_deint.g_link[127].u_cg_link                     No run reads the link of block 127           eqdeint run with ld_ready at 6%, every
                                                                                               pattern
u_regs.g_chan[2].g_used.u_cnt_dropped.u_cg_count  No run drops a codeword of channel 2         regs, CW_DROPPED[2] count and clear
u_regs.u_cg_sync_cfg                              No run writes SYNC_CFG                       regs, read-back and cfg_sync
u_regs.u_cg_eq_cfg                                No run writes EQ_CFG                         regs, read-back and cfg_eq
u_regs.u_cnt_fft_late.u_cg_count                  FFT_LATE stays zero (section 6)              regs, FFT_LATE count and clear
================================================  ===========================================  =======================================

The close run of the equalizer and deinterleaver bench was added for the channel frame banks. Every channel's first frame ends after one or two of its codewords, on four channels by a cut and on the other four by the channel's next LTF, and a one-codeword frame follows on each. Rates alternate between channels, so the group taken before a close belongs to a frame of the other rate. Every close must give a marker beat with its frame's own rate. The run fails with any of the eight ``g_chan[c].u_cg_total`` gates forced low, which leaves no marker, and forced high, which takes the total and rate of the last group of any channel. It passes on the RTL, and the bench now prints six result lines.

Seventy-eight forcings high pass all twelve runs. The 29 of the first calls are listed in the table below with their class; the 49 of the last calls follow it. A bank whose reader never sees a reloaded value differ from the one its own enable would load costs power only. For the deinterleaver's set-up and plan banks and the synchronizer's slot banks, the class rests on their bank tables and on their unit benches, which also pass with the force, and is not proved.

==========================================  ==========  ============================================================
Gate                                        Class       Reason
==========================================  ==========  ============================================================
u_dec.u_cg_chk_capture                      Power only  Read only with dec_valid_c, in the cycle after its load
u_dec.u_cg_chk_write                        Power only  Written into the message memory only with chk_wen
u_deint.u_cg_write                          Power only  Written into the LLR memory only with its write enable
u_deint.u_cg_read_word                      Power only  Reloads the memory output, which changes only with a read
u_deint.u_load.u_cg_bits                    Power only  Not read between codewords, and cleared at every entry taken
u_deint.u_load.u_cg_fifo_third              Power only  Reloads read_word, which holds until the next read, and that
                                                        read loads the slot anyway or finds it empty
u_deint.u_cg_setup, u_deint.u_cg_plan       Power only  Their inputs hold from the segment's set-up until they are
                                                        read
u_sync.u_cg_context, u_cg_corr_term,        Power only  Slot banks read within the slot that loads them, while their
u_cg_decision, u_cg_held, u_cg_power,                   inputs hold
u_cg_power_term, u_cg_sample, u_cg_symbol,
u_cg_symbol_count
u_cg_deint, u_cg_fft                        Not loaded  No run clears CTRL.ENABLE while the unit holds work
u_deint.g_link[127].u_cg_link               Not loaded  No run reads the link of block 127. The eqdeint run with
                                                        ld_ready at 6% fails on it
u_deint.g_chan[c].u_cg_total, c = 1 to 7    Functional  Takes the total and rate of the last group of any channel.
                                                        The eqdeint close run fails
u_deint.u_cg_offer                          Functional  close_after is reloaded once grp_last falls, so a frame
                                                        ended early by st_last is not closed. The eqdeint first
                                                        run, which has such a frame, fails
u_sync.u_cg_start                           Functional  The sync bench's reset run with even sampling fails
==========================================  ==========  ============================================================

Of the 75 gates of the last calls, every one fails the workload run forced low. Forced high, 26 fail a run: the decoder's four FIFO entries and three entries of the deinterleaver's completed queue in the backpressure run, six more of those entries and the nine entries of the FFT's queue in the aligned run, u_dec.u_cg_wb1_layer and u_eq.u_cg_ltf_sum in the mixed run, and the synchronizer's two FIFO entries in the unaligned run. The 49 that pass every run forced high are the decoder's pipeline banks (u_cg_bypass_b, u_cg_bypass_c, u_cg_stage_b to u_cg_stage_e, u_cg_wb2, u_cg_wb3, u_cnu.u_cg_minimum, u_delay.u_cg_delay_tap), the equalizer's (u_cg_ltf_word, u_cg_magnitude, u_cg_parts, u_cg_read_word, u_cg_settings, the two CORDIC banks and the twelve tone stages) and the FFT's (in each lane the three multiplier banks, the three delay lines and the twiddle bank; u_cg_in, u_cg_output, u_cg_work, u_ctrl.u_cg_tag, u_radix4.u_cg_pair and u_cg_second). They were not classified bank by bank. In the two that were read in the RTL, the decoder's stage b and the equalizer's tone stages, a bank loads when the stage ahead holds a word, and its readers take it with a valid flag that is clocked without the gate, so a bank reloaded in a bubble is not read. The FFT's delay lines shift while the stage is active; whether an input can pause a symbol midway, so that a delay line forced open would take in a bubble, was not worked out.

7. Running the testbench
========================

``tb/files.f`` lists the RTL, the SRAM and tie-cell models of the PDK (through ``${PDK_ROOT}``) and the testbench, with FUNCTIONAL defined for the SRAM models. ``tb/run.sh`` builds the testbench in Verilator and runs every run, or the runs named on its command line, and prints each verdict with its time. Plusargs are ``+test=NAME``, ``+seed=N`` (the random TREADY pattern and APB write data), ``+period_ns=X``, ``+revision=B1`` and ``+trace``. The same file list serves the team's four-state simulator, with jiuhua_rx_tb as the top. ``signoff/pending`` lists, under keys starting with ``tb_``, what the runs do not cover, and any run that fails on the RTL with its symptom.

8. Results
==========

The table below gives the runs on the committed RTL with all seven units, built by ``tb/run.sh`` in Verilator and run one after another on the shared machine. The twelve runs take 26.3 s together there. In the sign-off command's bench check they took 30.6 s of simulation for A0, on the shared machine under load, and 21.5 s for B1, against the limit of 40 s. Every run also passes in the four-state simulator, with no error or assertion message, on the A0 RTL and with ``+revision=B1`` on the B1 RTL (``make bench-four-state`` and ``make b1-bench-four-state``, which CI and ``make signoff`` run). On the B1 RTL written by ``make b1-rtl``, ``signoff run signoff/jiuhua_rx_b1.toml --only bench`` passes all twelve runs with ``+revision=B1``. The registers and last_layer runs fail on the A0 RTL with ``+revision=B1``, and last_layer on the B1 RTL without it, on DEC_STATUS.UNCORRECTED, as they must.

=============  ========  =========  ==============================================
Run            Time (s)  Result     Notes
=============  ========  =========  ==============================================
workload       3.70      Pass       codeword_cycles 2,784, 64 codewords, no drop
rates          2.05      Pass       12 codewords in 7 packets
aligned        2.53      Pass       29 codewords delivered, 3 dropped and counted
mixed          1.29      Pass       8 codewords at the limit, pauses in and after
                                    the stream
unaligned      1.59      Pass       11 codewords, one frame cut by CH_CFG.EN
backpressure   4.37      Pass       11 codewords delivered, 8 dropped and counted,
                                    5 frames cut after drops, then 20 delivered
                                    and 1 dropped in the second part
reset_core     2.35      Pass       8 codewords after the reset, 1 to 6 iterations,
                                    each against the models
reset_apb      1.55      Pass       12 codewords
reset_both     1.40      Pass       8 codewords after the sweeps
registers      2.10      Pass       9 codewords, one failing at the limit, one R4
                                    case, three converging in the last iteration,
                                    SMP_OVERFLOW at 65,535
last_layer     1.91      Pass       5 codewords, three at the limit with one
                                    unsatisfied check in the last layer
dec_cycles     1.38      Pass       DEC_CYCLES 2,465, 8 codewords in two bursts
=============  ========  =========  ==============================================

Each new check was seen to fail on a bad input, run by hand on copies of the RTL or of a case file. last_layer fails with the register syndrome_final_c of ``jiuhua_dec`` inverted (LAST_FAIL clear after a failing codeword), and dec_cycles with the first entry of the order queue left out of next_loaded (DEC_CYCLES 2,448). reset_core fails when the expected iteration count of one codeword after the reset is lowered by one, and with no packet open at the reset when its reset is moved ahead of the first completed codeword, and the registers run fails with the counters' limit moved to 65,531. The second part of backpressure fails on a copy of the RTL with the close_drop term of ``jiuhua_deint`` at line 241 stuck at 1, in Verilator and in the four-state simulator, because a codeword of channel 6 is dropped after the cut. With its second hold and cut moved by 1,000 cycles either way it still passes and still fails on that copy. Moved by 2,000 cycles, it fails on its own set-up check (one or three packets ended), and started 140,000 cycles early it fails with frames of the first part still open.

The sign-off command's coverage and mutation checks were run on the committed RTL and testbench with ``signoff run signoff/jiuhua_rx.toml --only lock,design,bench,coverage`` and ``--only mutants``. The twelve runs cover 98.9% of the RTL's lines (2,492 of 2,519) and 97.3% of its branches (1,166 of 1,198), as the ten did. The mutation check caught 26 of the 30 mutants drawn over all modules, against a bar of 26, and all 20 drawn in control logic, against 14. ``signoff run signoff/jiuhua_rx_b1.toml --only lock,design,bench,mutants`` on the B1 RTL gave the same counts. With the ten runs the check caught 26 and 17. The last_layer and dec_cycles runs catch two of the three control mutants that survived then, in the final syndrome and in the DEC_CYCLES note, and the second part of backpressure catches the third, the close_drop term of ``jiuhua_deint`` at line 241 stuck at 1. The survivors are given in the table below with the reason that no run catches them.

==========================  ======================================  =================================================
Place                       Change                                  Reason
==========================  ======================================  =================================================
jiuhua_dec.sv:550           context_base[0] inverted while held     The write-back copies the layer base four cycles
                                                                    after it is loaded, so the bit is inverted an
                                                                    even number of times before every use
jiuhua_fft_queue.sv:61      late_added stuck at 0                   Differs only for a pass 1 that starts 4,096
                                                                    cycles or more late, and no input delays pass 1
                                                                    (section 6). The FFT unit bench fails on it
jiuhua_regs_counter.sv:18   FRAMES saturation constant, bit 2       FRAMES would stop at 65,531, which no run reaches.
                                                                    The register unit bench fails with that bit
                                                                    changed in every counter
sram_2p_512x32.sv:23        B_CLK of ``u_fft.u_in1`` inverted       A write half a cycle early is the same in a
                                                                    simulation without delays
==========================  ======================================  =================================================

The table above is the draw of release 1.0.1's RTL. On the gated RTL of release 1.1 the draw changes, and the whole sign-off runs of the release (S21 for A0, S22 for B1) caught 26 of 30 mutants over all modules (two more proved equivalent by the command, two set aside by its rule) and 19 of 20 in control logic, against bars of 85% and 70%. Their survivors are given in the table below, with the test that catches each where there is one.

==========================  ======================================  =================================================
Place                       Change                                  Reason, and the test that catches it
==========================  ======================================  =================================================
jiuhua_dec.sv:551           context_base[0] inverted while held     As in release 1.0.1: inverted an even number of
                                                                    times before every use
jiuhua_fft_queue.sv:59      data[11] of queue slot 3 stuck at 0     The twelve top-level runs pass with it. The FFT
                                                                    unit bench fills every slot with all-ones and
                                                                    all-zeros settings and fails on it
jiuhua_dec_syndrome.sv:45   in_third[0] stuck at 0 in               Equivalent: for a two-bit count, in_third >= 2
                            ``in_third >= 2``                       equals in_third[1]
sram_2p_512x32.sv:23        B_CLK of ``u_fft.u_in1`` inverted       As in release 1.0.1: the same in a simulation
                                                                    without delays
jiuhua_deint.sv:441         link_write stuck at 1 in the enable     Block 62's link gate opens without a write, and
                            of block 62's link gate (control)       the twelve top-level runs pass with it. The
                                                                    equalizer and deinterleaver unit bench's run with
                                                                    ld_ready starved to 6% fails on it
==========================  ======================================  =================================================


The RTL of release 1.5 keeps that draw and adds one mutant in the
deinterleaver's LTF flight, in the table below. Its whole runs (S76 for A0,
S77 for B1) first caught 25 of 30 over all modules. The rates run's packet
of nine codewords was then added, which catches the queue slot mutant, and
the check caught 26 of 30 again (S78, S79).

==========================  ======================================  =================================================
Place                       Change                                  Reason, and the test that catches it
==========================  ======================================  =================================================
jiuhua_fft_queue.sv:59      data[11] of queue slot 3 stuck at 0     Caught by the rates run since release 1.5: bit 3
                                                                    of channel 4's CW_PER_PKT, corrupted in slot 3,
                                                                    cuts the packet short
jiuhua_deint.sv:637         data_sent[1] stuck at 0 in the clear    Equivalent at the block's ports. The flag feeds
                            of channel 1's LTF flight flag          only the stale mark at a cut, and the channel's
                                                                    next LTF clears that mark before any frame start
                                                                    of the channel can arrive, so no test can catch
                                                                    it. The command's proof was undecided
==========================  ======================================  =================================================

The RTL of release 1.6 moves the draw's first mutant into the
synchronizer's new LTF correlation, in the table below. The check on the
cases of release 1.5 (``signoff run ... --only lock,design,bench,coverage,mutants``
on commit ``d3bda6c``) caught 25 of 30 over all modules, below the bar of
26, and the same on commit ``b108dee``, whose first echo for the rates run
changed the iterations of a codeword that no read of DEC_STATUS shows.
Commit ``ca41ac9`` makes channel 6's codeword the run's last. A copy of the
RTL with the mutant written in by hand fails the rates run in the
four-state simulator (DEC_STATUS shows 5 iterations where the models give
2), and the unchanged RTL passes it.

==========================  ======================================  =================================================
Place                       Change                                  Reason, and the test that catches it
==========================  ======================================  =================================================
jiuhua_sync.sv:655          Bit 0 of the imaginary size stuck at 0  The top-level cases were all single paths, whose
                            where that size is the larger part of   first crossing of the path level is followed up
                            the LTF correlation magnitude           the same peak either way. Caught by the rates run
                                                                    since release 1.6: channel 6's first path is at
                                                                    the level exactly with an odd, larger imaginary
                                                                    part, and the mutant times it on the echo
==========================  ======================================  =================================================

The RTL of release 1.7 replaces the sign counts and their magnitude with the
two-bit correlation, and the draw's first mutant leaves the synchronizer.
The whole runs caught 27 of 30 in A0 (S94, mutants 23, 26 and 31 set aside
by rule and redrawn) and 26 of 30 in B1 (S95), with control mutants at 95%
in both. Every survivor is one of the table above: ``u_dec.context_base``,
the deinterleaver's LTF flight flag, the FFT input SRAM clock, the syndrome
parity enable (B1 only) and, among the control mutants, block 62's link
gate.

The RTL of release 1.8 changes the path level of the LTF timing only. Its
whole runs caught 26 of 30 in A0 (S102) and in B1 (S104), with two others
proved equivalent and mutants 23 and 31 set aside by rule and redrawn in
both, and control mutants at 95% in both. Every survivor is one of the
table above: ``u_dec.context_base``, the deinterleaver's LTF flight flag,
the FFT input SRAM clock, the syndrome parity enable (now drawn in A0 as
well) and, among the control mutants, block 62's link gate.
