#!/usr/bin/env python3
# ============================================================================
# level_case.py : an echo for the rates case at the synchronizer's path level
# ============================================================================
"""Searches echoes for channel 6 of the testbench case rates whose first
path reaches the synchronizer's path level (PATH_LEVEL) exactly, on a sample
whose correlation has the larger imaginary part with an odd count, so that
the low bit of the magnitude decides whether the window is timed on the
first path or on the echo. For each echo whose LTF window moves when that
bit is taken as 0, the case is decoded by the models both ways and the
echo is printed. The search stops at the first echo with which every
codeword of the case is decoded right and the last codeword of channel 6,
the run's last, ends with another iteration count, limit or fail flag,
which DEC_STATUS shows at the end of the run.

Usage: level_case.py [--trials N] [--seed S]
Echo delays are drawn from 16 to 30 samples, amplitudes from 1.8 to 2.4
times the first path, and phases at random. The case uses the echo at which
the search stops with the defaults (trial 49: channel 6's last codeword
takes 2 iterations from the first path and 5 with the bit cleared)."""
import argparse
import math
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases  # noqa: E402
import sync  # noqa: E402

CHANNEL = 6
EXACT = sync.ltf_magnitude


def low_bit_cleared(channel):
    """The magnitude with bit 0 of the imaginary size taken as 0 where that
    size is the larger one."""
    mask = (1 << sync.REFERENCE_LENGTH) - 1
    real = (sync._ones(~(channel.signs_i ^ sync.REFERENCE_I) & mask)
            + sync._ones(~(channel.signs_q ^ sync.REFERENCE_Q) & mask) - sync.REFERENCE_LENGTH)
    imag = (sync._ones(~(channel.signs_q ^ sync.REFERENCE_I) & mask)
            + sync._ones((channel.signs_i ^ sync.REFERENCE_Q) & mask) - sync.REFERENCE_LENGTH)
    real, imag = abs(real), abs(imag)
    if real >= imag:
        return real + (imag >> 1)
    return (imag & ~1) + (real >> 1)


def window_start(case):
    """Sample count of channel CHANNEL at which its first LTF window starts."""
    state = sync.Channel()
    history = [(0, 0)] * (sync.CHANNELS * sync.HISTORY)
    cfg = sync.decode_cfg(sync.SYNC_CFG_RESET)
    count = 0
    for _, chan, i, q in case.events:
        if chan != CHANNEL:
            continue
        count += 1
        waiting = state.mode == sync.MODE_WAIT
        sync.process_sample(state, history, chan, int(i), int(q), cfg, 0)
        if waiting and state.mode == sync.MODE_LTF:
            return count
    return None


def build(echo):
    case = gen_cases.rates()
    case.conditions[CHANNEL]["echo"] = echo
    case.build()
    return case


def last_verdict(echo, magnitude):
    """Iterations, limit and fail flag of channel CHANNEL's last codeword, or
    None when the models do not decode every codeword of the case right."""
    sync.ltf_magnitude = magnitude
    try:
        case = build(echo)
        case.run_models()
        result = case.frames[CHANNEL][-1]["results"][-1]
        return result.iterations, result.limit, result.fail
    except AssertionError:
        return None
    finally:
        sync.ltf_magnitude = EXACT


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--trials", type=int, default=400)
    parser.add_argument("--seed", type=int, default=35)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    for trial in range(args.trials):
        delay = int(rng.integers(16, 31))
        amplitude = float(rng.uniform(1.8, 2.4))
        phase = float(rng.uniform(0, 2 * math.pi))
        echo = (delay, amplitude * complex(math.cos(phase), math.sin(phase)))
        case = build(echo)
        exact = window_start(case)
        sync.ltf_magnitude = low_bit_cleared
        cleared = window_start(case)
        sync.ltf_magnitude = EXACT
        if exact == cleared:
            continue
        right = last_verdict(echo, EXACT)
        wrong = last_verdict(echo, low_bit_cleared)
        print(f"trial {trial}: delay {delay}, amplitude {amplitude!r}, phase {phase!r}: "
              f"window at {exact} against {cleared}; last codeword (iterations, limit, fail) "
              f"{right} against {wrong}", flush=True)
        if right is not None and wrong is not None and wrong != right:
            return 0
    return 1


if __name__ == "__main__":
    sys.exit(main())
