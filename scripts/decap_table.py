#!/usr/bin/env python3
# ============================================================================
# decap_table.py : decap cells and capacitance per unit region
# ============================================================================
import argparse
import gzip
import json
import os
import re
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LEF = FLOW_HOME / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
ROOT = Path(__file__).resolve().parents[1]
CELLS = ROOT / "build/decap/decap_cells.json"

DECAPS = ["sg13g2_decap_4", "sg13g2_decap_8"]
CORNERS = ["slow", "typical", "fast"]
OTHER = "top level / other"

COMPONENT = re.compile(r"- (\S+) (\S+)((?: \+ .*?)?) ;")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b")


class TableError(Exception):
    pass


# ============================================================================
# DEF and LEF reading
# ============================================================================
def statements(lines, first):
    """Statements of one DEF section as (line number, text), up to its END."""
    text, start = [], None
    for number, line in enumerate(lines, first):
        line = line.strip()
        if line.startswith("END "):
            if text:
                raise TableError(f"line {start}: statement cut short by {line}")
            return
        if not line:
            continue
        if not text:
            start = number
        text.append(line)
        if line.endswith(";"):
            yield start, " ".join(" ".join(text).split())
            text = []
    raise TableError("the DEF ends inside a section")


def read_def(path, sizes):
    """Die box, database units, region rectangles and decap cells as (master, x, y)."""
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        lines = handle.read().splitlines()

    units = die = None
    regions = {}
    decaps = []
    declared = parsed = None
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [int(number) for number in re.findall(r"-?\d+", line)[:4]]
        elif re.match(r"REGIONS \d+ ;", line):
            for number, statement in statements(lines[index:], index + 1):
                match = re.match(r"- (\S+) ((?:\( -?\d+ -?\d+ \) ?)+)(\+ TYPE \w+ )?;", statement)
                if not match:
                    raise TableError(f"line {number}: cannot read the region {statement!r}")
                numbers = [int(value) for value in re.findall(r"-?\d+", match.group(2))]
                if len(numbers) % 4:
                    raise TableError(f"line {number}: region {match.group(1)} has an odd corner count")
                regions[match.group(1)] = [tuple(numbers[at:at + 4]) for at in range(0, len(numbers), 4)]
        elif re.match(r"COMPONENTS \d+ ;", line):
            declared, parsed = int(line.split()[1]), 0
            for number, statement in statements(lines[index:], index + 1):
                match = COMPONENT.fullmatch(statement)
                if not match:
                    raise TableError(f"line {number}: cannot read the component {statement!r}")
                parsed += 1
                name, master, options = match.groups()
                place = PLACEMENT.search(options)
                if re.search(r"\b(PLACED|FIXED|COVER)\b", options) and not place:
                    raise TableError(f"line {number}: cannot read the placement of {name}")
                if master not in DECAPS:
                    continue
                if not place:
                    raise TableError(f"line {number}: decap cell {name} is not placed")
                width, height = sizes[master]
                if place.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                decaps.append((master, int(place.group(1)) + width * units / 2,
                               int(place.group(2)) + height * units / 2))

    if units is None or die is None:
        raise TableError(f"{path} has no UNITS or DIEAREA line")
    if declared is None:
        raise TableError(f"{path} has no COMPONENTS section")
    if parsed != declared:
        raise TableError(f"{path} declares {declared} components and holds {parsed}")
    if not decaps:
        raise TableError(f"{path} holds no {' or '.join(DECAPS)} cell")
    return units, die, regions, decaps


def read_regions(path):
    """Region rectangles of a DEF that still holds them."""
    lines = Path(path).read_text().splitlines()
    regions = {}
    for index, line in enumerate(lines):
        if re.match(r"REGIONS \d+ ;", line.strip()):
            for number, statement in statements(lines[index + 1:], index + 2):
                match = re.match(r"- (\S+) ((?:\( -?\d+ -?\d+ \) ?)+)(\+ TYPE \w+ )?;", statement)
                if not match:
                    raise TableError(f"line {number}: cannot read the region {statement!r}")
                numbers = [int(value) for value in re.findall(r"-?\d+", match.group(2))]
                regions[match.group(1)] = [tuple(numbers[at:at + 4]) for at in range(0, len(numbers), 4)]
            break
    if not regions:
        raise TableError(f"{path} has no REGIONS section")
    return regions


