# ============================================================================
# sync.py : bit-accurate model of the synchronizer unit
# ============================================================================
"""Frame detection, CFO correction and symbol windowing of u_sync, as the
RTL computes them, sample for sample."""

import math

import numpy as np

CHANNELS = 8

# ============================================================================
# Settings
# ============================================================================
ADVANCE_MAX = 4

# CORDIC angle steps atan(2^-i) in units of 2^-16 turn
ATAN_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
CORDIC_STEPS = len(ATAN_TABLE)
QUARTER_TURN = 16384

MODE_SEARCH = 0
MODE_WAIT = 1
MODE_LTF = 2
MODE_DATA = 3

SYMBOL_SAMPLES = 160
WINDOW_SAMPLES = 128
HISTORY = 32
# Start of the second LTF symbol after the first LTF sample
STF_TO_WINDOW = 192

# LTF timing: the long training symbol's samples, rotated by 96, in two
# bits a part: bit k of the sign words for symbol sample (96 + k) mod 128,
# set for a negative part (a zero part counts as positive), and bit k of the
# magnitude words set where the part's magnitude reaches the part RMS of the
# symbol. Each part stands for -3, -1, +1 or +3. A path's correlation with
# them is formed over the 128 samples from its LTF sample offset 32 to 159,
# judged at offset 160, 32 samples before the second symbol.
REFERENCE_LENGTH = 128
REFERENCE_START = 96
REFERENCE_I = 0x3991C997_D3271338_790F7B6C_6DBDE13C
REFERENCE_Q = 0x1FDB1E24_B70E480F_C133E846_3BD066F8
REFERENCE_MI = 0x11444D03_81644511_94310788_23C11853
REFERENCE_MQ = 0x1CB560DA_B60D5A70_104041D2_97040410
# Each received part in a frame state is taken as -3, -1, +1 or +3 in the
# same way, its magnitude bit set where the part reaches the level
# LEVEL_SCALE[e mod 2][f] 2^(e div 2) / 4 of the channel's power average P,
# with e the position of P's leading one and f the two bits below it. The
# level is about the RMS of one part of the derotated sample, 9.32 sqrt(P).
LEVEL_SCALE = ((40, 44, 48, 51), (56, 62, 67, 72))
# The search for the first path begins REFERENCE_LENGTH - 12 samples after
# the frame is detected and ends at SEARCH_LIMIT
SEARCH_START = 116
SEARCH_LIMIT = 192
# A path is taken at a correlation magnitude of PATH_LEVEL or more, out of
# about 470 for one path without noise; below the age PATH_AGE, while the
# register still holds samples from before the frame was found, at
# EARLY_LEVEL or more
PATH_LEVEL = 84
PATH_AGE = 124
EARLY_LEVEL = 125
# The peak of the first path is the largest of the sample that reaches the
# level and the CLIMB_LIMIT samples after it
CLIMB_LIMIT = 2
# A confirmed plateau also ends below END_FLOOR / (32 G)
END_FLOOR = 16


def decode_cfg(cfg_sync):
    return {
        "threshold": cfg_sync & 0x3F,
        "end_threshold": (cfg_sync >> 6) & 0x3F,
        "power_min": (cfg_sync >> 12) & 0xF,
        "plateau": (cfg_sync >> 16) & 0x3F,
        "advance": min((cfg_sync >> 22) & 0x7, ADVANCE_MAX),
        "end_lag": (cfg_sync >> 25) & 0xF,
    }


def encode_cfg(threshold, end_threshold, power_min, plateau, advance, end_lag):
    return (threshold | (end_threshold << 6) | (power_min << 12) | (plateau << 16)
            | (advance << 22) | (end_lag << 25))


SYNC_CFG_RESET = encode_cfg(threshold=30, end_threshold=24, power_min=6, plateau=16,
                            advance=2, end_lag=2)


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def symbol_count(frame_cfg):
    modulation = frame_cfg & 0x3
    codewords = (frame_cfg >> 3) & 0xFF
    if codewords == 0:
        codewords = 1
    shift = {0: 2, 1: 3}.get(modulation, 4)
    return (27 * codewords + (1 << shift) - 1) >> shift


