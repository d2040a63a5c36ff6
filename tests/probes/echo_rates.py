#!/usr/bin/env python3
# ============================================================================
# echo_rates.py : LTF window placement and frame loss through two paths
# ============================================================================
"""Two-path frames through the synchronizer model and through the whole
receiver model, per band of echo amplitude and per SNR.

Each frame is one 16-QAM codeword, rate 1/2 or the rate that --rate
gives, on its own channel, eight channels at a time in even phases, at the reset settings or the SYNC_CFG
value that --sync-cfg gives. The echo delay d
is drawn from 1 to 30 samples (or the range that --delays gives), the echo
phase, the CFO (+-15 kHz) and the
data-field level (64 to 400) at random. A band of 0 to 0 is a single path.

With --fixed the rows are instead the fixed two-path cases of
model/sync.py (FIXED_ECHOES), each with its own delay, amplitude, phase,
CFO and SNR, the sum of the paths at level 200 and the noise that SNR below
it. --snr is then ignored.

For each band the table gives the frames whose windows were not placed,
those whose first LTF window sample lies outside the span that the echo
leaves free (from d - 32 samples before the second LTF symbol to its
start), those of them that lie late, on the echo, the windows that start
exactly ADVANCE + END_LAG - 2 samples early (nominal, 2 at reset), the earliest
window, the codewords that the receiver model does not deliver with
every information bit right, those that it does not deliver when each LTF
window is placed at its nominal place instead (the same samples, the
synchronizer's timing replaced), and those lost with the design's window
but decoded with the nominal one.

Usage: echo_rates.py [--frames N] [--seed S] [--snr DB ...] [--model FILE]
       [--band LO HI ...] [--delays FIRST LAST] [--sync-cfg VALUE] [--fixed]
       [--rate 1/2|3/4] [--nominal] [--workers N]
--nominal also decodes every frame with its window at the nominal place.
--model runs another copy of the synchronizer model (for instance that of
an earlier release, written out with git show) in place of model/sync.py.
"""
import argparse
import importlib.util
import math
import os
import pathlib
import sys
from multiprocessing import Pool

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

BANDS = [(0.0, 0.0), (0.0, 0.5), (0.5, 0.7), (0.7, 0.9), (0.9, 1.0), (1.0, 1.2), (1.4, 1.6),
         (1.9, 2.1)]
WORKERS = 8


def _load(model):
    # The model is loaded once a process: the receiver model holds the
    # module it imported first, and --nominal patches that one
    current = sys.modules.get("sync")
    if model and (current is None or getattr(current, "__file__", None) != model):
        spec = importlib.util.spec_from_file_location("sync", model)
        module = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(module)
        sys.modules["sync"] = module
    import sync  # noqa: F401
    import receiver  # noqa: F401
    import transmitter  # noqa: F401


