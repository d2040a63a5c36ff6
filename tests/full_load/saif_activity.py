#!/usr/bin/env python3
# ============================================================================
# saif_activity.py : pin activity and gate duty from a SAIF
# ============================================================================
import argparse
import json
import re
import sys
from pathlib import Path

SCOPE = ("TOP", "jiuhua_rx_tb", "dut")
GATE_CELL = "sg13g2_slgcp_1"
DONE_FLOP = "u_dec.ev_cw_done$"
PHYSICAL = re.compile(r"sg13g2_(decap|fill|antenna)")

# Bank gates of the decoder that open on the pipeline valids
PIPELINE_GATES = [
    "u_dec.u_cg_stage_b", "u_dec.u_cg_stage_c", "u_dec.u_cg_stage_d", "u_dec.u_cg_stage_e",
    "u_dec.u_cnu.u_cg_minimum", "u_dec.u_delay.u_cg_delay_tap", "u_dec.u_cg_wb2",
    "u_dec.u_cg_wb3", "u_dec.u_cg_chk_write",
]


class ActivityError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================
def read_saif(path, scope):
    """Counts of every net directly in the scope, as name -> (TC, T0, T1, TX)."""
    text = Path(path).read_text()
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    timescale = re.search(r"\(TIMESCALE\s+1\s*ps\)", text)
    if not duration or not timescale:
        raise ActivityError(f"{path}: no DURATION or a time scale other than 1 ps")
    tokens = re.finditer(r"\(\s*INSTANCE\s+(\S+)|\(\s*NET\b|\(\s*(\S+)\s+((?:\(\s*T[01ZXCB]\s+\d+\s*\)\s*)+)\)|\)", text)
    stack = []
    kinds = []
    nets = {}
    for token in tokens:
        if token.group(1):
            stack.append(token.group(1).replace("\\", ""))
            kinds.append("instance")
        elif token.group(0).lstrip("( \t\n").startswith("NET"):
            kinds.append("net")
        elif token.group(2):
            if tuple(stack) == scope and kinds and kinds[-1] == "net":
                values = dict(re.findall(r"(T[01ZXCB])\s+(\d+)", token.group(3)))
                name = token.group(2).replace("\\", "")
                nets[name] = tuple(int(values.get(key, 0)) for key in ("TC", "T0", "T1", "TX"))
        else:
            if not kinds:
                continue
            if kinds.pop() == "instance":
                stack.pop()
    if not nets:
        raise ActivityError(f"{path}: no net in scope {'.'.join(scope)}")
    return int(duration.group(1)), nets


def read_window(path):
    fields = Path(path).read_text().split()
    if len(fields) != 2:
        raise ActivityError(f"{path}: expected the window's first and last time in ps")
    start, end = (int(value) for value in fields)
    if end <= start:
        raise ActivityError(f"{path}: empty window {start} to {end} ps")
    return start, end


def read_netlist(path):
    """Port bits, wires and instances of a flat Verilog netlist. Instances are
    name -> (cell, {pin: net}), with bus pins taken bit by bit."""
    text = Path(path).read_text()
    ports = []
    wires = []
    instances = {}
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
    for chunk in text[text.index(");") + 2:].split(";"):
        words = chunk.split()
        if not words or words[0] in ("endmodule", "assign"):
            if words and words[0] == "assign":
                raise ActivityError(f"{path}: assign statements are not read ({chunk.strip()[:80]!r})")
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            width = re.match(r"\s*\w+\s+\[(\d+):(\d+)\]\s*(.*)", chunk, re.S)
            names = width.group(3) if width else chunk.strip()[len(words[0]):]
            for name in (part.strip().replace("\\", "") for part in names.split(",")):
                bits = ([f"{name}[{bit}]" for bit in range(min(int(width.group(1)), int(width.group(2))),
                                                           max(int(width.group(1)), int(width.group(2))) + 1)]
                        if width else [name])
                if words[0] == "wire":
                    wires.extend(bits)
                else:
                    ports.extend((bit, words[0]) for bit in bits)
            continue
        match = re.match(r"\s*(\w+)\s+(\\\S+\s|[\w$\[\].]+)\s*\((.*)\)\s*$", chunk, re.S)
        if not match:
            raise ActivityError(f"{path}: cannot read the statement {chunk.strip()[:120]!r}")
        pins = {}
        for pin, net in connection.findall(match.group(3)):
            if net.startswith("{"):
                parts = [part.strip().replace("\\", "") for part in net[1:-1].split(",")]
                for index, part in enumerate(parts):
                    pins[f"{pin}[{len(parts) - 1 - index}]"] = part
            elif net.strip():
                pins[pin] = net.strip().replace("\\", "")
        instances[match.group(2).strip().replace("\\", "")] = (match.group(1), pins)
    return ports, wires, instances


def read_physical(path):
    """Physical-only cells of a DEF, as (instance, cell)."""
    cells = []
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match and PHYSICAL.match(match.group(2)):
                    cells.append((match.group(1).replace("\\", ""), match.group(2)))
    if not cells:
        raise ActivityError(f"{path}: no fill, decap or antenna cell in COMPONENTS")
    return cells


# ============================================================================
# Conversion
# ============================================================================
def tcl_quote(name):
    return re.sub(r'([\[\]$"\\{}])', r"\\\1", name)