# ============================================================================
# CORDIC
# ============================================================================
def cordic_vector(x, y):
    """Return (magnitude times the CORDIC gain, angle in 2^-16 turn)."""
    z = 0
    if x < 0:
        if y >= 0:
            x, y, z = y, -x, QUARTER_TURN
        else:
            x, y, z = -y, x, -QUARTER_TURN
    for step, angle in enumerate(ATAN_TABLE):
        if y < 0:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        else:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
    return x, wrap(z, 16)


def cordic_rotate(x, y, z):
    """Rotate (x, y) by z (signed 16-bit, 2^-16 turn), with the CORDIC gain."""
    top = (z >> 14) & 0x3
    if top == 1:
        x, y, z = -y, x, z - QUARTER_TURN
    elif top == 2:
        x, y, z = y, -x, z + QUARTER_TURN
    for step, angle in enumerate(ATAN_TABLE):
        if z >= 0:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        else:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
    return x, y


# ============================================================================
# Channel
# ============================================================================
class Channel:
    def __init__(self):
        self.mode = MODE_SEARCH
        self.primed = False
        self.index = 0
        self.count = 0
        self.theta = 0
        self.corr_re = 0
        self.corr_im = 0
        self.power = 0
        self.phase = 0
        self.remaining = 0
        self.frame_cfg = 0
        self.window = []
        self.signs_i = 0
        self.signs_q = 0
        self.mags_i = 0
        self.mags_q = 0
        self.peak = 0
        self.climb = 0
        self.timed = False

    def status(self):
        run = self.mode == MODE_SEARCH and self.count != 0
        return (self.mode | (run << 2) | (self.primed << 3)
                | (((self.theta >> 10) & 0xFFF) << 4))


def _leak(state, sample_term):
    return state - ((state + 8) >> 4) + ((sample_term + 32) >> 6)


def _ones(value):
    return bin(value).count("1")


def _product(signs, mags, reference, reference_mags, invert=False):
    """Half the correlation of one received part with one reference part,
    plus half the sum of the reference weights: the sum over the 128
    positions of (a + 2 a m - m) (1 + 2 mu), with a = 1 where the signs
    agree (differ, with invert), m the received and mu the reference
    magnitude bit."""
    mask = (1 << REFERENCE_LENGTH) - 1
    agree = (signs ^ reference) if invert else ~(signs ^ reference) & mask
    total = 0
    for group, weight in ((~reference_mags & mask, 1), (reference_mags, 3)):
        total += weight * (_ones(agree & group) + 2 * _ones(agree & mags & group)
                           - _ones(mags & group))
    return total


REFERENCE_OFFSET = REFERENCE_LENGTH + _ones(REFERENCE_MI) + _ones(REFERENCE_MQ)


def ltf_parts(channel):
    """Half the real and imaginary parts of the correlation of the
    channel's last 128 samples with the long training symbol."""
    real = (_product(channel.signs_i, channel.mags_i, REFERENCE_I, REFERENCE_MI)
            + _product(channel.signs_q, channel.mags_q, REFERENCE_Q, REFERENCE_MQ)
            - REFERENCE_OFFSET)
    imag = (_product(channel.signs_q, channel.mags_q, REFERENCE_I, REFERENCE_MI)
            + _product(channel.signs_i, channel.mags_i, REFERENCE_Q, REFERENCE_MQ, True)
            - REFERENCE_OFFSET)
    return real, imag


def ltf_magnitude(channel):
    """Magnitude of the correlation as max + 3 min / 8 of its halved parts."""
    real, imag = ltf_parts(channel)
    large, small = max(abs(real), abs(imag)), min(abs(real), abs(imag))
    return large + (small >> 2) + (small >> 3)


def part_level(power):
    """Magnitude level of a derotated part for the power average P."""
    if power == 0:
        return 0
    lead = power.bit_length() - 1
    fraction = ((power << 2) >> lead) & 3
    return (LEVEL_SCALE[lead & 1][fraction] << (lead >> 1)) >> 2


