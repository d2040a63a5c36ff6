#!/usr/bin/env python3
# ============================================================================
# b1_layers.py : XOR of A0 and B1 on every GDS layer
# ============================================================================
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ET
from collections import Counter

import klayout.db as kdb

LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
AREA_GAP = 50.0


def layer_names():
    """(layer, datatype): name, from the kit's KLayout layer properties."""
    path = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), LAYER_PROPERTIES)
    names = {}
    for entry in ET.parse(path).iter("properties"):
        source = (entry.findtext("source") or "").split("@")[0].strip()
        match = re.fullmatch(r"(\d+)/(\d+)", source)
        if match and entry.findtext("name"):
            names[(int(match.group(1)), int(match.group(2)))] = entry.findtext("name")
    if not names:
        sys.exit(f"b1_layers: no layer names in {path}")
    return names


def texts(layout, index):
    """Labels of a layer as (string, x, y), placed in the top cell."""
    found = []
    if index is None:
        return found
    shapes = layout.top_cell().begin_shapes_rec(index)
    shapes.shape_flags = kdb.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.append((text.string, text.x, text.y))
        shapes.next()
    return sorted(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("a0_gds")
    parser.add_argument("b1_gds")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    names = layer_names()
    layouts = []
    for path in (args.a0_gds, args.b1_gds):
        layout = kdb.Layout()
        layout.read(path)
        layouts.append(layout)
    if layouts[0].dbu != layouts[1].dbu:
        sys.exit("b1_layers: the two GDS files differ in database unit")
    dbu = layouts[0].dbu

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    if not keys:
        sys.exit("b1_layers: no layer in either GDS")

    # Deep regions keep the hierarchy, so equal cells are compared once
    store = kdb.DeepShapeStore()
    store.threads = args.threads
    print(f"{'Layer':<26}{'Shapes A0':>11}{'Shapes B1':>11}{'XOR':>8}  Areas of the XOR, x y to x y (um)")
    for layer, datatype in sorted(keys):
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            region = kdb.Region()
            if index is not None:
                region = kdb.Region(layout.top_cell().begin_shapes_rec(index), store)
            regions.append(region)
        difference = regions[0] ^ regions[1]
        name = f"{names.get((layer, datatype), '?')} {layer}/{datatype}"
        counts = [region.count() for region in regions]

        # Labels are no polygons, so they are compared by string and place
        labels = [texts(layout, layout.find_layer(layer, datatype)) for layout in layouts]
        if labels[0] or labels[1]:
            changed = sum((Counter(labels[0]) - Counter(labels[1])).values()) + \
                sum((Counter(labels[1]) - Counter(labels[0])).values())
            verdict = "clean" if changed == 0 else f"{changed} labels differ"
            print(f"{name:<26}{len(labels[0]):>11}{len(labels[1]):>11}{changed:>8}  {verdict} (labels)")
            if not counts[0] and not counts[1]:
                continue

        if difference.is_empty():
            print(f"{name:<26}{counts[0]:>11}{counts[1]:>11}{0:>8}  clean")
            continue

        # Changes less than 50 um apart count as one area
        grow = round(AREA_GAP / 2 / dbu)
        areas = sorted((polygon.bbox().enlarged(-grow, -grow)
                        for polygon in difference.sized(grow).merged().each()),
                       key=lambda box: (box.left, box.bottom))
        extents = [f"{box.left * dbu:.0f} {box.bottom * dbu:.0f} to {box.right * dbu:.0f} {box.top * dbu:.0f}"
                   for box in areas]
        print(f"{name:<26}{counts[0]:>11}{counts[1]:>11}{difference.count():>8}  {'; '.join(extents)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
