#!/usr/bin/env python3
# ============================================================================
# eco_check.py : spare gate count and base-layer XOR of B1
# ============================================================================
import argparse
import re
import sys

import klayout.db as kdb

GATE_LIMIT = 30

# GDS layers of IHP SG13G2 from Metal1 up, which a metal-only change may touch
METAL_LAYERS = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3",
    50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1",
    133: "TopVia2", 134: "TopMetal2",
}


# ============================================================================
# DEF reading
# ============================================================================
def read_def(path):
    """Components as name: (master, x, y, orient, status) and each instance's pins as name: {pin: net}."""
    components = {}
    pins = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS ") or line.startswith("SPECIALNETS "):
                section = "nets" if line.startswith("NETS ") else "special"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
                section = None
                continue
            if section not in ("components", "nets"):
                continue
            statement.append(line)
            if not line.endswith(";"):
                continue
            text, statement = " ".join(statement), []
            if section == "components":
                match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient, status)
                else:
                    name, master = text.split()[1:3]
                    components[name] = (master, None, None, None, "UNPLACED")
            else:
                head = re.match(r"- (\S+)", text)
                if not head:
                    continue
                net = head.group(1)
                connections = text.split("+")[0]
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections):
                    if inst != "PIN":
                        pins.setdefault(inst, {})[pin] = net
    return components, pins


# ============================================================================
# Cells and spare gates
# ============================================================================
def check_cells(a0_def, b1_def):
    a0_cells, a0_pins = read_def(a0_def)
    b1_cells, b1_pins = read_def(b1_def)

    added = sorted(set(b1_cells) - set(a0_cells))
    removed = sorted(set(a0_cells) - set(b1_cells))
    moved = sorted(name for name in set(a0_cells) & set(b1_cells)
                   if a0_cells[name][1:4] != b1_cells[name][1:4])
    resized = sorted(name for name in set(a0_cells) & set(b1_cells)
                     if a0_cells[name][0] != b1_cells[name][0])

    print("Cells against A0")
    print(f"  {'A0 cells':<24}{len(a0_cells):>8}")
    print(f"  {'B1 cells':<24}{len(b1_cells):>8}")
    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        print(f"  {label:<24}{len(names):>8}  {' '.join(names[:8])}")
    ok = not (added or removed or moved or resized)

    # A spare is used when any of its pins leaves the net it had in A0
    spare = re.compile(r"spare_\d+_(\w+)$")
    used = sorted(name for name in b1_cells
                  if spare.match(name) and not spare.match(name).group(1).startswith("tie")
                  and b1_pins.get(name, {}) != a0_pins.get(name, {}))

    # Used spares joined by the nets of their changed pins form one change
    net_users = {}
    for name in used:
        for pin, net in b1_pins.get(name, {}).items():
            if a0_pins.get(name, {}).get(pin) != net:
                net_users.setdefault(net, set()).add(name)
    group_of = {name: name for name in used}

    def root(name):
        while group_of[name] != name:
            name = group_of[name]
        return name

    for members in net_users.values():
        members = sorted(members)
        for other in members[1:]:
            group_of[root(other)] = root(members[0])
    groups = {}
    for name in used:
        groups.setdefault(root(name), []).append(name)

    print("Spare gates used, by change")
    for index, members in enumerate(sorted(groups.values(), key=len), start=1):
        kinds = {}
        for name in members:
            kind = spare.match(name).group(1)
            kinds[kind] = kinds.get(kind, 0) + 1
        summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
        verdict = "ok" if len(members) <= GATE_LIMIT else f"over {GATE_LIMIT}"
        print(f"  group {index}: {len(members):>3} cells ({summary}) {verdict}")
        print(f"    {' '.join(sorted(members))}")
        ok = ok and len(members) <= GATE_LIMIT

    # Loads that left a tie for a spare cluster's tie-low net use no gate
    moved_to_low = [(name, pin) for name, pin_nets in b1_pins.items() if not spare.match(name)
                    for pin, net in pin_nets.items()
                    if re.match(r"spare_\d+_low$", net) and a0_pins.get(name, {}).get(pin) != net]
    low_nets = {b1_pins[name][pin] for name, pin in moved_to_low}
    print(f"  tie loads moved to {len(low_nets)} spare tie-low nets: {len(moved_to_low)} pins, no gate")
    return ok


# ============================================================================
# Base-layer XOR
# ============================================================================
def check_xor(a0_gds, b1_gds):
    layouts = []
    for path in (a0_gds, b1_gds):
        layout = kdb.Layout()
        layout.read(path)
        layouts.append(layout)

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in METAL_LAYERS:
                keys.add((info.layer, info.datatype))

    # Deep regions keep the cell hierarchy, so equal cells are compared once
    store = kdb.DeepShapeStore()
    print("XOR of every layer below Metal1")
    ok = True
    for layer, datatype in sorted(keys):
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            region = kdb.Region()
            if index is not None:
                region = kdb.Region(layout.top_cell().begin_shapes_rec(index), store)
            regions.append(region)
        difference = regions[0] ^ regions[1]
        verdict = "clean" if difference.is_empty() else f"{difference.count()} shapes differ"
        print(f"  {layer:>4}/{datatype:<4} {verdict}")
        ok = ok and difference.is_empty()
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--a0-def", required=True)
    parser.add_argument("--b1-def", required=True)
    parser.add_argument("--a0-gds", required=True)
    parser.add_argument("--b1-gds", required=True)
    args = parser.parse_args()

    cells_ok = check_cells(args.a0_def, args.b1_def)
    xor_ok = check_xor(args.a0_gds, args.b1_gds)
    print(f"cells and spare gates: {'PASS' if cells_ok else 'FAIL'}")
    print(f"base-layer XOR: {'PASS' if xor_ok else 'FAIL'}")
    return 0 if cells_ok and xor_ok else 1


if __name__ == "__main__":
    sys.exit(main())
