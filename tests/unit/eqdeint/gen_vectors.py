# ============================================================================
# gen_vectors.py : staged symbols and expected LLRs for the eqdeint bench
# ============================================================================
"""Writes into OUT_DIR the staging words of a sequence of symbols on several
channels, the column groups that model/eq.py expects for every data symbol
and the load beats that model/deint.py expects, as hex files for the
testbench. Usage: gen_vectors.py OUT_DIR [SEED] [stall|reset|close]; the
stall set runs eight 16-QAM channels side by side for the bench's drop run,
the reset set stops four 16-QAM channels by rst_n in mid-symbol and then
starts new traffic, and the close set ends a frame of every channel between
its first and its last codeword.
"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import deint  # noqa: E402
import eq  # noqa: E402
import fft  # noqa: E402
import transmitter  # noqa: E402

# Scale fields with every mantissa in use: BPSK k 9 m 1, QPSK k 8 m 2,
# 16-QAM k 7 m 3
CFG_EQ = (9 | 1 << 5) | (8 | 2 << 5) << 7 | (7 | 3 << 5) << 14

# Frames: (channel, modulation, rate, codewords in cfg, data symbols sent,
# st_last on the last one sent, level, SNR in dB); a short count leaves the
# frame unfinished, closed early by st_last or by the next LTF. With "cut",
# the channel's EN is cleared at the st_done of the last symbol sent, which
# stands for one still in flight from the FFT, and set again at the LTF of
# the channel's next frame.
FRAMES = [
    (0, 2, 0, 2, None, True, 1265.0, 25.0),
    (3, 1, 1, 3, None, True, 420.0, 22.0),
    (5, 0, 0, 1, None, True, 3370.0, 15.0),
    (7, 2, 1, 0, None, True, 800.0, 28.0),
    (2, 1, 0, 3, 4, True, 1265.0, 25.0),
    (2, 2, 0, 16, 6, False, 1265.0, 25.0, "cut"),
    (4, 0, 1, 3, 1, False, 900.0, 20.0, "cut"),
    (6, 2, 0, 2, 1, False, 1265.0, 25.0),
    (6, 3, 0, 2, None, True, 2000.0, 30.0),
    (0, 0, 1, 2, None, True, 600.0, 12.0),
    (2, 1, 1, 2, None, True, 900.0, 20.0),
]

# Eight 16-QAM rate 1/2 channels of five codewords, then a second frame on
# half of them
STALL_FRAMES = [(c, 2, 0, 5, None, True, 1265.0, 25.0) for c in range(8)] + \
               [(c, 2, 0, 2, None, True, 1265.0, 25.0) for c in range(0, 8, 2)]

# Reset run: rst_n falls during data symbol 3 of four 16-QAM channels, with
# codewords waiting in the pool, then the second list runs from reset
RESET_BEFORE = [(c, 2, 0, 4, None, True, 1265.0, 25.0) for c in (1, 3, 4, 6)]
RESET_AFTER = [
    (1, 2, 0, 2, None, True, 1265.0, 25.0),
    (3, 1, 1, 3, None, True, 420.0, 22.0),
    (5, 0, 0, 1, None, True, 3370.0, 15.0),
    (6, 2, 1, 1, None, True, 800.0, 28.0),
]
RESET_SYMBOL = 4 + 4 * 3

# Close run: each channel's first frame ends after one or two of its
# codewords, by a cut or by the next LTF, then a one-codeword frame follows
# on every channel. Rates alternate between channels, so that the group taken
# before a close belongs to a frame of the other rate.
CLOSE_FRAMES = [
    (0, 2, 0, 3, 3, False, 1265.0, 25.0, "cut"),
    (1, 1, 1, 3, 4, False, 420.0, 22.0),
    (2, 2, 0, 3, 3, False, 900.0, 20.0),
    (3, 1, 1, 2, 5, False, 1265.0, 25.0, "cut"),
    (4, 2, 0, 3, 3, False, 1265.0, 25.0),
    (5, 2, 1, 4, 5, False, 800.0, 28.0, "cut"),
    (6, 1, 0, 3, 4, False, 420.0, 22.0),
    (7, 0, 1, 2, 8, False, 3370.0, 15.0, "cut"),
] + [(c, 1, c % 2, 1, None, True, 1265.0, 25.0) for c in range(8)]


def symbol_bins(tones, channel, phase, level, snr_db, generator):
    body = np.fft.ifft(tones) * 128 / np.sqrt(104)
    signal = np.fft.ifft(np.fft.fft(body) * channel) * np.exp(1j * phase) * level
    sigma = level / np.sqrt(2) / 10 ** (snr_db / 20)
    signal = signal + sigma * (generator.standard_normal(128) + 1j * generator.standard_normal(128))
    samples = [(int(np.clip(np.rint(v.real), -32768, 32767)),
                int(np.clip(np.rint(v.imag), -32768, 32767))) for v in signal]
    return fft.fft_symbol(samples)


def frame_symbols(frame, generator):
    """(chan, kind, last, cfg, bins, enable) of one frame, LTF first, where
    enable is the channel's new EN at the symbol's st_done, or None."""
    chan, modulation, rate, n_cw, sent, ends, level, snr_db = frame[:8]
    cut = len(frame) > 8 and frame[8] == "cut"
    bits = eq.BITS_PER_TONE[modulation]
    cfg = (n_cw << 3) | (rate << 2) | modulation
    n_sym = -(-648 * max(n_cw, 1) // (96 * bits))
    count = n_sym if sent is None else sent

    taps = generator.standard_normal(3) + 1j * generator.standard_normal(3)
    taps *= np.array([1.0, 0.4, 0.2]) / np.sqrt(np.sum(np.abs(taps) ** 2))
    channel = np.fft.fft(taps, 128)
    channel /= np.sqrt(np.mean(np.abs(channel) ** 2))
    phase = generator.uniform(-np.pi, np.pi)

    symbols = [(chan, 0, 0, cfg, symbol_bins(transmitter.ltf_tones(), channel, phase, level, snr_db + 6, generator),
                None)]
    for s in range(count):
        coded = generator.integers(0, 2, 96 * bits, dtype=np.uint8)
        positioned = np.zeros_like(coded)
        positioned[transmitter.interleaver(min(bits, 4))] = coded
        tones = np.zeros(128, dtype=complex)
        for k, value in zip(eq.DATA_TONES, transmitter.map_tones(positioned, bits)):
            tones[k % 128] = value
        for k in eq.PILOT_TONES:
            tones[k % 128] = 1.0
        phase += generator.uniform(-0.3, 0.3)
        bins = symbol_bins(tones, channel, phase, level, snr_db, generator)
        symbols.append((chan, 1, int(s == count - 1 and ends), cfg, bins, 0 if cut and s == count - 1 else None))
    return symbols


def interleave(frames):
    """Round robin over the frames, keeping each channel's frames in order."""
    queues = {}
    for frame_list in frames:
        queues.setdefault(frame_list[0][0], []).extend(frame_list)
    order = []
    while any(queues.values()):
        for chan in sorted(queues):
            if queues[chan]:
                order.append(queues[chan].pop(0))
    return order


