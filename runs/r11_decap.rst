=====================================================
R11 Decoupling cells in the fill
=====================================================

1. Run
======

Up to release 1.0 the rows were filled with plain fill cells only. The
finishing settings said that decap cells break Metal1 spacing here, but that
sentence had stood since the first flow commit and no run had shown such a
marker. R11 tests it on the layout of release 1.0, rebuilt from commit
``37f7328`` in an empty build folder at four threads.

``make decap-trial`` (commit ``a39ed48``) copies the global route into a
flow variant of its own, routes it again, fills the rows with the platform's
own list (sg13g2_fill_1, sg13g2_fill_2, sg13g2_decap_4 and sg13g2_decap_8),
as the stock flow places them after detailed routing, and writes the GDS.
The sign-off command's DRC group then ran on that GDS alone, from a copy of
the configuration that names the variant's DEF and GDS.

2. Result
=========

The fill placed 155,135 decap cells (143,654 sg13g2_decap_8 and 11,481
sg13g2_decap_4). The DRC group passed, and the three marker databases of the
deck (front end, back end and wells) hold no item. The back-end part ran
rule M1.b among its rules. The lines of the report are::

    PASS  drc          3 of 3 items passed, 1088 s
          gds/wires | pass | 0 shapes of the database are missing from the GDS
          gds/cells | pass | 0 cells differ between the GDS and the database
          deck      | pass | ran 590 KLayout rules

As in every run of the block, the SRAMs were black boxes, the kit's extra
rules were not run and density was not checked.

No marker came from a decap cell, so there was nothing to fix where one
lands, and no rule of the deck is broken by the cell itself. The rows are
now filled with decap cells wherever they fit (sg13g2_decap_8, then
sg13g2_decap_4) and with plain fill in the narrower gaps, placed after
detailed routing as in the trial. The settings' comment was corrected.

A variant that placed the same cells ahead of detailed routing was also
built and timed (setup +0.793 ns, hold +0.046 ns in the slack, electrical
and clocks groups), and then dropped before its DRC run. Filling the rows
before routing would leave no room for an antenna diode that the router may
have to add, and the trial showed that the later fill is clean.

3. Layout with decap cells
==========================

The layout of commit ``a9187f8`` adds the decap fill and one buffer at each
of the test input pins scan_en and test_mode. Its figures are compared with
release 1.0 below. The decap capacitance is simulated per cell on the kit's
netlist and models by ``scripts/decap_cap.py``, and summed per unit region
by ``scripts/decap_table.py``, which ``make decap`` runs
(``runs/decap.rst``).

=============================  ==================  ====================
Figure                         Release 1.0 (S07)   Commit a9187f8 (S13)
=============================  ==================  ====================
Decap cells                    0                   155,868
Decap capacitance, typical     0                   5.32 nF
Setup slack, slow corner       +0.635 ns           +0.793 ns
Hold slack                     +0.058 ns           +0.046 ns
Power, typical corner          113.0 mW            113.1 mW
Static IR drop, VDD / VSS      0.081% / 0.065%     0.146% / 0.071%
DRC markers                    0                   0
=============================  ==================  ====================

S13 is the whole sign-off run of A0 on that layout, and it passed (runs
table, section 9).

4. Static drop
==============

The worst static drop on VDD rose from 0.081% in release 1.0 to 0.146% in
S13, still far below the specification's 2%. To separate the decap cells
from the other changes, the IR check of the sign-off command alone
(``--only ir``) ran on the layout of release 1.0 as rebuilt, and on the same
layout with the decap fill of R11. The logs of the drop analysis give::

    Layout                Resistors   Average drop   Worst drop on VDD
    release 1.0           596,232     0.271 mV       0.969 mV at u_sync...power[20] (21.2, 1357.5)
    release 1.0 and R11   1,334,723   0.194 mV       1.74 mV at u_fft...delay_re[1][3] (15.9, 456.9)
    commit a9187f8 (S13)  --          --             1.75 mV at u_fft...delay_re[1][3] (15.9, 456.9)

The fill alone accounts for the rise. The decap cells draw no current in the
analysis, but their supply pins more than double the resistor network of
the rails, and the average drop falls. The worst point lies at the west end
of a row, 65 um from the nearest VDD strap (x = 80.88 um), where the row is
fed from one side only. The likely cause is that the finer network resolves
the current at the end of that rail, which the coarser one lumped onto
nodes nearer the strap. This reading comes from the two logs, and the
solver's network was not examined further.

