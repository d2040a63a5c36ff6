=====================================================
Flow constraint checks on faulty constraints
=====================================================

1. Run
======

The flow checks of CI (``make flow-checks``, ``flow/ci_checks.tcl``) read the
placed database of jiuhua_rx with the constraints of one mode, func or shift,
and must fail on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply. This record covers the
first two. ``make place THREADS=4`` built the placement at commit 3f07755,
and ``make ci-checks-faults`` ran on it at commit 8b9056f, whose changes
leave the placement inputs alone. The same command was run once more with
``flow/ci_checks.tcl`` of commit 3f07755 in place, for the earlier verdicts.

2. Cause
========

The check ran ``check_setup -unconstrained_endpoints`` without ``-verbose``
and counted the indented lines of its report. Without ``-verbose`` the
report is a single line. On a netlist of three flops with one clock and no
port delays it read ``Warning: There are 3 unconstrained endpoints.``, and
the count was 0. The endpoint violation count was computed and
never used. The query wrapper recorded a query only when the whole list
found nothing, so ``get_ports {q nosuch2}`` passed, and ``all_clocks`` was
not wrapped at all. It also recorded the quiet lookups behind bare object
names, so a bare name that does exist would have failed the check
(``get_clocks -quiet rst_n`` in the bare-name case below).

3. Fix
======

The endpoint report is now taken with ``-verbose`` and read line by line.
Its header (``There is 1 unconstrained endpoint.`` or ``There are N
unconstrained endpoints.``) must give the same count as the pins listed
below it, and any other line fails the check. A control run before the
constraints are read must give a header and list the outputs driven by
logic, so an empty report after ``read_sdc`` counts as no endpoint only in a
session where the same command was seen to report. The control run listed
87 of the 89 outputs. prdata[29] and prdata[31] are driven by tie cells and
have no arrival, so the report leaves them out.

Each query that the constraints make (``get_ports``, ``get_pins``,
``get_cells``, ``get_nets``, ``get_clocks``, ``get_lib_cells``,
``get_lib_pins``) is looked up once more for every member of its pattern
list, with the same options, and a member that finds nothing fails. An
``all_inputs``, ``all_outputs``, ``all_clocks`` or ``all_registers`` that
returns nothing fails. Queries given ``-quiet`` are left alone, because the
lookup of bare object names runs through them. Any warning or error logged
while the constraints are read fails the check, which covers bare names that
match nothing. The unchanged constraints of both modes pass, with no
unmatched pattern, no warning and an empty endpoint report.

4. Results
==========

The cases of ``make ci-checks-faults`` and the check's verdict before and
after the fix are listed below. Each faulty copy is made by one edit of the
mode's SDC, and the three report cases replace ``check_setup`` in the
session to give the report in another form. A case is right when a good copy
exits 0 and a faulty one exits 1 with its own failure among those reported.

======================  =====  ============================================  ======  =====  ================================================
Case                    Mode   Fault                                         Before  After  Failures reported after the fix
======================  =====  ============================================  ======  =====  ================================================
good_func               func   none                                          0       0      none
good_shift              shift  none                                          0       0      none
no_output_delay_func    func   both output delays of irq removed             0       1      unconstrained endpoints: 1 (irq)
no_output_delay_shift   shift  irq left out of the pclk output list          0       1      unconstrained endpoints: 1 (irq)
get_ports_func          func   ``{rst_n presetnn}`` in set_max_delay         0       1      get_ports presetnn, warning
get_ports_shift         shift  ``pslverrr`` in the pclk output list          0       1      get_ports pslverrr, warning, unconstrained
                                                                                            endpoints: 1 (pslverr)
get_clocks_func         func   ``[get_clocks {pclk pclkk}]``                 0       1      get_clocks pclkk, warning
get_clocks_shift        shift  ``[get_clocks {pclk pclkk}]``                 0       1      get_clocks pclkk, warning
all_clocks_func         func   set_clock_uncertainty on all_clocks ahead     0       1      all_clocks, warning
                               of create_clock
bare_name_func          func   ``-from {rst_n presetnn}`` without a query    1       1      warning: nothing is named 'presetnn'
report_count_only       func   report without ``-verbose``                   0       1      endpoint report unreadable without constraints
report_silent           func   empty report                                  0       1      endpoint report unreadable without constraints
report_extra_line       func   a line appended to the report                 0       1      unread lines in the endpoint report: 1
======================  =====  ============================================  ======  =====  ================================================

Before the fix eleven of the thirteen cases came out wrong and the target
failed. bare_name_func failed then, but on quiet lookups of ``rst_n`` as
well as of ``presetnn``. After the fix all thirteen were right, in 23 s of
wall time for the whole target, so CI runs it as a step of its own after the
flow. ``make ci`` at commit 8b9056f passed all 20 steps in 1,466 s, this one
in 43 s while other jobs loaded the machine.

The check printed these lines of the endpoint reports it read, for the
control run, the good copies and no_output_delay_func::

    ci_checks: control report, 49634 lines, 87 of 89 outputs listed: Warning: There are 49633 unconstrained endpoints.
    ci_checks: endpoint report, 0 lines
    ci_checks: endpoint report, 2 lines
    ci_checks: | Warning: There is 1 unconstrained endpoint.
    ci_checks: |   irq

5. Limits
=========

The constraints use ``get_ports``, ``get_clocks``, ``all_clocks``,
``all_inputs`` and ``all_outputs``. ``all_inputs`` and ``all_outputs``
cannot come back empty on this design, so no case shows them failing.
``get_pins``, ``get_cells``, ``get_nets``, ``get_lib_cells`` and
``all_registers`` with a mistyped member failed the check on a netlist of
three flops, run by hand, and are not in the target. ``get_lib_pins`` is
wrapped too but was not run with a fault. A query with an
explicit ``-quiet`` that matches nothing passes unless the router logs a
warning for it, and a query called by its namespace (``sta::get_ports``)
bypasses the wrapper. A constraint whose objects all exist but that times no
path is not caught. The macro and supply parts of the check are unchanged,
and no faulty database was run on them here.
