#!/usr/bin/env python3
# ============================================================================
# bank_activity.py : load fraction of every register bank in the workload run
# ============================================================================
import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TOP = "jiuhua_rx"
BENCH_TOP = "jiuhua_rx_tb"
DUT = "jiuhua_rx_tb.dut"
ROOT_CLOCKS = ("clk", "pclk")


class ActivityError(Exception):
    pass


# ============================================================================
# Elaborated design
# ============================================================================
def walk(node):
    if isinstance(node, dict):
        yield node
        for value in node.values():
            if isinstance(value, (list, dict)):
                yield from walk(value)
    elif isinstance(node, list):
        for item in node:
            yield from walk(item)


def elaborate(rtl, files, work):
    """Verilator's elaborated tree of the block, as (tree, address map, files)."""
    result = subprocess.run(["verilator", "--json-only", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                             "--top-module", TOP, "-Mdir", str(work / "tree"), "-f", str(files)],
                            capture_output=True, text=True)
    (work / "tree.log").write_text(result.stdout + result.stderr)
    tree_file = work / "tree" / f"V{TOP}.tree.json"
    if result.returncode or not tree_file.exists():
        raise ActivityError(f"elaboration of {rtl} failed, see {work / 'tree.log'}")
    tree = json.loads(tree_file.read_text())
    meta = json.loads((work / "tree" / f"V{TOP}.tree.meta.json").read_text())
    nodes = {node["addr"]: node for node in walk(tree) if "addr" in node}
    return tree, nodes, meta["files"]


def dtype_shape(nodes, address):
    """Packed width and unpacked ranges of a data type."""
    node = nodes[address]
    kind = node["type"]
    if kind == "BASICDTYPE":
        if "range" in node:
            left, right = (int(value) for value in node["range"].split(":"))
            return abs(left - right) + 1, []
        return {"int": 32, "integer": 32, "byte": 8, "shortint": 16, "longint": 64}.get(node.get("keyword"), 1), []
    if kind in ("REFDTYPE", "ENUMDTYPE", "MEMBERDTYPE"):
        return dtype_shape(nodes, node["refDTypep"])
    if kind == "STRUCTDTYPE" and node.get("packed"):
        return sum(dtype_shape(nodes, member["addr"])[0] for member in node["membersp"]), []
    if kind in ("UNPACKARRAYDTYPE", "PACKARRAYDTYPE"):
        left, right = (int(value) for value in re.findall(r"-?\d+", node["declRange"]))
        width, ranges = dtype_shape(nodes, node["refDTypep"])
        if kind == "PACKARRAYDTYPE":
            return width * (abs(left - right) + 1), ranges
        return width, [(left, right)] + ranges
    raise ActivityError(f"data type {kind} at {node.get('loc')} is not handled")


class Instance:
    def __init__(self, path, module, parent=None, cell=None):
        self.path = path
        self.module = module
        self.parent = parent
        self.cell = cell


def scan_module(module):
    """Variables with their scope prefix, cells with theirs, and always_ff blocks of a module."""
    variables, cells, blocks, assigns = {}, [], [], {}

    def visit(items, prefix):
        for item in items:
            kind = item["type"]
            if kind == "GENBLOCK":
                inner = prefix if item.get("implied") else prefix + item["name"] + "."
                visit(item.get("itemsp", []), inner)
            elif kind == "VAR":
                variables[item["addr"]] = prefix
            elif kind == "CELL":
                cells.append((prefix, item))
            elif kind == "ALWAYS":
                blocks.append(item)
            elif kind == "ASSIGNW":
                left, right = item["lhsp"][0], item["rhsp"][0]
                if left["type"] == "VARREF" and right["type"] == "VARREF":
                    assigns[left["varp"]] = right["varp"]
            elif kind == "BEGIN":
                visit(item.get("stmtsp", []), prefix)

    visit(module.get("stmtsp", []), "")
    return variables, cells, blocks, assigns


def written(statement):
    """Variables on the left of the nonblocking assignments under a statement."""
    targets = []
    for node in walk(statement):
        if node["type"] == "ASSIGNDLY":
            for reference in walk(node["lhsp"]):
                if reference["type"] == "VARREF" and reference.get("access") == "WR":
                    targets.append(reference["varp"])
    return targets


