#!/usr/bin/env python3
# ============================================================================
# channel_tracks.py : routed wires across floorplan channels
# ============================================================================
"""Counts the routed signal wires that cross each named cut of a channel in
a routed DEF, by layer, against the tracks that the cut offers."""
import argparse
import re
import sys

# Routing pitches of the flow's tracks (flow/tracks.tcl)
PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
VERTICAL = {"Metal2", "Metal4"}


def segments(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    body = text[start:text.index("END NETS", start)]
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for net in body.split(";"):
        match = re.search(r"-\s+(\S+)", net)
        if not match or "ROUTED" not in net:
            continue
        name = match.group(1)
        for part in re.split(r"\+ ROUTED|\bNEW\b", net)[1:]:
            tokens = part.split()
            if not tokens or tokens[0] not in PITCH:
                continue
            layer = tokens[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part)
            previous = None
            for x, y in points:
                if previous is None:
                    point = (float(x), float(y))
                else:
                    point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                if previous is not None and point != previous:
                    yield name, layer, previous[0] / scale, previous[1] / scale, point[0] / scale, point[1] / scale
                previous = point


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--cut", action="append", required=True,
                        help="NAME:h|v:POSITION:FROM:TO, a horizontal (h, at y) or vertical (v, at x) cut in um")
    args = parser.parse_args()

    cuts = []
    for text in args.cut:
        name, kind, position, low, high = text.split(":")
        if kind not in ("h", "v"):
            sys.exit(f"channel_tracks: cut {name} is neither h nor v")
        cuts.append((name, kind, float(position), float(low), float(high)))

    crossings = {(cut[0], layer): set() for cut in cuts for layer in PITCH}
    count = 0
    for name, layer, x0, y0, x1, y1 in segments(args.def_file):
        count += 1
        for cut, kind, position, low, high in cuts:
            if kind == "h" and min(y0, y1) < position < max(y0, y1) and low <= x0 <= high:
                crossings[(cut, layer)].add((name, x0))
            if kind == "v" and min(x0, x1) < position < max(x0, x1) and low <= y0 <= high:
                crossings[(cut, layer)].add((name, y0))
    if count == 0:
        sys.exit("channel_tracks: no routed segment read")

    print(f"{'Cut':<16} {'Length':>7}  " + "  ".join(f"{layer:>13}" for layer in PITCH) + "   Nets")
    for cut, kind, position, low, high in cuts:
        row = []
        nets = set()
        for layer in PITCH:
            crossing = layer in VERTICAL if kind == "h" else layer not in VERTICAL
            used = crossings[(cut, layer)]
            nets |= {name for name, _ in used}
            tracks = int((high - low) / PITCH[layer]) if crossing else 0
            row.append(f"{len(used):>6}/{tracks:<6}" if crossing else f"{len(used):>6}/{'-':<6}")
        print(f"{cut:<16} {high - low:>7.1f}  " + "  ".join(row) + f"  {len(nets):>5}")


if __name__ == "__main__":
    main()
