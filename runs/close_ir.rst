=====================================================
Static IR drop and the grid's feed points
=====================================================

1. Run
======

The A0 layout was built from the working tree with ``make gds`` and checked
with ``signoff run --only ir,slack,electrical,structure``. The run before the
fix is S01, the first whole sign-off run of A0. The run after it is
``close_a0``.

2. Result before the fix
========================

The VSS rail dropped far beyond the limit of 2%, while the average stayed at
0.4%, and the VDD run could not start::

    error drop/VDD: power.sources: ['TopMetal1', 2048.9, 1857.56] lies on no wire of VDD
    fail drop/VSS: 7.3676 % (at most 2), 88.4 mV at u_fft.g_lane[0].u_stage_a.delay_re[0][7]$_DFF_P_ (18.776, 506.217)

The node voltages of VSS, taken in 10 um bands at the west edge, showed the
drop on single rows every 60.48 um (200, 260, 320 up to 620 um, and 1230 up
to 1530 um), with 0.1 to 0.4 mV on every row between them. Those are the
rails that lay under the core's Metal5 straps. Each strap was placed on a
rail of its own net, and the grid generator then put no via stack from such
a rail to TopMetal1. The rail reached its strap only through one two-cut via
at the middle of their overlap, which was kept small on purpose so that
Metal2 to Metal4 stay open for signals. The whole row current of up to
2.9 mm of rail flowed to that one via. In the floorplan database 32 VSS
rails had no stack at all.

The VDD error came from a feed point on a short TopMetal1 strap that the
grid adds in a narrow channel between two SRAMs. Such straps move with the
macros, and the committed list had been generated from an earlier
floorplan.

3. Fix
======

The rows carry no Metal5 straps now (``flow/pdn.tcl``). Every rail takes a
full stack at each TopMetal1 strap of its net, 100.32 um apart. The SRAM grid
keeps its own Metal5 straps over the supply pins on Metal4. Every one of the
659 rail segments of the routed DEF has a stack to TopMetal1, including
those after the 26 single-cut TopVia1 that ``flow/pdn_vias.tcl`` removes.

Feed points are written only on straps that span the whole core height
(``flow/power_sources.tcl``), so the list depends on the outline and the
strap pitch alone. The chip's TopMetal2 straps in the integration notes are
unchanged.

4. Figures
==========

The table below gives the sign-off figures before and after the fix.
``close_a1`` is the second build, which also carries the scan output buffers.

=========================  ====================  ==================  ==================
Figure                     Before (S01)          close_a0            close_a1
=========================  ====================  ==================  ==================
VDD worst drop             not run (feed error)  0.10 % (1.20 mV)    0.12 % (1.41 mV)
VSS worst drop             7.37 % (88.4 mV)      0.07 % (0.81 mV)    0.07 % (0.84 mV)
VSS average drop           4.98 mV               0.27 mV             0.27 mV
Feed points VDD / VSS      284 / 261             290 / 261           290 / 261
Router violations          0                     0                   0
=========================  ====================  ==================  ==================

The grid group (``signoff run --only grid``) also passed on ``close_a1``,
7 of 7 items. DRC and LVS were not run on the new grid.
