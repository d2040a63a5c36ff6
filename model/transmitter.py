# ============================================================================
# transmitter.py : MR-OFDM frames and channelizer sample schedule
# ============================================================================
import numpy as np

import ldpc

CLK_MHZ = 117.5
SAMPLE_CYCLES = 88
SAMPLE_RATE_HZ = CLK_MHZ * 1e6 / SAMPLE_CYCLES
CHANNELS = 8

FFT_SIZE = 128
CP_SAMPLES = 32
SYMBOL_SAMPLES = FFT_SIZE + CP_SAMPLES
STF_SAMPLES = 640
LTF_SAMPLES = 320
PREAMBLE_SAMPLES = STF_SAMPLES + LTF_SAMPLES
FULL_SCALE = 2047

# CH_CFG.MOD codes and coded bits per tone
BPSK = 0
QPSK = 1
QAM16 = 2
BITS_PER_TONE = {BPSK: 1, QPSK: 2, QAM16: 4}
RATE_CODE = {"1/2": 0, "3/4": 1}

# ============================================================================
# Tones
# ============================================================================
ACTIVE_TONES = [k for k in range(-52, 53) if k != 0]
PILOT_TONES = [-49, -35, -21, -7, 7, 21, 35, 49]
DATA_TONES = [k for k in ACTIVE_TONES if k not in PILOT_TONES]
STF_TONES = [k for k in range(-52, 53, 4) if k != 0]


def tone_bin(k):
    return k % FFT_SIZE


def sequence(count):
    """b(n) = b(n-7) xor b(n-4), started from seven ones."""
    bits = [1] * 7
    for _ in range(count):
        bits.append(bits[-7] ^ bits[-4])
    return np.array(bits[7:], dtype=np.uint8)


def sign(bits):
    return 1.0 - 2.0 * bits.astype(float)


# Unit data-field RMS for 104 active tones of unit power
_TIME_SCALE = FFT_SIZE / np.sqrt(len(ACTIVE_TONES))


def _time_symbol(tones):
    return np.fft.ifft(tones) * _TIME_SCALE


def stf_tones():
    tones = np.zeros(FFT_SIZE, dtype=complex)
    signs = sign(sequence(104 + len(STF_TONES)))[104:]
    for i, k in enumerate(STF_TONES):
        tones[tone_bin(k)] = np.sqrt(2.0) * (1 + 1j) * signs[i] / 2
    return tones


def ltf_tones():
    tones = np.zeros(FFT_SIZE, dtype=complex)
    signs = sign(sequence(len(ACTIVE_TONES)))
    for a, k in enumerate(ACTIVE_TONES):
        tones[tone_bin(k)] = signs[a]
    return tones