def shift_signs(channel, i, q, level=None):
    """Shift a sample into the sign and magnitude registers. Samples in
    SEARCH (level None) enter with magnitude bits of zero."""
    top = REFERENCE_LENGTH - 1
    channel.signs_i = (channel.signs_i >> 1) | ((i < 0) << top)
    channel.signs_q = (channel.signs_q >> 1) | ((q < 0) << top)
    big_i = level is not None and abs(i) >= level
    big_q = level is not None and abs(q) >= level
    channel.mags_i = (channel.mags_i >> 1) | (big_i << top)
    channel.mags_q = (channel.mags_q >> 1) | (big_q << top)


def process_sample(channel, history, chan, i, q, cfg, frame_cfg):
    """Advance one channel by one sample. Returns (symbol or None, frame)."""
    slot = chan * HISTORY + channel.index
    older = history[slot] if channel.primed else (0, 0)
    history[slot] = (i, q)
    was_primed = channel.primed
    if channel.index == HISTORY - 1:
        channel.primed = True
    channel.index = (channel.index + 1) % HISTORY

    # Power and lag-32 correlation of this sample
    if was_primed:
        power = _leak(channel.power, i * i + q * q)
        corr_re = _leak(channel.corr_re, i * older[0] + q * older[1])
        corr_im = _leak(channel.corr_im, q * older[0] - i * older[1])
    else:
        power = corr_re = corr_im = 0
    assert 0 <= power < (1 << 22)
    assert -(1 << 22) <= corr_re < (1 << 22) and -(1 << 22) <= corr_im < (1 << 22)

    magnitude_ltf = ltf_magnitude(channel)
    symbol = None
    frame = False

    if channel.mode == MODE_SEARCH:
        # Decision on the averages up to the previous sample
        magnitude, angle = cordic_vector(channel.corr_re, channel.corr_im)
        metric_ok = 32 * magnitude >= cfg["threshold"] * channel.power
        power_ok = channel.power >= (1 << cfg["power_min"])
        passed = was_primed and metric_ok and power_ok
        held = power_ok and 32 * magnitude >= cfg["end_threshold"] * channel.power
        floor_ok = 32 * magnitude >= END_FLOOR * channel.power
        confirmed = channel.count != 0 and channel.count >= 4 * cfg["plateau"]
        channel.power = power
        if confirmed and ((not passed and not held) or not floor_ok):
            channel.mode = MODE_WAIT
            channel.count = 0
            channel.peak = 0
            channel.climb = 0
            channel.timed = False
            channel.phase = 0
            channel.frame_cfg = frame_cfg
            channel.remaining = symbol_count(frame_cfg)
            channel.corr_re = channel.corr_im = 0
            frame = True
        else:
            channel.corr_re = corr_re
            channel.corr_im = corr_im
            if passed:
                if channel.count == 0:
                    channel.theta = (angle << 6) & 0x3FFFFF
                else:
                    step = wrap((angle << 6) - channel.theta, 22) >> 6
                    channel.theta = (channel.theta + step) & 0x3FFFFF
                channel.count = min(channel.count + 1, 255)
            elif not confirmed:
                channel.count = 0
        shift_signs(channel, i, q)
        return symbol, frame

    level = part_level(channel.power)
    channel.power = power
    omega = wrap(channel.theta, 22) >> 6
    channel.phase = wrap(channel.phase - omega, 21)
    x, y = cordic_rotate(i << 10, q << 10, wrap(channel.phase >> 5, 16))
    rotated = ((x + 128) >> 8, (y + 128) >> 8)
    shift_signs(channel, *rotated, level)

    if channel.mode == MODE_WAIT:
        # The first path is the first sample from SEARCH_START on whose
        # correlation reaches PATH_LEVEL (EARLY_LEVEL below PATH_AGE). Its peak is the largest of that
        # sample and the CLIMB_LIMIT samples after it (the earliest of equal
        # values), and the window starts 34 - END_LAG - ADVANCE samples
        # after the peak. A search that finds no path by SEARCH_LIMIT times
        # the window from that sample.
        countdown = 33 - cfg["end_lag"] - cfg["advance"]
        if not channel.timed:
            level_now = PATH_LEVEL if channel.count >= PATH_AGE else EARLY_LEVEL
            if channel.count >= SEARCH_START and magnitude_ltf >= level_now:
                channel.peak = magnitude_ltf
                channel.climb = 0
                channel.timed = True
                channel.count = countdown
            elif channel.count >= SEARCH_LIMIT:
                channel.climb = CLIMB_LIMIT
                channel.timed = True
                channel.count = countdown - 1
            else:
                channel.count += 1
            return symbol, frame
        if channel.climb < CLIMB_LIMIT:
            channel.climb += 1
            if magnitude_ltf > channel.peak:
                channel.peak = magnitude_ltf
                channel.count = countdown
                return symbol, frame
        if channel.count == 1:
            channel.mode = MODE_LTF
            channel.count = 0
        else:
            channel.count -= 1
        return symbol, frame

    position = channel.count
    if position < WINDOW_SAMPLES:
        channel.window.append(rotated)
    channel.count = 0 if position == SYMBOL_SAMPLES - 1 else position + 1
    if position == WINDOW_SAMPLES - 1:
        data = channel.mode == MODE_DATA
        last = data and channel.remaining == 1
        symbol = {
            "chan": chan,
            "kind": "data" if data else "ltf",
            "last": last,
            "cfg": channel.frame_cfg,
            "samples": channel.window,
        }
        channel.window = []
        if not data:
            channel.mode = MODE_DATA
        else:
            channel.remaining -= 1
            if last:
                channel.mode = MODE_SEARCH
                channel.count = 0
    return symbol, frame


