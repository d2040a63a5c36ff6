=====================================================
Hold and buffers at the ports
=====================================================

1. Runs
=======

Two layouts were built from the working tree with ``make gds`` and checked
with ``signoff run --only ir,slack,electrical,structure``: ``close_a0`` with
the committed scan input buffers and the 0.15 ns hold margin, and
``close_a1`` with buffers at the scan outputs as well. The run before them is
S01, the first whole sign-off run of A0.

2. Result before the fixes
==========================

Hold failed at two to four input-port endpoints per corner in both modes,
and three scan inputs reached their first flop bare::

    fail hold/func/slow_1p08V_125C: -0.020649 ns (at least 0), smp_i[2] to u_sync.in_i[2]$_DFF_PN0_/D
    fail hold/func/fast_1p32V_m40C: -0.031783 ns (at least 0), scan_in[9] to
      u_sync.g_chan[0].g_used.u_chan.theta[4]$_DFFE_PN0P_/SCD
    fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[13], scan_in[1], scan_in[9]

In the slow path the capturing flop's clock arrived 0.46 ns after the mean
arrival that the port budget counts from, and the flow had repaired it
against its own estimate with only 0.1 ns to spare.

3. Causes and fixes
===================

The clock-tree hook already reads the constraints again, so hold repair
sees the port budgets from the built tree. With the 0.15 ns margin and a
buffer at each scan input, every hold check passed in ``close_a0``
(+0.082 ns at the fast corner, from scan_in[9]).

That run failed a new port check::

    fail port_buffers: 7 ports meet logic with no buffer or pad between:
      scan_out[0], scan_out[11], scan_out[12], scan_out[1], scan_out[3] and 2 more

The chains are now stitched after the ports were buffered, when each scan
output is still held by a tie cell and has no buffer. The stitch connected
the port straight to the last flop, whose Q also feeds logic. It now puts a
buffer at the pin of every scan output that has none (``flow/scan_stitch.tcl``).
Nothing was left to repair after routing, so no ECO stage was needed.

4. Figures
==========

The table below gives the sign-off figures of the three runs.

=============================  ==========  ==========  ==========
Figure                         S01         close_a0    close_a1
=============================  ==========  ==========  ==========
Setup slack, slow (ns)         +0.733      +0.705      +0.719
Hold slack, fast (ns)          -0.032      +0.082      +0.075
Hold slack, slow (ns)          -0.021      +0.288      +0.316
Hold endpoints missed          2 to 4      0           0
Port buffer misses             3           7           0
Router violations              0           0           0
=============================  ==========  ==========  ==========

The worst hold path of ``close_a1`` runs from smp_q[7] to u_sync.in_q[7].
Only the IR, slack, electrical and structure groups were run. DRC, LVS,
equivalence and the scan flush were not run on these layouts.

5. Structure
============

The same runs passed the structure group with six unread inputs and two
constant outputs listed under ``[[allow]]``, each checked against the
interface specification and the RTL. paddr[1:0] are the ignored byte-address
bits, and penable is not needed because the front end takes each transfer in
its setup phase and completes it with wait states. No register stores bits
31 to 29, so pwdata[31:29] are unread and prdata[29] and prdata[31] read zero.
None of them is a fault.
