#!/usr/bin/env python3
# ============================================================================
# views_record.py : run record of the hand-off views and their checks
# ============================================================================
import argparse
import json
import os
import re
import textwrap

REVISIONS = [("a0", "A0"), ("b1", "B1")]
CORNERS = ["slow", "typ", "fast"]

FILES = [
    ("jiuhua_rx.odb", "routed database, as the router saved it"),
    ("jiuhua_rx.def", "routed database as DEF"),
    ("jiuhua_rx.gds", "GDS with the SRAMs merged"),
    ("jiuhua_rx.lef", "abstract"),
    ("jiuhua_rx.v", "final netlist without fill and decap cells"),
    ("jiuhua_rx_slow.lib", "timing model, slow corner, both modes"),
    ("jiuhua_rx_typ.lib", "timing model, typical corner, both modes"),
    ("jiuhua_rx_fast.lib", "timing model, fast corner, both modes"),
    ("jiuhua_rx_slow.spef", "sign-off parasitics, slow corner"),
    ("jiuhua_rx_typ.spef", "sign-off parasitics, typical corner"),
    ("jiuhua_rx_fast.spef", "sign-off parasitics, fast corner"),
    ("jiuhua_rx_func.sdc", "functional-mode constraints"),
    ("jiuhua_rx_shift.sdc", "scan-shift constraints"),
]

CHECKS = [
    ("die", "LEF size, DEF die area, GDS boundary"),
    ("pins", "LEF pins, netlist ports, DEF pins, GDS pins"),
    ("sides", "pin edges, the floorplan's pin script"),
    ("supplies", "LEF supply pins, DEF TopMetal1 straps"),
    ("obstructions", "LEF obstructions, die, straps, GDS metal"),
    ("netlist", "netlist cells, DEF cells less physical-only"),
    ("liberty", "model pins and directions, netlist ports"),
    ("parasitics", "view SPEF, sign-off run's SPEF"),
    ("timing_slow", "slow model, functional timing"),
    ("timing_typ", "typical model, functional timing"),
    ("timing_fast", "fast model, functional timing"),
    ("timing_shift_slow", "slow model, shift timing"),
    ("timing_shift_typ", "typical model, shift timing"),
    ("timing_shift_fast", "fast model, shift timing"),
]