def run_sync(samples, cfg_sync=SYNC_CFG_RESET, ch_frame_cfg=None, ch_enable=0xFF,
             channels=CHANNELS, trace=None, events=(), status_log=None):
    """Run the unit on (chan, i, q) samples in arrival order and return the
    symbols in the order the RTL signals them. trace, if given, receives the
    frame events and, as ("window", n, chan), the sample n after which each
    LTF window starts with the channel's next sample.

    events lists (sample number, action) pairs taken before that sample:
    "reset" for rst_n and a new cfg_ch_enable mask, both with the unit idle,
    or ("cfg", value) for a SYNC_CFG write that the unit takes from that
    sample's slot on. status_log, if given, receives the eight channels'
    status after each."""
    cfg = decode_cfg(cfg_sync)
    if ch_frame_cfg is None:
        ch_frame_cfg = [0] * CHANNELS
    if not isinstance(ch_enable, int):
        ch_enable = sum(1 << c for c, on in enumerate(ch_enable) if on)
    pending = sorted(events, key=lambda event: event[0])
    state = [Channel() for _ in range(CHANNELS)]
    history = [(0, 0)] * (CHANNELS * HISTORY)
    symbols = []
    for number, (chan, i, q) in enumerate(samples):
        taken = False
        while pending and pending[0][0] == number:
            action = pending.pop(0)[1]
            taken = True
            if action == "reset":
                state = [Channel() for _ in range(CHANNELS)]
            elif isinstance(action, tuple):
                cfg = decode_cfg(action[1])
            else:
                ch_enable = action
        # A disabled channel is held in reset but keeps its CFO estimate
        for other in range(CHANNELS):
            if not (ch_enable >> other) & 1:
                theta = state[other].theta
                state[other] = Channel()
                state[other].theta = theta
        if taken and status_log is not None:
            status_log.append([state[c].status() if c < channels else 0
                               for c in range(CHANNELS)])
        if chan >= channels or not (ch_enable >> chan) & 1:
            continue
        waiting = state[chan].mode == MODE_WAIT
        symbol, frame = process_sample(state[chan], history, chan, int(i), int(q),
                                       cfg, ch_frame_cfg[chan])
        if trace is not None and frame:
            trace.append(("frame", number, chan, wrap(state[chan].theta, 22),
                          state[chan].status()))
        if trace is not None and waiting and state[chan].mode == MODE_LTF:
            trace.append(("window", number, chan))
        if symbol is not None:
            symbols.append(symbol)
    return symbols


# ============================================================================
# Test frames
# ============================================================================
def training_signs(count):
    bits = [1] * 7
    for _ in range(count):
        bits.append(bits[-7] ^ bits[-4])
    return np.array([1 - 2 * b for b in bits[7:]])


