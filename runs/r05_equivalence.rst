=====================================================
R05 Equivalence of the placed netlist
=====================================================

1. Run
======

The CI part proves the placed netlist equal to the RTL, with scan_en held at
0, the scan outputs removed on both sides and both clocks listed.

2. Result
=========

The first jobs compared the placed netlist directly with the RTL reference,
guided by the synthesis stages. They ended without an answer after 14 to 20
minutes::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
    used up its share at 1156 s; no-proof no relation between the registers was found

3. Causes
=========

The reference holds x where the RTL reads past the end of a range (its
findings name ``u_deint.u_queue.head``), and the job asked the netlist to
agree with every value of such an x. The spare flops have no partner in the
RTL. The stages fit only the netlist of their own synthesis run, which
scan, sizing and buffering then change. A later run also mixed a netlist of
the working tree's RTL with a reference of another commit.

4. Fix
======

The proof now has two steps. The synthesized netlist is proved against the
RTL with the stages as hints, an x of the reference counting as don't care
and flops without a reset free to take what serves after the reset. The
placed netlist, without spares and scan outputs, is proved against the
synthesized netlist register by register. Both take the same RTL commit.

==========================  ====================  =====================
Step                        Before                After
==========================  ====================  =====================
Synthesized against RTL     not run alone         EQUIVALENT, 17 s
Placed against RTL          INCONCLUSIVE, 20 min  through the two steps
Placed against synthesized  not run               EQUIVALENT, 3 s
==========================  ====================  =====================

With two clocks the jobs leave the control-signal rule off, so glitches on
clocks and resets and the crossings are not checked here. The sign-off
command's own ``crossings`` and ``equiv`` checks were not run.