def _fixed_cases():
    """FIXED_ECHOES of model/sync.py, whatever model --model runs."""
    spec = importlib.util.spec_from_file_location("sync_cases", ROOT / "model" / "sync.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.FIXED_ECHOES


def _nominal_receive(rx, sync, samples, setting, cfg_sync, windows):
    """The receiver model with each channel's LTF window started at the
    sample that windows gives (the channel's sample count after which the
    window starts): the synchronizer's own path search is held off, and the
    channel is moved to LTF after that sample."""
    saved = (sync.process_sample, sync.PATH_LEVEL, getattr(sync, "EARLY_LEVEL", None),
             sync.SEARCH_LIMIT)
    counts = {}

    def forced(channel, history, chan, i, q, cfg, frame_cfg):
        counts[chan] = counts.get(chan, 0) + 1
        result = saved[0](channel, history, chan, i, q, cfg, frame_cfg)
        if channel.mode == sync.MODE_WAIT and counts[chan] == windows.get(chan):
            channel.mode = sync.MODE_LTF
            channel.count = 0
        return result

    sync.process_sample = forced
    sync.PATH_LEVEL = sync.EARLY_LEVEL = sync.SEARCH_LIMIT = 1 << 30
    try:
        codewords, _ = rx.receive(samples, [setting] * len(windows), cfg_sync=cfg_sync)
    finally:
        sync.process_sample, sync.PATH_LEVEL, early, sync.SEARCH_LIMIT = saved
        if early is None:
            del sync.EARLY_LEVEL
        else:
            sync.EARLY_LEVEL = early
    return codewords


def _lost(codewords, chan, frame):
    got = [c for c in codewords if c["chan"] == chan and not c["drop"]]
    return not (len(got) == 1 and list(got[0]["bits"]) == frame.info[0].tolist())


def _batch(job):
    seed, low, high, snr, model, delay_range, cfg_sync, fixed, rate, nominal = job
    _load(model)
    sync = sys.modules["sync"]
    tx = sys.modules["transmitter"]
    rx = sys.modules["receiver"]
    rng = np.random.default_rng(seed)
    channels, frames, delays, starts = [], [], [], []
    for chan in range(tx.CHANNELS):
        if fixed is None:
            delay = int(rng.integers(delay_range[0], delay_range[1] + 1))
            gain = rng.uniform(low, high) * np.exp(2j * math.pi * rng.uniform())
            level, channel_snr, cfo = rng.uniform(64, 400), snr, rng.uniform(-15e3, 15e3)
        else:
            # A fixed case of the synchronizer model: the sum of the paths at
            # level 200, the noise snr dB below that level
            delay, amplitude, phase, cfo, snr = _fixed_cases()[fixed]
            gain = amplitude * np.exp(1j * phase)
            level = 200 / math.sqrt(1 + amplitude ** 2)
            channel_snr = snr - 10 * math.log10(1 + amplitude ** 2)
        frame = tx.Frame(rng, tx.QAM16, rate, 1)
        channel = tx.Channel(rng, frame.length() + 500, level=level, snr_db=channel_snr,
                             cfo_hz=cfo, echo=(delay, gain))
        start = 150 + 37 * chan
        channel.place(frame, start)
        channels.append(channel)
        frames.append(frame)
        delays.append(delay if fixed is not None or high > 0 else 0)
        starts.append(start)
    events = tx.schedule(channels, tx.even_phases())
    samples = [(chan, i, q) for _, chan, i, q in events]
    setting = tx.QAM16 | (tx.RATE_CODE[rate] << 2) | (1 << 3)

    trace = []
    sync.run_sync(samples, cfg_sync, [setting] * tx.CHANNELS, 0xFF, trace=trace)
    placed = {}
    for _, number, chan in (entry for entry in trace if entry[0] == "window"):
        # Samples of a channel in arrival order: count those before this one
        placed.setdefault(chan, sum(1 for c, _, _ in samples[:number + 1] if c == chan))
    codewords, _ = rx.receive(samples, [setting] * tx.CHANNELS, cfg_sync=cfg_sync)
    settings = sync.decode_cfg(cfg_sync)
    nominal_place = 2 - settings["advance"] - settings["end_lag"]
    if nominal:
        windows = {chan: starts[chan] + tx.STF_SAMPLES + 192 + nominal_place
                   for chan in range(tx.CHANNELS)}
        nominal_words = _nominal_receive(rx, sync, samples, setting, cfg_sync, windows)

    results = []
    for chan in range(tx.CHANNELS):
        second_ltf = starts[chan] + tx.STF_SAMPLES + 192
        offset = placed[chan] - second_ltf if chan in placed else None
        lost = _lost(codewords, chan, frames[chan])
        lost_nominal = _lost(nominal_words, chan, frames[chan]) if nominal else None
        results.append((delays[chan], offset, lost, lost_nominal))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--frames", type=int, default=400)
    parser.add_argument("--seed", type=int, default=9)
    parser.add_argument("--snr", type=float, nargs="+", default=[30.0, 20.0])
    parser.add_argument("--model", default="")
    parser.add_argument("--band", type=float, nargs=2, action="append")
    parser.add_argument("--delays", type=int, nargs=2, default=[1, 30])
    parser.add_argument("--sync-cfg", type=lambda text: int(text, 0), default=None)
    parser.add_argument("--fixed", action="store_true",
                        help="the model's fixed two-path cases, one row each, in place of bands")
    parser.add_argument("--rate", choices=["1/2", "3/4"], default="1/2")
    parser.add_argument("--workers", type=int, default=WORKERS)
    parser.add_argument("--nominal", action="store_true",
                        help="also decode each frame with its window at the nominal place")
    args = parser.parse_args()
    bands = [tuple(band) for band in args.band] if args.band else BANDS
    model = os.path.abspath(args.model) if args.model else ""
    _load(model)
    cfg_sync = (args.sync_cfg if args.sync_cfg is not None
                else sys.modules["sync"].SYNC_CFG_RESET)

    settings = sys.modules["sync"].decode_cfg(cfg_sync)
    start = 2 - settings["advance"] - settings["end_lag"]
    print(f"model {'model/sync.py' if not model else args.model}, {args.frames} frames a row, "
          f"seed {args.seed}, 16-QAM rate {args.rate}")
    print(f"{'Echo amplitude':16s} {'SNR':>5s} {'Missed':>7s} {'Outside':>8s} {'Late':>5s} "
          f"{'Nominal':>8s} {'Earliest':>9s} {'Lost':>5s}"
          + (f" {'Lost nominal':>12s} {'Window only':>11s}" if args.nominal else ""))
    fixed_cases = _fixed_cases()
    rows = ([(index, None, None) for index in range(len(fixed_cases))]
            if args.fixed else [(None, low, high) for low, high in bands])
    with Pool(args.workers) as pool:
        for row, (fixed, low, high) in enumerate(rows):
            for snr in ([fixed_cases[fixed][4]] if fixed is not None else args.snr):
                jobs = [(args.seed * 1_000_000 + row * 10_000 + int(snr) * 100 + k, low, high, snr,
                         model, args.delays, cfg_sync, fixed, args.rate, args.nominal)
                        for k in range(args.frames // 8)]
                results = [r for batch in pool.map(_batch, jobs) for r in batch]
                missed = sum(1 for _, offset, _, _ in results if offset is None)
                outside = [(d, o) for d, o, _, _ in results
                           if o is not None and not d - 32 <= o <= 0]
                late = sum(1 for _, o in outside if o > 0)
                lost = sum(1 for _, _, bad, _ in results if bad)
                offsets = [o for _, o, _, _ in results if o is not None]
                nominal = sum(1 for o in offsets if o == start)
                earliest = min(offsets) if offsets else 0
                if fixed is None:
                    label = f"{low:4.1f} to {high:4.1f}"
                else:
                    delay, amplitude = fixed_cases[fixed][:2]
                    label = f"d {delay:2d} at {amplitude:4.2f}"
                line = (f"{label:16s} {snr:5.0f} {missed:7d} {len(outside):8d} "
                        f"{late:5d} {nominal:8d} {earliest:9d} {lost:5d}")
                if args.nominal:
                    lost_nominal = sum(1 for _, _, _, bad in results if bad)
                    window_only = sum(1 for _, _, bad, good in results if bad and not good)
                    line += f" {lost_nominal:12d} {window_only:11d}"
                print(line, flush=True)


if __name__ == "__main__":
    main()
