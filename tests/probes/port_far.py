#!/usr/bin/env python3
# ============================================================================
# port_far.py : the fixed cases of much stronger later paths at the ports
# ============================================================================
"""The fixed two-path cases 12 to 18 of the synchronizer model
(FIXED_ECHOES, later paths 2.86 to 3.87 times the first path) at the
block's ports, in the top-level testbench.

Each draw builds one case with the test case generator's classes: channels
0 to 6 carry cases 12 to 18 and channel 7 case 12 again, one 16-QAM rate
3/4 codeword each (CH_CFG = 0x1D, CTRL = 0x183, CW_DONE enabled), the sum
of the two paths at level 200 and the noise at the case's SNR below it.
The generator's models must deliver every codeword with its transmitted
bits. The case is written as the testbench's rates case into a folder of
its own, and the testbench, built in Verilator from the RTL of A0 and, with
--b1-rtl, of B1, runs it there (its rates run: settings, samples, every
codeword and the counters against the models). The testbench in tb/ and
the cases in tests/cases are not changed.

Usage: port_far.py --out DIR [--draws N] [--seed S] [--b1-rtl DIR]
"""
import argparse
import math
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests"))
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import sync  # noqa: E402
import transmitter as tx  # noqa: E402

ORDER = [11, 12, 13, 14, 15, 16, 17, 11]


def far_case(seed):
    case = gen_cases.Case("rates", seed, tx.even_phases())
    setting = gen_cases.ch_cfg_value(tx.QAM16, "3/4", 1)
    assert setting == 0x1D and gen_cases.ctrl() == 0x183
    case.setup(gen_cases.ctrl(), gen_cases.CW_DONE, [setting] * tx.CHANNELS)
    for chan, index in enumerate(ORDER):
        delay, amplitude, phase, cfo, snr = sync.FIXED_ECHOES[index]
        scale = 1 + amplitude ** 2
        case.conditions[chan] = dict(level=200 / math.sqrt(scale),
                                     snr_db=snr - 10 * math.log10(scale), cfo_hz=cfo,
                                     echo=(delay, amplitude * complex(math.cos(phase),
                                                                      math.sin(phase))))
        start = gen_cases.LEAD_SAMPLES + int(case.rng.integers(0, 300))
        case.frame(chan, start, tx.QAM16, "3/4", 1)
    return case


def build(rtl, out):
    files = out / "files.f"
    text = (ROOT / "tb" / "files.f").read_text()
    lines = []
    for line in text.splitlines():
        if line.startswith("rtl/"):
            lines.append(f"{ROOT / rtl}/{line[4:]}")
        elif line.strip() and not line.startswith(("+", "-", "$")):
            lines.append(str(ROOT / line))
        else:
            lines.append(line)
    files.write_text("\n".join(lines) + "\n")
    log = out / "build.log"
    with open(log, "w") as handle:
        status = subprocess.call(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal",
                                  "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
                                  "--top-module", "jiuhua_rx_tb", "-Mdir", str(out / "obj"),
                                  "-f", str(files)], stdout=handle, stderr=subprocess.STDOUT)
    if status != 0:
        raise SystemExit(f"build of {rtl} failed, see {log}")
    return out / "obj" / "Vjiuhua_rx_tb"


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", required=True)
    parser.add_argument("--draws", type=int, default=4)
    parser.add_argument("--seed", type=int, default=42)
    parser.add_argument("--b1-rtl", default="")
    args = parser.parse_args()
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    revisions = [("A0", "rtl")] + ([("B1", args.b1_rtl)] if args.b1_rtl else [])
    binaries = {}
    for revision, rtl in revisions:
        folder = out / revision.lower()
        folder.mkdir(exist_ok=True)
        binaries[revision] = build(rtl, folder)
    failed = 0
    for draw in range(args.draws):
        folder = out / f"draw{draw}"
        cases = folder / "tests" / "cases"
        cases.mkdir(parents=True, exist_ok=True)
        case = far_case(args.seed + draw)
        case.build()
        case.run_models()
        case.save(cases)
        for revision, _ in revisions:
            log = folder / f"{revision.lower()}.log"
            with open(log, "w") as handle:
                subprocess.call([str(binaries[revision]), "+test=rates", f"+revision={revision}",
                                 "+period_ns=8.51"], cwd=folder, stdout=handle,
                                stderr=subprocess.STDOUT)
            lines = log.read_text().splitlines()
            verdict = [line for line in lines if line.startswith("BENCH ")]
            ok = verdict[-1:] == ["BENCH PASS"]
            failed += not ok
            print(f"draw {draw} (seed {args.seed + draw}) {revision}: "
                  f"{verdict[-1] if verdict else 'no verdict'}, models: every codeword decoded",
                  flush=True)
    print(f"{args.draws * len(revisions) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
