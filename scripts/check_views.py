#!/usr/bin/env python3
# ============================================================================
# check_views.py : integrator's checks of the hand-off views
# ============================================================================
import argparse
import collections
import copy
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys

import klayout.db as kdb

CELL = "jiuhua_rx"
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift"]
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
PHYSICAL_ONLY = ["sg13g2_fill_*", "sg13g2_decap_*"]
DBU = 1000
SIDES = {"left": "west", "right": "east", "top": "north", "bottom": "south"}
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
STRAP_LAYER = "TopMetal1"

# Liberty arcs are read at the table points where the ports sit (no
# driver, so slew 0) and interpolated in load only, so the model can be
# optimistic only by rounding and interpolation. More pessimism is on the
# safe side and is allowed up to 30 ps or 2% of the arc, whichever is more:
# the hold arc of m_axis_tready, 2.3 ns at the slow corner, reads 31 ps
# pessimistic on the sign-off SPEF of the release layout.
OPTIMISM_NS       = 0.005
PESSIMISM_NS      = 0.030
PESSIMISM_PERCENT = 2.0


def microns(value):
    return int(round(float(value) * DBU))


# ============================================================================
# LEF
# ============================================================================
def read_lef(path):
    lef = {"size": None, "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    in_obstructions = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "SIZE":
                lef["size"] = (microns(words[1]), microns(words[3]))
            elif key == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                lef["pins"][words[1]] = pin
            elif key == "END" and pin is not None and len(words) > 1 and words[1] in lef["pins"]:
                pin = None
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "OBS":
                in_obstructions = True
            elif key == "END" and in_obstructions and len(words) == 1:
                in_obstructions = False
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                box = tuple(microns(value) for value in words[1:5])
                if in_obstructions:
                    lef["obstructions"].setdefault(layer, []).append(box)
                elif pin is not None:
                    pin["shapes"].append((layer, box))
    return lef


# ============================================================================
# DEF
# ============================================================================
def orient(box, origin, orientation):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orientation]
    points = [turn(x, y) for x, y in corners]
    xs = [origin[0] + x for x, _ in points]
    ys = [origin[1] + y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    design = {"die": None, "pins": {}, "straps": {}, "components": collections.Counter()}
    section = None
    pin = None
    statement = ""
    net = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = tuple(numbers[:4])
            elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "SPECIALNETS":
                    break
                section = None
            elif section == "COMPONENTS":
                if words[0] == "-":
                    design["components"][words[2]] += 1
            elif section == "PINS":
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                name = words[1]
                pin = {"use": "SIGNAL", "shapes": []}
                shapes = []
                for at, word in enumerate(words):
                    if word == "USE":
                        pin["use"] = words[at + 1]
                    elif word == "LAYER":
                        numbers = [int(value) for value in words[at + 2:at + 10] if re.fullmatch(r"-?\d+", value)]
                        shapes.append((words[at + 1], tuple(numbers[:4])))
                    elif word in ("PLACED", "FIXED"):
                        origin = (int(words[at + 2]), int(words[at + 3]))
                        orientation = words[at + 5]
                        pin["shapes"] += [(layer, orient(box, origin, orientation)) for layer, box in shapes]
                        shapes = []
                design["pins"][name] = pin
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                match = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) .*?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if match and match.group(1) == STRAP_LAYER:
                    width = int(match.group(2))
                    x0, y0 = int(match.group(3)), int(match.group(4))
                    x1 = x0 if match.group(5) == "*" else int(match.group(5))
                    y1 = y0 if match.group(6) == "*" else int(match.group(6))
                    half = width // 2
                    if x0 == x1:
                        box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                    else:
                        box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                    design["straps"].setdefault(net, []).append(box)
    return design


# ============================================================================
# GDS, netlist, floorplan and constraints
# ============================================================================
def read_layer_map(path):
    layers = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            name, purposes, number, datatype = words
            if name == "NAME":
                layers[(purposes.split("/")[0], "NAME")] = (int(number), int(datatype))
            else:
                for purpose in purposes.split(","):
                    layers.setdefault((name, purpose), (int(number), int(datatype)))
    return layers


