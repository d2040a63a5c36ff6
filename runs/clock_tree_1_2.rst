.. ============================================================================
.. clock_tree_1_2.rst : clock tree trials of release 1.2
.. ============================================================================

=====================================
Clock tree of release 1.2
=====================================

1. Cause
========

The clk tree of release 1.1 held 6,517 buffers and inverters for 16,068
register clock pins and 413 clock gates, with an insertion delay of 2.886 to
3.507 ns and a skew of 0.621 ns at the slow corner, and 12.93 mW of clock
tree power on the workload run. Its trunk was built with a fixed distance of
100 um between cells. The path to a decoder register ran through 44 cells,
22 of them in the trunk to the decoder's unit gate, many of them within a
few um of each other. The clock tree stage reported why::

    [WARNING CTS-0916] -distance_between_buffers is taken as 151.2 um. Less would only make the tree deep.
    [INFO CTS-0102]  Path depth 31 - 44
    [INFO CTS-0901]  Latency 2575.1 - 3424.1 ps, skew 849.0 ps, largest slew at a register 86.0 ps, wire 653555 um

The clock power of the trunk and unit levels, which switch in every cycle,
was 11.0 mW of the 13.0 mW that the estimate below gives for that layout.

2. Trials
=========

Each trial rebuilt the layout from synthesis with one change, at four to six
threads, and was measured by ``make check-gates`` at the slow corner on the
flow's extraction, and by the clock tree power estimate of
``scripts/clock_tree_power.tcl``. The estimate prices every tree cell at the
switching rate of the gate above it, from the activity of release 1.1's
workload run (S21), at the typical corner. On the layout of release 1.1 it
gives 12.98 mW with the flow's extraction and 12.81 mW with S21's own, where
S21 measured 12.93 mW. Setup slack is that of the sign-off command's timing
check alone (``--only slack,clocks``) where it was run. The trials and their
figures are given in the table below.

=====  ================================================  ======  ========  ======  =======  ========
Trial  Change                                            Cells   Largest   Skew    Tree     Setup
                                                                 (ns)      (ns)    (mW)     (ns)
=====  ================================================  ======  ========  ======  =======  ========
1.1    Release 1.1, cell distance of 100 um              6,517   3.507     0.621   12.98    +0.360
T1     Cell distance left to the tree builder            4,043   2.223     0.303   10.62    +0.401
T2     T1 and the builder's own skew bound of 0.25 ns    3,836   2.306     0.411   10.43    +0.329
T3     T1 and the clock trunk on Metal4 and Metal5       4,043   2.329     0.405   10.63    --
T4     T3 and the gates at the centre of their sinks     3,753   2.141     0.400   10.29    --
T5     T1, gates at the centre, cluster span 1,000 um    3,761   2.186     0.320   10.67    +0.567
T6     T5 and inverters ahead of buffers                 3,672   2.097     1.436   11.54    --
T7     T5 and bank gates at their bank's edge nearest    4,065   2.045     0.304   10.28    --
       the unit gate
T8     T5 and a setup repair margin of 0.8 ns            3,710   2.146     0.314   10.21    +0.743
=====  ================================================  ======  ========  ======  =======  ========

T1 took the trunk from 22 cells to 6 on the way to the decoder's unit gate,
with cells 300 to 650 um apart, and the insertion delay from 3.5 to 2.2 ns.
T2 bounded the builder's skew, which it then kept in its own estimate but
not on the routed layout, and lost setup slack. T3 routed the upper clock
nets on the two upper layers, to halve the capacitance of the horizontal
runs (Metal5 has 0.086 fF/um against 0.183 fF/um on Metal3), and changed
nothing, because the tree's capacitance lies in its leaf and branch nets.
T4 moved each gate to the centre of its sinks before the tree (bank gates to
their flops, unit gates to their bank gates, flops and SRAM pins), which took
290 cells. T5 let the leaf clusters fill to the fanout limit of 8 (a span of
200 um gave 4,440 cells and 1,000 um without the gate places 3,869). T6
listed the inverters first, whose internal energy is about a third of a
buffer's of the same drive, but the tree then took 11.5 mW, since its
inverters carry two to three times the input capacitance, and one spare
flop landed on a trunk net 1.4 ns early. T7 moved each bank gate to the edge
of its bank nearest its unit gate, to shorten the branches that switch in
every cycle, and saved 0.4 mW at the cost of 300 cells. In T8 the flow
repairs every path below 0.8 ns of setup slack, which sized the delay
line's read paths (section 3).

