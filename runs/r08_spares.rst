=====================================================
R08 Spare coverage on the routed design
=====================================================

1. Run
======

Runs R07 and R08 took the RTL of commit 45820b0 to GDS. R08 lays the spare
grid and the scan chains after the placement repair and opens an 80 um gap
between the posterior memories.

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

The cells left uncovered in R08 are tie cells that hold the posterior
memories' test inputs, and decoder gates, both in the last row under the
halo. Legalization after the spares draws tie cells to the pins that they
hold (RSZ-9984), so they end beyond the gap filling's reach. Fixing the tie
cells before the spares left the spares overlapping them, and legalization
failed (DPL-0033). This is not fixed: a row of clusters along each halo edge
of the decoder court, laid after legalization, is the next attempt.

The area share is 3.2% where the plan expected about 2%, because the decoder
and equalizer take 1.1 mm2 of cells where the plan estimated 0.75 mm2, and
the 66 um grid needs one cluster per 3,770 um2 of their area.

==============================  ==========  ==========
Figure                          R07         R08
==============================  ==========  ==========
Spare clusters                  592         565
Spare area share                3.12%       3.22%
Farthest unit cell (um)         302         55
Setup WNS after placement (ns)  0.00        0.00
Global route overflow           94          2
Router violations               0           0
==============================  ==========  ==========