def read_gds(path, layer_map):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    scale = round(layout.dbu * DBU, 9)

    def index(key):
        number, datatype = layer_map[key]
        return layout.find_layer(number, datatype)

    def region(key):
        found = index(key)
        result = kdb.Region()
        if found is not None:
            result = kdb.Region(top.begin_shapes_rec(found))
        return result.transformed(kdb.ICplxTrans(scale)) if scale != 1 else result

    boundary = region(("DIEAREA", "ALL")).bbox()
    gds = {"top": top.name, "die": (boundary.left, boundary.bottom, boundary.right, boundary.top),
           "pins": {}, "labels": {}, "metal": {}}
    for name in BLOCKED_LAYERS + [STRAP_LAYER, "TopMetal2"]:
        boxes = [polygon.bbox() for polygon in region((name, "PIN")).each() if polygon.is_box()]
        gds["pins"][name] = {(box.left, box.bottom, box.right, box.top) for box in boxes}
        found = index((name, "NAME"))
        labels = []
        if found is not None:
            for shape in top.shapes(found).each():
                if shape.is_text():
                    text = shape.text
                    labels.append((text.string, int(round(text.x * scale)), int(round(text.y * scale))))
        gds["labels"][name] = labels
    gds["metal"][STRAP_LAYER] = region((STRAP_LAYER, "NET"))
    gds["metal"]["TopMetal2"] = region(("TopMetal2", "NET"))
    return gds


def read_ports(path):
    with open(path) as source:
        text = source.read()
    module = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % CELL, text, re.S).group(1)
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", module, re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                step = 1 if int(lsb) >= int(msb) else -1
                for bit in range(int(msb), int(lsb) + step, step):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    return ports


def read_instances(path):
    # Masters of the instances in the netlist, counted
    with open(path) as source:
        text = source.read()
    module = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % CELL, text, re.S).group(1)
    return collections.Counter(re.findall(r"^\s+([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", module, re.M))


def physical_only(master):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in PHYSICAL_ONLY)


def digest(path):
    found = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 24), b""):
            found.update(block)
    return found.hexdigest()


def signoff_spef(signoff, corner):
    return os.path.join(signoff, "parasitics", SIGNOFF_CORNERS[corner] + ".spef")


def read_spef_files(views, signoff, corners):
    # Each view's SPEF against the sign-off run's, with the latter's units
    found = {}
    for corner in corners:
        reference = signoff_spef(signoff, corner)
        with open(reference) as source:
            header = "".join(next(source) for _ in range(20))
        found[corner] = {"view": digest(os.path.join(views, "%s_%s.spef" % (CELL, corner))),
                         "signoff": digest(reference),
                         "c_unit": re.search(r"^\*C_UNIT (\S+ \S+)", header, re.M).group(1)}
    return found


def without_drivers(text):
    # set_driving_cell names the slow library and would count its buffer into
    # every arc, so the models are written without it
    return re.sub(r"^set_driving_cell (.*\\\n)*.*$", "", text, flags=re.M)


def read_floorplan_sides(path):
    with open(path) as source:
        text = source.read()
    sides = []
    for side, patterns in re.findall(
            r'set_io_pin_constraint\s+-region\s+"(\w+):[^"]*"\s*\\?\s*-pin_names\s+\[port_names\s+\{([^}]*)\}\]', text):
        for pattern in patterns.split():
            sides.append((pattern, SIDES[side]))
    return sides


def read_constraints(path):
    with open(path) as source:
        text = source.read().replace("\\\n", " ")
    constraints = {"clocks": {}, "uncertainty": {}, "delays": {}, "load": {}, "derate": {"early": 1.0, "late": 1.0}}
    for side, value in re.findall(r"^set_timing_derate -(early|late) (\S+)\s*$", text, re.M):
        constraints["derate"][side] = float(value)
    for name, period in re.findall(r"create_clock -name (\S+) -period (\S+)", text):
        constraints["clocks"][name] = float(period)
    for side, value, clock in re.findall(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)", text):
        constraints["uncertainty"][(clock, side)] = float(value)
    for kind, clock, port in re.findall(
            r"set_(input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\].*?\[get_ports \{(\S+)\}\]", text):
        constraints["delays"][port] = (kind, clock)
    for value, port in re.findall(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", text):
        constraints["load"][port] = float(value)
    return constraints


def retiming_constraints(text):
    # Budgets of 0 at the clock port itself, so that each slack reads as the
    # port's own requirement against the clock pin of the block
    return re.sub(r"^(set_(?:input|output)_delay) \S+ (.*?) -reference_pin \[get_pins \{[^}]*\}\]",
                  r"\1 0 \2", text, flags=re.M)


# ============================================================================
# Liberty
# ============================================================================
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.\-+\[\]!\']+|[(){}:;,]', text)


