#!/usr/bin/env python3
# ============================================================================
# decap_cap.py : decap cell capacitance and leakage per corner
# ============================================================================
import argparse
import json
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
STDCELL = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"
NGSPICE = PDK_ROOT / "ihp-sg13g2/libs.tech/ngspice"
LIBERTY = FLOW_HOME / "platforms/ihp-sg13g2/lib"
OUTPUT = Path(__file__).resolve().parents[1] / "build/decap"

CELLS = ["sg13g2_decap_4", "sg13g2_decap_8"]

# Corner    models  supply (V)  temperature (C)  Liberty
CORNERS = {
    "slow":    ("mos_ss", 1.08, 125, "sg13g2_stdcell_slow_1p08V_125C.lib"),
    "typical": ("mos_tt", 1.20, 25,  "sg13g2_stdcell_typ_1p20V_25C.lib"),
    "fast":    ("mos_ff", 1.32, -40, "sg13g2_stdcell_fast_1p32V_m40C.lib"),
}

# The AC point is set at 100 MHz because the package resonance of the supply
# usually falls near there. The cell is a plain capacitor at that frequency,
# since its conductance matches its susceptance only below 100 kHz and the
# simulated capacitance stays flat up to 10 GHz. Im/Re must exceed QUALITY.
FREQUENCY = 100e6
AC_AMPLITUDE = 1.0
QUALITY = 100.0

# In inversion the charge centroid and poly depletion add roughly 0.5 to
# 0.8 nm to the 2 nm oxide, so the simulated capacitance is 70 to 80% of the
# oxide estimate. A factor 1.5 either way holds that, and still fails a cell
# with one gate open (about half the estimate) or a unit slip in W or L.
HAND_FACTOR = 1.5

# The Liberty leakage was characterized on these models, so more than 10%
# apart means a wrong corner, supply or netlist.
LEAKAGE_TOLERANCE = 0.10

EPSILON_OX = 3.9 * 8.8541878e-12
SUFFIX = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


class DecapError(Exception):
    pass


def value(text):
    match = re.fullmatch(r"([-+]?[\d.]+(?:e[-+]?\d+)?)([fpnum]?)", text.strip().lower())
    if not match:
        raise DecapError(f"cannot read the SPICE value {text!r}")
    return float(match.group(1)) * SUFFIX[match.group(2)]


# ============================================================================
# Kit netlist and models
# ============================================================================
def read_subckt(path, cell):
    """Subcircuit text and its devices as (name, d, g, s, b, model, w, l, m)."""
    lines = Path(path).read_text().splitlines()
    start = next((index for index, line in enumerate(lines)
                  if re.match(rf"\.subckt\s+{re.escape(cell)}\s", line, re.I)), None)
    if start is None:
        raise DecapError(f"no subcircuit {cell} in {path}")
    end = next(index for index in range(start, len(lines)) if re.match(r"\.ends", lines[index], re.I))
    body = lines[start:end + 1]
    if body[0].split()[2:] != ["VDD", "VSS"]:
        raise DecapError(f"{cell} has pins {body[0].split()[2:]}, not VDD VSS")

    devices = []
    for line in body[1:-1]:
        if line.startswith("*") or not line.strip():
            continue
        words = line.split()
        params = dict(word.lower().split("=", 1) for word in words[6:] if "=" in word)
        if not re.match(r"[XM]", words[0], re.I) or not {"w", "l"} <= params.keys():
            raise DecapError(f"cannot read the device line {line!r} of {cell}")
        devices.append((words[0], *words[1:6], value(params["w"]), value(params["l"]),
                        value(params.get("m", "1"))))
    if not devices:
        raise DecapError(f"{cell} holds no device")
    return "\n".join(body), devices


def oxide_thickness(section):
    """Oxide thickness (m) of sg13_lv_nmos and sg13_lv_pmos in one corner section."""
    parameters = (NGSPICE / "models/sg13g2_moslv_parm.lib").read_text()
    corners = (NGSPICE / "models/cornerMOSlv.lib").read_text()
    block = re.search(rf"^\.LIB {section}\n(.*?)^\.ENDL {section}", corners, re.M | re.S)
    if not block:
        raise DecapError(f"no section {section} in cornerMOSlv.lib")
    thickness = {}
    for kind in ("nmos", "pmos"):
        base = re.search(rf"toxo\s*=\s*'([\d.e+-]+)\*sg13g2_lv_{kind}_toxo'", parameters)
        scale = re.search(rf"sg13g2_lv_{kind}_toxo\s*=\s*([\d.]+)", block.group(1))
        if not base or not scale:
            raise DecapError(f"no oxide thickness for sg13_lv_{kind} in {section}")
        thickness[f"sg13_lv_{kind}"] = float(base.group(1)) * float(scale.group(1))
    return thickness


def liberty_leakage(path, cell):
    text = Path(path).read_text()
    if 'leakage_power_unit : "1pW"' not in text:
        raise DecapError(f"{path} does not give leakage in pW")
    match = re.search(rf"cell \({cell}\) \{{.*?cell_leakage_power : ([\d.e+-]+);", text, re.S)
    if not match:
        raise DecapError(f"no cell_leakage_power for {cell} in {path}")
    return float(match.group(1))


# ============================================================================
# Simulation
# ============================================================================
DECK = """* {cell} between VDD and VSS, {corner} corner
.lib cornerMOSlv.lib {section}
.temp {temperature}
{subckt}
Xcell vdd 0 {cell}
Vdd vdd 0 dc {supply} ac {amplitude}
.control
op
let leak = -i(vdd)
echo "result leak $&leak"
ac lin 1 {frequency} {frequency}
let ireal = -real(i(vdd))
let iimag = -imag(i(vdd))
echo "result real $&ireal"
echo "result imag $&iimag"
.endc
.end
"""


