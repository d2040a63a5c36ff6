#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : synchronizer unit test vectors from the model
# ============================================================================
"""Writes, for each case, the samples, settings, expected symbols, LTF window
positions and frame events that tb_sync.sv reads with $readmemh."""

import argparse
import importlib.util
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import sync  # noqa: E402

MODULATION = {"bpsk": 0, "qpsk": 1, "qam16": 2}


def frame_cfg(modulation, codewords, rate=0):
    return MODULATION[modulation] | (rate << 2) | (codewords << 3)


# ============================================================================
# Cases
# ============================================================================
def case_main(rng, second_frame=3):
    """Eight channels with their own level, CFO and settings. One channel
    carries a second frame and channel 5 is disabled."""
    cfos = [15e3, -15e3, 7.3e3, -2.1e3, 0.0, 11e3, -9e3, 13.5e3]
    levels = [64, 512, 128, 256, 100, 300, 80, 200]
    settings = [frame_cfg("qpsk", 1), frame_cfg("qam16", 2), frame_cfg("bpsk", 1),
                frame_cfg("qam16", 1), frame_cfg("qam16", 0), frame_cfg("qpsk", 1),
                frame_cfg("qam16", 3, rate=1), frame_cfg("bpsk", 0)]
    streams = []
    for chan in range(sync.CHANNELS):
        symbols = sync.symbol_count(settings[chan])
        frame_length = 960 + 160 * symbols
        start = 150 + 53 * chan
        starts = [start]
        if chan == second_frame:
            starts.append(start + frame_length + (0 if chan == 3 else 300))
        length = starts[-1] + frame_length + 200
        streams.append(sync.channel_stream(rng, length, starts, symbols, levels[chan],
                                           cfos[chan], 25, modulation=settings[chan] & 3))
    return streams, settings, 0xFF & ~(1 << 5), sync.SYNC_CFG_RESET, []


def case_six(rng):
    """Six channels served, samples of channels 6 and 7 still arrive, and the
    settings differ from reset (advance 4, end lag 3, plateau 48)."""
    settings = [frame_cfg("qam16", 1)] * sync.CHANNELS
    streams = []
    for chan in range(sync.CHANNELS):
        start = 120 + 71 * chan
        length = start + 960 + 320 + 150
        streams.append(sync.channel_stream(rng, length, [start], 2, 150 + 40 * chan,
                                           -14e3 + 4e3 * chan, 25, modulation=2))
    cfg = sync.encode_cfg(threshold=30, end_threshold=24, power_min=6, plateau=12,
                          advance=4, end_lag=3)
    return streams, settings, 0xFF, cfg, []


def case_reset(rng):
    """The main case with rst_n asserted after 1,000 samples of each channel,
    inside the LTF of most channels."""
    streams, settings, enable, cfg, _ = case_main(rng)
    return streams, settings, enable, cfg, [(8000, "reset")]


def case_enable(rng):
    """Channel 2 is disabled inside its first frame and enabled again before
    its second one."""
    streams, settings, enable, cfg, _ = case_main(rng, second_frame=2)
    return streams, settings, enable, cfg, [(4800, enable & ~(1 << 2)), (17600, enable)]


def case_toggle(rng):
    """Enable changes in mid-traffic: channel 2 as in the enable case, and
    channel 6 off and on again inside its first window."""
    streams, settings, enable, cfg, _ = case_main(rng, second_frame=2)
    events = [(4803, ("now", enable & ~(1 << 2))),
              (8 * 1350 + 6, ("now", enable & ~(1 << 2) & ~(1 << 6))),
              (8 * 1420 + 1, ("now", enable & ~(1 << 2))),
              (17605, ("now", enable))]
    return streams, settings, enable, cfg, events


def case_cfg(rng):
    """SYNC_CFG written on a confirmed STF plateau of channel 0, between
    cycles 1 and 2 of one of its slots. THRESHOLD goes from 40 to 30 and
    END_THRESHOLD from 33 to 24, so a slot that mixed old and new bits
    would compare against 62 and 56 and end the plateau."""
    streams, settings, enable, _, _ = case_main(rng)
    before = sync.encode_cfg(threshold=40, end_threshold=33, power_min=6, plateau=16,
                             advance=2, end_lag=2)
    return streams, settings, enable, before, [(None, ("cfg", sync.SYNC_CFG_RESET, 0, 20))]


