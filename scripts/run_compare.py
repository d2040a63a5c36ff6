#!/usr/bin/env python3
# ============================================================================
# run_compare.py : power, activity and parasitics of two sign-off runs
# ============================================================================
import argparse
import re
from collections import defaultdict
from pathlib import Path

UNITS = ["u_sync", "u_fft", "u_eq", "u_deint", "u_dec", "u_out", "u_regs"]
ACTIVITY = re.compile(r'set "::so::activity\((.*)\.(Q|Q_N|Y|X|GCLK|[AB]_DOUT\\\[\d+\\\])\)" \{(\S+) (\S+)\}')
CORNER = "typ_1p20V_25C"


def unit_of(name):
    head = name.split(".")[0]
    return head if head in UNITS else "top"


def family_of(name):
    family = re.sub(r"\[\d+\]", "[*]", name)
    family = re.sub(r"\$_\w+_$", "", family)
    return re.sub(r"(^|\.)_\d+_$", r"\1logic cells", family)


# ============================================================================
# Inputs
# ============================================================================
def read_power(run):
    power = {}
    with open(run / "power/instances.tsv") as handle:
        next(handle)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = float(fields[5])
    return power


def read_activity(run):
    """Toggle density of every output pin, as 'instance' -> density."""
    density = defaultdict(float)
    with open(run / "activity/activity.tcl") as handle:
        for line in handle:
            match = ACTIVITY.match(line)
            if match:
                density[match.group(1).replace("\\", "")] += float(match.group(3))
    return density


def read_capacitance(run):
    names, capacitance = {}, {}
    with open(run / f"parasitics/{CORNER}.spef") as handle:
        for line in handle:
            if re.match(r"\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                _, key, total = line.split()
                capacitance[names.get(key, key)] = float(total)
    return capacitance


# ============================================================================
# Comparison
# ============================================================================
def by_unit(first, second, key=unit_of):
    sums = defaultdict(lambda: [0.0, 0.0])
    for name in set(first) | set(second):
        sums[key(name)][0] += first.get(name, 0.0)
        sums[key(name)][1] += second.get(name, 0.0)
    return sums


def change(first, second):
    return f"{100 * (second - first) / first:+8.1f}%" if first else "       --"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", type=Path, help="sign-off run folder, e.g. build/signoff/a0")
    parser.add_argument("second", type=Path, help="sign-off run folder to compare with it")
    parser.add_argument("--unit", default="u_dec", help="unit whose register families are listed")
    parser.add_argument("--top", type=int, default=25, help="families listed")
    args = parser.parse_args()

    # Power per unit
    first, second = read_power(args.first), read_power(args.second)
    print(f"Power per unit (mW), {CORNER}")
    for unit, (a, b) in sorted(by_unit(first, second).items()):
        print(f"  {unit:8s} {a * 1e3:10.3f} {b * 1e3:10.3f} {(b - a) * 1e3:+9.3f}")
    print(f"  {'block':8s} {sum(first.values()) * 1e3:10.3f} {sum(second.values()) * 1e3:10.3f}")
    changed = sum(1 for name in first if abs(second.get(name, 0.0) - first[name]) > 1e-12)
    print(f"  instances {len(first)} and {len(second)}, {changed} with different power")

    # Toggle density of output pins
    first, second = read_activity(args.first), read_activity(args.second)
    differ = [name for name in first if first[name] != second.get(name)]
    print("\nToggle density of output pins per unit (1e6/s)")
    for unit, (a, b) in sorted(by_unit(first, second).items()):
        count = sum(1 for name in differ if unit_of(name) == unit)
        print(f"  {unit:8s} {a / 1e6:12.1f} {b / 1e6:12.1f} {change(a, b)}  {count:6d} outputs differ")

    families = by_unit({k: v for k, v in first.items() if unit_of(k) == args.unit},
                       {k: v for k, v in second.items() if unit_of(k) == args.unit}, family_of)
    print(f"\nFamilies of {args.unit} by change of toggle density (1e6/s)")
    ranked = sorted(families.items(), key=lambda item: -abs(item[1][1] - item[1][0]))
    for family, (a, b) in ranked[:args.top]:
        print(f"  {family:48s} {a / 1e6:10.1f} {b / 1e6:10.1f} {change(a, b)}")
    same = sum(1 for a, b in families.values() if a == b)
    print(f"  {same} of {len(families)} families unchanged")

    # Parasitics
    first, second = read_capacitance(args.first), read_capacitance(args.second)
    print(f"\nNet capacitance per unit (pF), {CORNER}")
    for unit, (a, b) in sorted(by_unit(first, second).items()):
        count = sum(1 for name in first if unit_of(name) == unit and first[name] != second.get(name))
        print(f"  {unit:8s} {a:10.3f} {b:10.3f} {b - a:+9.4f}  {count:6d} nets differ")
    print(f"  nets only in the first: {len(set(first) - set(second))}, only in the second: {len(set(second) - set(first))}")


if __name__ == "__main__":
    main()