ACTIVE_TONES = np.array(list(range(-52, 0)) + list(range(1, 53)))
PILOT_TONES = np.array([-49, -35, -21, -7, 7, 21, 35, 49])
DATA_TONES = np.array([k for k in ACTIVE_TONES if k not in PILOT_TONES])
STF_TONES = np.array([k for k in range(-52, 53, 4) if k != 0])


def _symbol(tones, values):
    spectrum = np.zeros(128, dtype=complex)
    spectrum[tones % 128] = values
    return np.fft.ifft(spectrum) * 128


def ltf_tones():
    return training_signs(104).astype(complex)


LEVELS = {0: [1.0], 1: [1 / math.sqrt(2)],
          2: [-3 / math.sqrt(10), -1 / math.sqrt(10), 1 / math.sqrt(10), 3 / math.sqrt(10)]}


def build_frame(rng, data_symbols, modulation=1, sent=None):
    """Time-domain frame at unit data-field RMS, with random data. The data
    tones of each symbol are appended to sent if it is given."""
    signs = training_signs(130)
    stf_values = math.sqrt(2) * (1 + 1j) * signs[104:130] / 2
    stf = np.tile(_symbol(STF_TONES, stf_values)[:32], 20)
    lts = _symbol(ACTIVE_TONES, ltf_tones())
    parts = [stf, lts[64:], lts, lts]
    for _ in range(data_symbols):
        chosen = rng.choice(LEVELS[modulation], size=(2, 96))
        if modulation == 0:
            chosen[1] = 0
        data = chosen[0] + 1j * chosen[1]
        if sent is not None:
            sent.append(data)
        tones = dict(zip(DATA_TONES, data))
        body = _symbol(ACTIVE_TONES, np.array([tones.get(k, 1.0) for k in ACTIVE_TONES]))
        parts += [body[96:], body]
    return np.concatenate(parts) / math.sqrt(104)


def channel_stream(rng, length, starts, data_symbols, rms, cfo_hz, snr_db, modulation=1,
                   sent=None, echo=None, scaled=False):
    """Quantized 12-bit samples of one channel holding frames at the given
    starts. An echo (delay in samples, complex gain) adds a second path.
    With scaled, the sum of the paths is divided by sqrt(1 + |gain|^2), so
    that the level and the SNR are those of the received field."""
    period = 88 / 117.5e6
    signal = np.zeros(length, dtype=complex)
    paths = [(0, 1.0)] + ([echo] if echo is not None else [])
    for start in starts:
        frame = build_frame(rng, data_symbols, modulation, sent)
        for delay, gain in paths:
            end = min(length, start + delay + len(frame))
            if end > start + delay:
                signal[start + delay:end] += gain * frame[:end - start - delay]
    if scaled and echo is not None:
        signal /= math.sqrt(1 + abs(echo[1]) ** 2)
    signal *= rms
    signal *= np.exp(2j * math.pi * cfo_hz * period * np.arange(length))
    noise_rms = rms * 10 ** (-snr_db / 20)
    signal += noise_rms / math.sqrt(2) * (rng.standard_normal(length)
                                          + 1j * rng.standard_normal(length))
    i = np.clip(np.round(signal.real), -2048, 2047).astype(int)
    q = np.clip(np.round(signal.imag), -2048, 2047).astype(int)
    return list(zip(i.tolist(), q.tolist()))


def interleave(streams):
    """Round-robin arrival order of equal-length channel streams."""
    samples = []
    for n in range(len(streams[0])):
        for chan, stream in enumerate(streams):
            samples.append((chan, stream[n][0], stream[n][1]))
    return samples


# ============================================================================
# Self-test
# ============================================================================
def _check_table():
    for step, angle in enumerate(ATAN_TABLE):
        assert angle == round(math.atan(2.0 ** -step) / (2 * math.pi) * 65536), step