def liberty_group(tokens, at):
    # Parses statements up to the closing brace; returns (items, next index)
    items = []
    while at < len(tokens) and tokens[at] != "}":
        name = tokens[at]
        at += 1
        if tokens[at] == ":":
            value = tokens[at + 1].strip('"')
            at += 2
            if tokens[at] == ";":
                at += 1
            items.append((name, value, None))
        elif tokens[at] == "(":
            arguments = []
            at += 1
            while tokens[at] != ")":
                if tokens[at] != ",":
                    arguments.append(tokens[at].strip('"'))
                at += 1
            at += 1
            if at < len(tokens) and tokens[at] == "{":
                body, at = liberty_group(tokens, at + 1)
                at += 1
                items.append((name, arguments, body))
            else:
                if at < len(tokens) and tokens[at] == ";":
                    at += 1
                items.append((name, arguments, None))
        else:
            at += 1
    return items, at


def numbers(text):
    return [float(value) for value in text.split(",")]


def read_liberty(path):
    with open(path) as source:
        tokens = liberty_tokens(source.read())
    items, _ = liberty_group(tokens, 0)
    library = next(body for name, _, body in items if name == "library")
    templates = {}
    for name, arguments, body in library:
        if name == "lu_table_template":
            template = {}
            for key, value, _ in body:
                if key.startswith("variable_"):
                    template[int(key[-1])] = value
                elif key.startswith("index_"):
                    template["index_%s" % key[-1]] = numbers(value[0])
            templates[arguments[0]] = template
    cell = next(body for name, arguments, body in library if name == "cell" and arguments[0] == CELL)

    def pins(body):
        for name, arguments, inner in body:
            if name == "pin":
                yield arguments[0], inner
            elif name == "bus":
                yield from pins(inner)

    arcs = {}
    capacitance = {}
    directions = {}
    for pin, body in pins(cell):
        for name, value, _ in body:
            if name == "capacitance":
                capacitance[pin] = float(value)
            elif name == "direction":
                directions[pin] = value
        for name, _, timing in body:
            if name != "timing":
                continue
            attributes = {key: value for key, value, inner in timing if inner is None and isinstance(value, str)}
            tables = {}
            for key, arguments, inner in timing:
                if inner is None or not isinstance(arguments, list):
                    continue
                table = {"template": templates.get(arguments[0], {})}
                for entry, value, _ in inner:
                    if entry == "values":
                        table["values"] = [numbers(row) for row in value]
                    elif entry.startswith("index_"):
                        table["index_%s" % entry[-1]] = numbers(value[0])
                tables[key] = table
            arcs.setdefault(pin, []).append({
                "related": attributes.get("related_pin"), "type": attributes.get("timing_type"),
                "early": "sdf_cond" in attributes, "tables": tables})
    return {"arcs": arcs, "capacitance": capacitance, "directions": directions}


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = next((at for at, value in enumerate(axis) if value >= point), len(axis) - 1)
    upper = min(max(upper, 1), len(axis) - 1)
    low, high = axis[upper - 1], axis[upper]
    share = (point - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


def lookup(table, conditions):
    template = table["template"]
    rows = table["values"]
    first = table.get("index_1", template.get("index_1", [0.0]))
    if len(rows) == 1 and len(rows[0]) == 1:
        return rows[0][0]
    if len(rows) == 1:
        return interpolate(first, rows[0], conditions[template[1]])
    second = table.get("index_2", template.get("index_2", [0.0]))
    column = [interpolate(second, row, conditions[template[2]]) for row in rows]
    return interpolate(first, column, conditions[template[1]])


def model_arcs(model, port, load):
    # Setup and hold at the port, clock-to-output late and early, in ns. The
    # load axis counts the port's own net, which the model gives as the
    # output pin's capacitance.
    found = {}
    conditions = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
                  "total_output_net_capacitance": load + model["capacitance"].get(port, 0.0)}
    for arc in model["arcs"].get(port, []):
        if arc["type"] in ("setup_rising", "hold_rising"):
            key = arc["type"].split("_")[0]
            names = ("rise_constraint", "fall_constraint")
        elif arc["type"] == "rising_edge":
            key = "output_min" if arc["early"] else "output_max"
            names = ("cell_rise", "cell_fall")
        else:
            continue
        values = [lookup(arc["tables"][name], conditions) for name in names if name in arc["tables"]]
        if not values:
            continue
        value = min(values) if key == "output_min" else max(values)
        found[key] = (arc["related"], value)
    return found


