.. ============================================================================
.. signoff_a0.rst : first whole sign-off run of revision A0
.. ============================================================================

==========================================
S01 First whole sign-off run of A0
==========================================

1. Run
======

The sources of commit b6fcb04 (the RTL that was then frozen) went through synthesis and the layout flow to GDS in about eight minutes, and the sign-off command then ran every check on that layout, in both modes and at the slow, typical and fast corners, with the kit's extra DRC rules. The whole run took 79 minutes, most of it in DRC.

2. Result
=========

Twenty-three checks passed, among them bench, coverage, gatesim, equiv, crossings, sdc, constrained, exceptions, clocks, routing, antenna, grid, power, lvs and drc. Seven failed. The lines below are from the report::

    FAIL  structure  fail constant_output: prdata[29], prdata[31]
                     fail unread_input: paddr[0], paddr[1], penable, pwdata[29], pwdata[30] and 1 more
    FAIL  electrical fail port_buffers: scan_in[13], scan_in[1], scan_in[9]
    FAIL  slack      fail hold/func/fast_1p32V_m40C: -0.031783 ns, scan_in[9] to u_sync...theta[4]/SCD
                     fail hold/func/slow_1p08V_125C: -0.020649 ns, smp_i[2] to u_sync.in_i[2]/D
    FAIL  mutants    fail all: 80 % (at least 85), 24 of 30 caught
    FAIL  ir         error drop/VDD: power.sources: ['TopMetal1', 2048.9, 1857.56] lies on no wire of VDD
                     fail drop/VSS: 7.3676 % (at most 2), 88.4 mV
    FAIL  rtl        fail registers: 2063 of 15663 registers' next states differ from the RTL
    ERROR record     runs/signoff.csv has no row for jiuhua_rx
    PASS  drc        3 of 3 items passed, 4730 s
    figures: synth_cells=81792 die_area_um2=5.6404e+06 power_mw=116.53
             setup_slack_ns=0.73307 hold_slack_ns=-0.031783

3. Causes and fixes
===================

Each miss was traced to its cause, and the fixes are recorded in their own run records. The structure entries are unused APB address and data bits and PENABLE, which the front end never needs (runs/close_ports.rst). The port buffers and the hold misses at the ports came from scan stitching after the ports had been buffered and from a hold margin 30 ps short of sign-off's extraction (runs/r07_signoff_timing.rst, runs/close_ports.rst). The drop was on the rails under the Metal5 row straps, which had no via stack to TopMetal1, and a feed point lay on a short strap (runs/close_ir.rst). The rtl check met a past-the-end read in the deinterleaver's queue and registers that synthesis joins (runs/rtl_check.rst). The testbench was extended until it caught 26 of 30 mutants (doc/spec/verification.rst).

4. Not run
==========

The faults check had no entry, and the record check needs a run with ``--record``.
