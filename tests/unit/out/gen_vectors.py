# ============================================================================
# gen_vectors.py : drain beats and expected AXI4-Stream beats for tb_out
# ============================================================================
"""Writes drain.hex, expect.hex and counts.hex for the output unit testbench,
from a random codeword stream packed by model/out.py.

drain.hex holds one drain beat a line: bits [8:0], chan [11:9], last [12],
first [13], drop [14], pkt_last [15]. expect.hex holds one AXI4-Stream beat a
line: tdata [31:0], tuser [34:32], tlast [35]. counts.hex holds the two line
counts.
"""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import out  # noqa: E402

RATE_BITS = (324, 486)


def codeword(rng, chan, bits, pkt_last, drop):
    values = [] if drop else [int(bit) for bit in rng.integers(0, 2, bits)]
    return {"chan": chan, "bits": values, "pkt_last": pkt_last, "drop": drop}


def fixed_cases(rng, channels):
    """Packets that exercise the held-back beat and empty packets."""
    stream = []
    last = channels - 1

    # Eight codewords fill whole beats, then the dropped ninth ends the packet
    for index in range(8):
        stream.append(codeword(rng, 1, 324, False, False))
    stream.append(codeword(rng, 1, 0, True, True))

    # A packet of dropped codewords only, interleaved with another channel
    stream.append(codeword(rng, 4, 0, False, True))
    stream.append(codeword(rng, last - 1, 486, True, False))
    stream.append(codeword(rng, 4, 0, True, True))

    # Single-codeword packets at both rates
    stream.append(codeword(rng, 0, 324, True, False))
    stream.append(codeword(rng, last, 486, True, False))

    # One-codeword packets of channel 3 back to back. At rate 1/2 each ends
    # with a 4-bit TLAST beat while the next one reads the channel's store,
    # and a marker right after such a packet must send nothing.
    for index in range(12):
        stream.append(codeword(rng, 3, 324, True, False))
        if index % 3 == 2:
            stream.append(codeword(rng, 3, 0, True, True))
    return stream


def random_stream(rng, count, channels):
    """Codewords of interleaved packets on every channel."""
    open_packets = {}
    stream = []

    while len(stream) < count or open_packets:
        if len(stream) < count:
            chan = int(rng.integers(0, channels))
        else:
            chan = next(iter(open_packets))

        if chan not in open_packets:
            length = int(rng.choice([1, 2, 3, 5, 8, 9, 12, 17]))
            rate_bits = RATE_BITS[int(rng.integers(0, 2))]
            all_dropped = rng.random() < 0.05
            open_packets[chan] = [length, rate_bits, all_dropped]

        remaining, rate_bits, all_dropped = open_packets[chan]
        last = remaining == 1
        drop = all_dropped or rng.random() < 0.15
        stream.append(codeword(rng, chan, rate_bits, last, drop))

        if last:
            del open_packets[chan]
        else:
            open_packets[chan][0] = remaining - 1

    return stream


def encode_drain(beat):
    bits, first, last, chan, pkt_last, drop = beat
    return bits | (chan << 9) | (last << 12) | (first << 13) | (drop << 14) | (pkt_last << 15)


def encode_axis(beat):
    tdata, tuser, tlast = beat
    return tdata | (tuser << 32) | (tlast << 35)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--codewords", type=int, default=600)
    parser.add_argument("--channels", type=int, default=8, choices=range(6, 9))
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    stream = fixed_cases(rng, args.channels) + random_stream(rng, args.codewords, args.channels)

    drain = [beat for item in stream for beat in out.drain_beats(item)]
    expected = out.pack(stream)

    folder = pathlib.Path(args.out or ROOT / "build" / "regsout" / "out" / f"vectors_{args.channels}")
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "drain.hex").write_text("".join(f"{encode_drain(beat):04x}\n" for beat in drain))
    (folder / "expect.hex").write_text("".join(f"{encode_axis(beat):09x}\n" for beat in expected))
    (folder / "counts.hex").write_text(f"{len(drain):08x}\n{len(expected):08x}\n")
    print(f"gen_vectors: {len(stream)} codewords, {len(drain)} drain beats, {len(expected)} beats to {folder}")


if __name__ == "__main__":
    main()