# ============================================================================
# Port timing
# ============================================================================
def mode_constraints(args, mode, corner):
    # The functional SDC as the model was written from it, the shift SDC as
    # the chip gets it, both without drivers
    if mode == "func":
        return os.path.join(args.work, "func_%s.sdc" % corner)
    path = os.path.join(args.work, "shift_%s.sdc" % corner)
    with open(os.path.join(args.views, "%s_shift.sdc" % CELL)) as source:
        text = without_drivers(source.read())
    with open(path, "w") as target:
        target.write(text)
    return path


def time_ports(args, mode, corner):
    libraries = open(os.path.join(args.work, "%s.libraries" % corner)).read().split()
    with open(mode_constraints(args, mode, corner)) as source:
        retimed = retiming_constraints(source.read())
    name = "%s_%s" % (mode, corner)
    sdc = os.path.join(args.work, "retime_%s.sdc" % name)
    with open(sdc, "w") as target:
        target.write(retimed)
    out = os.path.join(args.work, "ports_%s.tsv" % name)
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ, LIBERTY=" ".join(libraries), NETLIST=os.path.join(args.views, CELL + ".v"),
                       SDC=sdc, SPEF=signoff_spef(args.signoff, corner), OUT=out)
    with open(os.path.join(args.work, "ports_%s.log" % name), "w") as log:
        status = subprocess.run([args.sta, "-no_splash", "-threads", str(args.threads), "-exit", args.port_timing],
                                env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=1800).returncode
    if status != 0 or not os.path.exists(out):
        raise RuntimeError("port timing of %s at %s failed (%s)" % (mode, corner, log.name))
    slacks = {}
    with open(out) as source:
        for line in source:
            port, direction, late, early = line.rstrip("\n").split("\t")
            slacks[port] = (direction, float(late) if late else None, float(early) if early else None)
    return slacks


def sta_arcs(slacks, constraints):
    # Port requirements from slacks with zero budgets at the clock pin
    found = {}
    for port, (kind, clock) in constraints["delays"].items():
        if port not in slacks:
            continue
        _, late, early = slacks[port]
        period = constraints["clocks"][clock]
        setup = constraints["uncertainty"].get((clock, "setup"), 0.0)
        hold = constraints["uncertainty"].get((clock, "hold"), 0.0)
        values = {}
        if kind == "input":
            if late is not None:
                values["setup"] = (clock, period - setup - late)
            if early is not None:
                values["hold"] = (clock, -early - hold)
        else:
            if late is not None:
                values["output_max"] = (clock, period - setup - late)
            if early is not None:
                values["output_min"] = (clock, early + hold)
        found[port] = values
    return found


# ============================================================================
# Checks
# ============================================================================
def region(boxes):
    result = kdb.Region()
    for box in boxes:
        result.insert(kdb.Box(*box))
    return result.merged()


def check_die(lef, design, gds):
    failures = []
    die = design["die"]
    size = (die[2] - die[0], die[3] - die[1])
    if lef["size"] != size:
        failures.append("LEF size %s against the DEF die %s" % (lef["size"], size))
    if gds["die"] != die:
        failures.append("GDS boundary %s against the DEF die %s" % (gds["die"], die))
    if gds["top"] != CELL:
        failures.append("GDS top cell %s" % gds["top"])
    return failures, {"die_um": "%.3f x %.3f" % (size[0] / DBU, size[1] / DBU)}


