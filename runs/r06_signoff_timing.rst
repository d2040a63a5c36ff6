=====================================================
R06 Routed layout under sign-off timing
=====================================================

1. Run
======

The RTL of commit 45820b0 went from synthesis to GDS in four minutes. The
sign-off timing group then ran on the routed DEF with its own extraction, in
both modes and at the slow, typical and fast corners.

2. Result
=========

Setup held everywhere, with 0.733 ns to spare. Hold failed at six endpoints
by up to 32 ps, one check failed in ``electrical``, and the router left seven
violations::

    fail hold/func/fast_1p32V_m40C: -0.031783 ns (at least 0), scan_in[9] to
      u_sync.g_chan[0].g_used.u_chan.theta[4]$_DFFE_PN0P_/SCD; 4 of 32605 endpoints miss
    fail hold/func/slow_1p08V_125C: -0.020649 ns (at least 0), smp_i[2] to
      u_sync.in_i[2]$_DFF_PN0_/D; 2 of 32605 endpoints miss
    fail port_buffers: 3 ports meet logic with no buffer or pad between:
      scan_in[13], scan_in[1], scan_in[9]
    violation type: Minimum Cut
      bbox = (1283.1500, 1749.9300) - (1283.5700, 1750.3500) on Layer TopVia1

3. Causes and fixes
===================

The flow buffers every port before global placement, when the scan inputs
still drive nothing, so three of them reached their first flop bare after
stitching. The stitch now puts a buffer at each scan input.

Sign-off's extraction read 20 to 32 ps less hold at the input ports than the
flow's estimate behind a 0.1 ns margin. The margin is now 0.15 ns.

A TopMetal1 strap straddled the ends of the rows beside the halo of
``u_eq.u_est``, and the rail stacks under it got a TopVia1 of a single cut,
which the strap's width forbids. Such vias are removed after the grid is
built (``flow/pdn_vias.tcl``, 22 of them), since every rail reaches other
straps.

The table below compares the run with the next one, which carried the fixes.

=============================  ==========  ==========
Figure                         R06         R07
=============================  ==========  ==========
Setup slack, sign-off (ns)     +0.733      +0.647
Hold slack, sign-off (ns)      -0.032      +0.040
Port buffer misses             3           0
Router violations              7           0
=============================  ==========  ==========

The layout group (grid, IR drop, power), the decks and the function group
were not run on R06.
