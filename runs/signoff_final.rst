.. ============================================================================
.. signoff_final.rst : whole sign-off run of the final A0 and B1 checks
.. ============================================================================

============================================================
S02 Whole sign-off run of A0 at e038749, and B1 on it (B1F)
============================================================

1. Run
======

Commit ``e038749`` (RTL of ``61df065``, the grid, port and tie fixes of runs S01 to R09) was checked out into a clean work tree and built with ``make THREADS=4 gds`` in eight minutes. The sign-off command then ran every check on that layout, with ``--record``, in both modes at the slow, typical and fast corners. The kit's extra DRC rules were left out, as at a release of a block of over 10,000 cells. The B1 script then ran on the routed A0 (``make b1-eco b1-gds b1-check b1-equiv``), and the sign-off command ran on B1 by groups.

2. A0 result
============

Twenty-eight checks passed and one failed. The lines below are from the report::

    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 1261 s
    PASS  lvs          12 of 12 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  rtl          5 of 6 items passed
          fail registers: 1749 of 15799 registers' next states differ from the RTL:
          u_deint.chan_discard[0] ... and 1744 more
          note: 42 registers of the RTL have no partner: u_deint.u_queue.marker_ptr[39] ...
    SIGNOFF FAIL jiuhua_rx (not signed off): 28 passed; failed: rtl

The figures of the run are given in the table below. They are also recorded in ``runs/signoff.csv``.

==============================  ================
Figure                          S02
==============================  ================
Synthesized cells               81,542
Die area                        5.64 mm2
Cell area                       1.80 mm2
Setup slack, slow corner        +0.412 ns
Hold slack, fast corner         +0.057 ns
Clock latency, skew             3.14 ns, 0.263 ns
Skew at port registers          0.057 ns
Power (workload run)            116.8 mW
Static IR drop, worst rail      0.094% (1.13 mV)
Throughput (bench)              2,784 cycles
==============================  ================

The ``rtl`` check pairs no register of u_deint's per-channel array ``marker_ptr``, whose netlist names are two-dimensional, and every register behind it then differs. u_deint, with the queue read defined for every pointer value since ``61df065``, was proved equal to its RTL from reset by the equivalence job of ``tools/equiv_units.sh`` in 4 s, so u_deint joined the ``[[retimed]]`` list beside the four units whose registers synthesis joins (``runs/rtl_check.rst``). The ``rtl`` check alone was then run again on the same layout; its result is in section 4.

3. B1 result
============

The B1 script moved 18 tie loads of the saturation level to the tie-low nets of four spare clusters (no gate) and built the sticky bit from one spare flop, five NAND2 and one inverter (``eco/b1.tcl``). No cell was added, removed, moved or resized, and the XOR of every layer below Metal1 against A0 is clean on all ten layers. The synthesized B1 netlist is equivalent to the B1 RTL, and the routed B1 netlist to the synthesized one. On B1 the sign-off command passed lock, design, bench (all ten runs with ``+revision=B1``), placement, frozen (base layers, placement, pins and outline), equiv, crossings, grid, antenna, macros, routing, slack, electrical, sdc, constrained, exceptions, clocks, corners, parasitics, goals, size and structure. Section 4 gives the groups run afterwards.

4. Later runs and what was not run
==================================

The ``rtl`` check alone, run again on the A0 layout of S02 with u_deint listed, passed 7 of 7 items (``build/signoff/final_rtl``). On B1 the sign-off command then also passed coverage, gatesim, power, mutants, ir (drop within 2%), lvs and drc in runs by groups. B1's own ``rtl`` check failed in the run made before u_deint was listed, in the same way as A0's. On B1 the ``rtl`` check with u_deint listed then passed 7 of 7 as well. A whole run of A0 (S03) followed with that configuration and gave SIGNOFF PASS (``runs/runs.rst``, section 5).

No whole sign-off run of B1 was made, so B1 has no row in ``runs/signoff.csv`` and its ``record`` check was not run. The faults check has no entry in either configuration.