def _check_reference():
    spectrum = np.zeros(128, dtype=complex)
    spectrum[ACTIVE_TONES % 128] = ltf_tones()
    symbol = np.fft.ifft(spectrum)
    reference = symbol[(REFERENCE_START + np.arange(REFERENCE_LENGTH)) % 128]
    assert REFERENCE_I == sum(1 << k for k in range(128) if reference[k].real < 0)
    assert REFERENCE_Q == sum(1 << k for k in range(128) if reference[k].imag < 0)
    rms = math.sqrt(np.mean(np.abs(reference) ** 2) / 2)
    assert REFERENCE_MI == sum(1 << k for k in range(128) if abs(reference[k].real) >= rms)
    assert REFERENCE_MQ == sum(1 << k for k in range(128) if abs(reference[k].imag) >= rms)
    # The part level is about the RMS of a derotated part, 4 G sqrt(2 P)
    gain = math.prod(math.sqrt(1 + 4.0 ** -step) for step in range(CORDIC_STEPS))
    for power in (200, 1000, 4096, 6000, 50000, 300000, 2000000):
        assert abs(part_level(power) / (4 * gain * math.sqrt(2 * power)) - 1) < 0.08, power


def _check_cordic(rng):
    gain = math.prod(math.sqrt(1 + 4.0 ** -step) for step in range(CORDIC_STEPS))
    for _ in range(2000):
        x, y = (int(v) for v in rng.integers(-(1 << 21), 1 << 21, 2))
        magnitude, angle = cordic_vector(x, y)
        if abs(x) + abs(y) > 4096:
            assert abs(magnitude - gain * math.hypot(x, y)) < 40
            expected = math.atan2(y, x) / (2 * math.pi) * 65536
            assert abs(wrap(int(round(expected)) - angle, 16)) <= 8
        i, q = (int(v) for v in rng.integers(-2048, 2048, 2))
        z = int(rng.integers(-32768, 32768))
        rx, ry = cordic_rotate(i << 10, q << 10, z)
        turn = z / 65536 * 2 * math.pi
        ex = gain * (i * math.cos(turn) - q * math.sin(turn)) * 1024
        ey = gain * (i * math.sin(turn) + q * math.cos(turn)) * 1024
        assert abs(rx - ex) < 2048 and abs(ry - ey) < 2048


def _decide(values, modulation):
    levels = np.array(LEVELS[modulation])
    real = levels[np.argmin(np.abs(values.real[:, None] - levels[None, :]), axis=1)]
    if modulation == 0:
        return real.astype(complex)
    imag = levels[np.argmin(np.abs(values.imag[:, None] - levels[None, :]), axis=1)]
    return real + 1j * imag


def _check_frames(rng):
    cfos = [15e3, -15e3, 7.3e3, -2.1e3, 0.0, 11e3, -9e3, 3e3]
    rms = [64, 400, 128, 256, 100, 300, 64, 200]
    frame_cfg = [(1 << 3) | 1, (2 << 3) | 2, (1 << 3) | 0, (1 << 3) | 2,
                 (3 << 3) | 2, (1 << 3) | 1, (1 << 3) | 1, (0 << 3) | 1]
    sym = [symbol_count(c) for c in frame_cfg]
    streams = []
    sent = [[] for _ in range(CHANNELS)]
    for chan in range(CHANNELS):
        start = 200 + 37 * chan
        length = start + 960 + 160 * sym[chan] + 300
        streams.append(channel_stream(rng, length, [start], sym[chan], rms[chan], cfos[chan],
                                      30, modulation=frame_cfg[chan] & 3, sent=sent[chan]))
    longest = max(len(s) for s in streams)
    for chan in range(CHANNELS):
        tail = channel_stream(rng, longest - len(streams[chan]), [], 0, rms[chan], 0, 30)
        streams[chan] = streams[chan] + tail
    trace = []
    symbols = run_sync(interleave(streams), SYNC_CFG_RESET, frame_cfg, 0xFF, trace=trace)
    lts = ltf_tones()
    cfg = decode_cfg(SYNC_CFG_RESET)
    for chan in range(CHANNELS):
        mine = [s for s in symbols if s["chan"] == chan]
        assert len(mine) == 1 + sym[chan], (chan, len(mine))
        assert mine[0]["kind"] == "ltf" and all(s["kind"] == "data" for s in mine[1:])
        assert mine[-1]["last"] and not any(s["last"] for s in mine[:-1])
        assert all(s["cfg"] == frame_cfg[chan] for s in mine)
        event = [t for t in trace if t[2] == chan][0]
        estimate = event[3] / 2 ** 22 / (32 * 88 / 117.5e6)
        assert abs(estimate - cfos[chan]) < 300, (chan, estimate)

        # The LTF window must show the long training tones with a slope of
        # the advance
        window = np.array([complex(*v) for v in mine[0]["samples"]])
        channel = np.fft.fft(window)[ACTIVE_TONES % 128] / lts
        slope = np.angle(channel[1:] / channel[:-1])
        slope = slope[np.abs(np.diff(ACTIVE_TONES)) == 1]
        offset = -np.median(slope) * 128 / (2 * math.pi)
        assert abs(offset - cfg["advance"]) < 1.5, (chan, offset)

        # Every data tone must be recovered with the LTF estimate and the
        # pilots' common phase
        estimate_by_tone = dict(zip(ACTIVE_TONES, channel))
        for number, symbol in enumerate(mine[1:]):
            spectrum = np.fft.fft(np.array([complex(*v) for v in symbol["samples"]]))
            equalized = {k: spectrum[k % 128] / estimate_by_tone[k] for k in ACTIVE_TONES}
            common = np.angle(sum(equalized[k] for k in PILOT_TONES))
            data = np.array([equalized[k] for k in DATA_TONES]) * np.exp(-1j * common)
            decided = _decide(data, frame_cfg[chan] & 3)
            assert np.allclose(decided, sent[chan][number]), (chan, number)


