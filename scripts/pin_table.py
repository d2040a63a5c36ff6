#!/usr/bin/env python3
# ============================================================================
# pin_table.py : pin and supply strap tables from a DEF
# ============================================================================
import argparse
import re
import sys

EDGE_ORDER = {"South": 0, "East": 1, "North": 2, "West": 3}


# ============================================================================
# DEF reading
# ============================================================================
def read_pins(path):
    """Die box, database units and each pin as (name, direction, net use, [(layer, box)])."""
    units = None
    die = None
    pins = []
    statement = []
    inside = False
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                statement.append(line)
                if line.endswith(";"):
                    pins.append(parse_pin(" ".join(statement)))
                    statement = []
    if units is None or die is None or not pins:
        sys.exit(f"pin_table: {path} has no units, die area or pins")
    return units, die, pins


def parse_pin(text):
    name = re.match(r"- (\S+)", text).group(1)
    direction = re.search(r"\+ DIRECTION (\S+)", text).group(1)
    use = re.search(r"\+ USE (\S+)", text)
    shapes = []
    for port in text.split("+ PORT")[1:] or [text]:
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        if not place:
            sys.exit(f"pin_table: pin {name} is not placed")
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        if orient != "N":
            sys.exit(f"pin_table: pin {name} has orientation {orient}, only N is read")
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            shapes.append((layer, (x + int(x0), y + int(y0), x + int(x1), y + int(y1))))
    if not shapes:
        sys.exit(f"pin_table: pin {name} has no shape")
    return name, direction, use.group(1) if use else "SIGNAL", shapes


def edge_of(box, die):
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    distances = {"West": centre_x - die[0], "East": die[2] - centre_x,
                 "South": centre_y - die[1], "North": die[3] - centre_y}
    return min(distances, key=distances.get)


# ============================================================================
# Tables
# ============================================================================
def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--layout", required=True, help="commit of the layout, named in the tables")
    parser.add_argument("--name", default="integration_pins.rst", help="file name in the banner")
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_file)

    def um(value):
        return f"{value / units:,.2f}"

    signal_rows = []
    sizes = {}
    for name, direction, use, shapes in pins:
        if use in ("POWER", "GROUND"):
            continue
        if len(shapes) != 1:
            sys.exit(f"pin_table: signal pin {name} has {len(shapes)} shapes")
        layer, box = shapes[0]
        edge = edge_of(box, die)
        sizes.setdefault(layer, set()).add((box[2] - box[0], box[3] - box[1]))
        along = (box[0] + box[2]) / 2 if edge in ("South", "North") else (box[1] + box[3]) / 2
        signal_rows.append(((EDGE_ORDER[edge], along), [
            name, direction.lower(), layer, edge,
            um((box[0] + box[2]) / 2), um((box[1] + box[3]) / 2)]))
    signal_rows = [row for _, row in sorted(signal_rows, key=lambda item: item[0])]

    strap_rows = []
    for name, direction, use, shapes in pins:
        if use not in ("POWER", "GROUND"):
            continue
        for layer, box in shapes:
            strap_rows.append(((box[0], name), [
                name, layer, um((box[0] + box[2]) / 2), um(box[2] - box[0]), um(box[1]), um(box[3])]))
    strap_rows = [row for _, row in sorted(strap_rows, key=lambda item: item[0])]

    size_text = ", ".join(
        f"{layer} {' or '.join(f'{um(w)} x {um(h)} um' for w, h in sorted(shape))}"
        for layer, shape in sorted(sizes.items()))

    lines = [
        ".. " + "=" * 76,
        f".. {args.name} : pins and supply straps of the final layout",
        ".. " + "=" * 76,
        f".. Generated by scripts/pin_table.py from the final DEF of the layout of commit {args.layout}.",
        ".. Do not edit, run the script again.",
        "",
        f"The signal pins of the layout of commit {args.layout} are listed below, by edge and along it "
        "(the south and north edges from west to east, the east and west edges from south to north). "
        f"Positions are the centres of the pin shapes in um from the die's lower left corner. "
        f"The shapes are {size_text} (width x height).",
        "",
    ]
    lines += rst_table(["Pin", "Dir", "Layer", "Edge", "X (um)", "Y (um)"], signal_rows)
    lines += [
        "",
        f"The supply pins of the same layout are the straps listed below, each with its centre line, "
        "width and vertical extent in um.",
        "",
    ]
    lines += rst_table(["Net", "Layer", "X (um)", "Width (um)", "Y from (um)", "Y to (um)"], strap_rows)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
