=====================================================
R08 Spare coverage on the routed design
=====================================================

1. Run
======

Runs R07 to R09 took the RTL of commit 45820b0 to GDS. R08 lays the spare
grid and the scan chains after the placement repair and opens an 80 um gap
between the posterior memories. R09 fixes the grid's reference to the
macros.

2. Result
=========

The spare grid covers the decoder and equalizer but for a strip along the
top of the decoder court, under the halo of the posterior row, where the
farthest cells lie up to 55 um from the nearest spare inverter::

    NOTE spare_area               3.22% of cell area, planned about 2%
    FAIL spare inv_1              farthest u_dec or u_eq cell 55.4 um from the nearest
      (u_dec.u_post1.u_macro_104649 at 2892 803), limit 40
    FAIL spare sdfrbpq_1          farthest u_dec or u_eq cell 50.1 um from the nearest
      (u_dec._15489_ at 1712 803), limit 40

3. Causes and fixes
===================

In R07 the placement repair had moved two interface inverters of the
equalizer 300 um away, next to the FFT unit that drives them, after the
grid was laid. The grid now follows the repair, which fixed that case.

The cells left uncovered in R08 lay in the last row under the halo of the
posterior memories. The step that lays the spares took the macro bands from
``flow/plan.tcl``, which computed them anew from the unit areas; by then
repair had changed those areas, and the computed posterior row stood 38 um
below the real one. The grid's rows and keep-outs were laid against that
computed row. Fixing the tie cells in place before the spares, tried first,
left clusters on top of them, and legalization failed (DPL-0033). Locked
macros now give their real places (R09).

Two smaller faults of the gap filling showed then: it measured from the
cells' lower-left corners, up to 9 um from the centres that the check uses,
and it laid a new cluster on the uncovered cell's own row, where
legalization pushed the cell aside. It now measures from the centres and
lays clusters two rows or more away.

The area share is 3.2% where the plan expected about 2%, because the decoder
and equalizer take 1.1 mm2 of cells where the plan estimated 0.75 mm2, and
the 66 um grid needs one cluster per 3,770 um2 of their area.

==============================  ==========  ==========  ==========
Figure                          R07         R08         R09
==============================  ==========  ==========  ==========
Spare clusters                  592         565         581
Spare area share, placed        3.12%       3.22%       3.31%
Farthest unit cell (um)         302         55          38.2
Farthest unit cell, final (um)  not run     not run     38.2
Setup WNS after placement (ns)  0.00        0.00        0.00
Global route overflow           94          2           0
Router violations               0           0           0
==============================  ==========  ==========  ==========