def _echo_windows(rng, echoes, snr_db=30, cfg_sync=SYNC_CFG_RESET):
    """Run one 16-QAM frame per channel through two paths, each given as
    (delay, complex gain, CFO, level), and return for each channel the
    offset of its first LTF window sample from the start of the first
    path's second LTF symbol (None if no window was placed)."""
    frame_cfg = (1 << 3) | 2
    data_symbols = symbol_count(frame_cfg)
    streams, starts = [], []
    for chan, (delay, gain, cfo, rms) in enumerate(echoes):
        start = 180 + 29 * chan
        starts.append(start)
        streams.append(channel_stream(rng, 1400 + 160 * data_symbols, [start], data_symbols,
                                      rms, cfo, snr_db, modulation=2, echo=(delay, gain),
                                      scaled=True))
    trace = []
    symbols = run_sync(interleave(streams), cfg_sync, [frame_cfg] * CHANNELS, 0xFF,
                       trace=trace)
    offsets = []
    for chan in range(len(echoes)):
        assert sum(1 for s in symbols if s["chan"] == chan) == 1 + data_symbols, chan
        window = [t[1] for t in trace if t[0] == "window" and t[2] == chan]
        offsets.append(window[0] // CHANNELS + 1 - (starts[chan] + 640 + STF_TO_WINDOW)
                       if window else None)
    return offsets


def _outside(echoes, offsets):
    return [(delay, round(abs(gain), 2), offset)
            for (delay, gain, _, _), offset in zip(echoes, offsets)
            if offset is None or not delay - 32 <= offset <= 0]


def _check_echoes(rng):
    """Two-path frames at 30 dB: every LTF window must start on the first
    path, no later than the second LTF symbol and early by no more than the
    echo leaves of the cyclic prefix."""
    cases = [(7, 0.92, 7.7e3, 200), (9, 0.94, -12e3, 64), (14, 0.8, 15e3, 512),
             (17, 1.0, -15e3, 300), (20, 0.76, 3e3, 128), (24, 0.9, -7e3, 400),
             (28, 0.7, 11e3, 256), (4, 0.5, 0.0, 100)]
    echoes = [(delay, gain * np.exp(2j * math.pi * rng.uniform()), cfo, rms)
              for delay, gain, cfo, rms in cases]
    misplaced = _outside(echoes, _echo_windows(rng, echoes))
    assert not misplaced, f"windows outside the span (delay, gain, offset): {misplaced}"


