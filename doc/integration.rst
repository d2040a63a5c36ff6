.. ============================================================================
.. integration.rst : notes for placing the block in the chip
.. ============================================================================

=============================
JIUHUA-RX integration notes
=============================

JIUHUA-RX is delivered as one hardened block, ``jiuhua_rx``, with its GDS, LEF, Liberty views for the slow, typical and fast corners, gate netlist, SPEF and SDC. This document states what the chip must provide and respect. The figures of the outline are those of the run recorded in the run table, and the grid figures are those of the power-grid script.

1. Outline and pins
===================

The block is a 3:2 rectangle. Its core is 2,887.68 x 1,927.80 um (5.57 mm2) with a margin of 7.68 um on the left and right and 7.56 um at the top and bottom. Signal pins lie on Metal2 (top and bottom edges) and Metal3 (left and right edges), grouped by interface as given in the table below.

======  ==========================================  ======================================================
Edge    Interface                                   Ports
======  ==========================================  ======================================================
West    Channelizer samples                         smp_valid, smp_chan, smp_i, smp_q
East    AXI4-Stream to the MAC                      m_axis_tvalid, m_axis_tready, m_axis_tdata, m_axis_tuser,
                                                    m_axis_tlast
North   APB3 and interrupt, above the west column   pclk, presetn, paddr, psel, penable, pwrite, pwdata,
                                                    prdata, pready, pslverr, irq
South   Clock, reset and test                       clk, rst_n, test_mode, scan_en, scan_in, scan_out
======  ==========================================  ======================================================

Signals use Metal1 to Metal5 only. TopMetal1 carries the block's power straps, and TopMetal2 is free for the chip over the whole block.

2. Power
========

The block has one supply, VDD, and ground, VSS. Its supply pins are vertical TopMetal1 straps, 4.0 um wide at a pitch of 100.32 um, VDD and VSS alternating. The chip must run horizontal TopMetal2 straps across the block, VDD and VSS alternating every 100 um, the first (VDD) 50 um above the core's lower edge, and connect them to the block's straps of the same net where they cross. The sign-off run of the block feeds its grid at exactly those crossings.

The block keeps its static IR drop within 2% of the supply at those feed points. The chip's own grid drop adds to it, so the chip must hold the drop from its pads to the feed points within its own share of the chip's budget.

3. Clocks and resets
====================

clk (117.5 MHz) and pclk (40 MHz) are asynchronous and may come from any sources. The block's constraints place no requirement on their relative phase. Both must run whenever the block is used. In scan shift both run at up to 25 MHz.

rst_n and presetn are asserted asynchronously and must be held low for at least 100 ns. They may be asserted in any order and independently. The MAC's AXI4-Stream input must be reset together with rst_n, because a packet in progress at that reset ends without m_axis_tlast.

4. Port timing
==============

The block is closed with the budgets given in the specification (section 6): 3.8 ns of input delay on the sample port, 5.5 ns in and out on the AXI4-Stream port, 10 ns on the APB port and 12.5 ns on irq, against the mean clock arrival at the block's registers. Port drivers of the strength of sg13g2_buf_4 and loads of 20 fF are assumed. m_axis_tready may come from combinational logic in the MAC, and m_axis_tdata may feed logic before a flop, since every AXI4-Stream output of the block leaves a flop directly.

5. Test
=======

test_mode and scan_en must be 0 in functional operation. In scan shift both are 1. Sixteen scan chains run on clk (scan_in[15:0] to scan_out[15:0]) and one on pclk (scan_in[16] to scan_out[16]). The SRAMs are not on chains and their BIST ports are held inactive inside the block.
