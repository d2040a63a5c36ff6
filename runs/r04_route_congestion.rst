=====================================================
R04 Global routing congestion of the unit regions
=====================================================

1. Run
======

The placed design of R02, with the repair, went through the clock tree with
setup and hold met and then into global routing.

2. Result
=========

Global routing failed with overflow on 29% of the die::

    Total          3562073       2011401           56.47%            32 / 29 / 207086
    [WARNING GRT-9012] 29% of the die asks for more than detailed routing can fill,
    up to 975% near (2260.8, 748.8) um.
    [WARNING GRT-1285] 4796 nets must cross the edge of the area from (1411.2, 0.0)
    to (2858.9, 748.8) um, but at these settings the router counts 2528 tracks

Lowering every layer adjustment to 0.1 left 31% of the die over capacity, so
the routing resources were not the cause.

3. Cause
========

Of 95,000 cells, 75,490 carried no unit prefix in their names. Synthesis had
named only the registers after their units, so the regions took registers
alone and pushed their logic outside, into the channel east of the west
column (up to 8,000 cells per 400 um tile) and the strip under the north
band. Almost every net of the decoder then crossed the court's edge.

4. Fix
======

Synthesis keeps the units as modules and writes made-up names with their
unit's path (R05). A second, smaller hotspot sat at the east end of the
register unit's strip above the west column, only 88 um high: the register
unit now gets at least 200 um there and its region reaches east to the
north band. The table below gives the three runs.

==========================  ==========  ===========  ==============
Figure                      R04         Unit names   Register strip
==========================  ==========  ===========  ==============
Overflow (gcell edges)      207,086     608          1
Usage of routing resources  56.5%       19.2%        19.4%
Wire length (mm)            17.48       6.49         6.54
Setup WNS after routing     not run     0.00         0.00
==========================  ==========  ===========  ==============

The run with the register strip went on to a detailed route without
violations and a GDS.
