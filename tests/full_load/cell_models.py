#!/usr/bin/env python3
# ============================================================================
# cell_models.py : zero-delay cell models from a Liberty file
# ============================================================================
import argparse
import re
import sys
from pathlib import Path


class ModelError(Exception):
    pass


def blocks(text, keyword):
    """Name and body of every group 'keyword (name) { ... }' at any depth."""
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{" % keyword, text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if not brace:
                raise ModelError(f"unbalanced group {keyword} ({match.group(1)})")
            depth += 1 if brace.group(0) == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def expression(function):
    """Liberty function in Verilog operators."""
    text = re.sub(r"(\w+)\s*'", r"!\1", function)
    while ")'" in text:
        close = text.index(")'")
        depth = 0
        for position in range(close, -1, -1):
            depth += {")": 1, "(": -1}.get(text[position], 0)
            if depth == 0:
                break
        text = text[:position] + "!" + text[position:close + 1] + text[close + 2:]
    if "'" in text:
        raise ModelError(f"inversion not read: {function}")
    text = text.replace("*", "&").replace("+", "|")
    text = re.sub(r"(?<=[\w)])\s+(?=[\w(!])", " & ", text.strip())
    return {"0": "1'b0", "1": "1'b1"}.get(text, text)


def edge(condition):
    """Event and test of an asynchronous clear or preset."""
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", expression(condition))
    if not match:
        raise ModelError(f"asynchronous condition not read: {condition}")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2), f"{match.group(1)}{match.group(2)}"


def model(name, body):
    # A scan cell's test_cell group repeats its register without scan
    for _, inner in blocks(body, "test_cell"):
        body = body.replace(inner, "")
    pins = {}
    functions = {}
    for pin, block in blocks(body, "pin"):
        direction = attribute(block, "direction")
        if direction in ("input", "output") and attribute(block, "internal_node") is None:
            pins[pin] = direction
            function = attribute(block, "function") or attribute(block, "state_function")
            if direction == "output":
                if function is None:
                    raise ModelError(f"{name}: output {pin} has no function")
                functions[pin] = function
    if not pins:
        return None
    lines = [f"module {name} ({', '.join(pins)});"]
    lines += [f"  {direction} {pin};" for pin, direction in pins.items()]

    # Registers, latches and the integrated clock gate
    for state, group in blocks(body, "ff"):
        stored = state.split(",")[0].strip()
        clock = attribute(group, "clocked_on")
        data = expression(attribute(group, "next_state"))
        events = [f"posedge {clock}"]
        tests = []
        for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
            condition = attribute(group, kind)
            if condition:
                event, test = edge(condition)
                events.append(event)
                tests.append((test, value))
        lines.append(f"  reg {stored};")
        lines.append(f"  always @({' or '.join(events)})")
        chain = "    "
        for test, value in tests:
            lines.append(f"{chain}if ({test}) {stored} <= {value};")
            chain = "    else "
        lines.append(f"{chain}{stored} <= {data};")
    for state, group in blocks(body, "latch"):
        stored = state.split(",")[0].strip()
        lines.append(f"  reg {stored};")
        lines.append(f"  always @* if ({expression(attribute(group, 'enable'))}) "
                     f"{stored} = {expression(attribute(group, 'data_in'))};")
    gating = attribute(body, "clock_gating_integrated_cell")
    if gating:
        if gating != "latch_posedge_precontrol":
            raise ModelError(f"{name}: clock gate kind {gating} is not modelled")
        enables = [pin for pin in pins if pin not in ("CLK",) and pins[pin] == "input"]
        lines.append("  reg int_GATE;")
        lines.append(f"  always @* if (!CLK) int_GATE = {' | '.join(enables)};")

    for pin, function in functions.items():
        text = expression(function).replace("IQN", "~IQ")
        lines.append(f"  assign {pin} = {text};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write zero-delay Verilog models of a Liberty file's cells.")
    parser.add_argument("liberty")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", help="write only the cells of this netlist")
    args = parser.parse_args()
    try:
        text = Path(args.liberty).read_text()
        wanted = None
        if args.cells:
            wanted = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", Path(args.cells).read_text(), re.M))
        modules = []
        for name, body in blocks(text, "cell"):
            if wanted is not None and name not in wanted:
                continue
            written = model(name, body)
            if written:
                modules.append(written)
        if not modules:
            raise ModelError(f"no cell of {args.liberty} was modelled")
    except (ModelError, OSError) as error:
        print(f"cell_models: {error}", file=sys.stderr)
        return 1
    # Only the netlist's own nets are traced, so the models are kept out
    header = (f"// Generated by tests/full_load/cell_models.py from {Path(args.liberty).name}; do not edit\n"
              "/* verilator tracing_off */\n`timescale 1ns/1ps\n")
    Path(args.out).write_text(header + "\n\n".join(modules) + "\n")
    print(f"{len(modules)} cell models in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