T8 is the layout of release 1.2 (commit ``44c110d``, settings in
``flow/config.mk`` and ``flow/gate_places.tcl``). The trial layout that the
design review worked on is T5 (design review, section 5).

3. Worst setup path
===================

The worst setup path of release 1.1 and of T5 runs from ``u_dec.wb2_weight``
through the read select of the decoder's delay line to
``u_dec.u_delay.data_out`` (+0.360 ns in S21, +0.567 ns in T5, next path
+0.725 ns). The 47 words of the line are placed bit by bit across the decoder
court, so each read select and each of the 72 OR trees crosses the court.
On T5 the path passed four cells of the smallest drive on those wires::

     2   68.7463    1.3928    0.9218    5.2381 ^ u_dec._19752_/Y (sg13g2_a221oi_1)
     3   70.9964    0.6565    0.9781    6.2161 v u_dec._19753_/Y (sg13g2_inv_1)
     6  109.0499    0.5627    0.6948    6.9110 v fanout110433/X (sg13g2_buf_1)
     1  107.6834    1.4694    1.3008    9.3190 v u_dec._27358_/Y (sg13g2_nand3b_1)

The last cell's 1.47 ns edge also took the capturing flop's setup time to
0.649 ns. Repair had left these cells alone because the path met timing.
With the flow's setup margin at 0.8 ns (T8) repair sizes them, and the path
has +0.916 ns. The worst setup path of T8 is the output port path of
``m_axis_tvalid`` (+0.743 ns), whose budget the specification sets.

4. Targets
==========

The targets of the clock tree and the figures of T8 are given in the table
below. Three targets are missed after the trials above.

========================================  ==============  ==============  ==============
Figure                                    Target          Release 1.1     T8
========================================  ==============  ==============  ==============
Largest insertion delay (slow)            At most 3.0 ns  3.507 ns        2.146 ns
Skew, all clk registers (slow)            At most 0.30    0.621 ns        0.314 ns
                                          ns
clk tree buffers and inverters            At most 3,000   6,517           3,710
Clock tree power (estimate)               At most 8.6 mW  12.98 mW        10.21 mW
Setup slack (slow, sign-off timing)       At least        +0.360 ns       +0.743 ns
                                          +0.360 ns
========================================  ==============  ==============  ==============

Skew. The early end of T8 is the reset synchronizer of clk (1.832 ns) and
three spare flops (1.832 to 1.864 ns), and the late end the output port
registers of u_out (2.146 ns). The synchronizer launches the release of
every reset and the port registers capture the input paths of the east
edge, so the builder is free to move both for their paths, and nothing
holds the spares, which have only scan links. Without the synchronizer and
the spares the skew is 0.263 ns. Bounding the builder's skew (T2)
made the routed skew worse.

Cells. The bank subtrees of T8 take 3,073 cells against a least leaf count
of 1,856, because large and spread banks take intermediate stages. The 47
words of the decoder's delay line, each spread over the 1.2 mm of the court,
take 782 cells for at least 423 leaves. Grouping each word would shorten those trees
and stretch the line's 144 data nets across the court, which was not tried.

Power. 8.51 mW of the 10.21 mW lies in the 637 cells of the trunk and unit
levels, which switch in every cycle and hold 2,447 sinks: 2,016 flops on the free and unit
clocks, 408 bank gates, the 5 unit gates and 18 SRAM pins. Their pins,
about 118 mm of wire and their cells are set by the frozen RTL and the
floorplan, not by the tree's settings (T3, T6, T7).

The figures of the release layout, on the sign-off extraction, are given in
the release record (``release_1_2.rst``).

5. Commands
===========

Each trial was built in a folder of its own, with the tree settings of the
table given on make's command line (for T5, ``CTS_ARGS="-sink_clustering_size
8 -sink_clustering_max_diameter 1000"`` and ``flow/gate_places.tcl`` as the
hook before the tree), and measured with::

    make final check-gates BUILD=build/T THREADS=4
    make clock-tree-power BUILD=build/T TREE_ACTIVITY=<S21>/activity/activity.tcl
    signoff run <copy of signoff/jiuhua_rx.toml for build/T> --only slack,clocks -j 4 --out build/T/so

The trial folders were not kept in the repository.