def check_pins(lef, design, gds, ports):
    failures = []
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signals)):
        failures.append("netlist port %s has no LEF pin" % name)
    for name in sorted(set(signals) - set(ports)):
        failures.append("LEF pin %s is no netlist port" % name)
    direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    layers = {}
    for name, pin in sorted(signals.items()):
        if name in ports and pin["direction"] != direction[ports[name]]:
            failures.append("%s: LEF direction %s, netlist %s" % (name, pin["direction"], ports[name]))
        placed = design["pins"].get(name)
        if placed is None:
            failures.append("%s: no DEF pin" % name)
            continue
        if sorted(pin["shapes"]) != sorted(placed["shapes"]):
            failures.append("%s: LEF %s, DEF %s" % (name, pin["shapes"], placed["shapes"]))
        for layer, box in pin["shapes"]:
            layers[layer] = layers.get(layer, 0) + 1
            if box not in gds["pins"].get(layer, set()):
                failures.append("%s: no GDS pin shape on %s at %s" % (name, layer, box))
            if not any(text == name and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                       for text, x, y in gds["labels"].get(layer, [])):
                failures.append("%s: no GDS label inside its %s pin" % (name, layer))
    figures = {"signal_pins": len(signals), "netlist_ports": len(ports)}
    figures.update({"pins_%s" % layer: count for layer, count in sorted(layers.items())})
    return failures, figures


