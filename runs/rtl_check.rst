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

7. The decoder's entry and the check's draw (release 1.3)
=========================================================

Release 1.2 kept the decoder's ``[[retimed]]`` entry in A0's configuration
alone, because A0's check failed without it (S40) and B1's failed with it
(S38), on layouts that differ only by B1's metal change. Release 1.3 traced
the difference with runs of the rtl check alone (``--only rtl``), on the
layouts of release 1.2 and on the compact layout of commit ``50f308a``.
The check draws its random runs and sampled points from a seed (``--seed``,
0 unless given, as in every sign-off run of the project). The runs are
given in the table below.

===========================  =======  ======  ======  ====================================
Layout and configuration     Entry    Seed    Result  Registers item
===========================  =======  ======  ======  ====================================
Product A0 (release 1.2)     yes      0       PASS    15,536 of 16,023 proved (S41)
Product A0                   no       0       FAIL    430 of 7,051 differ (S40, and again)
Product A0                   no       1       PASS    15,525 of 16,014 proved
Product A0                   no       2       PASS    15,527 of 16,014 proved
Product A0                   no       3       FAIL    430 of 7,051 differ
Product B1 (release 1.2)     no       0       PASS    15,521 of 16,017 proved (S42)
Product B1                   no       1       PASS    15,526 of 16,015 proved
Product B1                   yes      0       FAIL    288 of 1,017 differ (as S38)
Product B1                   yes      1       PASS    15,530 of 16,025 proved
Compact A0                   yes      0       FAIL    287 of 1,016 differ (S45, S46)
Compact A0                   yes      1       PASS    7 of 7 items (S48)
Compact A0                   no       0       PASS    7 of 7 items (S49)
Compact B1                   no       0       FAIL    430 of 7,052 differ (S47)
Compact B1                   yes      0       FAIL    288 of 1,017 differ (S50)
Compact B1                   no       1       PASS    7 of 7 items (S51)
===========================  =======  ======  ======  ====================================

Every failing run fails the same way: the check's proof of the whole
netlist does not close, it falls back to a third reading of the RTL, and
there it pairs only part of the registers (8,853 or 14,889 registers of the
RTL have no partner) and reports the outputs prdata[29] and prdata[31],
which are constant zero in the RTL of A0 and B1, as different. Every
passing run proves all 72 outputs and every decoder point. The same
configuration on the same layout passes at one seed and fails at another,
and more random cycles (100,000 in place of 20,000) or an entry for the
decoder's queue arrays alone changed nothing at seed 0. The register names
of A0's and B1's final netlists are the same 16,150, and the check does not
read the synthesized netlist that the configuration names.

The difference between the layouts therefore lies in the check's own draw,
not in the designs. Which configuration fails at seed 0 changes from layout
to layout: the entry was needed by the product's A0 and is not needed by
the compact A0, and the other way round for B1. Its stated reason is also
out of date, since no decoder register has been left undecided since the
netlist of release 1.1, and with the entry 72 more points rest on the
random runs. What the check does inside its fallback is not in its reports
and was not traced further.

Each configuration of release 1.3 carries the entry only where its own
check at the default seed fails without it and passes with it: the
product's A0, as in release 1.2. The compact A0 is checked without it. The
compact B1 fails at the default seed with the entry and without it, so its
configuration leaves the entry out, as the product's B1 does, and its rtl
check stands open in ``signoff/pending`` with a reason that starts with
``tool:``. No
sign-off run of the project uses another seed. Beside the check, the
equivalence checker proves each placed or final netlist against its RTL
register by register: ``make equiv`` and ``make b1-equiv`` for the product
in every release, and for the compact outline on the layout of commit
``50f308a`` (``make OUTLINE=compact equiv b1-equiv``, both EQUIVALENT, 25
and 27 s).

The release run of 1.3 (commit ``9472311``, ``release_1_3.rst``) checked
each level again at the default seed, with sign-off command 1.6d, on
layouts built again from the RTL with the same figures. The product's A0
with the entry (S52, S54), the product's B1 without it (S53, S55) and the
compact A0 without it (S56, S58) passed every item. The compact B1 without
the entry (S57) failed as S47 had, with 430 of 7,052 registers and 454 of
3,048 macro inputs differing and prdata[29] and prdata[31] reported, after
the same fallback (8,853 registers of the RTL without a partner), so its
tool row stays open. The equivalence checker proved the compact B1's final
netlist equal to the B1 RTL in the same release run, in both of its modes
(EQUIVALENT).