# Two-path cases of fixed delay, amplitude, phase, CFO and SNR at level 200
# that the LTF timing of earlier releases placed outside the span: five with
# a later path weaker than or as strong as the first, one with near-equal
# paths at 30 dB, one each at 20 and 16 dB, three with a later path 1.6 to
# 2.0 times the first, and seven with a later path 2.9 to 3.9 times the
# first at 30 and 24 dB
FIXED_ECHOES = [(11, 0.89, 5.28, -9.0e3, 30), (9, 0.94, 4.78, 3.5e3, 30),
                (6, 0.97, 0.39, 12.5e3, 30), (28, 0.95, 0.59, 14.9e3, 30),
                (24, 0.97, 5.36, 11.1e3, 30),
                (29, 0.979, 3.373, -14.1e3, 30), (19, 0.835, 5.524, 11.6e3, 20),
                (24, 1.0, 1.571, 12.0e3, 16), (30, 1.957, 4.294, -7.3e3, 30),
                (24, 1.839, 1.467, -11.1e3, 30), (28, 1.647, 0.365, 10.9e3, 30),
                (30, 3.161, 4.347, 7.0e3, 30), (28, 2.859, 4.957, -6.2e3, 30),
                (21, 2.968, 0.828, -4.2e3, 30), (30, 3.296, 5.256, -0.7e3, 30),
                (27, 3.869, 0.866, -13.8e3, 30), (30, 3.833, 4.648, 7.7e3, 24),
                (25, 2.909, 3.475, 6.4e3, 24)]


def _check_fixed_echoes(rng, draws=16):
    """Each fixed case over draws noise draws at its SNR, eight at a time:
    every window must lie in the span."""
    misplaced = []
    for delay, gain, phase, cfo, snr_db in FIXED_ECHOES:
        echoes = [(delay, gain * np.exp(1j * phase), cfo, 200)] * CHANNELS
        for _ in range(draws // CHANNELS):
            misplaced += _outside(echoes, _echo_windows(rng, echoes, snr_db))
    assert not misplaced, f"windows outside the span (delay, gain, offset): {misplaced}"


def _random_echoes(rng, runs, smallest, largest, snr_db):
    """Echoes drawn over the whole delay spread (1 to 32 - ADVANCE samples)
    and amplitudes from smallest to largest times the first path, with
    random phase, CFO (+-15 kHz) and level (64 to 400), eight channels a
    run. Returns the windows outside the span."""
    misplaced = []
    for _ in range(runs):
        echoes = [(int(rng.integers(1, 31)),
                   rng.uniform(smallest, largest) * np.exp(2j * math.pi * rng.uniform()),
                   rng.uniform(-15e3, 15e3), rng.uniform(64, 400)) for _ in range(CHANNELS)]
        misplaced += _outside(echoes, _echo_windows(rng, echoes, snr_db))
    return misplaced


def _check_random_echoes(rng, runs=32, largest=3.0, snr_db=30):
    """Random echoes from 0 to largest times the first path: every window
    must lie in the span."""
    misplaced = _random_echoes(rng, runs, 0.0, largest, snr_db)
    assert not misplaced, f"windows outside the span (delay, gain, offset): {misplaced}"


# Of the windows of later paths 3 to 4 times the first path, at most this
# many in 64 may lie outside the span, each late and on the later path
STRONG_OUTSIDE = 4


def _check_strong_echoes(rng, runs=8, snr_db=30):
    """Random echoes from 3 to 4 times the first path, where the first path's
    correlation can fall below the path level (section 8): at most
    STRONG_OUTSIDE of the 64 windows outside the span, none early and none
    later than the later path's own place."""
    misplaced = _random_echoes(rng, runs, 3.0, 4.0, snr_db)
    assert len(misplaced) <= STRONG_OUTSIDE, f"{len(misplaced)} windows outside: {misplaced}"
    wrong = [(d, a, o) for d, a, o in misplaced if o is None or o < 0 or o > d - 2]
    assert not wrong, f"windows early or past the later path (delay, gain, offset): {wrong}"


if __name__ == "__main__":
    generator = np.random.default_rng(1)
    _check_table()
    _check_reference()
    _check_cordic(generator)
    _check_frames(generator)
    _check_echoes(generator)
    _check_fixed_echoes(generator)
    for snr in (30, 24, 20, 16):
        _check_random_echoes(generator, snr_db=snr)
    for snr in (30, 24, 20, 16):
        _check_strong_echoes(generator, snr_db=snr)
    print("sync model self-test passed")