def case_echo(rng):
    """Every channel through two paths at 30 dB. Channel 0 has an echo 7
    samples late at 0.92 of the first path, channel 3 one as strong as the
    first path. The first sample of each channel's second LTF symbol is
    returned with the case."""
    echoes = [(7, 0.92, 7.7e3, 200), (9, 0.94, -12e3, 150), (12, 0.76, 15e3, 400),
              (16, 1.0, -15e3, 300), (20, 0.85, 3e3, 64), (24, 0.7, -7e3, 350),
              (18, 0.9, 11e3, 256), (14, 0.8, 0.0, 100)]
    settings = [frame_cfg("qam16", 1)] * sync.CHANNELS
    streams = []
    second_ltf = []
    for chan, (delay, gain, cfo, level) in enumerate(echoes):
        start = 140 + 47 * chan
        symbols = sync.symbol_count(settings[chan])
        length = start + 960 + 160 * symbols + 200
        echo = (delay, gain * np.exp(2j * np.pi * rng.uniform()))
        streams.append(sync.channel_stream(rng, length, [start], symbols, level, cfo, 30,
                                           modulation=2, echo=echo))
        second_ltf.append(start + 640 + sync.STF_TO_WINDOW)
    delays = [delay for delay, _, _, _ in echoes]
    return streams, settings, 0xFF, sync.SYNC_CFG_RESET, [], second_ltf, delays, True


def echo_streams(rng, echoes, settings):
    streams = []
    second_ltf = []
    for chan, (delay, gain, cfo, level) in enumerate(echoes):
        start = 140 + 47 * chan
        symbols = sync.symbol_count(settings[chan])
        length = start + 960 + 160 * symbols + 200
        echo = (delay, gain * np.exp(2j * np.pi * rng.uniform()))
        streams.append(sync.channel_stream(rng, length, [start], symbols, level, cfo, 30,
                                           modulation=2, echo=echo))
        second_ltf.append(start + 640 + sync.STF_TO_WINDOW)
    return streams, second_ltf


def case_sidelobe(rng):
    """Echoes of 4 to 15 samples at 0.89 to 0.98 of the first path, set for
    the 32-sample segment timing of release 1.5, whose side lobes reached
    11/16 of the peak before the first path on channels 0 and 2. Every
    window must lie in the span."""
    echoes = [(4, 0.95, 14.3e3, 79), (12, 0.94, -4.7e3, 489), (5, 0.98, 9e3, 229),
              (15, 0.98, 11.5e3, 240), (15, 0.92, -2.9e3, 478), (11, 0.89, 11.4e3, 506),
              (8, 0.98, -5.7e3, 223), (11, 0.95, -6.8e3, 163)]
    settings = [frame_cfg("qam16", 1)] * sync.CHANNELS
    streams, second_ltf = echo_streams(rng, echoes, settings)
    delays = [delay for delay, _, _, _ in echoes]
    return streams, settings, 0xFF, sync.SYNC_CFG_RESET, [], second_ltf, delays, False


def case_sidelobe4(rng):
    """As sidelobe with other echoes, ADVANCE 4 and END_LAG 3."""
    echoes = [(19, 0.97, -1.8e3, 181), (6, 0.88, 9e3, 397), (16, 0.94, 1.5e3, 430),
              (15, 0.97, -11.8e3, 118), (7, 0.94, -2.9e3, 96), (12, 0.96, 13.1e3, 104),
              (16, 0.92, 13.9e3, 418), (25, 0.97, -6.2e3, 333)]
    settings = [frame_cfg("qam16", 1)] * sync.CHANNELS
    streams, second_ltf = echo_streams(rng, echoes, settings)
    delays = [delay for delay, _, _, _ in echoes]
    cfg = sync.encode_cfg(threshold=30, end_threshold=24, power_min=6, plateau=16,
                          advance=4, end_lag=3)
    return streams, settings, 0xFF, cfg, [], second_ltf, delays, False


