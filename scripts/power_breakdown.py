#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : power of a sign-off run by unit and class
# ============================================================================
import argparse
import bisect
import json
import math
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

UNITS = ["u_sync", "u_fft", "u_eq", "u_deint", "u_dec", "u_out", "u_regs", "top", "fill"]
CLASSES = ["flop clock pins", "flop data", "clock tree", "clock gates", "combinational", "SRAMs", "leakage"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PHYSICAL = re.compile(r"sg13g2_(decap|fill|antenna)")
CLOCK_PORTS = ["clk", "pclk"]
TOLERANCE = 1e-3
STATES = ["00", "11", "10"]
SLEWS = [0.01, 0.02, 0.03, 0.04, 0.05, 0.06, 0.08, 0.1, 0.12, 0.15, 0.2]


class BreakdownError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================
def read_instances(path):
    """Rows of the per-instance power table, checked line by line."""
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            missing = [name for name in COLUMNS if name not in header]
            raise BreakdownError(f"{path}:1: header {header} is not {COLUMNS} (missing {missing})")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise BreakdownError(f"{path}:{number}: cannot read the numbers in {line.strip()!r}")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise BreakdownError(f"{path}:{number}: value that is not finite")
            parts = internal + switching + leakage
            if abs(parts - total) > TOLERANCE * abs(total) + 1e-15:
                raise BreakdownError(f"{path}:{number}: total {total:.6g} W differs from "
                                     f"the sum of its parts {parts:.6g} W by more than 0.1%")
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        raise BreakdownError(f"{path}: no instance")
    return rows


def read_power_script(path):
    """Liberty files, SPEF and activity that the power run read."""
    text = Path(path).read_text()
    settings = {}
    for name in ["libs", "spef", "annotate"]:
        match = re.search(r"set ::so::%s (.*)" % name, text)
        if not match:
            raise BreakdownError(f"{path}: no setting ::so::{name}")
        settings[name] = re.findall(r'"([^"]*)"', match.group(1))
    return settings


def read_liberty(paths):
    """Per cell: pin directions, clock pins, and whether it is a flop, clock gate or buffer."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = {}
            clocks = set()
            functions = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                stop = body.find("\n    pin", pin.end())
                block = body[pin.end():stop if stop > 0 else len(body)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                pins[pin.group(1)] = direction.group(1) if direction else "input"
                if re.search(r"\bclock\s*:\s*true", block):
                    clocks.add(pin.group(1))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block)
                if function:
                    functions[pin.group(1)] = re.sub(r"[ ()]", "", function.group(1))
            inputs = [pin for pin, way in pins.items() if way == "input"]
            outputs = [pin for pin, way in pins.items() if way == "output"]
            kind = "logic"
            if "clock_gating_integrated_cell" in body:
                kind = "gate"
            elif re.search(r"\n\s*ff\s*\(", body):
                kind = "flop"
            elif name.startswith("RM_IHPSG13"):
                kind = "sram"
            elif len(inputs) == 1 and len(outputs) == 1 and functions.get(outputs[0]) in (inputs[0], "!" + inputs[0]):
                kind = "buffer"
            cells[name] = {"pins": pins, "clocks": clocks, "kind": kind,
                           "output": outputs[0] if len(outputs) == 1 else None}
    return cells


def read_netlist(path):
    """Instances of a flat Verilog netlist as name -> (cell, {pin: net})."""
    text = Path(path).read_text()
    body = text[text.index(");") + 2:]
    instances = {}
    statement = re.compile(r"\s*(\w+)\s+(\\\S+\s|[\w$\[\].]+)\s*\((.*?)\)\s*;", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for chunk in body.split(";"):
        line = chunk.strip()
        if not line or line.split()[0] in ("input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        match = statement.match(chunk + ";")
        if not match:
            raise BreakdownError(f"{path}: cannot read the statement {line[:120]!r}")
        name = match.group(2).strip().lstrip("\\")
        pins = {pin: net.strip().lstrip("\\") for pin, net in connection.findall(match.group(3))}
        instances[name] = (match.group(1), pins)
    return instances


def read_activity(path):
    """Toggle rate and static probability of every annotated pin, as 'instance.pin' -> (rate, duty)."""
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


# ============================================================================
# Clock network
# ============================================================================
def trace_clocks(instances, cells):
    """Clock buffers and gates, with the leaf sinks (flops, gates, SRAM clocks) below each."""
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        info = cells.get(cell)
        if not info:
            continue
        for pin, net in pins.items():
            if info["pins"].get(pin) == "input":
                loads[net].append((name, pin))

    tree = {}
    sinks = []
    frontier = list(CLOCK_PORTS)
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for name, pin in loads[net]:
            cell, pins = instances[name]
            info = cells[cell]
            if info["kind"] == "buffer":
                tree[name] = "buffer"
                follow = pins.get(info["output"])
            elif info["kind"] == "gate" and pin in info["clocks"]:
                tree[name] = "gate"
                sinks.append(name)
                follow = pins.get(info["output"])
            else:
                sinks.append(name)
                follow = None
            if follow and follow not in seen:
                seen.add(follow)
                frontier.append(follow)
    return tree, sinks, loads


def sink_units(tree, instances, cells, loads, unit_of):
    """Count of leaf sinks per unit below every clock buffer and gate."""
    memo = {}

    def below(name):
        if name in memo:
            return memo[name]
        memo[name] = Counter()
        cell, pins = instances[name]
        counts = Counter()
        for load, _ in loads[pins.get(cells[cell]["output"])]:
            if load in tree:
                counts.update(below(load))
            else:
                counts[unit_of(load)] += 1
        memo[name] = counts
        return counts

    sys.setrecursionlimit(100000)
    return {name: below(name) for name in tree}


# ============================================================================
# Flop clock pin power
# ============================================================================
def clock_pin_model(flop_cells, libs, work):
    """Internal power per clock toggle of a flop whose only active pin is its clock.

    Keys are (cell, state) with state "00", "11" or "10" for the static D and Q,
    values a table of energy by clock slew.
    """
    work.mkdir(parents=True, exist_ok=True)
    lines = ["module model (clk, d, scd, sce, rb, q);"]
    lines += [f" input {port};" for port in ("clk", "d", "scd", "sce", "rb")]
    lines.append(" output [%d:0] q;" % (len(flop_cells) - 1))
    for index, cell in enumerate(flop_cells):
        lines.append(f" {cell} f{index} (.CLK(clk), .D(d), .SCD(scd), .SCE(sce), .RESET_B(rb), .Q(q[{index}]));")
    lines.append("endmodule")
    (work / "model.v").write_text("\n".join(lines) + "\n")

    script = [f"read_liberty {path}" for path in libs]
    script += ["read_verilog model.v", "link_design model", "set_cmd_units -time ns -capacitance pF"]
    for index, cell in enumerate(flop_cells):
        for state in STATES:
            for slew in SLEWS:
                script.append(f"set_input_transition {slew} [get_ports clk]")
                activity = {"CLK": (0.235, 0.5), "D": (0, state[0]), "Q": (0, state[1]), "SCD": (0, 0),
                            "SCE": (0, 0), "RESET_B": (0, 1)}
                for pin, (density, duty) in activity.items():
                    script.append(f"set_power_activity -pins f{index}/{pin} -density {density} -duty {duty}")
                script.append(f'puts "MODEL {cell} {state} {slew} [lindex [sta::instance_power '
                              f'[get_cells f{index}] [sta::cmd_scene]] 0]"')
    (work / "model.tcl").write_text("\n".join(script) + "\n")
    result = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", "model.tcl"], cwd=work,
                            capture_output=True, text=True)
    (work / "model.log").write_text(result.stdout + result.stderr)
    table = defaultdict(dict)
    for line in result.stdout.splitlines():
        if line.startswith("MODEL "):
            _, cell, state, slew, power = line.split()
            table[(cell, state)][float(slew)] = float(power) / 0.235e9
    for cell in flop_cells:
        for state in STATES:
            if len(table[(cell, state)]) != len(SLEWS):
                raise BreakdownError(f"clock pin model of {cell} incomplete, see {work / 'model.log'}")
    return table


def clock_slews(netlist, libs, spef, ports, flops, work):
    """Mean of rise and fall slew at the clock pin of every flop, in ns, from OpenSTA."""
    script = [f"read_liberty {path}" for path in libs]
    script += [f"read_verilog {netlist}", "link_design jiuhua_rx",
               f"sta::set_path_divider [lindex [exec grep -m1 DIVIDER {spef}] 1]",
               f"read_spef {spef}", "sta::set_path_divider /",
               "set_cmd_units -time ns -capacitance pF -resistance kOhm", f"source {ports}",
               "set out [open slews.tsv w]",
               "foreach pin [get_pins -hierarchical */CLK] {",
               "  puts $out \"[get_full_name $pin]\\t[get_property $pin slew_max_rise]\\t[get_property $pin slew_max_fall]\"",
               "}", "close $out"]
    (work / "slews.tcl").write_text("\n".join(script) + "\n")
    result = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", "slews.tcl"], cwd=work,
                            capture_output=True, text=True)
    (work / "slews.log").write_text(result.stdout + result.stderr)
    slews = {}
    if (work / "slews.tsv").exists():
        for line in (work / "slews.tsv").read_text().splitlines():
            pin, rise, fall = line.split("\t")
            slews[pin[:-4].replace("\\", "")] = (float(rise) + float(fall)) / 2
    missing = [name for name in flops if name not in slews]
    if result.returncode or missing:
        raise BreakdownError(f"no clock slew for {len(missing)} flops (first {missing[:3]}), see {work / 'slews.log'}")
    return slews


def interpolate(points, slew):
    keys = sorted(points)
    slew = min(max(slew, keys[0]), keys[-1])
    at = max(1, bisect.bisect_left(keys, slew))
    low, high = keys[at - 1], keys[at]
    return points[low] + (points[high] - points[low]) * (slew - low) / (high - low)


# ============================================================================
# Breakdown
# ============================================================================
def breakdown(args):
    rows = read_instances(args.instances)
    power_dir = Path(args.instances).resolve().parent
    run_dir = power_dir.parent
    settings = read_power_script(args.power_script or power_dir / "power.tcl")
    cells = read_liberty(settings["libs"])
    netlist = Path(args.netlist or run_dir / "layout/final.v")
    instances = read_netlist(netlist)
    activity = read_activity(settings["annotate"][0])

    # Unit of every named cell
    def unit_of(name):
        head = name.split(".")[0]
        if head in UNITS:
            return head
        if head.startswith("u_cg_") and "u_" + head[5:] in UNITS:
            return "u_" + head[5:]
        return "top"

    for name, cell, *_ in rows:
        if not PHYSICAL.match(cell) and name not in instances:
            raise BreakdownError(f"{name} ({cell}) is in the power table but not in {netlist}")
        if cell not in cells:
            raise BreakdownError(f"{name}: cell {cell} is in no Liberty file of the power run")

    listed = {name for name, *_ in rows}
    absent = [name for name in instances if name not in listed]
    if absent:
        raise BreakdownError(f"{len(absent)} instances of {netlist} are not in the power table (first {absent[:3]})")

    tree, sinks, loads = trace_clocks(instances, cells)
    below = sink_units(tree, instances, cells, loads, unit_of)
    unit = {}
    for name, counts in below.items():
        total = sum(counts.values())
        leader, count = counts.most_common(1)[0] if counts else ("top", 0)
        unit[name] = leader if total and count * 2 > total else "top"

    # Other cells named without their unit follow the majority of their loads
    drivers = {}
    for name, (cell, pins) in instances.items():
        output = cells[cell]["output"] if cell in cells else None
        if output and output in pins:
            drivers[name] = pins[output]
    loose = [name for name in instances if unit_of(name) == "top" and name not in tree
             and not re.match(r"(spare_|input|output|u_rst_)", name)]
    pending = set(loose)
    for _ in range(50):
        changed = False
        for name in list(pending):
            votes = Counter()
            for load, _ in loads.get(drivers.get(name), []):
                if load in pending:
                    continue
                votes[unit.get(load, unit_of(load))] += 1
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                pending.discard(name)
                changed = True
        if not changed:
            break
    for name in pending:
        unit[name] = "top"

    # Clock pin power of every flop
    flops = [name for name, cell, *_ in rows if cells[cell]["kind"] == "flop"]
    flop_cells = sorted({cell for _, cell, *_ in rows if cells[cell]["kind"] == "flop"})
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    notes = Counter()
    if args.clock_model == "liberty":
        model = clock_pin_model(flop_cells, settings["libs"], work)
        slews = clock_slews(netlist.resolve(), settings["libs"], settings["spef"][0], power_dir / "ports.sdc", flops, work)
    else:
        spares = defaultdict(list)
        for name, cell, internal, *_ in rows:
            if name.startswith("spare_") and cells[cell]["kind"] == "flop":
                spares[cell].append(internal / activity[f"{name}.CLK"][0])
        if not spares:
            raise BreakdownError("no spare flop to take the clock pin power from")
        for cell in flop_cells:
            if not spares[cell]:
                notes[f"{cell} has no spare and takes the mean of all spares"] += 1
                spares[cell] = [value for values in list(spares.values()) for value in values]

    table = defaultdict(lambda: defaultdict(float))
    flop_count = Counter()
    slew_used = []
    for name, cell, internal, switching, leakage, total in rows:
        kind = cells[cell]["kind"]
        where = "fill" if PHYSICAL.match(cell) else unit.get(name, unit_of(name))
        row = table[where]
        row["leakage"] += leakage
        if kind == "flop":
            flop_count[where] += 1
            if f"{name}.CLK" not in activity:
                raise BreakdownError(f"no activity for the clock pin of {name}")
            if args.clock_model == "liberty":
                # The timer adds the pin's unconditional group to the groups whose condition
                # holds, so the clock pin costs more while D equals Q.
                clock_rate = activity[f"{name}.CLK"][0]
                data = activity.get(f"{name}.D", (0, 0))[1]
                state = activity.get(f"{name}.Q", (0, 0))[1]
                slew = slews[name]
                slew_used.append(slew)
                base = interpolate(model[(cell, "10")], slew)
                pin = clock_rate * (base + (interpolate(model[(cell, "00")], slew) - base) * (1 - data) * (1 - state)
                                    + (interpolate(model[(cell, "11")], slew) - base) * data * state)
            else:
                pin = activity[f"{name}.CLK"][0] * sum(spares[cell]) / len(spares[cell])
            row["flop clock pins"] += pin
            row["flop data"] += internal - pin + switching
            if internal < pin:
                notes["flops below their clock pin power"] += 1
        elif kind == "sram":
            row["SRAMs"] += internal + switching
        elif name in tree and tree[name] == "gate":
            row["clock gates"] += internal + switching
        elif name in tree:
            row["clock tree"] += internal + switching
        else:
            if kind == "gate":
                notes["clock gates off the clock network"] += 1
            row["combinational"] += internal + switching

    grand = sum(total for *_, total in rows)
    counted = sum(sum(row.values()) for row in table.values())
    if abs(counted - grand) > TOLERANCE * grand:
        raise BreakdownError(f"classes add up to {counted:.6g} W, the table to {grand:.6g} W")
    if args.expect_mw is not None and abs(grand * 1e3 - args.expect_mw) > TOLERANCE * args.expect_mw:
        raise BreakdownError(f"table total {grand * 1e3:.4f} mW, expected {args.expect_mw} mW within 0.1%")

    tree_units = Counter(unit[name] for name, kind in tree.items() if kind == "buffer")
    result = {
        "instances": str(Path(args.instances).resolve()),
        "netlist": str(netlist.resolve()),
        "clock_model": args.clock_model,
        "total_mw": grand * 1e3,
        "mw": {where: {kind: table[where][kind] * 1e3 for kind in CLASSES} for where in UNITS},
        "flops": {where: flop_count[where] for where in UNITS},
        "clock_buffers": {where: tree_units[where] for where in UNITS},
        "clock_gates": sum(1 for kind in tree.values() if kind == "gate"),
        "clock_sinks": len(sinks),
        "cells_placed_by_loads": len(loose),
        "notes": dict(notes),
    }
    if slew_used:
        slew_used.sort()
        result["clock_slew_ns"] = {"min": slew_used[0], "median": slew_used[len(slew_used) // 2], "max": slew_used[-1]}
    return result


def report(result):
    width = 10
    print(f"Power by unit and class, mW (total {result['total_mw']:.3f} mW, clock pin model {result['clock_model']})")
    print(f"{'unit':<9}" + "".join(f"{kind[:width]:>{width + 1}}" for kind in CLASSES) + f"{'total':>{width + 1}}{'flops':>8}")
    sums = Counter()
    for where in UNITS:
        values = result["mw"][where]
        sums.update(values)
        print(f"{where:<9}" + "".join(f"{values[kind]:>{width + 1}.3f}" for kind in CLASSES)
              + f"{sum(values.values()):>{width + 1}.3f}{result['flops'][where]:>8}")
    print(f"{'all':<9}" + "".join(f"{sums[kind]:>{width + 1}.3f}" for kind in CLASSES)
          + f"{sum(sums.values()):>{width + 1}.3f}{sum(result['flops'].values()):>8}")
    print("clock buffers per unit: " + " ".join(f"{where}={count}" for where, count in result["clock_buffers"].items()))
    print(f"clock gates {result['clock_gates']}, clock sinks {result['clock_sinks']}, "
          f"cells without unit placed by their loads {result['cells_placed_by_loads']}")
    if "clock_slew_ns" in result:
        slew = result["clock_slew_ns"]
        print(f"flop clock slew min {slew['min']:.4f} median {slew['median']:.4f} max {slew['max']:.4f} ns")
    for note, count in result["notes"].items():
        print(f"note: {note}: {count}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="instances.tsv of a sign-off power run")
    parser.add_argument("--netlist", help="flat Verilog netlist (default: ../layout/final.v)")
    parser.add_argument("--power-script", help="power.tcl of the run (default: next to the table)")
    parser.add_argument("--clock-model", choices=["liberty", "spare"], default="liberty")
    parser.add_argument("--expect-mw", type=float, help="total the table must give, within 0.1%%")
    parser.add_argument("--work", default="build/power", help="folder for the timer's files")
    parser.add_argument("--json", help="write the result as JSON here")
    args = parser.parse_args()
    try:
        result = breakdown(args)
    except (BreakdownError, OSError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    report(result)
    if args.json:
        Path(args.json).write_text(json.dumps(result, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