def read_sizes(path):
    text = Path(path).read_text()
    sizes = {}
    for cell in DECAPS:
        match = re.search(rf"^MACRO {cell}\n.*?SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S)
        if not match:
            raise TableError(f"no SIZE for {cell} in {path}")
        sizes[cell] = (float(match.group(1)), float(match.group(2)))
    return sizes


# ============================================================================
# Table
# ============================================================================
def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description="Decap cells and capacitance of a DEF per unit region.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--regions", help="DEF that holds the unit regions, which placement releases;"
                        " default the --def file")
    parser.add_argument("--run", required=True, help="layout or run stated in the table")
    parser.add_argument("--output", required=True, help="RST file, the JSON goes beside it")
    parser.add_argument("--cells", default=str(CELLS), help="per-cell capacitance from decap_cap.py")
    parser.add_argument("--lef", default=str(LEF))
    arguments = parser.parse_args()

    try:
        characterization = json.loads(Path(arguments.cells).read_text())
        cells = characterization["cells"]
        missing = [f"{cell} {corner}" for cell in DECAPS for corner in CORNERS
                   if not cells.get(cell, {}).get(corner, {}).get("capacitance_ff", 0) > 0]
        if missing:
            raise TableError(f"no capacitance for {', '.join(missing)} in {arguments.cells}")
        sizes = read_sizes(arguments.lef)
        units, die, regions, decaps = read_def(arguments.def_path, sizes)
        if arguments.regions:
            regions = read_regions(arguments.regions)
        elif not regions:
            raise TableError(f"{arguments.def_path} has no REGIONS section; give --regions")
    except (TableError, OSError, ValueError, KeyError) as error:
        print(f"decap_table: FAIL {error}")
        return 1

    # Count per region
    names = list(regions) + [OTHER, "total"]
    counts = {name: dict.fromkeys(DECAPS, 0) for name in names}
    for master, x, y in decaps:
        home = next((name for name, boxes in regions.items()
                     if any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1 in boxes)), OTHER)
        counts[home][master] += 1
        counts["total"][master] += 1

    square = units * units * 1e6
    areas = {name: sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes) / square
             for name, boxes in regions.items()}
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / square
    areas[OTHER] = die_area - sum(areas.values())
    areas["total"] = die_area

    record = {"run": arguments.run, "def": arguments.def_path,
              "cells": os.path.relpath(arguments.cells, ROOT), "regions": {}}
    for name in names:
        count = counts[name]
        row = {"decap_4": count["sg13g2_decap_4"], "decap_8": count["sg13g2_decap_8"],
               "decap_area_mm2": round(sum(count[cell] * sizes[cell][0] * sizes[cell][1]
                                           for cell in DECAPS) / 1e6, 6),
               "region_area_mm2": round(areas[name], 6)}
        for corner in CORNERS:
            nanofarads = sum(count[cell] * cells[cell][corner]["capacitance_ff"] for cell in DECAPS) * 1e-6
            row[f"{corner}_nf"] = round(nanofarads, 6)
            row[f"{corner}_nf_per_mm2"] = round(nanofarads / areas[name], 6)
        record["regions"][name] = row

    # Document
    stem = Path(arguments.output)
    conditions = ", ".join(f"{corner} {cells[DECAPS[0]][corner]['supply_v']:.2f} V"
                           f" {cells[DECAPS[0]][corner]['temperature_c']} C" for corner in CORNERS)
    lines = [
        ".. " + "=" * 76,
        f".. {stem.name} : decoupling capacitance per unit region",
        ".. " + "=" * 76,
        f".. Generated by scripts/decap_table.py from {arguments.def_path} ({arguments.run}).",
        ".. Do not edit, run the script again.",
        "",
        f"The capacitance of one decoupling cell between VDD and VSS is given below at the three"
        f" corners ({conditions}). It was simulated on the kit's cell netlist and models at"
        f" {characterization['frequency_hz'] / 1e6:.0f} MHz.",
        "",
    ]
    lines += rst_table(["Cell", "Size (um)", "Slow (fF)", "Typical (fF)", "Fast (fF)"],
                       [[cell, f"{sizes[cell][0]:.2f} x {sizes[cell][1]:.2f}"]
                        + [f"{cells[cell][corner]['capacitance_ff']:.2f}" for corner in CORNERS]
                        for cell in DECAPS])
    lines += [
        "",
        f"The table below counts the decoupling cells of {arguments.run} by unit placement"
        f" region, from the DEF {arguments.def_path}. It was generated by scripts/decap_table.py."
        f" A cell belongs to the region that holds its centre. The row \"{OTHER}\" holds the cells"
        f" outside every region, and its area is the die outside the regions, macros included.",
        "",
    ]
    header = ["Region", "decap_4", "decap_8", "Decap area (mm2)", "Region area (mm2)"]
    lines += rst_table(header, [[name, f"{row['decap_4']:,}", f"{row['decap_8']:,}",
                                 f"{row['decap_area_mm2']:.4f}", f"{row['region_area_mm2']:.4f}"]
                                for name, row in record["regions"].items()])
    lines += [
        "",
        "The capacitance of those cells is given below per region, in total and per mm2 of the region.",
        "",
    ]
    header = ["Region"] + [f"{corner.capitalize()} (nF)" for corner in CORNERS] \
        + [f"{corner.capitalize()} (nF/mm2)" for corner in CORNERS]
    lines += rst_table(header, [[name] + [f"{row[f'{corner}_nf']:.3f}" for corner in CORNERS]
                                + [f"{row[f'{corner}_nf_per_mm2']:.3f}" for corner in CORNERS]
                                for name, row in record["regions"].items()])

    stem.parent.mkdir(parents=True, exist_ok=True)
    stem.write_text("\n".join(lines) + "\n")
    stem.with_suffix(".json").write_text(json.dumps(record, indent=2) + "\n")
    total = record["regions"]["total"]
    print(f"decap_table: {len(decaps):,} decap cells, {total['typical_nf']:.3f} nF typical;"
          f" wrote {stem} and {stem.with_suffix('.json')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
