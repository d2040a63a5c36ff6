#!/usr/bin/env python3
# ============================================================================
# pictures.py : placement and clock tree pictures from a DEF
# ============================================================================
import argparse
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

SRAMS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist",
         "RM_IHPSG13_1P_512x64_c2_bm_bist"]

UNITS = [("u_sync",  0x4e79a7),
         ("u_fft",   0xf28e2b),
         ("u_eq",    0x59a14f),
         ("u_deint", 0xb07aa1),
         ("u_dec",   0xe15759),
         ("u_out",   0xedc948),
         ("u_regs",  0x76b7b2)]
OTHER_COLOR = 0xc4c4c4
SPARE_COLOR = 0x000000
MACRO_FILL  = 0xffffff
INK         = 0x202020

# The viewer's fixed font comes in steps, and this resolution gives the
# 15 x 22 pixel step, which stays readable with the picture at half width.
IMAGE_WIDTH  = 1000
OVERSAMPLING = 2
RESOLUTION   = 0.25
CHAR_WIDTH   = 15
CHAR_HEIGHT  = 22


# ============================================================================
# LEF and DEF reading
# ============================================================================
def lef_files():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    return [os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
           [os.path.join(sram, macro + ".lef") for macro in SRAMS]


def read_lef(paths):
    sizes = {}
    outputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" or (words[0] == "SITE" and words[-1] != ";"):
                    macro = words[1]
                    outputs[macro] = set()
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return sizes, outputs


def def_statements(path, section):
    inside = False
    statement = []
    with open(path) as def_file:
        for line in def_file:
            if not inside:
                inside = line.startswith(section + " ")
                continue
            if line.startswith("END " + section):
                return
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(statement)
                statement = []


def read_header(path, sizes):
    die = None
    rows = db.Box()
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                die = db.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            elif words[0] == "ROW":
                x, y = int(words[3]), int(words[4])
                count, step = int(words[7]), int(words[11])
                rows += db.Box(x, y, x + count * step, y + sizes[words[2]][1])
            elif words[0] == "COMPONENTS":
                break
    if die is None or rows.empty():
        sys.exit("pictures: no die area or rows in " + path)
    return die, rows


PLACEMENT = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def read_components(path, sizes):
    cells = []
    for statement in def_statements(path, "COMPONENTS"):
        found = PLACEMENT.match(statement)
        if not found:
            continue
        name, master, x, y, orient = found.groups()
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x), int(y)
        cells.append((name, master, db.Box(x, y, x + width, y + height)))
    return cells


