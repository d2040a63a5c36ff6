#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : sample streams and plans of the stop testbench
# ============================================================================
# Usage: gen_vectors.py <out> <seed>
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import ldpc  # noqa: E402
import transmitter as tx  # noqa: E402
from transmitter import QPSK, QAM16  # noqa: E402

CHANNELS = 8


def write_hex(path, words, width):
    digits = (width + 3) // 4
    path.write_text("".join(f"{int(word) & ((1 << width) - 1):0{digits}x}\n" for word in words))


def sample_words(streams):
    """Sample n of channel c at word 8 n + c, {q, i} in 24 bits."""
    length = len(streams[0][0])
    words = []
    for n in range(length):
        for i, q in streams:
            words.append((int(q[n]) & 0xFFF) << 12 | (int(i[n]) & 0xFFF))
    return words


# ============================================================================
# Overflow case: noise only, stops right after a burst
# ============================================================================
def overflow_case(out, rng):
    # Eight stops after single bursts, then four after longer runs
    bursts = [1] * 8 + [int(rng.integers(10, 31)) for _ in range(4)]
    waits = [int(rng.integers(100, 2001)) for _ in bursts]
    stops = len(bursts)
    tail = 20
    length = sum(bursts) + tail
    streams = [tx.quantize(tx.noise(rng, length, 30.0, 0.0)) for _ in range(CHANNELS)]

    out.mkdir(parents=True, exist_ok=True)
    write_hex(out / "samples.hex", sample_words(streams), 24)
    write_hex(out / "plan.hex", [stops, tail] + bursts + waits, 32)


# ============================================================================
# Pulse case: EN cleared and set again while the datapath stands
# ============================================================================
def pulse_case(out, rng):
    lead = 100
    old = tx.Frame(rng, QAM16, "1/2", 1)
    stop = lead + tx.STF_SAMPLES + 24
    gaps = [int(rng.integers(10, 81)) for _ in range(CHANNELS)]
    fresh = [tx.Frame(rng, QPSK, "3/4", 1) for _ in range(CHANNELS)]
    length = stop + max(gaps) + fresh[0].length() + 200
    wait = int(rng.integers(100, 3001))

    streams = []
    for c in range(CHANNELS):
        channel = tx.Channel(rng, length, level=192.0, snr_db=30.0)
        channel.place(old, lead)
        channel.signal[stop:] = 0
        channel.frames.clear()
        channel.place(fresh[c], stop + gaps[c])
        streams.append(channel.samples())

    # Expected packet of each channel, 32 information bits a word, bit 0 first
    words = []
    bits = ldpc.info_length("3/4")
    beats = -(-bits // 32)
    for frame in fresh:
        padded = np.zeros(beats * 32, dtype=np.uint8)
        padded[:bits] = frame.info[0]
        for b in range(beats):
            words.append(sum(int(padded[32 * b + j]) << j for j in range(32)))

    out.mkdir(parents=True, exist_ok=True)
    write_hex(out / "samples.hex", sample_words(streams), 24)
    write_hex(out / "plan.hex", [length, stop, wait, beats], 32)
    write_hex(out / "expected.hex", words, 32)


# ============================================================================
# Ghost case: EN cleared and set again just after each channel's LTF window
# ============================================================================
def ghost_case(out, rng):
    """A 16-QAM frame on every channel whose LTF window closes before EN is
    cleared and set again, then a QPSK rate 3/4 frame after the first one's
    end. The first frame's LTF is still on its way to the deinterleaver
    when EN comes back."""
    lead = 100
    old = tx.Frame(rng, QAM16, "1/2", 1)
    gaps = [int(rng.integers(50, 201)) for _ in range(CHANNELS)]
    fresh = [tx.Frame(rng, QPSK, "3/4", 1) for _ in range(CHANNELS)]
    second = lead + old.length()
    length = second + max(gaps) + fresh[0].length() + 200

    streams = []
    for c in range(CHANNELS):
        channel = tx.Channel(rng, length, level=192.0, snr_db=30.0)
        channel.place(old, lead)
        channel.place(fresh[c], second + gaps[c])
        streams.append(channel.samples())

    words = []
    bits = ldpc.info_length("3/4")
    beats = -(-bits // 32)
    for frame in fresh:
        padded = np.zeros(beats * 32, dtype=np.uint8)
        padded[:bits] = frame.info[0]
        for b in range(beats):
            words.append(sum(int(padded[32 * b + j]) << j for j in range(32)))

    out.mkdir(parents=True, exist_ok=True)
    write_hex(out / "samples.hex", sample_words(streams), 24)
    write_hex(out / "plan.hex", [length, 0, 0, beats], 32)
    write_hex(out / "expected.hex", words, 32)


if __name__ == "__main__":
    out = pathlib.Path(sys.argv[1])
    seed = int(sys.argv[2])
    overflow_case(out / "overflow", np.random.default_rng(seed))
    pulse_case(out / "pulse", np.random.default_rng(seed + 1000))
    ghost_case(out / "ghost", np.random.default_rng(seed + 2000))