def case_strong(rng):
    """Echoes stronger than the first path, 1.2 to 2 times it. Channel 0
    has the echo of 16 samples at 1.5 times the first path, CFO 12 kHz and
    level 200. Every window must lie in the span, also that of channel 6
    with its echo at 2.0 times the first path."""
    echoes = [(16, 1.5, 12e3, 200), (10, 1.2, -8.1e3, 240), (12, 1.3, 4.4e3, 310),
              (19, 1.6, -13.2e3, 150), (8, 1.8, 9.7e3, 120), (22, 1.4, -3.3e3, 280),
              (14, 2.0, 6.1e3, 100), (25, 1.25, -10.6e3, 180)]
    settings = [frame_cfg("qam16", 1)] * sync.CHANNELS
    streams, second_ltf = echo_streams(rng, echoes, settings)
    delays = [delay for delay, _, _, _ in echoes]
    return streams, settings, 0xFF, sync.SYNC_CFG_RESET, [], second_ltf, delays, False


def scaled_streams(rng, echoes, settings):
    """As echo_streams with each echo given by its complex gain and the
    channel's SNR, and the sum of the two paths scaled to the channel's
    level."""
    streams = []
    second_ltf = []
    for chan, (delay, gain, cfo, level, snr) in enumerate(echoes):
        start = 140 + 47 * chan
        symbols = sync.symbol_count(settings[chan])
        length = start + 960 + 160 * symbols + 200
        streams.append(sync.channel_stream(rng, length, [start], symbols, level, cfo, snr,
                                           modulation=2, echo=(delay, gain), scaled=True))
        second_ltf.append(start + 640 + sync.STF_TO_WINDOW)
    return streams, second_ltf


def fixed_case(rng, order):
    """The model's fixed two-path cases (sync.FIXED_ECHOES) at level 200
    and each at its own SNR, in the given order over the channels, each
    with its own noise."""
    echoes = []
    for index in order:
        delay, gain, phase, cfo, snr = sync.FIXED_ECHOES[index]
        echoes.append((delay, gain * np.exp(1j * phase), cfo, 200, snr))
    settings = [frame_cfg("qam16", 1)] * sync.CHANNELS
    streams, second_ltf = scaled_streams(rng, echoes, settings)
    delays = [echo[0] for echo in echoes]
    return streams, settings, 0xFF, sync.SYNC_CFG_RESET, [], second_ltf, delays, False


def case_fixed(rng):
    """The five fixed cases on channels 0 to 4 and the first three again."""
    return fixed_case(rng, [0, 1, 2, 3, 4, 0, 1, 2])


def case_fixed2(rng):
    """The five fixed cases again, then the last two and the first."""
    return fixed_case(rng, [3, 4, 0, 1, 2, 3, 4, 0])


def case_fixed6(rng):
    """Channels 0 to 5 of the five fixed cases and the second one (six
    channels served)."""
    return fixed_case(rng, [2, 3, 4, 0, 1, 1, 2, 3])


def case_fixed7(rng):
    """Channels 0 to 6 of the five fixed cases in another order (seven
    channels served)."""
    return fixed_case(rng, [4, 3, 2, 1, 0, 4, 3, 2])


def case_paths(rng):
    """Fixed cases 5 to 10 on channels 0 to 5, near-equal paths at 30, 20
    and 16 dB and later paths 1.6 to 2.0 times the first, and cases 5 and 6
    again on channels 6 and 7."""
    return fixed_case(rng, [5, 6, 7, 8, 9, 10, 5, 6])


def case_paths2(rng):
    """As paths with other noise and another order."""
    return fixed_case(rng, [8, 9, 10, 5, 6, 7, 8, 9])


def case_paths7(rng):
    """As paths with seven channels served and another order."""
    return fixed_case(rng, [7, 8, 9, 10, 5, 6, 7, 8])


def case_paths6(rng):
    """As paths with six channels served, in reverse order."""
    return fixed_case(rng, [10, 9, 8, 7, 6, 5, 10, 9])


def random_case(rng, largest, snrs, smallest=0.0):
    """Echoes drawn over the whole delay spread (1 to 30 samples) and
    amplitudes from smallest to largest times the first path, with random
    phase, CFO (+-15 kHz) and level (64 to 400), channel c at SNR snrs[c]."""
    echoes = [(int(rng.integers(1, 31)),
               rng.uniform(smallest, largest) * np.exp(2j * np.pi * rng.uniform()),
               rng.uniform(-15e3, 15e3), rng.uniform(64, 400), snr) for snr in snrs]
    settings = [frame_cfg("qam16", 1)] * sync.CHANNELS
    streams, second_ltf = scaled_streams(rng, echoes, settings)
    delays = [echo[0] for echo in echoes]
    return streams, settings, 0xFF, sync.SYNC_CFG_RESET, [], second_ltf, delays, False