The check's work folders of the release runs show one more fact, read
from its own logs and not traced further. Of the check's three readings
of the RTL, the second, by the synthesis tool's plain Verilog reader
(``read_verilog-written``), stops in every run of the project, passing or
failing, on ``rtl/jiuhua_sync.sv:5: ERROR: syntax error, unexpected
TOK_IMPORT``: seven modules import the package in their header
(``module jiuhua_sync import jiuhua_pkg::*; #(...)``), which that reader
does not take. In the passing runs the check ends after its first reading
with a few hundred registers left to the random cycles (489 undecided in
S56); in S57 it went on to the third reading (``read_slang-optimised``),
where 17,580 points had no partner. Whether a second reading that parses
would keep the check from the third was not tried: it needs the import
moved into each module's body, an RTL change after the freeze after which
all four levels would be signed off again, and it is left as a possible cause for
the next change of the RTL.

The possible cause was then tried without an RTL change, on a copy of the RTL of
commit ``3f07755`` in a scratch folder, with the machine's Yosys 0.69 and
its plain Verilog reader (``read_verilog -sv``, the package read first).
With the seven imports moved ahead of their modules, in the compilation
unit, the reader still stops, and read file by file it stops in eight
files on other constructs that it does not take, listed below. A second
reading that parses therefore needs far more than the imports moved, and
the possible cause is closed without a change of the RTL.

==========================  ====  ==============================================
File                        Line  Reader's message
==========================  ====  ==============================================
``jiuhua_dec.sv``           50    syntax error, unexpected TOK_CONSTVAL
``jiuhua_dec_cnu.sv``       51    syntax error, unexpected '?', expecting ';'
``jiuhua_deint_queue.sv``   48    syntax error, unexpected '?', expecting ';'
``jiuhua_eq.sv``            59    syntax error, unexpected TOK_ID
``jiuhua_eq_cordic.sv``     78    syntax error, unexpected '{'
``jiuhua_eq_tone.sv``       58    syntax error, unexpected TOK_ID
``jiuhua_fft_ctrl.sv``      493   syntax error, unexpected '@'
``jiuhua_fft_radix4.sv``    98    Static cast with zero or negative size!
==========================  ====  ==============================================

8. Entries narrowed to their reasons (release 1.4)
==================================================

The four whole-unit entries of the shared configuration (``u_deint.*``,
``u_sync.*``, ``u_fft.*``, ``u_eq.*``, about 8,600 registers) and A0's
``u_dec.*`` were replaced at commit ``a12037e``: the deinterleaver's entry
was dropped, and each other entry now lists only the registers that its
reason names (the synchronizer's multiplier, CORDIC outputs and
``symbols``, the FFT lanes' multipliers and the queue's late count, the
equalizer's tone multipliers and squares, and A0's ``post_waddr`` and
``wait_required``). The rtl check was then run alone (``--only rtl -j 4``,
default seed) on the layouts of the repaired RTL, built in the working
checkout at commit ``245ffe6`` with the configurations of ``a12037e`` (S63,
S64), and again in the whole runs of the release, on the layouts of commit
``151bb05`` with the rows of ``signoff/pending`` in place (S66, S67,
``release_1_4.rst``). The whole runs of releases 1.5 (S78, S79,
``release_1_5.rst``), 1.6 (S88, S89, ``release_1_6.rst``) and 1.7 (S94,
S95, ``release_1_7.rst``) ran with the same entries on the layouts of their
RTL. In S95 the outputs ``prdata[29]`` and ``prdata[31]`` of B1 differ as
well, behind the larger set of registers without a partner.

=======  ==========  ========  ==============  ==============  ===============  =======
Run      Revision    Result    Registers       Macro inputs    RTL registers    Time
                               that differ     that differ     without partner
=======  ==========  ========  ==============  ==============  ===============  =======
S63      A0          FAIL      1,280 / 15,885  87 / 3,048      721              1,056 s
S64      B1          FAIL      1,245 / 15,894  77 / 3,048      706              598 s
S66      A0          OPEN      1,444 / 15,876  87 / 3,048      725              2,337 s
S67      B1          OPEN      1,246 / 15,893  77 / 3,048      706              2,261 s
S78      A0          OPEN      1,428 / 15,944  87 / 3,048      725              2,220 s
S79      B1          OPEN      1,246 / 15,961  77 / 3,048      706              3,110 s
S88      A0          OPEN      1,442 / 17,422  87 / 3,048      721              4,579 s
S89      B1          OPEN      1,246 / 17,436  77 / 3,048      706              4,547 s
S94      A0          OPEN      1,442 / 19,598  87 / 3,048      721              3,946 s
S95      B1          OPEN      2,106 / 18,907  77 / 3,048      1,393            3,234 s
=======  ==========  ========  ==============  ==============  ===============  =======

Both runs report the same kind of point, listed in the check's
``points.txt``. The registers of the RTL without a partner are the
deinterleaver queue's ``marker_ptr`` (the netlist names it two-dimensionally,
``marker_ptr[c][b]``, the cause of the deinterleaver's first entry, section
1), ``u_sync.hist_addr[7:5]`` (joined with ``u_sync.chan``, section 4), the
FFT work memory's B-port address and enables (joined with the A-port
registers, section 4), and parts of the equalizer's tone pipeline
(``soft_value``, ``rounded``, ``yr_sum``, ``z_q``), of the FFT lanes' delay
lines (``u_stage_b``, ``u_stage_c``, ``st_data``) and of the decoder's
delay line and write-back stage, which the narrowed entries no longer cover.
The registers that differ lie behind them: the deinterleaver's channel
state (``chan_discard``, ``chan_open``, ``free_map``, the load slots) behind
``marker_ptr`` and the equalizer's outputs, the FFT's radix-4 stage behind
the lanes, and the history macro's address behind ``hist_addr``. A first draft
of the same entries (S62), without the patterns ``u_sync.cordic_x*`` and
``u_sync.cordic_y*``, failed in the same way for A0 on the layout of commit
``3f07755`` (1,442 registers and 87 macro inputs), so the result does not
come from the repair. Both revisions therefore stand open in ``signoff/pending`` on this
item, and the equivalence checker's proofs of the final netlists against
the RTL stand in (A0 through the synthesized netlist, B1 by ``make
b1-equiv``, EQUIVALENT in both modes). An entry for each further group,
with a reason traced to its cause, was not written.
