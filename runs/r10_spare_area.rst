=====================================================
R10 Spare area
=====================================================

1. Run
======

R10 takes the spare share of the cell area from 3.30% (S02) towards the
specification's 2%, on the netlist of commit 61df065 and the outline fixed
at RTL freeze (die 2,903.04 x 1,942.92 um). Four attempts were run side by
side from one synthesis, each judged at placement, and the last two also at
global route. The layout of commit ebf4d58 (attempt 4 with the step that
follows the clock tree) was then built to GDS.

2. Cause
========

The spare map of S02 showed three causes. The lattice covered the whole
equalizer region, which also held the deinterleaver's 296,000 um2 of cells,
although only decoder and equalizer cells need a spare within 40 um. The
regions were sized for 68% local density of the synthesized area, so the
covered area was larger than the cells needed. And the lattice rows started
on the region edges, so the first and last row of each region spent half of
their reach outside it.

3. Attempts
===========

The attempts are listed below. Each one keeps the changes of the one before.

1. The deinterleaver gets a region of its own under u_deint.u_llr, the
   memory that it fills, beside the equalizer under u_eq.u_est. The lattice
   covers the equalizer region alone.
2. The lattice is fitted to the placed cells: a point goes when every
   decoder and equalizer cell that it reaches within 37 um lies as near to
   each spare type of another point. Points that reach the fewest cells are
   tried first.
3. The decoder, equalizer and deinterleaver regions are sized for 74% local
   density in place of 68%. Global routing was run to see that the court
   still routes.
4. The lattice rows stand 15 um inside each region edge and share the
   height between them at the lattice pitch or closer. The ring beyond the
   edges is laid after the rows, for cells that repair pulls out.

The table below gives the figures at placement. Overflow is the global
router's count of edges over capacity, and the farthest cell is the largest
distance from a decoder or equalizer cell to the nearest spare of some type.

=============================  =======  =======  =======  =======  =======
Figure                         S02      1        2        3        4
=============================  =======  =======  =======  =======  =======
Lattice points kept            561      435      410      378      372
Clusters added in gaps         19       19       19       21       3
Spare clusters                 580      454      429      399      375
Spare area share, placed       3.30%    2.60%    2.46%    2.30%    2.16%
Farthest unit cell (um)        37.8     37.8     37.8     37.8     37.0
Setup WNS after placement      0.00     0.00     0.00     0.00     0.00
Global route overflow          2        not run  not run  3        5
=============================  =======  =======  =======  =======  =======

Attempt 4 was kept. Its global routing left 5 edges over capacity, and
detailed routing ended with no violation.

4. Cells that leave the grid after the clock tree
=================================================

The spare check on the routed layout of attempt 4 failed on two cells::

    FAIL spare inv_1              farthest u_dec or u_eq cell 241.4 um from the nearest
      (u_dec._20936_ at 2256 1015), limit 40

The legalization that follows the repair after the clock tree moves a few
buffers and inverters towards the SRAM pins that they serve. u_dec._20936_
went from the top of the decoder court across u_dec.u_post1 (265 um), and
u_eq._17117_ 136 um west. The step ``flow/spare_gaps.tcl`` now runs after
that legalization. It gives each decoder or equalizer cell that lies over
38.2 um from some spare type a cluster of its own, whose flop joins the
clock leaf and the scan chain of the nearest spare flop with room on its
leaf. On the layout of commit ebf4d58 it added two clusters::

    spare_gaps: cluster 375 at 2243.52 1020.60 for u_dec._20936_ at 2256 1015, flop after spare_224_sdfrbpq_1
    spare_gaps: cluster 376 at 835.68 487.62 for u_eq._17117_ at 849 482, flop after spare_373_sdfrbpq_1
    spare_gaps: 2 clusters added, 0 decoder and equalizer cells out of reach

5. Result
=========

The figures of the layout of commit ebf4d58 are given below, from the spare
check (``make check-spares``) at placement and on the final layout.

================================  ==============  ==============
Figure                            Placement       Final layout
================================  ==============  ==============
Spare clusters                    375             377
Spare area share                  2.16%           2.08%
Farthest unit cell, inv_1 (um)    37.0            37.0
Farthest unit cell, others (um)   36.4            36.4
Spare flops on the ungated clk    all             all
================================  ==============  ==============

The share on the final layout counts the clock tree and hold buffers in the
cell area, which placement does not yet have. The scan flush passes with
the two new flops in their chains, and B1 was built from this layout with
7 spare cells (``runs/b1.rst``).