def check_sides(lef, sides):
    failures = []
    width, height = lef["size"]
    counts = {}
    for name, pin in sorted(lef["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        wanted = [side for pattern, side in sides if fnmatch.fnmatchcase(name, pattern)]
        if len(wanted) != 1:
            failures.append("%s: floorplan names %d sides" % (name, len(wanted)))
            continue
        for _, (x0, y0, x1, y1) in pin["shapes"]:
            edges = {"west": x0 == 0, "east": x1 == width, "south": y0 == 0, "north": y1 == height}
            touched = [side for side, flag in edges.items() if flag]
            if touched != wanted:
                failures.append("%s: on %s, floorplan says %s" % (name, "/".join(touched) or "no edge", wanted[0]))
        counts[wanted[0]] = counts.get(wanted[0], 0) + 1
    return failures, {"pins_%s" % side: count for side, count in sorted(counts.items())}


def check_supplies(lef, design):
    failures = []
    figures = {}
    for name in ("VDD", "VSS"):
        pin = lef["pins"].get(name)
        straps = sorted(design["straps"].get(name, []))
        if pin is None:
            failures.append("no LEF pin %s" % name)
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {STRAP_LAYER}:
            failures.append("%s: LEF pin on %s" % (name, ", ".join(sorted(layers))))
        shapes = sorted(box for _, box in pin["shapes"])
        if not straps:
            failures.append("%s: no %s straps in the DEF" % (name, STRAP_LAYER))
        elif shapes != straps:
            missing = len(set(straps) - set(shapes))
            extra = len(set(shapes) - set(straps))
            failures.append("%s: %d DEF straps without LEF shape, %d LEF shapes without strap" % (name, missing, extra))
        figures["straps_%s" % name] = len(straps)
    return failures, figures


def check_obstructions(lef, design, gds):
    failures = []
    die = design["die"]
    whole = region([die])
    straps = region([box for boxes in design["straps"].values() for box in boxes])
    for layer in BLOCKED_LAYERS:
        left = whole - region(lef["obstructions"].get(layer, []))
        if not left.is_empty():
            failures.append("%s: %.1f um2 of the die without obstruction" % (layer, left.area() / DBU ** 2))
    outside = region(lef["obstructions"].get(STRAP_LAYER, [])) - straps
    if not outside.is_empty():
        failures.append("%s: %.1f um2 of obstruction off the straps" % (STRAP_LAYER, outside.area() / DBU ** 2))
    uncovered = straps - region(lef["obstructions"].get(STRAP_LAYER, []))
    if not uncovered.is_empty():
        failures.append("%s: %.1f um2 of strap without obstruction" % (STRAP_LAYER, uncovered.area() / DBU ** 2))
    others = set(lef["obstructions"]) - set(BLOCKED_LAYERS) - {STRAP_LAYER}
    if others:
        failures.append("obstructions on %s" % ", ".join(sorted(others)))
    metal = gds["metal"][STRAP_LAYER].merged() - straps
    if not metal.is_empty():
        failures.append("GDS %s: %.1f um2 of metal off the straps" % (STRAP_LAYER, metal.area() / DBU ** 2))
    if not gds["metal"]["TopMetal2"].is_empty():
        failures.append("GDS TopMetal2 is not free")
    free = whole - straps
    return failures, {"strap_layer_free_pct": "%.1f" % (100.0 * free.area() / whole.area())}


def check_timing(model, slacks, constraints, label):
    # A chip that times the model with the block's own derates sees its
    # clock-to-output arcs derated, as the flat timing does. The model's
    # setup and hold already hold the derates of the paths inside.
    failures = []
    retimed = sta_arcs(slacks, constraints)
    derate = {"output_max": constraints["derate"]["late"], "output_min": constraints["derate"]["early"]}
    rows = []
    for port in sorted(constraints["delays"]):
        kind, clock = constraints["delays"][port]
        arcs = model_arcs(model, port, constraints["load"].get(port, 0.0))
        timed = retimed.get(port, {})
        for key in sorted(set(arcs) | set(timed)):
            if key not in arcs:
                failures.append("%s %s: timed (%.3f ns) but no arc in the model" % (port, key, timed[key][1]))
                continue
            if key not in timed:
                failures.append("%s %s: arc in the model (%.3f ns) but no timed path" % (port, key, arcs[key][1]))
                continue
            if arcs[key][0] != clock:
                failures.append("%s %s: model relates it to %s, constraints to %s" % (port, key, arcs[key][0], clock))
            value = arcs[key][1] * derate.get(key, 1.0)
            optimism = value - timed[key][1] if key == "output_min" else timed[key][1] - value
            rows.append((port, key, value, timed[key][1], optimism))
            allowed = max(PESSIMISM_NS, PESSIMISM_PERCENT / 100 * abs(timed[key][1]))
            if optimism > OPTIMISM_NS or -optimism > allowed:
                failures.append("%s %s at %s: model %.4f ns, timed %.4f ns, %.1f ps %s" % (
                    port, key, label, value, timed[key][1], 1000 * abs(optimism),
                    "optimistic" if optimism > 0 else "pessimistic"))
    figures = {"arcs_compared": len(rows)}
    if rows:
        figures["most_optimistic_ps"] = round(1000 * max(row[4] for row in rows), 1)
        figures["most_pessimistic_ps"] = round(-1000 * min(row[4] for row in rows), 1)
    for key in ("setup", "hold", "output_max", "output_min"):
        values = [row[2] for row in rows if row[1] == key]
        if values:
            figures["%s_ns" % key] = "%.3f to %.3f" % (min(values), max(values))
    figures["arcs"] = [[port, key, round(value, 5), round(timed, 5)] for port, key, value, timed, _ in rows]
    return failures, figures


def check_liberty(models, ports):
    failures = []
    for corner, model in models.items():
        pins = model["directions"]
        for name in sorted(set(ports) - set(pins)):
            failures.append("%s model: netlist port %s has no pin" % (corner, name))
        for name in sorted(set(pins) - set(ports)):
            failures.append("%s model: pin %s is no netlist port" % (corner, name))
        for name in sorted(set(pins) & set(ports)):
            if pins[name] != ports[name]:
                failures.append("%s model: %s is %s, netlist %s" % (corner, name, pins[name], ports[name]))
    return failures, {"model_pins": "/".join(str(len(model["directions"])) for model in models.values())}


def check_parasitics(spefs):
    failures = []
    for corner, spef in spefs.items():
        if spef["view"] != spef["signoff"]:
            failures.append("%s: the view's SPEF is not the sign-off run's" % corner)
    return failures, {"c_unit_%s" % corner: spef["c_unit"] for corner, spef in spefs.items()}


def check_netlist(design, instances):
    # Cells without a signal pin (fill, decap) must be left out of the
    # netlist, and every other cell of the layout must be in it
    failures = []
    if not design["components"] or not instances:
        failures.append("%d cells read from the DEF, %d from the netlist" % (
            sum(design["components"].values()), sum(instances.values())))
    for master in sorted(set(design["components"]) | set(instances)):
        placed, listed = design["components"].get(master, 0), instances.get(master, 0)
        if physical_only(master):
            if listed:
                failures.append("%d physical-only %s in the netlist" % (listed, master))
        elif placed != listed:
            failures.append("%s: %d in the layout, %d in the netlist" % (master, placed, listed))
    physical = sum(count for master, count in design["components"].items() if physical_only(master))
    decap = sum(count for master, count in design["components"].items() if fnmatch.fnmatchcase(master, "sg13g2_decap_*"))
    return failures, {"instances": sum(instances.values()), "physical_only": physical, "decap": decap}


# ============================================================================
# Main
# ============================================================================
def run_checks(data, corners):
    results = []
    results.append(("die",) + check_die(data["lef"], data["def"], data["gds"]))
    results.append(("pins",) + check_pins(data["lef"], data["def"], data["gds"], data["ports"]))
    results.append(("sides",) + check_sides(data["lef"], data["sides"]))
    results.append(("supplies",) + check_supplies(data["lef"], data["def"]))
    results.append(("obstructions",) + check_obstructions(data["lef"], data["def"], data["gds"]))
    results.append(("netlist",) + check_netlist(data["def"], data["instances"]))
    results.append(("liberty",) + check_liberty(data["liberty"], data["ports"]))
    results.append(("parasitics",) + check_parasitics(data["spef"]))
    for mode in MODES:
        for corner in corners:
            name = "timing_%s" % corner if mode == "func" else "timing_%s_%s" % (mode, corner)
            results.append((name,) + check_timing(data["liberty"][corner], data["slacks"][(mode, corner)],
                                                  data["constraints"][mode], "%s %s" % (mode, corner)))
    return results


def damaged_copies(data, corners):
    west = sorted(name for name, pin in data["lef"]["pins"].items()
                  if pin["use"] == "SIGNAL" and pin["shapes"][0][1][0] == 0)[0]

    def move_pin(copy_):
        layer, (x0, y0, x1, y1) = copy_["lef"]["pins"][west]["shapes"][0]
        copy_["lef"]["pins"][west]["shapes"][0] = (layer, (x0, y0 + 840, x1, y1 + 840))

    def drop_obstruction(copy_):
        del copy_["lef"]["obstructions"]["Metal3"]

    def block_strap_layer(copy_):
        copy_["lef"]["obstructions"][STRAP_LAYER] = [copy_["def"]["die"]]

    def drop_strap(copy_):
        copy_["lef"]["pins"]["VDD"]["shapes"].pop()

    def widen_die(copy_):
        width, height = copy_["lef"]["size"]
        copy_["lef"]["size"] = (width + 1440, height)

    def move_arcs(copy_, corner, port, types):
        for arc in copy_["liberty"][corner]["arcs"][port]:
            if arc["type"] in types:
                for table in arc["tables"].values():
                    table["values"] = [[value - 0.05 for value in row] for row in table["values"]]

    setup_port = sorted(port for port, values in data["liberty"][corners[0]]["arcs"].items()
                        if any(arc["type"] == "setup_rising" for arc in values))[0]

    def keep_decap(copy_):
        copy_["instances"]["sg13g2_decap_8"] += 1

    def place_decaps(copy_):
        copy_["def"]["components"].update({"sg13g2_decap_4": 1000, "sg13g2_decap_8": 1000})

    def flip_direction(copy_):
        copy_["liberty"][corners[-1]]["directions"]["irq"] = "input"

    def swap_spef(copy_):
        copy_["spef"][corners[0]]["view"] = copy_["spef"][corners[-1]]["signoff"]

    # The last field tells whether the check must fail on the copy. Decap
    # cells placed in the layout alone must pass, as fill cells do.
    return [("pin %s moved 0.84 um" % west, "pins", move_pin, True),
            ("Metal3 obstruction dropped", "obstructions", drop_obstruction, True),
            ("TopMetal1 obstruction over the die", "obstructions", block_strap_layer, True),
            ("one VDD strap dropped from the LEF", "supplies", drop_strap, True),
            ("LEF 1.44 um wider", "die", widen_die, True),
            ("a sg13g2_decap_8 left in the netlist", "netlist", keep_decap, True),
            ("2,000 decap cells in the DEF only", "netlist", place_decaps, False),
            ("irq an input of the %s model" % corners[-1], "liberty", flip_direction, True),
            ("%s SPEF of the view is the %s one" % (corners[0], corners[-1]), "parasitics", swap_spef, True),
            ("a setup arc 50 ps earlier", "timing_%s" % corners[0],
             lambda copy_: move_arcs(copy_, corners[0], setup_port, ("setup_rising",)), True),
            ("scan_out[0] clock to output 50 ps earlier", "timing_shift_%s" % corners[0],
             lambda copy_: move_arcs(copy_, corners[0], "scan_out[0]", ("rising_edge",)), True)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--port-timing", default=os.path.join(os.path.dirname(__file__), "port_timing.tcl"))
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--results")
    args = parser.parse_args()

    missing = [signoff_spef(args.signoff, corner) for corner in args.corners
               if not os.path.isfile(signoff_spef(args.signoff, corner))]
    if missing:
        print("check-views: FAIL, no sign-off SPEF %s" % ", ".join(missing))
        return 1

    data = {
        "lef": read_lef(os.path.join(args.views, CELL + ".lef")),
        "def": read_def(os.path.join(args.views, CELL + ".def")),
        "gds": read_gds(os.path.join(args.views, CELL + ".gds"), read_layer_map(args.layer_map)),
        "ports": read_ports(os.path.join(args.views, CELL + ".v")),
        "instances": read_instances(os.path.join(args.views, CELL + ".v")),
        "sides": read_floorplan_sides(args.floorplan),
        "liberty": {corner: read_liberty(os.path.join(args.views, "%s_%s.lib" % (CELL, corner)))
                    for corner in args.corners},
        "spef": read_spef_files(args.views, args.signoff, args.corners),
        "slacks": {(mode, corner): time_ports(args, mode, corner) for mode in MODES for corner in args.corners},
    }
    data["constraints"] = {mode: read_constraints(os.path.join(args.work, "%s_%s.sdc" % (mode, args.corners[0])))
                           for mode in MODES}
    if not data["sides"]:
        raise RuntimeError("no pin sides in %s" % args.floorplan)

    results = run_checks(data, args.corners)
    failed = 0
    for name, failures, figures in results:
        print("%-5s %-17s %s" % ("FAIL" if failures else "PASS", name,
                                 "  ".join("%s=%s" % (key, value) for key, value in figures.items()
                                           if not isinstance(value, list))))
        for failure in failures[:20]:
            print("      " + failure)
        if len(failures) > 20:
            print("      ... %d more" % (len(failures) - 20))
        failed += bool(failures)

    selftest = []
    if args.selftest:
        baseline = {name: failures for name, failures, _ in results}
        for label, check, damage, fails in damaged_copies(data, args.corners):
            damaged = dict(data, **{key: copy.deepcopy(data[key])
                                    for key in ("lef", "def", "liberty", "instances", "spef")})
            damage(damaged)
            caught = {name: failures for name, failures, _ in run_checks(damaged, args.corners) if failures}
            if fails:
                seen = check in caught and caught[check] != baseline[check]
            else:
                seen = caught.get(check, []) == baseline[check]
            print("%-5s damaged: %s -> %s" % ("SEEN" if seen else "MISS", label,
                                             caught[check][0] if check in caught else "no failure"))
            selftest.append({"damage": label, "check": check, "fails": fails, "seen": seen})
            failed += not seen

    if args.results:
        with open(args.results, "w") as target:
            json.dump({"checks": [{"name": name, "failures": failures, "figures": figures}
                                  for name, failures, figures in results],
                       "selftest": selftest, "signoff": args.signoff,
                       "optimism_ns": OPTIMISM_NS, "pessimism_ns": PESSIMISM_NS,
                       "pessimism_percent": PESSIMISM_PERCENT}, target, indent=1)
    print("check-views: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