PORT = re.compile(r"^- (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def read_ports(path, names):
    ports = {}
    for statement in def_statements(path, "PINS"):
        found = PORT.match(statement)
        if found and found.group(1) in names:
            ports[found.group(1)] = db.Point(int(found.group(2)), int(found.group(3)))
    return ports


CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
RECT = re.compile(r"RECT \([^)]*\)")


def read_clock_nets(path):
    nets = {}
    for statement in def_statements(path, "NETS"):
        if "+ USE CLOCK" not in statement:
            continue
        name = statement.split()[1]
        head, _, routing = statement.partition("+ ROUTED")
        connections = CONNECTION.findall(head.split(" + ")[0])
        segments = []
        for piece in routing.split(" NEW "):
            previous = None
            for x, y in POINT.findall(RECT.sub("", piece)):
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                if previous and point != previous:
                    segments.append(db.Edge(previous[0], previous[1], point[0], point[1]))
                previous = point
        nets[name] = (connections, segments)
    return nets


# ============================================================================
# Drawing
# ============================================================================
class Picture:
    def __init__(self, die):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.layers = []
        self.die = die
        self.scale = die.width() / (IMAGE_WIDTH - 20)
        self.legend_items = []
        self.texts = []
        self.above = 0
        self.below = 0

    def layer(self, fill, frame=None, width=1, dither=0):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((len(self.layers) + 1, fill, frame if frame is not None else fill, width, dither))
        return self.top.shapes(index)

    def pixels(self, count):
        return round(count * self.scale)

    def marker(self, center, size):
        half = self.pixels(size) // 2
        return db.Box(center.x - half, center.y - half, center.x + half, center.y + half)

    def label(self, string, x, y, halign=db.HAlign.HAlignCenter):
        text = db.Text(string, x, y)
        text.halign = halign
        text.valign = db.VAlign.VAlignCenter
        self.texts.append(text)

    def port_label(self, string, point):
        if point.y < self.die.center().y:
            self.below = self.pixels(26)
            self.label(string, point.x, self.die.bottom - self.pixels(18))
        else:
            self.above = self.pixels(26)
            self.label(string, point.x, self.die.top + self.pixels(18))

    def add_legend(self, fill, frame, label, width=2):
        self.legend_items.append((fill, frame, label, width))

    def draw_legend(self):
        swatch = self.pixels(16)
        gap = self.pixels(8)
        pitch_y = self.pixels(28)
        x = self.die.left
        y = self.die.bottom - self.pixels(14) - self.below
        for fill, frame, label, width in self.legend_items:
            length = swatch + gap + self.pixels(len(label) * CHAR_WIDTH)
            if x + length > self.die.right:
                x = self.die.left
                y -= pitch_y
            self.layer(fill, frame, width).insert(db.Box(x, y - swatch, x + swatch, y))
            self.label(label, x + swatch + gap, y - swatch // 2, db.HAlign.HAlignLeft)
            x += length + self.pixels(22)
        return y - pitch_y + self.pixels(6)

    def save(self, path, bottom, source):
        frame = db.Box(self.die.left - self.pixels(10), bottom,
                       self.die.right + self.pixels(10), self.die.top + self.pixels(10) + self.above)
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-color", "#%06x" % INK)
        view.set_config("text-font", "0")
        # The viewer marks each text origin with a dot in the frame colour, so the frame is white.
        text_shapes = self.layer(INK, 0xffffff)
        for text in self.texts:
            text_shapes.insert(text)
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for number, fill, frame_color, width, dither in self.layers:
            properties = lay.LayerProperties()
            properties.source = "%d/0@1" % number
            properties.fill_color = fill
            properties.frame_color = frame_color
            properties.width = width
            properties.dither_pattern = dither
            view.insert_layer(view.end_layers(), properties)
        height = round(frame.height() / self.scale)
        view.save_image_with_options(path, IMAGE_WIDTH, height, 0, OVERSAMPLING, RESOLUTION,
                                     db.DBox(frame.left / 1000, frame.bottom / 1000,
                                             frame.right / 1000, frame.top / 1000), False)

        # Generator note as a PNG text chunk after the header
        note = b"Comment\0Made by flow/pictures.py from " + os.path.basename(source).encode()
        chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
        with open(path, "rb") as image:
            data = image.read()
        with open(path, "wb") as image:
            image.write(data[:33] + chunk + data[33:])


def shade(color):
    return sum(((color >> shift) & 0xff) * 6 // 10 << shift for shift in (16, 8, 0))


def short_name(name):
    return name[:-len(".u_macro")] if name.endswith(".u_macro") else name


def unit_of(name):
    for unit, _ in UNITS:
        if name.startswith(unit + "."):
            return unit
    return None


def draw_outline(picture, rows):
    picture.layer(0xffffff, 0x000000, 2, 1).insert(picture.die)
    picture.layer(0xffffff, 0x7f7f7f, 1, 1).insert(rows)


def draw_macros(picture, macros):
    shapes = picture.layer(MACRO_FILL, INK, 2)
    for name, box in macros:
        shapes.insert(box)
        picture.label(short_name(name), box.center().x, box.center().y)


# ============================================================================
# Placement picture
# ============================================================================
def placement(def_path, out_path):
    sizes, _ = read_lef(lef_files())
    die, rows = read_header(def_path, sizes)
    picture = Picture(die)
    cells = read_components(def_path, sizes)
    macros = [(name, box) for name, master, box in cells if master in SRAMS]
    if not macros:
        sys.exit("pictures: no SRAM macros in " + def_path)
    others = picture.layer(OTHER_COLOR)
    unit_shapes = {unit: picture.layer(color) for unit, color in UNITS}
    clusters = {}
    for name, master, box in cells:
        if master in SRAMS or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        if name.startswith("spare_"):
            clusters.setdefault(name.split("_")[1], db.Box())
            clusters[name.split("_")[1]] += box
            continue
        unit = unit_of(name)
        (unit_shapes[unit] if unit else others).insert(box)

    # Spare clusters are a few microns wide, so each gets a marker of fixed size in pixels.
    spares = picture.layer(SPARE_COLOR)
    for box in clusters.values():
        spares.insert(picture.marker(box.center(), 4))

    draw_macros(picture, macros)
    draw_outline(picture, rows)

    for unit, color in UNITS:
        picture.add_legend(color, color, unit)
    picture.add_legend(OTHER_COLOR, OTHER_COLOR, "other cells")
    picture.add_legend(SPARE_COLOR, SPARE_COLOR, "spare cluster (%d)" % len(clusters))
    picture.add_legend(MACRO_FILL, INK, "SRAM macro")
    picture.add_legend(0xffffff, 0x000000, "die")
    picture.add_legend(0xffffff, 0x7f7f7f, "core", 1)
    bottom = picture.draw_legend()
    picture.save(out_path, bottom, def_path)


# ============================================================================
# Clock tree picture
# ============================================================================
# Trees below a gate take the colour of the gate's unit: a unit gate
# (u_cg_dec) and the bank gates inside the unit (u_dec.u_cg_*) alike
CLOCK_GROUPS = [("clk",     0x505050, "clk, ungated"),
                ("u_sync",  0x4e79a7, "u_sync, gated"),
                ("u_fft",   0xf28e2b, "u_fft, gated"),
                ("u_eq",    0x59a14f, "u_eq, gated"),
                ("u_deint", 0xb07aa1, "u_deint, gated"),
                ("u_dec",   0xe15759, "u_dec, gated"),
                ("u_out",   0xedc948, "u_out, gated"),
                ("u_regs",  0x76b7b2, "u_regs, gated"),
                ("pclk",    0x9c755f, "pclk")]


def gate_unit(gate):
    """Unit of a clock gate instance: u_cg_dec.u_icg and u_dec.u_cg_x.u_icg are u_dec."""
    top = gate.split(".")[0]
    return "u_" + top[len("u_cg_"):] if top.startswith("u_cg_") else top


def clock_tree(def_path, out_path):
    sizes, outputs = read_lef(lef_files())
    die, rows = read_header(def_path, sizes)
    cells = {name: (master, box) for name, master, box in read_components(def_path, sizes)}
    nets = read_clock_nets(def_path)
    if not nets:
        sys.exit("pictures: no clock nets in " + def_path)

    # Driver of each clock net, and the net that feeds each clock cell
    drivers = {}
    feeds = {}
    for net, (connections, _) in nets.items():
        for instance, pin in connections:
            if instance == "PIN" or pin in outputs.get(cells.get(instance, ("", None))[0], ()):
                drivers[net] = instance if instance != "PIN" else "PIN " + pin
            else:
                feeds.setdefault(instance, net)

    gates = {}
    def group_of(net):
        driver = drivers.get(net)
        if driver is None:
            return None
        if driver.startswith("PIN "):
            return driver[4:]
        if cells[driver][0].startswith("sg13g2_slgcp"):
            gates[driver] = gate_unit(driver)
            return gates[driver]
        if driver not in feeds or feeds[driver] == net:
            return None
        return group_of(feeds[driver])

    picture = Picture(die)
    draw_macros(picture, [(name, box) for name, (master, box) in cells.items() if master in SRAMS])

    # A net left out would hide part of the tree, so the picture fails instead.
    colors = {name: color for name, color, _ in CLOCK_GROUPS}
    wires = {name: picture.layer(color) for name, color in colors.items()}
    buffers = {name: [] for name in colors}
    for net, (_, segments) in nets.items():
        group = group_of(net)
        if group not in wires:
            sys.exit("pictures: clock net %s has no root among %s" % (net, ", ".join(colors)))
        for segment in segments:
            wires[group].insert(segment)
        driver = drivers[net]
        if not driver.startswith("PIN ") and driver not in gates:
            buffers[group].append(cells[driver][1].center())

    for name, color in colors.items():
        shapes = picture.layer(shade(color))
        for center in buffers[name]:
            shapes.insert(picture.marker(center, 4))
    # Unit gates large, bank gates small
    gate_shapes = picture.layer(0xffffff, INK, 3)
    bank_gate_shapes = picture.layer(0xffffff, INK, 1)
    for gate in gates:
        if gate.startswith("u_cg_"):
            gate_shapes.insert(picture.marker(cells[gate][1].center(), 13))
        else:
            bank_gate_shapes.insert(picture.marker(cells[gate][1].center(), 6))
    draw_outline(picture, rows)

    for name, point in read_ports(def_path, ("clk", "pclk")).items():
        picture.layer(colors[name], INK, 2).insert(picture.marker(point, 11))
        picture.port_label(name, point)

    for name, color, label in CLOCK_GROUPS:
        picture.add_legend(color, color, label)
    picture.add_legend(0x505050, 0x505050, "buffer (dark shade)")
    picture.add_legend(0xffffff, INK, "unit clock gate", 3)
    picture.add_legend(0xffffff, INK, "bank clock gate", 1)
    picture.add_legend(MACRO_FILL, INK, "SRAM macro")
    bottom = picture.draw_legend()
    picture.save(out_path, bottom, def_path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["placement", "clock"])
    parser.add_argument("def_path")
    parser.add_argument("out_path")
    args = parser.parse_args()
    if args.kind == "placement":
        placement(args.def_path, args.out_path)
    else:
        clock_tree(args.def_path, args.out_path)


if __name__ == "__main__":
    sys.exit(main())
