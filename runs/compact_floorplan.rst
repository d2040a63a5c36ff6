.. ============================================================================
.. compact_floorplan.rst : floorplan trials of the compact outline
.. ============================================================================

=====================================
Floorplan trials of the compact level
=====================================

1. Start
========

The compact level takes the netlist of release 1.2 into a 2,572.80 x
1,716.12 um die (specification, section 12.1). The first plan kept the
product's bands and sizing rules and changed only what the smaller core
forced: the FFT and sync regions reach east of the west column until they
hold their units at 74%, and the decoder court reaches west to them. Each
trial ran ``make OUTLINE=compact global-route THREADS=8`` from the
floorplan, about two minutes, and was judged on the placement picture, the
router's congestion report and the worst slack at global route. The release
1.2 layout of the product, for comparison, reached global route with 116
overflowing tracks (all in its decoder court), a tightest gcell of 112% and
+0.77 ns.

2. Trials
=========

The trials and their global route figures are given in the table below.
Overflow is the router's total over all layers, the tightest gcell is the
share of what detailed routing can fill, and the slack is the flow's worst
setup slack at global route.

=====  ==============================================  ========  =========  ==========  ========
Trial  Change                                          Overflow  Tightest   Wire (m)    Slack
=====  ==============================================  ========  =========  ==========  ========
1      West regions widened, court reaching west       --        --         --          --
2      Trial 1 and an output-unit region at the        158       106%       6.93        +0.58 ns
       court's east mouth
3      Trial 2, posterior gap of three halos, port     2         105%       6.75        +1.00 ns
       buffers back at their pins
4      Trial 3 and a second register-unit box east     0         111%       6.73        +0.90 ns
       of u_sync.u_hist
=====  ==============================================  ========  =========  ==========  ========

Trial 1 was judged at global placement (``compact/trial1_global_place.png``).
The output unit, which had no region in the product because it had the open
space east of the posterior row, was pushed by the full court and the
equalizer and deinterleaver regions into the middle of the die, west of
u_dec.u_post0, over 1.5 mm from the AXI4-Stream pins whose budget leaves
about 3 ns inside the block. Trial 2 gave it a region at the court's east
mouth beside those pins.

Trial 2 overflowed 158 tracks, almost all upright on Metal2, in two places
(``compact/trial2_global_route.png``). 77 lay along the die's east edge
beside u_dec.u_post1, on the AXI4-Stream nets: the placer had added the port
buffers during global placement, outside every region, and pushed them to
the only free rows on the east side, 300 um north of their pins past the
posterior memory. The other 78 lay in and above the 80 um gap between the
posterior memories, whose nets fan out into the equalizer and deinterleaver
regions only 75 um above the row. Trial 3 moves each port buffer back to its
pin after global placement, and puts the posterior memories three halos
apart. The overflow fell to 2, in one gcell::

    violation type: Horizontal congestion
    comment: capacity:18 usage:20 congestion:2
    bbox = (705.6000, 1555.2000) - (712.8000, 1562.4000) on Layer -

It lies at the north-east corner of u_sync.u_hist, on Metal3, where nets
from the synchronizer's status registers to the register unit, which sat
at the bottom of its strip, turned round the memory. Trial 4 gives the
register unit a second box east of the memory, between the sync region and
the strip, so that those registers can sit beside the synchronizer. Global
routing then had no overflow::

    Total          2628266        688285           26.19%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (1800.0, 720.0) (1828.8, 748.8) um: 111% of what detailed routing can fill; 0.0% of the die is above 100%.

The tightest gcell of trial 4 is at the south mouth of the posterior gap,
and the wire length is 6.73 m against 7.20 m in the product.

3. Trial 4 after routing
========================

Trial 4 (commit ``2aa33ad``) was routed to GDS in 48 s after global route
at eight threads. The project's checks of the floorplan, the spares and the
clock gave, at the slow corner on the flow's extraction::

    PASS outline                  core 4350205 um2, fixed at 4350205 um2 (compact)
    PASS utilization              65.10% at the start, bound >= 65.0%
    NOTE spare_area               2.15% of cell area, planned about 2%
    PASS spare inv_1              farthest u_dec or u_eq cell 36.8 um from the nearest (...), limit 40
    clock clk at the slow corner: 16077 register clock pins, 413 clock gates, 3680 tree buffers
    insertion delay min 1.729 mean 1.829 max 1.971 ns, skew 0.243 ns

The channels' wire counts on this layout are given in the specification,
section 12.5 (``scripts/channel_tracks.py``).

4. Pictures
===========

``compact/trial1_global_place.png`` to ``compact/trial4_global_route.png``
show the placement after global placement (trial 1) and after global
routing (trials 2 to 4), drawn by ``flow/pictures.py`` from each stage's
DEF.