def convert(args):
    duration, counts = read_saif(args.saif, SCOPE)
    start, end = read_window(args.window)
    if duration != end:
        raise ActivityError(f"{args.saif}: DURATION {duration} ps, the window ends at {end} ps")
    span = end - start
    ports, wires, instances = read_netlist(args.netlist)

    # Density in transitions per ns and duty of every net on a pin. The SAIF
    # writer counts the time before the window as low, so duty is T1 over
    # the window.
    used = {name for name, _ in ports} | set(wires)
    for _, pins in instances.values():
        used.update(pins.values())
    missing = sorted(name for name in used if name not in counts)
    if missing:
        raise ActivityError(f"{len(missing)} nets of the netlist are not in {args.saif} (first {missing[:3]})")
    unknown = 0
    activity = {}
    for name in sorted(used):
        toggles, low, high, unknown_ps = counts[name]
        if low + high + unknown_ps != duration:
            raise ActivityError(f"{name}: T0 + T1 + TX is {low + high + unknown_ps} ps, DURATION {duration} ps")
        unknown += unknown_ps > 0
        activity[name] = (toggles / (span / 1000.0), high / span)

    output = Path(args.out)
    output.mkdir(parents=True, exist_ok=True)
    with open(output / "nets.tsv", "w") as handle:
        handle.write("net\tdensity_per_ns\tduty\n")
        for name, (density, duty) in activity.items():
            handle.write(f"{name}\t{density:.6g}\t{duty:.6g}\n")

    # Pin activity in the power breakdown's format, transitions per second
    with open(output / "activity.tcl", "w") as handle:
        for name, _ in ports:
            density, duty = activity[name]
            handle.write(f'set "::so::activity({tcl_quote(name)})" {{{density * 1e9:.6g} {duty:.6g}}}\n')
        for instance, (_, pins) in sorted(instances.items()):
            for pin, net in sorted(pins.items()):
                density, duty = activity[net]
                handle.write(f'set "::so::activity({tcl_quote(instance + "." + pin)})" '
                             f'{{{density * 1e9:.6g} {duty:.6g}}}\n')

    # Fraction of clk cycles in which each clock gate is open. Every gate of
    # the block is on clk.
    clock_cycles = counts["clk"][0] / 2
    gates = []
    for instance, (cell, pins) in sorted(instances.items()):
        if cell != GATE_CELL:
            continue
        open_cycles = counts[pins["GCLK"]][0] // 2
        name = instance[:-len(".u_icg")] if instance.endswith(".u_icg") else instance
        gates.append((name, open_cycles))
    with open(output / "gates.tsv", "w") as handle:
        handle.write("gate\topen\tcycles\tfraction\n")
        for name, open_cycles in gates:
            handle.write(f"{name}\t{open_cycles}\t{clock_cycles:.0f}\t{open_cycles / clock_cycles:.6f}\n")
    fractions = {name: open_cycles / clock_cycles for name, open_cycles in gates}
    absent = [name for name in PIPELINE_GATES if name not in fractions]
    if absent:
        raise ActivityError(f"pipeline gates not in the netlist: {absent}")

    # Codewords decoded: the done flag is a one-cycle pulse per codeword
    done = [pins["Q"] for instance, (_, pins) in instances.items() if instance.startswith(DONE_FLOP)]
    if len(done) != 1:
        raise ActivityError(f"{len(done)} flops named {DONE_FLOP}*, expected one")
    codewords = counts[done[0]][0] / 2

    with open(output / "physical.tsv", "w") as handle:
        for instance, cell in read_physical(args.def_file):
            handle.write(f"{instance}\t{cell}\n")

    summary = {
        "saif": str(Path(args.saif).resolve()),
        "window_ns": [start / 1000.0, end / 1000.0],
        "clk_cycles": clock_cycles,
        "nets": len(activity),
        "nets_with_x": unknown,
        "codewords": codewords,
        "cycles_per_codeword": clock_cycles / codewords if codewords else None,
        "pipeline_gates_open": sum(fractions[name] for name in PIPELINE_GATES) / len(PIPELINE_GATES),
        "pipeline_gates": {name: fractions[name] for name in PIPELINE_GATES},
    }
    (output / "activity.json").write_text(json.dumps(summary, indent=1) + "\n")
    return summary


def main():
    parser = argparse.ArgumentParser(description="Turn a SAIF of the routed netlist into pin activity.")
    parser.add_argument("saif")
    parser.add_argument("--window", required=True, help="first and last time of the count, ps")
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist that was simulated")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout")
    parser.add_argument("--out", required=True, help="folder for nets.tsv, activity.tcl and gates.tsv")
    args = parser.parse_args()
    try:
        summary = convert(args)
    except (ActivityError, OSError, KeyError) as error:
        print(f"saif_activity: {error}", file=sys.stderr)
        return 1
    print(f"window {summary['window_ns'][0]:.1f} to {summary['window_ns'][1]:.1f} ns, "
          f"{summary['clk_cycles']:.0f} clk cycles, {summary['nets']} nets, {summary['nets_with_x']} with X")
    print(f"decoder pipeline gates open {summary['pipeline_gates_open']:.4f} of clk cycles, "
          f"{summary['codewords']:.1f} codewords decoded")
    return 0


if __name__ == "__main__":
    sys.exit(main())