def preamble():
    short = _time_symbol(stf_tones())
    long = _time_symbol(ltf_tones())
    stf = np.tile(short, STF_SAMPLES // FFT_SIZE)
    ltf = np.concatenate([long[-64:], long, long])
    return np.concatenate([stf, ltf])


# ============================================================================
# Interleaver and mapping
# ============================================================================
def interleaver(bits_per_tone):
    """Position j of coded bit q within one symbol."""
    n_cbps = len(DATA_TONES) * bits_per_tone
    s = max(bits_per_tone // 2, 1)
    q = np.arange(n_cbps)
    i = (n_cbps // 12) * (q % 12) + q // 12
    return s * (i // s) + (i + n_cbps - (12 * i) // n_cbps) % s


_QAM16_LEVEL = {(0, 0): -3, (0, 1): -1, (1, 1): 1, (1, 0): 3}


def map_tones(bits, bits_per_tone):
    """Tone values of one symbol's positioned bits, b0 of each tone first."""
    groups = bits.reshape(-1, bits_per_tone).astype(int)
    if bits_per_tone == 1:
        return (1 - 2 * groups[:, 0]).astype(complex)
    if bits_per_tone == 2:
        return ((1 - 2 * groups[:, 0]) + 1j * (1 - 2 * groups[:, 1])) / np.sqrt(2)
    real = np.array([_QAM16_LEVEL[(b0, b1)] for b0, b1 in groups[:, 0:2]])
    imag = np.array([_QAM16_LEVEL[(b2, b3)] for b2, b3 in groups[:, 2:4]])
    return (real + 1j * imag) / np.sqrt(10)


def demap_hard(values, bits_per_tone):
    """Hard decisions of equalized tone values, the inverse of map_tones."""
    if bits_per_tone == 1:
        return (values.real < 0).astype(np.uint8)
    if bits_per_tone == 2:
        return np.stack([values.real < 0, values.imag < 0], axis=1).astype(np.uint8).ravel()
    scaled = values * np.sqrt(10)
    return np.stack([scaled.real > 0, abs(scaled.real) < 2,
                     scaled.imag > 0, abs(scaled.imag) < 2], axis=1).astype(np.uint8).ravel()


def data_symbol(coded_bits, bits_per_tone):
    positioned = np.zeros_like(coded_bits)
    positioned[interleaver(bits_per_tone)] = coded_bits
    tones = np.zeros(FFT_SIZE, dtype=complex)
    for k, value in zip(DATA_TONES, map_tones(positioned, bits_per_tone)):
        tones[tone_bin(k)] = value
    for k in PILOT_TONES:
        tones[tone_bin(k)] = 1.0
    body = _time_symbol(tones)
    return np.concatenate([body[-CP_SAMPLES:], body])


# ============================================================================
# Frames
# ============================================================================
def symbols_for(n_cw, modulation):
    n_cbps = len(DATA_TONES) * BITS_PER_TONE[modulation]
    return -(-ldpc.N * n_cw // n_cbps)


def frame_samples(n_cw, modulation):
    return PREAMBLE_SAMPLES + SYMBOL_SAMPLES * symbols_for(n_cw, modulation)


class Frame:
    """One frame of one channel: its information bits and unit-RMS waveform.

    flips[i] coded bits of codeword i are inverted before mapping, to make a
    codeword that needs correction or cannot converge. errors[i], when given,
    lists the coded bits of codeword i that are inverted as well.
    """

    def __init__(self, rng, modulation, rate, n_cw, flips=None, errors=None):
        self.modulation = modulation
        self.rate = rate
        self.n_cw = n_cw
        self.flips = list(flips) if flips is not None else [0] * n_cw
        errors = list(errors) if errors is not None else [None] * n_cw
        k = ldpc.info_length(rate)
        self.info = [rng.integers(0, 2, k, dtype=np.uint8) for _ in range(n_cw)]
        self.codewords = []
        for info, count, positions in zip(self.info, self.flips, errors):
            word = ldpc.encode(info, rate)
            if count:
                word = word.copy()
                word[rng.choice(ldpc.N, count, replace=False)] ^= 1
            if positions is not None:
                word = word.copy()
                word[np.asarray(positions)] ^= 1
            self.codewords.append(word)

        bits_per_tone = BITS_PER_TONE[modulation]
        n_cbps = len(DATA_TONES) * bits_per_tone
        self.n_sym = symbols_for(n_cw, modulation)
        stream = np.zeros(self.n_sym * n_cbps, dtype=np.uint8)
        stream[: ldpc.N * n_cw] = np.concatenate(self.codewords)
        self.coded = stream
        symbols = [data_symbol(stream[s * n_cbps:(s + 1) * n_cbps], bits_per_tone)
                   for s in range(self.n_sym)]
        self.waveform = np.concatenate([preamble()] + symbols)

    def length(self):
        return len(self.waveform)

    def completion_symbols(self):
        """Data symbol (from 0) in which each codeword's last coded bit arrives."""
        n_cbps = len(DATA_TONES) * BITS_PER_TONE[self.modulation]
        return [((i + 1) * ldpc.N - 1) // n_cbps for i in range(self.n_cw)]

    def completion_samples(self):
        """Frame sample index that ends each codeword's completing symbol."""
        return [PREAMBLE_SAMPLES + (s + 1) * SYMBOL_SAMPLES - 1
                for s in self.completion_symbols()]


# ============================================================================
# Channel conditions
# ============================================================================
def apply_cfo(samples, cfo_hz, first_index=0):
    n = np.arange(first_index, first_index + len(samples))
    return samples * np.exp(2j * np.pi * cfo_hz / SAMPLE_RATE_HZ * n)


def noise(rng, count, level, snr_db):
    sigma = level / np.sqrt(2.0) / 10 ** (snr_db / 20.0)
    return sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))


def quantize(samples):
    i = np.clip(np.rint(samples.real), -FULL_SCALE, FULL_SCALE).astype(int)
    q = np.clip(np.rint(samples.imag), -FULL_SCALE, FULL_SCALE).astype(int)
    return i, q


class Channel:
    """Sample stream of one channel: noise with frames placed in it. An echo
    (delay in samples, complex gain) adds a second path to every frame."""

    def __init__(self, rng, length, level=192.0, snr_db=25.0, cfo_hz=0.0, echo=None):
        self.level = level
        self.cfo_hz = cfo_hz
        self.echo = echo
        self.signal = np.zeros(length, dtype=complex)
        self.noise = noise(rng, length, level, snr_db)
        self.frames = []

    def place(self, frame, start):
        end = start + frame.length()
        delay, gain = self.echo if self.echo is not None else (0, 0.0)
        if end + delay > len(self.signal):
            raise ValueError("frame runs past the end of the stream")
        if any(start < other_end and other_start < end
               for other_start, other_end, _ in self.frames):
            raise ValueError("frames overlap")
        self.signal[start:end] += frame.waveform * self.level
        if self.echo is not None:
            self.signal[start + delay:end + delay] += frame.waveform * self.level * gain
        self.frames.append((start, end, frame))
        self.frames.sort(key=lambda entry: entry[0])

    def samples(self):
        return quantize(apply_cfo(self.signal, self.cfo_hz) + self.noise)


# ============================================================================
# Channelizer schedule
# ============================================================================
def even_phases():
    return [c * SAMPLE_CYCLES // CHANNELS for c in range(CHANNELS)]


def burst_phases():
    return list(range(CHANNELS))


def schedule(channels, phases, origin=0):
    """Sample events (cycle, chan, i, q), sample n of channel c at
    origin + phases[c] + 88 n, sorted by cycle."""
    events = []
    for c, channel in enumerate(channels):
        if channel is None:
            continue
        i, q = channel.samples()
        cycles = origin + phases[c] + SAMPLE_CYCLES * np.arange(len(i))
        events.extend(zip(cycles.tolist(), [c] * len(i), i.tolist(), q.tolist()))
    events.sort()
    check_schedule([event[0] for event in events])
    return events


def check_schedule(cycles):
    """One sample a cycle, at most eight in any 88 consecutive cycles."""
    cycles = np.asarray(cycles)
    if len(cycles) and np.any(np.diff(cycles) < 1):
        raise ValueError("two samples in one cycle")
    if len(cycles) > CHANNELS and np.any(cycles[CHANNELS:] - cycles[:-CHANNELS] < SAMPLE_CYCLES):
        raise ValueError("more than eight samples in 88 cycles")


# ============================================================================
# Self-test
# ============================================================================
def _receive(frame, stream, start):
    """Ideal receiver for the self-test: known timing and CFO, LTF estimate,
    hard decisions of the coded stream."""
    received = stream[start:start + frame.length()]
    ltf = received[STF_SAMPLES + 64:STF_SAMPLES + 320].reshape(2, FFT_SIZE).mean(axis=0)
    reference = ltf_tones()
    reference[reference == 0] = 1.0
    estimate = np.fft.fft(ltf) / _TIME_SCALE / reference
    bits_per_tone = BITS_PER_TONE[frame.modulation]
    order = interleaver(bits_per_tone)
    decided = []
    for s in range(frame.n_sym):
        first = PREAMBLE_SAMPLES + s * SYMBOL_SAMPLES + CP_SAMPLES
        tones = np.fft.fft(received[first:first + FFT_SIZE]) / _TIME_SCALE
        values = np.array([tones[tone_bin(k)] / estimate[tone_bin(k)] for k in DATA_TONES])
        positioned = demap_hard(values, bits_per_tone)
        decided.append(positioned[order])
    return np.concatenate(decided)


if __name__ == "__main__":
    assert sequence(12).tolist() == [0, 0, 0, 0, 1, 1, 1, 0, 1, 1, 1, 1]
    short = preamble()[:STF_SAMPLES]
    assert np.allclose(short[32:], short[:-32])
    assert len(DATA_TONES) == 96 and len(STF_TONES) == 26

    for modulation, bits_per_tone in BITS_PER_TONE.items():
        order = interleaver(bits_per_tone)
        assert sorted(order.tolist()) == list(range(96 * bits_per_tone))
        for group in range(8):
            tones = sorted(set((order[12 * bits_per_tone * group + np.arange(12 * bits_per_tone)]
                                // bits_per_tone).tolist()))
            assert tones == list(range(group, 96, 8)), (modulation, group)
        bits = np.random.default_rng(modulation).integers(0, 2, 96 * bits_per_tone, dtype=np.uint8)
        assert np.array_equal(demap_hard(map_tones(bits, bits_per_tone), bits_per_tone), bits)

    rng = np.random.default_rng(7)
    for modulation in (BPSK, QPSK, QAM16):
        for rate in ldpc.RATES:
            frame = Frame(rng, modulation, rate, 2)
            data = frame.waveform[PREAMBLE_SAMPLES:]
            assert abs(np.sqrt(np.mean(abs(data) ** 2)) - 1.0) < 0.1
            cfo_hz = rng.uniform(-15e3, 15e3)
            channel = Channel(rng, frame.length() + 200, level=192.0, snr_db=25.0, cfo_hz=cfo_hz)
            channel.place(frame, 100)
            i, q = channel.samples()
            assert max(abs(i).max(), abs(q).max()) < FULL_SCALE
            decided = _receive(frame, apply_cfo(i + 1j * q, -cfo_hz), 100)
            errors = int(np.count_nonzero(decided[: ldpc.N * 2] != np.concatenate(frame.codewords)))
            assert errors == 0, (modulation, rate, errors)
            for word in frame.codewords:
                assert not ldpc.syndrome(word, rate).any()
            print(f"mod {modulation} rate {rate}: {frame.n_sym} symbols, "
                  f"{frame.length()} samples, no hard-decision error at 25 dB, {cfo_hz / 1e3:+.1f} kHz")

    positions = [3, 400, 647]
    frame = Frame(np.random.default_rng(5), QPSK, "3/4", 2, errors=[positions, None])
    clean = Frame(np.random.default_rng(5), QPSK, "3/4", 2)
    assert np.nonzero(frame.codewords[0] != clean.codewords[0])[0].tolist() == positions
    assert np.array_equal(frame.codewords[1], clean.codewords[1])

    events = schedule([Channel(rng, 50) for _ in range(CHANNELS)], even_phases())
    assert len(events) == CHANNELS * 50
    events = schedule([Channel(rng, 50) for _ in range(CHANNELS)], burst_phases())
    assert events[7][0] - events[0][0] == 7
    print("transmitter self-test passed")
