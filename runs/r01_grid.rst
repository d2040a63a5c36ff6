=====================================================
R01 Grid and flow on stand-in units
=====================================================

1. Run
======

Before the units' RTL existed, the flow ran on stand-in units that held the
planned SRAM instances and about 48,000 cells, from synthesis to global
placement. These units were never committed. The run settled the grid, the
macro bands, the pins and the scan steps.

2. Result
=========

The first grid, with Metal5 straps at 60.48 um laid without regard to the
rails, stopped the floorplan::

    [WARNING PDN-0178] Remaining channel (7.6800, 166.1000) - (1170.7200, 181.6600)
      on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

3. Cause and fix
================

Metal1 rails and Metal5 straps both run horizontally, so they never cross,
and the rail stacks up to TopMetal1 could not pass a Metal5 strap of the
other net. Each Metal5 strap now lies on a rail of its own net (VSS rails at
even, VDD at odd multiples of the row height). A plain Metal1 to Metal5
connection then put a via array along the whole overlap, which would have
closed Metal2 to Metal4 along every strap, so the connection is limited to
one two-cut via per overlap. ``check_power_grid`` then found every shape of
VDD and VSS connected.

A scan swap by ``swapMaster`` failed, since the scan twins have two pins
more (ODB-0045). Each flop is rebuilt under its own name instead.

==========================  ==============  ============
Figure                      Before          After
==========================  ==============  ============
Grid built                  no (PDN-0179)   yes
Unconnected grid shapes     not run         0
Flops swapped to scan       0               10,079
==========================  ==============  ============

The stand-in units' timing (WNS -2.53 ns after placement) says nothing about
the design and was not pursued.