def find_registers(rtl, files, work):
    tree, nodes, file_table = elaborate(rtl, files, work)
    own = {key for key, entry in file_table.items()
           if Path(entry["realpath"]).resolve().parent == Path(rtl).resolve()}
    modules = {module["addr"]: module for module in tree["modulesp"]}
    top = next((module for module in tree["modulesp"] if module["name"] == TOP), None)
    if top is None:
        raise ActivityError(f"no module {TOP} in {rtl}")
    scans = {}

    def scan(module):
        if module["addr"] not in scans:
            scans[module["addr"]] = scan_module(module)
        return scans[module["addr"]]

    def is_own(module):
        return module["loc"].split(",")[0] in own

    # Instance tree
    instances = []
    pending = [Instance("", top)]
    while pending:
        instance = pending.pop()
        instances.append(instance)
        for prefix, cell in scan(instance.module)[1]:
            child = modules.get(cell["modp"])
            if child is not None and is_own(child):
                pending.append(Instance(instance.path + prefix + cell["name"] + ".", child, instance, cell))

    # Clock of a variable, traced back to a port of the block
    def root_clock(instance, address, depth=0):
        if depth > 50:
            raise ActivityError(f"clock trace too deep at {instance.path}")
        variable = nodes[address]
        if instance.parent is None and variable["name"] in ROOT_CLOCKS and variable.get("direction") == "INPUT":
            return variable["name"]
        if variable.get("direction") == "INPUT" and instance.parent is not None:
            for pin in instance.cell["pinsp"]:
                if pin["modVarp"] == address:
                    expression = pin["exprp"][0]
                    if expression["type"] == "VARREF":
                        return root_clock(instance.parent, expression["varp"], depth + 1)
            raise ActivityError(f"cannot follow the clock {instance.path}{variable['name']} to its parent")
        variables, cells, _, assigns = scan(instance.module)
        if address in assigns:
            return root_clock(instance, assigns[address], depth + 1)
        for prefix, cell in cells:
            for pin in cell["pinsp"]:
                expression = pin["exprp"][0] if pin["exprp"] else None
                if not expression:
                    continue
                # A gate output may drive one bit of a vector of gated clocks
                references = [node for node in walk(expression) if node["type"] == "VARREF"]
                if expression["type"] not in ("VARREF", "SEL", "ARRAYSEL") or not references \
                        or references[0]["varp"] != address:
                    continue
                if nodes[pin["modVarp"]].get("direction") != "OUTPUT":
                    continue
                child = modules.get(cell["modp"])
                if child is not None and is_own(child):
                    inner = next(item for item in instances if item.cell is cell and item.parent is instance)
                    return root_clock(inner, pin["modVarp"], depth + 1)
                # A library clock gate passes its CLK input on
                for other in cell["pinsp"]:
                    if other["name"] == "CLK" and other["exprp"][0]["type"] == "VARREF":
                        return root_clock(instance, other["exprp"][0]["varp"], depth + 1)
        raise ActivityError(f"cannot find what drives the clock {instance.path}{variable['name']}")

    registers = {}
    for instance in instances:
        variables, _, blocks, _ = scan(instance.module)
        for block in blocks:
            edges = [item for item in walk(block.get("sentreep", [])) if item["type"] == "SENITEM"]
            if block.get("keyword") != "always_ff" and not any(edge.get("edgeType") in ("POS", "NEG") for edge in edges):
                continue
            # A clock may be one bit of a vector of gated clocks (posedge clocks[i]):
            # every bit of such a vector comes from gates on the same parent clock
            clocks = []
            for edge in edges:
                if edge.get("edgeType") != "POS" or not edge["sensp"]:
                    continue
                references = [node for node in walk(edge["sensp"][0]) if node["type"] == "VARREF"]
                if edge["sensp"][0]["type"] in ("VARREF", "SEL", "ARRAYSEL") and references:
                    clocks.append(references[0])
            if not clocks:
                raise ActivityError(f"always_ff at {block['loc']} in {instance.path or TOP} has no rising clock")
            clock = root_clock(instance, clocks[0]["varp"])
            for address in written(block.get("stmtsp", [])):
                variable = nodes[address]
                if address not in variables:
                    raise ActivityError(f"{variable['name']} written in {instance.path} is declared elsewhere")
                path = instance.path + variables[address] + variable["name"]
                width, ranges = dtype_shape(nodes, variable["dtypep"])
                previous = registers.get(path)
                if previous and previous["clock"] != clock:
                    raise ActivityError(f"{path} is written on two clocks")
                registers[path] = {"path": path, "clock": clock, "width": width, "ranges": ranges}
    # Clock gates, each with the root clock of its input
    gates = []
    for instance in instances:
        if instance.module["name"] != "clock_gate":
            continue
        port = next((address for address, variable in ((address, nodes[address]) for address in scan(instance.module)[0])
                     if variable["name"] == "clk"), None)
        if port is None:
            raise ActivityError(f"clock gate {instance.path} has no clk port")
        gates.append({"path": instance.path.rstrip("."), "clock": root_clock(instance, port)})
    if not gates:
        raise ActivityError("no clock gate found")
    return [registers[path] for path in sorted(registers)], sorted(gates, key=lambda gate: gate["path"])