def case_random(rng):
    """Echoes up to 1.5 times the first path at 30 dB."""
    return random_case(rng, 1.5, [30] * sync.CHANNELS)


def case_random30(rng):
    """Echoes up to 2.2 times the first path at 30 dB."""
    return random_case(rng, 2.2, [30] * sync.CHANNELS)


def case_random20(rng):
    """Echoes up to 2.2 times the first path at 20 dB."""
    return random_case(rng, 2.2, [20] * sync.CHANNELS)


def case_random16(rng):
    """Echoes up to 2.2 times the first path at 16 dB."""
    return random_case(rng, 2.2, [16] * sync.CHANNELS)


def case_far(rng):
    """Fixed cases 12 to 18 (later paths 2.9 to 3.9 times the first at 30
    and 24 dB) on channels 0 to 6, case 12 again on channel 7."""
    return fixed_case(rng, [11, 12, 13, 14, 15, 16, 17, 11])


def case_far2(rng):
    """As far with other noise, cases 15 to 18, 12 to 15."""
    return fixed_case(rng, [14, 15, 16, 17, 11, 12, 13, 14])


def case_far7(rng):
    """As far with CHANNELS = 7, cases 18 down to 12."""
    return fixed_case(rng, [17, 16, 15, 14, 13, 12, 11, 17])


def case_far6(rng):
    """As far with CHANNELS = 6, cases 13 to 18."""
    return fixed_case(rng, [12, 13, 14, 15, 16, 17, 12, 13])


def strong_case(rng, snrs, smallest=0.0):
    """Echoes from smallest to 4 times the first path, the channels at
    snrs. One window a run may lie late, on the later path (timing bit 9),
    as the model's self-test allows for echoes 3 to 4 times the first path
    (synchronizer section 8)."""
    case = random_case(rng, 4.0, snrs, smallest)
    return case[:-1] + (False, True)


def case_random4_30(rng):
    """Echoes up to 4 times the first path at 30 dB."""
    return strong_case(rng, [30] * sync.CHANNELS)


def case_random4_24(rng):
    """Echoes up to 4 times the first path at 24 dB."""
    return strong_case(rng, [24] * sync.CHANNELS)


def case_random4_20(rng):
    """Echoes up to 4 times the first path at 20 dB."""
    return strong_case(rng, [20] * sync.CHANNELS)


def case_random4_16(rng):
    """Echoes up to 4 times the first path at 16 dB."""
    return strong_case(rng, [16] * sync.CHANNELS)


def case_mixed4(rng):
    """Echoes up to 4 times the first path, the channels at 30, 24, 20 and
    16 dB in turn."""
    return strong_case(rng, [(30, 24, 20, 16)[chan % 4] for chan in range(sync.CHANNELS)])


def case_strong4_30(rng):
    """Echoes 2.5 to 4 times the first path at 30 dB."""
    return strong_case(rng, [30] * sync.CHANNELS, 2.5)


def case_strong4_16(rng):
    """Echoes 2.5 to 4 times the first path at 16 dB."""
    return strong_case(rng, [16] * sync.CHANNELS, 2.5)


def case_strong4_mixed(rng):
    """Echoes 2.5 to 4 times the first path, the channels at 30, 24, 20 and
    16 dB in turn."""
    return strong_case(rng, [(30, 24, 20, 16)[chan % 4] for chan in range(sync.CHANNELS)], 2.5)


def case_mixed(rng):
    """Echoes up to 2.2 times the first path, the channels at 30, 20 and
    16 dB in turn."""
    return random_case(rng, 2.2, [(30, 20, 16)[chan % 3] for chan in range(sync.CHANNELS)])


def floor_case(rng, threshold, end_threshold):
    """Single-path frames at 30 dB with a plateau test below 16: the
    plateau must still end before the LTF timing needs it, so that the
    windows lie in the prefix of the second LTF symbol and not 128 samples
    late."""
    single = [(0, 0.0, cfo, level) for cfo, level in
              ((7.7e3, 200), (-12e3, 150), (15e3, 400), (-15e3, 300), (3e3, 64),
               (-7e3, 350), (11e3, 256), (0.0, 100))]
    settings = [frame_cfg("qam16", 1)] * sync.CHANNELS
    streams, second_ltf = echo_streams(rng, single, settings)
    cfg = sync.encode_cfg(threshold=threshold, end_threshold=end_threshold, power_min=6,
                          plateau=16, advance=2, end_lag=2)
    return streams, settings, 0xFF, cfg, [], second_ltf, [0] * sync.CHANNELS, False


