.. ============================================================================
.. compact_clock_tree.rst : clock tree attempts of the compact level
.. ============================================================================

=================================
Clock tree of the compact level
=================================

1. Start
========

The compact level builds its tree with the settings of release 1.2
(specification, section 9.3) and is held to the same targets. On the
layout of floorplan trial 4 (commit ``2aa33ad``) ``make OUTLINE=compact
check-gates`` and the tree power estimate gave the figures of attempt C1
below. Skew and insertion delay meet their targets. The cell count and the
tree power do not, as in the product (``clock_tree_1_2.rst``).

2. Attempts
===========

Each attempt rebuilt the compact layout from the floorplan in a checkout of
its own, at four threads, and was measured at the slow corner on the flow's
extraction by ``make OUTLINE=compact check-gates``, and by ``make
OUTLINE=compact clock-tree-power`` with the activity of the compact A0's
first whole sign-off run (S45). The attempts are given in the table below.

=======  ===============================================  ======  ========  ======  ========
Attempt  Change                                           Cells   Largest   Skew    Tree
                                                                  (ns)      (ns)    (mW)
=======  ===============================================  ======  ========  ======  ========
C1       Settings of release 1.2, clk pin at x = 785 um   3,680   1.971     0.243   10.22
C2       clk pin under the court's west end               3,805   1.871     0.227   10.20
C3       C1 with a leaf span of 1,600 um, the court's     3,680   1.973     0.246   10.22
         width, in place of 1,000 um
=======  ===============================================  ======  ========  ======  ========

C2 moved the clk pin from the west end of the south window to a window
from x = 1,094 to 1,114 um under the court's west end, nearest the unit gates of the decoder,
equalizer and deinterleaver, which hold 11,300 of the 16,077 register clock
pins. The trunk to those gates shortened, and the largest insertion delay
fell by 0.1 ns, but the tree builder added 125 cells on the longer way to
the FFT and synchronizer gates, and the power did not change.

C3 tested whether the 1,000 um leaf span splits the clusters of the
decoder's delay-line words, which run bit by bit across the court (1,538 um
in the compact outline against 1,486 um in the product). The tree came out
with the same cells and figures as C1, so the span does not bind and the
words' leaves are set by the fanout limit of 8.

C2 and C3 were not adopted. The layout with the fix of the scan input
buffers (commit ``50f308a``) gave 3,680 cells, 1.973 ns and 0.246 ns.

3. Result
=========

The figures of C1 against the targets are given in the table below.

========================================  ==============  ==============  ==============
Figure                                    Target          Product (T8)    Compact (C1)
========================================  ==============  ==============  ==============
Largest insertion delay (slow)            At most 3.0 ns  2.146 ns        1.971 ns
Skew, all clk registers (slow)            At most 0.30    0.314 ns        0.243 ns
                                          ns
clk tree buffers and inverters            At most 3,000   3,710           3,680
Clock tree power (estimate)               At most 8.6 mW  10.21 mW        10.22 mW
========================================  ==============  ==============  ==============

Of the 10.22 mW, 8.54 mW lies in the trunk and unit levels, which switch in
every cycle. Their sinks (the free and unit-level flops, 384 spare flops,
the bank and unit gates and the SRAM clock pins) are set by the frozen RTL
and by the spare grid, which the specification fixes at about 2% of the
cell area with spare flops on the free clock. The shorter distances of the
compact outline took no power off them: the cells that drive the sinks, not
the wire between the units, set the figure. The bank subtrees take the rest
of the cells, as in the product. The cell count and the tree power stand as
open items with these figures.

The sign-off figures of the release layout are given in the release record
(``release_1_3.rst``).