# ============================================================================
# Probe
# ============================================================================
def write_probe(registers, gates, path):
    lines = ["module bank_probe;", ""]
    offsets = []
    elements_total = 0
    for index, register in enumerate(registers):
        count = 1
        for left, right in register["ranges"]:
            count *= abs(left - right) + 1
        register["elements"] = count
        offsets.append(elements_total)
        elements_total += count
        dims = "".join(f" [{left}:{right}]" for left, right in register["ranges"])
        lines.append(f"  logic [{register['width'] - 1}:0] last_{index}{dims};")
    lines += ["",
              f"  longint unsigned changes [{len(registers)}];",
              f"  longint unsigned element_changes [{elements_total}];",
              f"  longint unsigned open_cycles [{len(gates)}];",
              "  longint unsigned cycles [2];",
              "  bit started [2];",
              "  bit any;",
              "  int unsigned at;",
              ""]

    # Samples at the falling edge, after every clock gate and flop has settled
    for slot, clock in enumerate(ROOT_CLOCKS):
        lines.append(f"  always @(negedge {DUT}.{clock}) begin")
        lines.append(f"    if (started[{slot}])")
        lines.append(f"      cycles[{slot}]++;")
        for index, register in enumerate(registers):
            if register["clock"] != clock:
                continue
            source = f"{DUT}.{register['path']}"
            if not register["ranges"]:
                lines.append(f"    if (started[{slot}] && {source} != last_{index})")
                lines.append(f"      changes[{index}]++;")
                lines.append(f"    last_{index} = {source};")
                continue
            loops = register["ranges"]
            names = [f"i{depth}" for depth in range(len(loops))]
            lines.append("    any = 0;")
            lines.append(f"    at = {offsets[index]};")
            indent = "    "
            for name, (left, right) in zip(names, loops):
                low, high = min(left, right), max(left, right)
                lines.append(f"{indent}for (int {name} = {low}; {name} <= {high}; {name}++) begin")
                indent += "  "
            select = "".join(f"[{name}]" for name in names)
            lines.append(f"{indent}if (started[{slot}] && {source}{select} != last_{index}{select}) begin")
            lines.append(f"{indent}  any = 1;")
            lines.append(f"{indent}  element_changes[at]++;")
            lines.append(f"{indent}end")
            lines.append(f"{indent}last_{index}{select} = {source}{select};")
            lines.append(f"{indent}at++;")
            for _ in loops:
                indent = indent[:-2]
                lines.append(f"{indent}end")
            lines.append("    if (any)")
            lines.append(f"      changes[{index}]++;")
        # A gate passes the next rising edge when its enable or test enable is high now
        for index, gate in enumerate(gates):
            if gate["clock"] != clock:
                continue
            source = f"{DUT}.{gate['path']}"
            lines.append(f"    if (started[{slot}] && ({source}.enable || {source}.scan_en))")
            lines.append(f"      open_cycles[{index}]++;")
        lines.append(f"    started[{slot}] = 1;")
        lines.append("  end")
        lines.append("")

    # Report
    lines.append("  final begin")
    for slot, clock in enumerate(ROOT_CLOCKS):
        lines.append(f'    $display("BANK_CYCLES {clock} %0d", cycles[{slot}]);')
    for index, register in enumerate(registers):
        lines.append(f'    $display("BANK {index} %0d", changes[{index}]);')
        if register["ranges"]:
            lines.append(f"    for (int e = 0; e < {register['elements']}; e++)")
            lines.append(f'      $display("ELEMENT {index} %0d %0d", e, element_changes[{offsets[index]} + e]);')
    for index, gate in enumerate(gates):
        lines.append(f'    $display("GATE {index} %0d", open_cycles[{index}]);')
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    lines.append("")
    lines.append(f"bind {BENCH_TOP} bank_probe u_bank_probe ();")
    Path(path).write_text("\n".join(lines) + "\n")