def table(header, rows):
    columns = list(zip(*([header] + rows)))
    sizes = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * size for size in sizes)
    lines = [rule, "  ".join(cell.ljust(size) for cell, size in zip(header, sizes)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(size) for cell, size in zip(row, sizes)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def reflow(text):
    # Rewraps the paragraphs of prose, leaving titles, tables, comments and
    # literal blocks as they are
    paragraphs = []
    for paragraph in text.split("\n\n"):
        body = paragraph.rstrip("\n")
        lines = body.split("\n")
        prose = all(line and not line.startswith((" ", "=", "-", "..", "::")) for line in lines) and \
            not any(re.fullmatch(r"[=-]+", line) for line in lines)
        if prose:
            paragraph = textwrap.fill(" ".join(lines), 76, break_on_hyphens=False,
                                      break_long_words=False) + paragraph[len(body):]
        paragraphs.append(paragraph)
    return "\n\n".join(paragraphs)


def megabytes(path):
    return "%.1f MB" % (os.path.getsize(path) / 1e6) if os.path.exists(path) else "missing"


def body_lines(path):
    with open(path) as source:
        return [line for line in source if not line.startswith("#")]


def load(folder):
    with open(os.path.join(folder + ".work", "check.json")) as source:
        result = json.load(source)
    result["by_name"] = {check["name"]: check for check in result["checks"]}
    return result


def arc(result, check, pattern, key):
    # The arc of the port that sign-off timing finds worst, as (port, model, timed)
    rows = [row for row in result["by_name"][check]["figures"].get("arcs", [])
            if re.fullmatch(pattern, row[0]) and row[1] == key]
    if not rows:
        raise RuntimeError("no %s arc of %s in %s" % (key, pattern, check))
    port, _, model, timed = max(rows, key=lambda row: row[3])
    return port, model, timed


def optimism_of(row):
    # row: port, key, model, timed in ns
    return row[2] - row[3] if row[1] == "output_min" else row[3] - row[2]


def picoseconds(value):
    text = "%.1f" % (1000 * value)
    return "0.0" if text == "-0.0" else text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--a0", required=True)
    parser.add_argument("--b1", required=True)
    parser.add_argument("--unscaled", required=True)
    parser.add_argument("--unscaled-commit", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--release", required=True, help="release that the views belong to, such as 1.1")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    folders = {"a0": args.a0, "b1": args.b1}

    results = {key: load(folders[key]) for key, _ in REVISIONS}
    before = load(args.unscaled)
    if before["signoff"] != results["a0"]["signoff"]:
        raise RuntimeError("the unscaled views were checked against %s, A0's views against %s"
                           % (before["signoff"], results["a0"]["signoff"]))
    before_failed = [check for check in before["checks"] if check["name"].startswith("timing") and check["failures"]]
    if not before_failed:
        raise RuntimeError("the unscaled views in %s pass the timing checks" % args.unscaled)
    libraries = {}
    for corner in CORNERS:
        with open(os.path.join(args.a0 + ".work", "%s.libraries" % corner)) as source:
            libraries[corner] = [os.path.basename(line.strip()) for line in source if line.strip()]

    def figure(key, name, field):
        return str(results[key]["by_name"][name]["figures"].get(field, "--"))

    def verdict(key, name):
        failures = results[key]["by_name"][name]["failures"]
        return "fail (%d)" % len(failures) if failures else "pass"

    same_lef = body_lines(os.path.join(args.a0, "jiuhua_rx.lef")) == body_lines(os.path.join(args.b1, "jiuhua_rx.lef"))
    runs = {key: results[key]["signoff"] for key, _ in REVISIONS}

    text = []
    text.append("""\
.. ============================================================================
.. views.rst : hand-off views of A0 and B1 and their checks
.. ============================================================================
.. Generated by scripts/views_record.py (make views-record) from the results
.. of make check-views, make b1-check-views and make views-unscaled. Edit the
.. generator, not this file.

=====================================
JIUHUA-RX hand-off views
=====================================

1. Views
========

The hand-off views of release %s of both revisions were written from the
layout of commit ``%s``: A0 from its routed database, and B1 from the metal-only respin that
the B1 script made of it. ``make views`` writes A0's views into
``build/views/a0`` and ``make b1-views`` writes B1's into ``build/views/b1``.
No view is committed. Each folder holds the files listed below.
""" % (args.release, args.commit))
    rows = [[name, content, megabytes(os.path.join(args.a0, name)), megabytes(os.path.join(args.b1, name))]
            for name, content in FILES]
    text.append(table(["File", "Content", "A0", "B1"], rows))
    text.append("""
The router writes the views in five sessions of its own, one for each mode
and one for each corner. The mode sessions read the committed constraints
with the slow libraries and write them back, so that each SDC names its
reference pins and needs no helper. The functional session also writes the
netlist, without fill and decap cells, and the abstract. The abstract blocks
Metal1 to Metal5 over the die and TopMetal1 only over the supply straps, so
the chip can route TopMetal1 between them. Each corner session reads a
run-time copy of the written functional SDC without its set_driving_cell
lines, because they name the slow library and a driver would count into
every arc of the model. It then reads the sign-off run's SPEF of its corner,
copies that file into the views unchanged and writes the timing model.

B1's abstract is %s A0's.

2. Corners and parasitics
=========================

Each corner is read with the libraries and the sign-off SPEF given below.
""" % ("identical to" if same_lef else "different from"))
    rows = []
    for corner in CORNERS:
        cell = libraries[corner][0]
        macros = sorted({name.split("_c2_bm_bist_")[-1] for name in libraries[corner][1:]})
        spef = cell.replace("sg13g2_stdcell_", "").replace(".lib", ".spef")
        rows.append([corner, cell, ", ".join(macros), spef, figure("a0", "parasitics", "c_unit_" + corner)])
    text.append(table(["Corner", "Cell library", "SRAM libraries", "Sign-off SPEF", "C_UNIT"], rows))
    text.append("""
The views take their parasitics from the sign-off run of their own revision,
in ``%s`` for A0 and in ``%s`` for B1. The
sign-off command extracts with the kit's rules and its own via resistances and scales the
capacitance per corner, as the C_UNIT column shows. Its SPEF files are read
and shipped as it wrote them rather than extracted again with its settings.
The model and the SPEF that the chip receives then hold exactly the
parasitics that were signed off, the flow need not follow the sign-off
command's settings, and the check can compare the files byte for byte.

``make views`` and ``make b1-views`` take the run folder in SIGNOFF_DIR and
B1_SIGNOFF_DIR, by default ``build/signoff/a0`` and ``build/signoff/b1`` of
``make signoff``, and stop before they write anything if one of its three
SPEF files is missing. A corner session also stops if the SPEF leaves a
driver with a load unannotated, as a SPEF of the other revision does. Only
drivers without a load (spare cells, unused SRAM and tie outputs, unused APB
inputs) may be missing from it.

3. Checks
=========

``make check-views`` and ``make b1-check-views`` check the views as a chip
integrator would. The LEF's size must equal the DEF's die area and the GDS
boundary (189/4). Every netlist port must be a LEF pin of its direction, on
the layer and rectangle of its DEF pin and of a GDS pin shape that holds its
label. Every signal pin must lie on the edge that the floorplan's pin script
gives its interface (samples west, AXI4-Stream east, APB, pclk and irq
north, clock, reset, scan and test south). The VDD and VSS pins must lie on
TopMetal1 only, each shape a TopMetal1 strap of the DEF and each strap a
shape. Metal1 to Metal5 must be blocked over the whole die and TopMetal1
exactly over the straps, with no other layer blocked, no TopMetal1 metal in
the GDS off the straps and no TopMetal2 at all. The netlist must hold every
cell of the DEF, master by master, except the physical-only cells
(sg13g2_fill_* and sg13g2_decap_*), and none of those. Each model must have
the netlist's ports as pins, with the same directions, and each SPEF of the
views must be identical to the sign-off run's. The port timing is described
in sections 4 and 6. The results of both revisions are listed below.
""" % (runs["a0"], runs["b1"]))
    rows = []
    for name, what in CHECKS:
        rows.append([name, what] + [verdict(key, name) for key, _ in REVISIONS])
    text.append(table(["Check", "Compared", "A0", "B1"], rows))
    text.append("""
The figures that the checks measured are listed below.
""")
    rows = []
    for label, cells in [
            ("Die (um)", lambda key: figure(key, "die", "die_um")),
            ("Signal pins, netlist ports", lambda key: "%s, %s" % (
                figure(key, "pins", "signal_pins"), figure(key, "pins", "netlist_ports"))),
            ("Pins on Metal2, Metal3", lambda key: "%s, %s" % (
                figure(key, "pins", "pins_Metal2"), figure(key, "pins", "pins_Metal3"))),
            ("Pins west, east, north, south", lambda key: ", ".join(
                figure(key, "sides", "pins_" + side) for side in ("west", "east", "north", "south"))),
            ("TopMetal1 straps VDD, VSS", lambda key: "%s, %s" % (
                figure(key, "supplies", "straps_VDD"), figure(key, "supplies", "straps_VSS"))),
            ("TopMetal1 free of obstruction (%)", lambda key: figure(key, "obstructions", "strap_layer_free_pct")),
            ("Netlist cells", lambda key: "{:,}".format(int(figure(key, "netlist", "instances")))),
            ("Physical-only cells, of them decap", lambda key: "{:,}, {:,}".format(
                int(figure(key, "netlist", "physical_only")), int(figure(key, "netlist", "decap")))),
            ("Model pins slow, typ, fast", lambda key: figure(key, "liberty", "model_pins").replace("/", ", "))]:
        rows.append([label] + [cells(key) for key, _ in REVISIONS])
    text.append(table(["Figure", "A0", "B1"], rows))

    optimism = results["a0"]["optimism_ns"] * 1000
    pessimism = results["a0"]["pessimism_ns"] * 1000
    pessimistic = max(((optimism_of(row), key, name, row) for key, _ in REVISIONS for name, _ in CHECKS
                       if name.startswith("timing") for row in results[key]["by_name"][name]["figures"]["arcs"]),
                      key=lambda entry: -entry[0])
    text.append("""
4. Port timing
==============

The port arcs of each model are compared with the flat netlist of the views,
timed again in OpenSTA on the sign-off run's SPEF of the same corner, with
the run-time SDC in which every port budget is set to 0 at the clock port.
Each slack then reads as the port's own requirement: setup and hold of the
inputs against clk or pclk, clock-to-output of the outputs at their 20 fF
load. The model's setup and hold arcs already hold the derates of the paths
inside, while its clock-to-output arcs hold none (its early and late arcs
differ by under 1 ps). A chip that times the model with the block's 5%%
derates derates those arcs, so the check does the same.

A model arc may be at most %.0f ps optimistic, and at most %.0f ps or %.0f%%
of the arc pessimistic, whichever is more. The arcs are read at table
points (no port driver, so no slew) and interpolated in load only, so
optimism can come only from rounding and interpolation. The most pessimistic
arc is the %s arc of %s, %s ps at the %s corner. It is on the safe side, and
its cause was not traced. The results in functional mode are listed below.
""" % (optimism, pessimism, results["a0"]["pessimism_percent"], pessimistic[3][1], pessimistic[3][0],
       picoseconds(-pessimistic[0]), pessimistic[2].split("_")[-1]))

    def timing_rows(prefix):
        rows = []
        for key, label in REVISIONS:
            for corner in CORNERS:
                name = prefix + corner
                rows.append([label, corner, figure(key, name, "arcs_compared"), figure(key, name, "most_optimistic_ps"),
                             figure(key, name, "most_pessimistic_ps"), figure(key, name, "setup_ns"),
                             figure(key, name, "hold_ns"), figure(key, name, "output_max_ns"), verdict(key, name)])
        return rows

    header = ["Rev.", "Corner", "Arcs", "Opt. (ps)", "Pess. (ps)", "Setup (ns)", "Hold (ns)",
              "Clock to output (ns)", "Result"]
    text.append(table(header, timing_rows("timing_")))
    longest_hold = max(float(figure(key, "timing_slow", "hold_ns").split()[-1]) for key, _ in REVISIONS)
    text.append("""
The clock-to-output column gives the late arcs with the derate applied. The
hold requirements of up to %.1f ns at the slow corner follow from the clock
tree's insertion delay, which the model's clock arcs state and the chip's
tree must allow for.
""" % longest_hold)

    # Before and after
    slow = before["by_name"]["timing_slow"]
    slow_rows = slow["figures"]["arcs"]
    fastest = max(slow_rows, key=optimism_of)
    optimistic = sum(1 for row in slow_rows if optimism_of(row) > before["optimism_ns"])
    worst = sorted((line for line in slow["failures"] if line.endswith(" optimistic")),
                   key=lambda line: -float(line.split()[-3]))
    summary = ["FAIL  %-17s %d failures" % (check["name"], len(check["failures"]))
               for check in before["checks"] if check["failures"]]
    units = {corner: figure("a0", "parasitics", "c_unit_" + corner) for corner in CORNERS}
    text.append("""
5. Models from the platform's extraction
========================================

The views written before, by the script of commit ``%s``, took their
SPEF from an extraction of their own with the platform's rules. It had the
same capacitance at every corner (C_UNIT 1 PF), and the session sourced the
platform's RC script before it, which leaves Via1 to Via4 at 0.002 ohm in
the database. The sign-off command extracts with the kit's via resistances
(20 ohm at Via1 to Via4) and scales the capacitance to %s at the slow
corner and %s at the fast one. The slow model was therefore faster than
the timing that was signed off, by up to %s ps (%s %s), and %d of its %d
arcs were more than %.0f ps optimistic. The view check timed the netlist
again on the views' own SPEF, so it compared the model with itself and
passed. The views now take the sign-off run's SPEF (section 2), and the
check times the netlist on that SPEF.

The check was run once on views of A0 that the same script wrote into
``%s``, against the same sign-off run, with the command below.

::

    make views-unscaled SIGNOFF_DIR=%s

It fails as follows (failure counts per check, then the most optimistic
lines of timing_slow).

::

%s

The table below gives a few arcs that the chip depends on, from the model
written on the platform's extraction (before) and on the sign-off SPEF
(after), against the netlist timed on the sign-off SPEF, for A0. The port of
a bus is the one that sign-off timing finds worst. Optimism is the amount by
which the model is faster than the sign-off timing, and a negative value is
pessimistic. The clock tree's insertion delay adds to a clock-to-output arc
and is subtracted from a setup arc, so the slower sign-off parasitics
lengthened the first and shortened the second.
""" % (args.unscaled_commit, units["slow"], units["fast"], picoseconds(optimism_of(fastest)), fastest[0],
       fastest[1].replace("output_max", "clock to output"), optimistic, len(slow_rows), before["optimism_ns"] * 1000,
       args.unscaled, before["signoff"], "\n".join("    " + line for line in summary + [""] + worst[:8])))
    rows = []
    for corner in ("slow", "fast"):
        for label, pattern, key in [("m_axis_tdata clock to output", r"m_axis_tdata\[\d+\]", "output_max"),
                                    ("m_axis_tready setup", r"m_axis_tready", "setup"),
                                    ("smp_* setup", r"smp_\w+(\[\d+\])?", "setup")]:
            port, after_model, timed = arc(results["a0"], "timing_" + corner, pattern, key)
            before_rows = [row for row in before["by_name"]["timing_" + corner]["figures"]["arcs"]
                           if row[0] == port and row[1] == key]
            if not before_rows:
                raise RuntimeError("no %s arc of %s in the unscaled views" % (key, port))
            before_model = before_rows[0][2]
            rows.append([label, corner, port, "%.3f" % before_model, "%.3f" % after_model, "%.3f" % timed,
                         picoseconds(timed - before_model), picoseconds(timed - after_model)])
    text.append(table(["Arc", "Corner", "Port", "Before (ns)", "After (ns)", "Sign-off (ns)",
                       "Opt. before (ps)", "Opt. after (ps)"], rows))

    text.append("""
6. Scan shift
=============

The functional model holds setup and hold arcs at scan_in[15:0] against clk
and at scan_in[16] against pclk, and clock-to-output arcs at every scan_out
bit, although scan_en and test_mode are held at 0 in it. The scan path into
the first flop of a chain and out of its last flop is the same in shift, so
the model serves scan shift as well and no shift-mode model is written. The
check times the netlist again with the shift-mode SDC of the views (without
its set_driving_cell lines) on the same sign-off SPEF, and compares every
arc of the functional model with it as in section 4. The results are listed
below.
""")
    text.append(table(header, timing_rows("timing_shift_")))
    text.append("""
scan_en and test_mode have no arc in either mode, because both are held
constant. rst_n and presetn reach every flop directly in test mode, which the
model does not describe. They must be static during shift.

7. Self-test
============

Each run of the checks also damages copies of the views in memory, and each
damage must make its own check fail. Decap cells added to the DEF alone must
leave the netlist check passing, because they are physical-only cells like
the fill cells. The copies and what was seen are listed below.
""")

    def seen(entry):
        if not entry["seen"]:
            return "missed"
        return "fails" if entry["fails"] else "passes"

    rows = []
    for entry_a0, entry_b1 in zip(results["a0"]["selftest"], results["b1"]["selftest"]):
        rows.append([entry_a0["damage"], entry_a0["check"], "fail" if entry_a0["fails"] else "pass",
                     seen(entry_a0), seen(entry_b1)])
    text.append(table(["Copy", "Check", "Expected", "A0", "B1"], rows))
    text.append("""
8. Earlier views
================

The views that ``make views`` wrote before, into ``build/flow/views`` for A0
only, failed an integrator's needs in two ways. The abstract blocked
TopMetal1 over the whole die, because the router's abstract blocks every
layer in use, and the chip could not route TopMetal1 between the straps. The
abstract's TopMetal1 obstruction is now cut down to the straps. The timing
models had no parasitics, because the extraction was written to SPEF but
never read back, and the router's timer sees an extraction only through
read_spef. Each corner session now reads its SPEF before it writes the
model. The folder also lacked the routed database and a shift-mode SDC, and
its SDC needed the sign-off helper. The two sets of the layout of commit
``3244f07`` compare as below, at the slow corner.

=========================================  ==================  ==================
Figure                                     Earlier views       Views of 3244f07
=========================================  ==================  ==================
TopMetal1 obstruction                      whole die           straps, 8%% of die
irq clock-to-output, late, 20 fF (ns)      1.000               1.718
m_axis_tready setup (ns)                   -1.229              -1.595
Most optimistic setup arc (ps)             1,328               0.7
Most optimistic clock-to-output arc (ps)   1,700               0.7
=========================================  ==================  ==================

9. Not checked
==============

The models' clock tree arcs, pin capacitances and limits, and the netlist
against the GDS (LVS) are not compared here. Capture (test_mode 1, scan_en
0) is not a mode of the constraints and was not timed. The sign-off SPEF is
taken as the sign-off command wrote it and is not checked against the
layout beyond the annotation of every loaded driver. The routed database
keeps the flow's via resistances (2 ohm at Via1 to Via4), so a chip that
extracts the block again from it must set the kit's values first. The
sign-off command's own runs cover the layout and its timing. The views come from the layout of
commit ``%s``.
""" % args.commit)
    with open(args.out, "w") as target:
        target.write(reflow("\n".join(text)))
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