def main():
    out = sys.argv[1]
    generator = np.random.default_rng(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    mode = sys.argv[3] if len(sys.argv) > 3 else ""
    os.makedirs(out, exist_ok=True)

    if mode == "reset":
        before = interleave([frame_symbols(frame, generator) for frame in RESET_BEFORE])[:RESET_SYMBOL]
        after = interleave([frame_symbols(frame, generator) for frame in RESET_AFTER])
        symbols = before + after
        reset_symbol = len(before)
    else:
        frames = {"stall": STALL_FRAMES, "close": CLOSE_FRAMES}.get(mode, FRAMES)
        symbols = interleave([frame_symbols(frame, generator) for frame in frames])
        reset_symbol = 0

    info = []
    words = []
    groups = []
    codewords = []
    disabled = set()
    reset_group = 0
    for s, (chan, kind, last, cfg, bins, enable) in enumerate(symbols):
        # Fresh models from rst_n on, and only the new traffic's codewords
        if s == 0 or s == reset_symbol:
            equalizer = eq.EqualizerModel(cfg_eq=CFG_EQ)
            assembler = deint.DeintModel()
            codewords = []
            reset_group = len(groups)
        if kind == 0 and chan in disabled:
            enable = 1
        if enable is not None:
            codewords += assembler.set_enable(chan, bool(enable))
            if enable:
                disabled.discard(chan)
            else:
                disabled.add(chan)
        info.append((int(enable is not None) << 16) | (int(enable == 1) << 17) | (chan << 13) | (kind << 12)
                    | (last << 11) | cfg)
        words += fft.staging_words(bins)
        if kind == 0:
            equalizer.ltf(chan, bins)
            codewords += assembler.frame_start(chan)
            continue
        symbol_groups = equalizer.groups(chan, bins, cfg)
        for g, group in enumerate(symbol_groups):
            value = 0
            for r, llr in enumerate(group):
                value |= (llr & 0x3F) << (6 * r)
            groups.append((int(last and g == 7) << 291) | (chan << 288) | value)
        flat = [llr for group in symbol_groups for llr in group]
        codewords += assembler.symbol(chan, flat, cfg, bool(last))

    # Every channel's marker must follow a codeword of its own frame, or the
    # frame's total does not decide it
    if mode == "close":
        delivered = [0] * 8
        closed_late = set()
        for word in codewords:
            if word["drop"]:
                if delivered[word["chan"]] > 0:
                    closed_late.add(word["chan"])
                delivered[word["chan"]] = 0
            elif word["pkt_last"]:
                delivered[word["chan"]] = 0
            else:
                delivered[word["chan"]] += 1
        if closed_late != set(range(8)):
            sys.exit(f"close set: channels {sorted(set(range(8)) - closed_late)} close no frame after a codeword")

    beats = []
    for word in codewords:
        values = deint.beats(word)
        for b, value in enumerate(values):
            first = int(b == 0)
            final = int(b == len(values) - 1)
            beats.append((int(word["cut"]) << 63) | (int(word["drop"]) << 62) | (word["pkt_last"] << 61)
                         | (word["rate"] << 60)
                         | (word["chan"] << 57) | (first << 56) | (final << 55) | value)

    def write(name, values, digits):
        with open(os.path.join(out, name), "w") as handle:
            for value in values:
                handle.write(f"{value:0{digits}x}\n")

    write("info.hex", info, 5)
    write("words.hex", words, 16)
    write("groups.hex", groups, 73)
    write("beats.hex", beats, 16)
    write("counts.hex", [len(info), len(groups), len(beats), CFG_EQ, reset_symbol, reset_group], 8)
    print(f"{len(info)} symbols, {len(groups)} groups, {len(codewords)} codewords "
          f"({sum(w['drop'] for w in codewords)} markers), {len(beats)} beats in {out}")


if __name__ == "__main__":
    main()