def case_floor(rng):
    """THRESHOLD 30 with END_THRESHOLD 4."""
    return floor_case(rng, 30, 4)


def case_floor2(rng):
    """THRESHOLD 4 with END_THRESHOLD 24."""
    return floor_case(rng, 4, 24)


CASES = {"main": (case_main, 8), "six": (case_six, 6), "reset": (case_reset, 8),
         "enable": (case_enable, 8), "toggle": (case_toggle, 8), "cfg": (case_cfg, 8),
         "echo": (case_echo, 8), "echo6": (case_echo, 6), "sidelobe": (case_sidelobe, 8),
         "sidelobe4": (case_sidelobe4, 8), "strong": (case_strong, 8),
         "floor": (case_floor, 8), "floor2": (case_floor2, 8), "fixed": (case_fixed, 8),
         "fixed2": (case_fixed2, 8), "fixed6": (case_fixed6, 6), "random": (case_random, 8),
         "random2": (case_random, 8), "random6": (case_random, 6), "fixed7": (case_fixed7, 7),
         "random7": (case_random, 7), "paths": (case_paths, 8), "paths2": (case_paths2, 8),
         "paths7": (case_paths7, 7), "paths6": (case_paths6, 6), "random30": (case_random30, 8),
         "random20": (case_random20, 8), "random16": (case_random16, 8),
         "mixed7": (case_mixed, 7), "mixed6": (case_mixed, 6), "far": (case_far, 8),
         "far2": (case_far2, 8), "far7": (case_far7, 7), "far6": (case_far6, 6),
         "random4_30": (case_random4_30, 8), "random4_24": (case_random4_24, 8),
         "random4_20": (case_random4_20, 8), "random4_16": (case_random4_16, 8),
         "mixed4_7": (case_mixed4, 7), "mixed4_6": (case_mixed4, 6),
         "strong4_30": (case_strong4_30, 8), "strong4_16": (case_strong4_16, 8),
         "strong4_7": (case_strong4_mixed, 7), "strong4_6": (case_strong4_mixed, 6)}


def plateau_sample(model, samples, cfg_sync, settings, enable, chan, margin):
    """Number of the first sample of chan that finds its run confirmed for
    margin samples."""
    cfg = model.decode_cfg(cfg_sync)
    state = [model.Channel() for _ in range(model.CHANNELS)]
    history = [(0, 0)] * (model.CHANNELS * model.HISTORY)
    for number, (other, i, q) in enumerate(samples):
        if not (enable >> other) & 1:
            continue
        channel = state[other]
        if (other == chan and channel.mode == model.MODE_SEARCH
                and channel.count >= 4 * cfg["plateau"] + margin):
            return number
        model.process_sample(channel, history, other, int(i), int(q), cfg, settings[other])
    raise ValueError(f"channel {chan} never holds a confirmed run")


# ============================================================================
# Files
# ============================================================================
def equalize(rng, streams):
    longest = max(len(stream) for stream in streams)
    padded = []
    for stream in streams:
        tail = sync.channel_stream(rng, longest - len(stream), [], 0, 100, 0.0, 25)
        padded.append(list(stream) + tail)
    return padded