# ============================================================================
# Run
# ============================================================================
def file_list(rtl, work):
    """The bench's own file list with its RTL lines pointed at the chosen folder."""
    lines = []
    for line in (ROOT / "tb/files.f").read_text().splitlines():
        if line.startswith("rtl/"):
            line = str(Path(rtl).resolve() / line[4:])
        elif line.startswith("tb/"):
            line = str(ROOT / line)
        lines.append(line)
    design = [line for line in lines if not line.startswith(str(ROOT / "tb"))]
    (work / "design.f").write_text("\n".join(design) + "\n")
    (work / "bench.f").write_text("\n".join(lines) + "\n")
    return work / "design.f", work / "bench.f"


def flop_names(path):
    """RTL registers behind the flops of a sign-off power table."""
    names = set()
    with open(path) as handle:
        next(handle)
        for line in handle:
            instance, cell = line.split("\t")[:2]
            if "sdfrbpq" in cell and "$_" in instance:
                base = instance.split("$_")[0]
                names.add(re.sub(r"(\[\d+\])+$", "", base))
    return names


def main():
    parser = argparse.ArgumentParser(description="Fraction of clock cycles in which each register bank loads a new value")
    parser.add_argument("rtl", help="RTL folder")
    parser.add_argument("--build", default="build/bank_activity", help="build folder")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--flops", help="power table of a sign-off run whose flops must all map to a register")
    parser.add_argument("--json", help="write the table as JSON here")
    parser.add_argument("--tsv", help="write the bank table as TSV here")
    parser.add_argument("--gates-tsv", help="write the fraction of cycles in which each clock gate is open as TSV here")
    args = parser.parse_args()
    work = Path(args.build).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        if not (Path(args.rtl) / f"{TOP}.sv").exists():
            raise ActivityError(f"no {TOP}.sv in {args.rtl}")
        design, bench = file_list(args.rtl, work)
        registers, gates = find_registers(args.rtl, design, work)
        if args.flops:
            known = {register["path"] for register in registers}
            missing = sorted(name for name in flop_names(args.flops) if name not in known)
            if missing:
                raise ActivityError(f"{len(missing)} registers of the netlist were not found in the RTL: {missing[:5]}")
        write_probe(registers, gates, work / "bank_probe.sv")

        # Build and run as the bench script does, with the probe bound into the bench
        build = subprocess.run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                                "--timescale", "1ns/1ps", "--top-module", BENCH_TOP, "-Mdir", str(work / "obj"),
                                "-f", str(bench), str(work / "bank_probe.sv")],
                               cwd=ROOT, capture_output=True, text=True, env=dict(os.environ))
        (work / "build.log").write_text(build.stdout + build.stderr)
        if build.returncode:
            raise ActivityError(f"build failed, see {work / 'build.log'}")
        run = subprocess.run([str(work / "obj" / f"V{BENCH_TOP}"), f"+test={args.test}", "+period_ns=8.51"],
                             cwd=ROOT, capture_output=True, text=True)
        (work / f"{args.test}.log").write_text(run.stdout + run.stderr)
        if run.returncode or "BENCH PASS" not in run.stdout:
            raise ActivityError(f"the run {args.test} did not pass, see {work / (args.test + '.log')}")
    except ActivityError as error:
        print(f"bank_activity: {error}", file=sys.stderr)
        return 1

    cycles = {}
    changes = {}
    elements = defaultdict(list)
    open_cycles = {}
    for line in run.stdout.splitlines():
        fields = line.split()
        if line.startswith("BANK_CYCLES "):
            cycles[fields[1]] = int(fields[2])
        elif line.startswith("BANK "):
            changes[int(fields[1])] = int(fields[2])
        elif line.startswith("ELEMENT "):
            elements[int(fields[1])].append(int(fields[3]))
        elif line.startswith("GATE "):
            open_cycles[int(fields[1])] = int(fields[2])
    if len(changes) != len(registers):
        print(f"bank_activity: {len(changes)} of {len(registers)} registers reported", file=sys.stderr)
        return 1
    if len(open_cycles) != len(gates):
        print(f"bank_activity: {len(open_cycles)} of {len(gates)} clock gates reported", file=sys.stderr)
        return 1
    gate_table = [{"gate": gate["path"], "clock": gate["clock"], "open": open_cycles[index],
                   "cycles": cycles[gate["clock"]],
                   "fraction": open_cycles[index] / cycles[gate["clock"]] if cycles[gate["clock"]] else 0.0}
                  for index, gate in enumerate(gates)]

    table = []
    for index, register in enumerate(registers):
        total = cycles[register["clock"]]
        unit = register["path"].split(".")[0] if "." in register["path"] else "top"
        entry = {"unit": unit, "register": register["path"], "clock": register["clock"],
                 "bits": register["width"] * register["elements"], "elements": register["elements"],
                 "changed": changes[index], "cycles": total, "fraction": changes[index] / total if total else 0.0}
        if register["ranges"]:
            fractions = [count / total if total else 0.0 for count in elements[index]]
            entry["element_fraction"] = {"min": min(fractions), "mean": sum(fractions) / len(fractions),
                                         "max": max(fractions)}
        table.append(entry)

    print(f"{'unit':<8} {'register':<52} {'bits':>6} {'changed':>9} {'cycles':>9} {'fraction':>9}  elements (min/mean/max)")
    for entry in table:
        extra = ""
        if "element_fraction" in entry:
            spread = entry["element_fraction"]
            extra = f"  {entry['elements']} x: {spread['min']:.4f}/{spread['mean']:.4f}/{spread['max']:.4f}"
        print(f"{entry['unit']:<8} {entry['register']:<52} {entry['bits']:>6} {entry['changed']:>9} "
              f"{entry['cycles']:>9} {entry['fraction']:>9.4f}{extra}")
    print(f"registers {len(table)}, bits {sum(entry['bits'] for entry in table)}, "
          + ", ".join(f"{clock} cycles {count}" for clock, count in cycles.items()))
    print(f"clock gates {len(gate_table)}, open in "
          f"{sum(entry['fraction'] for entry in gate_table) / len(gate_table):.4f} of the cycles on average")
    if args.gates_tsv:
        with open(args.gates_tsv, "w") as handle:
            handle.write("gate\tclock\topen\tcycles\tfraction\n")
            for entry in gate_table:
                handle.write(f"{entry['gate']}\t{entry['clock']}\t{entry['open']}\t{entry['cycles']}\t{entry['fraction']:.6f}\n")
    if args.json:
        Path(args.json).write_text(json.dumps({"rtl": str(Path(args.rtl).resolve()), "test": args.test,
                                               "cycles": cycles, "banks": table, "gates": gate_table},
                                              indent=1) + "\n")
    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("unit\tregister\tclock\tbits\telements\tchanged\tcycles\tfraction\n")
            for entry in table:
                handle.write(f"{entry['unit']}\t{entry['register']}\t{entry['clock']}\t{entry['bits']}\t"
                             f"{entry['elements']}\t{entry['changed']}\t{entry['cycles']}\t{entry['fraction']:.6f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
