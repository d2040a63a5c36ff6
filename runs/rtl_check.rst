=====================================================
RTL check of the A0 netlist
=====================================================

1. Run
======

The full sign-off run of A0 failed its ``rtl`` check (final netlist against
the RTL at commit b6fcb04), while ``equiv`` (final netlist against the
synthesized netlist) and ``gatesim`` passed::

    FAIL  rtl          4 of 6 items passed, 1465 s
        fail registers: 2063 of 15663 registers' next states differ from the RTL: u_deint.chan_discard[0], ...
        fail macros: 13 of 3048 macro inputs differ from the RTL: u_sync.u_hist.u_macro/A_ADDR[5], ...
        note: 153 registers of the RTL have no partner: u_deint.u_queue.marker_ptr[39], ...
        note: 87 registers of the final netlist have no partner: u_deint.u_queue.marker_ptr[0][0], ...

The failing registers are 1,595 that differ, all in ``u_deint``, and 468
without a partner in ``u_eq``, ``u_fft``, ``u_dec`` and ``u_sync``. The 13
macro inputs belong to ``u_sync.u_hist`` and ``u_fft.u_work``.

2. Proofs
=========

The synthesized netlist of A0 was proved equal to the RTL from reset by the
equivalence checker, as a whole block and unit by unit. Each unit was
synthesized alone with the settings of the block (slow library, LEF, same
polarity, registers kept, clock gating) by ``tools/equiv_units.sh``. Every
job compares the outputs and the macro pins, with registers free, an x of the
RTL taken as any value, and unreset flops free to take what serves after the
reset. The results are given in the table below.

==============  ======  =========  ===========  ==========  ============
Netlist         Cells   Registers  Points       Proof (s)   Result
==============  ======  =========  ===========  ==========  ============
A0, whole       81,802  15,677     3,152        19.6        equal
``u_sync``      10,483  1,684      498          4.7         equal
``u_fft``       13,238  1,746      1,021        3.0         equal
``u_eq``        14,646  2,295      590          5.3         equal
``u_deint``     11,393  2,917      351          3.3         equal
``u_dec``       17,219  6,025      1,285        4.8         equal
``u_out``       1,416   478        38           0.4         equal
``u_regs``      2,183   529        204          0.5         equal
==============  ======  =========  ===========  ==========  ============

Each unit synthesized in 4 s or less. Jobs with two clocks ran without the
control rule, so glitches on clocks and resets and the crossings were not
checked by them.

3. Cause in u_deint
===================

The queue holds 24 entries behind 5-bit pointers, and
``jiuhua_deint_queue.sv`` line 75 reads ``entries[read_ptr]``. Synthesis
warns that this read can pass the end of the array. A pointer of 24 to 31
reads x in simulation, and each reader of the RTL fills it in its own way.
With every entry loaded with its own index, the three readings of
``head_block`` are listed below. The check's reading was reproduced with
Yosys and the read passes of the check, and the netlist's in a gate
simulation of the A0 netlist with the registers forced.

==========  =================  ====================  ==================
read_ptr    RTL, simulator     RTL, as the check     A0 netlist
                               reads it
==========  =================  ====================  ==================
0 to 23     read_ptr           read_ptr              read_ptr
24 to 31    x                  read_ptr - 8          read_ptr - 16
==========  =================  ====================  ==================

The check compares next states from matching start states, reachable or
not, so with ``read_ptr`` above 23 the head of the queue differs. The
difference runs through ``pop``, the load engine and the block pool into
every register listed. ``marker_ptr`` and its readers lose their partners in
the same way. The write of ``pkt_last`` at line 88 indexes the same array
with ``marker_ptr`` and can also pass the end, although synthesis names only
the read.

From reset, ``read_ptr``, ``write_ptr`` and every ``marker_ptr`` stay below
24. A k-induction proof of the queue with free inputs showed this at depth 4
in under a second, and an assertion with the bound lowered to 23 failed the
induction step as expected. The x of line 75 is therefore never read in
operation, and the netlist is equal to the RTL in every reachable state.
Synthesis is not wrong here.

4. Cause in the other units
===========================

Synthesis joined registers that are equal from reset, which the check does
not follow. ``u_sync.hist_addr[7:5]`` drives the history macro's address from
``u_sync.chan[2:0]``, and bits 0 to 2 and 7 of the B address, B_MEN, B_REN and
B_WEN of ``u_fft.u_work`` come from the matching A-port registers. The
unpartnered registers of ``u_eq.u_tone``, the complex multipliers of
``u_fft``, ``u_dec.u_delay`` and ``u_sync.u_mult`` were joined or moved in
the same way. The unit proofs of section 2 cover all of them.

5. Fix
======

Two remedies for ``u_deint`` were tried on the unit alone. Synthesis with the
undefined values of Yosys 0.68 fills the past-the-end read as the check does
(``read_ptr - 8`` in a gate simulation of that netlist). That netlist is
proved equal to the RTL in 6.6 s and holds 123 fewer cells than the unit
synthesized with the block's settings. The RTL remedy of 32 entries, or a
read that is defined for every pointer, was not tried, because the RTL is
not changed in this run. For A0 as it stands, ``[[retimed]]`` entries for
``u_sync``, ``u_fft``, ``u_eq``, ``u_deint`` and ``u_dec`` are proposed with
the proofs above as their reasons.

6. Not run
==========

The items below were not run or did not end with an answer.

* The sign-off command was not run again with the proposed entries. Whether
  the random runs that then cover ``u_deint`` start only from reachable
  states is not known.
* Proofs that require the netlist to agree with every value of the x at line
  75 ran out of their budget without an answer, after 1,010 s for
  ``u_deint`` and 1,321 s for the whole block. No difference was found.
* The routed netlist was not proved against the RTL here. The ``equiv``
  check covers it against the synthesized netlist.