def write_case(model, name, directory, seed):
    builder, channels = CASES[name]
    rng = np.random.default_rng(seed)
    streams, settings, enable, cfg, events, *truth = builder(rng)
    samples = sync.interleave(equalize(rng, streams))
    trace = []
    statuses = []

    # A SYNC_CFG write in the slot of sample n counts from sample n + 1 on
    cfg_write = 0
    for index, (number, action) in enumerate(events):
        if isinstance(action, tuple) and action[0] == "cfg":
            _, cfg_write, chan, margin = action
            number = plateau_sample(model, samples, cfg, settings, enable, chan, margin)
            events[index] = (number, action)
    model_events = []
    for number, action in events:
        if isinstance(action, tuple) and action[0] == "cfg":
            model_events.append((number + 1, ("cfg", action[1])))
        elif isinstance(action, tuple):
            model_events.append((number, action[1]))
        else:
            model_events.append((number, action))
    symbols = model.run_sync(samples, cfg, settings, enable, channels=channels, trace=trace,
                             events=model_events, status_log=statuses)
    frames = [entry for entry in trace if entry[0] == "frame"]
    windows = [entry for entry in trace if entry[0] == "window"]

    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "samples.hex"), "w") as out:
        for chan, i, q in samples:
            out.write(f"{(chan << 24) | ((q & 0xFFF) << 12) | (i & 0xFFF):07x}\n")
    with open(os.path.join(directory, "symbols.hex"), "w") as out:
        for symbol in symbols:
            kind = 1 if symbol["kind"] == "data" else 0
            header = (symbol["chan"] << 13) | (kind << 12) | (int(symbol["last"]) << 11)
            out.write(f"{header | symbol['cfg']:08x}\n")
            for i, q in symbol["samples"]:
                out.write(f"{((q & 0xFFFF) << 16) | (i & 0xFFFF):08x}\n")
    with open(os.path.join(directory, "frames.hex"), "w") as out:
        for _, _, chan, _, status in frames:
            out.write(f"{(chan << 16) | status:05x}\n")
    with open(os.path.join(directory, "events.hex"), "w") as out:
        # Kind 1 is a reset and kind 2 an enable change, both with the unit
        # idle. Kind 3 is an enable change in mid-traffic, and kind 4 the
        # SYNC_CFG write of setup word 15 in the slot of the given sample.
        for number, action in events:
            if action == "reset":
                kind, mask = 1, 0
            elif isinstance(action, tuple) and action[0] == "cfg":
                kind, mask = 4, 0
            elif isinstance(action, tuple):
                kind, mask = 3, action[1]
            else:
                kind, mask = 2, action
            out.write(f"{(number << 12) | (kind << 8) | mask:08x}\n")
    with open(os.path.join(directory, "timing.hex"), "w") as out:
        # A count, then two words per LTF window: its channel, the channel's
        # sample that starts it in the model and that of the second LTF
        # symbol, then the echo delay with bit 8 set where the window must
        # also lie within ADVANCE + 2 samples of that symbol. Samples of a
        # channel are counted in round-robin arrival order.
        entries = []
        if truth:
            second_ltf, delays, near = truth[:3]
            late_ok = len(truth) > 3 and truth[3]
            # The first window of each channel, that of its frame; a later
            # one comes from noise found as a frame after it
            timed = set()
            for _, number, chan in windows:
                if chan in timed:
                    continue
                timed.add(chan)
                entries.append((chan << 29) | ((number // sync.CHANNELS + 1) << 14)
                               | second_ltf[chan])
                entries.append((int(late_ok) << 9) | (int(near) << 8) | delays[chan])
        out.write(f"{len(entries) // 2:08x}\n")
        for entry in entries:
            out.write(f"{entry:08x}\n")
    with open(os.path.join(directory, "status.hex"), "w") as out:
        for status in statuses:
            out.write("".join(f"{word:04x}" for word in reversed(status)) + "\n")
    with open(os.path.join(directory, "setup.hex"), "w") as out:
        words = [cfg, enable] + list(settings) + [len(samples), len(symbols), len(frames),
                                                  channels, len(events), cfg_write]
        for word in words:
            out.write(f"{word:08x}\n")
    per_channel = [sum(1 for s in symbols if s["chan"] == c) for c in range(sync.CHANNELS)]
    print(f"{name}: {len(samples)} samples, {len(frames)} frames, "
          f"symbols per channel {per_channel}")


def load_model(path):
    spec = importlib.util.spec_from_file_location("sync_copy", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(HERE, "..", "..", "..", "build", "sync",
                                                      "vectors"))
    parser.add_argument("--seed", type=int, default=2)
    parser.add_argument("--model", help="another copy of the synchronizer model for the "
                        "expected outputs, the cases still from model/sync.py")
    parser.add_argument("cases", nargs="*", help="cases to write, all by default")
    args = parser.parse_args()
    model = load_model(args.model) if args.model else sync
    unknown = [name for name in args.cases if name not in CASES]
    if unknown:
        parser.error(f"no such case: {' '.join(unknown)}")

    # Seeds follow the order of CASES, so a new case goes at its end
    for number, name in enumerate(CASES):
        if not args.cases or name in args.cases:
            write_case(model, name, os.path.join(args.out, name), args.seed + number)


if __name__ == "__main__":
    main()