def simulate(folder, cell, corner, subckt):
    section, supply, temperature, _ = CORNERS[corner]
    deck = folder / f"{cell}_{corner}.cir"
    deck.write_text(DECK.format(cell=cell, corner=corner, section=section, temperature=temperature,
                                subckt=subckt, supply=supply, amplitude=AC_AMPLITUDE, frequency=FREQUENCY))
    environment = dict(os.environ, PDK_ROOT=str(PDK_ROOT), PDK="ihp-sg13g2", OMP_NUM_THREADS="1")
    try:
        run = subprocess.run(["ngspice", "-b", deck.name], cwd=folder, env=environment,
                             capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise DecapError(f"ngspice on {deck}: {error}")
    log = run.stdout + run.stderr
    deck.with_suffix(".log").write_text(log)

    errors = [line for line in log.splitlines() if re.search(r"\berror\b|singular|not found", line, re.I)]
    if run.returncode != 0 or errors:
        raise DecapError(f"ngspice failed on {deck} (exit {run.returncode}): {'; '.join(errors[:3])}")
    results = dict(re.findall(r"^result (\w+) (\S+)$", log, re.M))
    if set(results) != {"leak", "real", "imag"}:
        raise DecapError(f"ngspice printed no measurement for {cell} at {corner} (see {deck.with_suffix('.log')})")
    return {key: float(text) for key, text in results.items()}


# ============================================================================
# Main
# ============================================================================
def measure(cell, netlist, folder):
    subckt, devices = read_subckt(netlist, cell)
    rows = {}
    for corner, (section, supply, temperature, liberty) in CORNERS.items():
        thickness = oxide_thickness(section)
        hand = 0.0
        for name, drain, gate, source, bulk, model, width, length, multiplier in devices:
            if model not in thickness:
                raise DecapError(f"{cell} {name}: no oxide thickness for model {model}")
            device = EPSILON_OX * width * length * multiplier / thickness[model]
            print(f"  {cell} {corner:8s} {name} {model} W {width * 1e6:.2f} um L {length * 1e6:.2f} um"
                  f" tox {thickness[model] * 1e9:.3f} nm  {device * 1e15:6.2f} fF")
            hand += device

        result = simulate(folder, cell, corner, subckt)
        capacitance = result["imag"] / (2 * math.pi * FREQUENCY * AC_AMPLITUDE)
        leakage = result["leak"]
        library = liberty_leakage(LIBERTY / liberty, cell)
        rows[corner] = {
            "supply_v": supply,
            "temperature_c": temperature,
            "models": section,
            "capacitance_ff": round(capacitance * 1e15, 4),
            "oxide_estimate_ff": round(hand * 1e15, 4),
            "conductance_ns": round(result["real"] * 1e9, 4),
            "leakage_pa": round(leakage * 1e12, 3),
            "leakage_pw": round(leakage * supply * 1e12, 3),
            "liberty_leakage_pw": library,
        }

        where = f"{cell} at {corner}"
        if not capacitance > 0 or not leakage > 0:
            raise DecapError(f"{where}: capacitance {capacitance:.4g} F, leakage {leakage:.4g} A, not positive")
        if not 1 / HAND_FACTOR <= capacitance / hand <= HAND_FACTOR:
            raise DecapError(f"{where}: {capacitance * 1e15:.2f} fF simulated against {hand * 1e15:.2f} fF"
                             f" from the oxide, outside a factor {HAND_FACTOR}")
        if result["imag"] < QUALITY * abs(result["real"]):
            raise DecapError(f"{where}: not capacitive at {FREQUENCY:.3g} Hz"
                             f" (Im {result['imag']:.3g} A, Re {result['real']:.3g} A)")
        if abs(leakage * supply * 1e12 / library - 1) > LEAKAGE_TOLERANCE:
            raise DecapError(f"{where}: leakage {leakage * supply * 1e12:.2f} pW against"
                             f" {library} pW in {liberty}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Capacitance and leakage of the decap cells per corner.")
    parser.add_argument("--netlist", default=str(STDCELL), help="cell netlist (default: the kit's)")
    parser.add_argument("--cells", nargs="+", default=CELLS)
    parser.add_argument("--output", default=str(OUTPUT / "decap_cells.json"))
    arguments = parser.parse_args()

    output = Path(arguments.output)
    folder = output.parent / "decks"
    folder.mkdir(parents=True, exist_ok=True)
    shutil.copy(NGSPICE / ".spiceinit", folder / ".spiceinit")

    try:
        cells = {cell: measure(cell, arguments.netlist, folder) for cell in arguments.cells}
    except (DecapError, OSError) as error:
        print(f"decap_cap: FAIL {error}")
        return 1

    print(f"\n{'Cell':16s}{'Corner':9s}{'C (fF)':>9s}{'oxide (fF)':>12s}{'leak (pA)':>11s}"
          f"{'leak (pW)':>11s}{'Liberty (pW)':>14s}")
    for cell, rows in cells.items():
        for corner, row in rows.items():
            print(f"{cell:16s}{corner:9s}{row['capacitance_ff']:9.3f}{row['oxide_estimate_ff']:12.3f}"
                  f"{row['leakage_pa']:11.2f}{row['leakage_pw']:11.2f}{row['liberty_leakage_pw']:14.3f}")

    record = {
        "netlist": arguments.netlist,
        "models": str(NGSPICE / "models/cornerMOSlv.lib"),
        "frequency_hz": FREQUENCY,
        "cells": cells,
    }
    output.write_text(json.dumps(record, indent=2) + "\n")
    print(f"decap_cap: wrote {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
