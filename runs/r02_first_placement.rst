=====================================================
R02 First placement of the full RTL
=====================================================

1. Run
======

The first run on the full RTL (commit 8887492) placed 78,082 synthesized
cells with 14,693 registers. Global placement was timing-driven and buffered
long nets itself, with the unit regions in force.

2. Result
=========

Detailed placement ended at a setup WNS of -1.17 ns and a TNS of -20.66 ns
at the slow corner (flow constraints, placement parasitics), over 83
endpoints::

    detailed place report_wns
    wns max -1.17
      21  u_fft.u_ctrl -> u_fft.g_lane
      10  u_fft.u_in1 -> u_fft

3. Cause
========

The read data of ``u_fft.u_in1`` went through a buffer at x = 836 um, outside
the FFT region, and back to its capture flop at x = 231 um. Buffers that the
placer adds belong to no region, and a region keeps every cell outside it
away, so they landed beyond the region's edge. The twiddle path from
``u_fft.u_ctrl`` showed the same long wires behind weak gates.

4. Fix
======

The placer no longer buffers (``GPL_KEEP_OVERFLOW = 0``), the regions are
released after global placement, and a setup repair runs on the legal
placement (``flow/place_repair.tcl``). The table below compares the two runs.

=======================  ==========  ==========
Figure                   Before      After
=======================  ==========  ==========
Setup WNS (ns)           -1.17       0.00
Setup TNS (ns)           -20.66      0.00
Failing endpoints        83          0
=======================  ==========  ==========

These figures come from the flow's own estimate, with scan_en left free. The
sign-off timing of this placement was not run.
