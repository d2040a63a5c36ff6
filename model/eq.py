# ============================================================================
# eq.py : bit-accurate model of the equalizer unit
# ============================================================================
"""Channel estimate, pilot phase correction and max-log demapping of
jiuhua_eq, with the LLRs returned in coded-bit order of one symbol.
Bins are the FFT unit's: 128 (I, Q) integers, bin b carrying tone b for
b < 64 and tone b - 128 otherwise.
"""

import numpy as np

ACTIVE_TONES = [k for k in range(-52, 53) if k != 0]
PILOT_TONES = [-49, -35, -21, -7, 7, 21, 35, 49]
DATA_TONES = [k for k in ACTIVE_TONES if k not in PILOT_TONES]
BITS_PER_TONE = {0: 1, 1: 2, 2: 4, 3: 4}

EQ_CFG_RESET = 0x0002_048A
VALUE_LIMIT = 511
LLR_LIMIT = 31
CORDIC_STEPS = 12
UNROTATED = (512, 0)
THRESHOLD_FACTOR = 133

# Bit position c in the group of bits b0 to b3 of tone t (even t, odd t)
GROUP_SLOT = {
    1: ((0,), (0,)),
    2: ((0, 1), (0, 1)),
    4: ((0, 1, 2, 3), (1, 0, 3, 2)),
}


def ltf_signs():
    bits = [1] * 7
    for _ in range(len(ACTIVE_TONES)):
        bits.append(bits[-7] ^ bits[-4])
    return [1 - 2 * b for b in bits[7:]]


LTF_SIGN = dict(zip(ACTIVE_TONES, ltf_signs()))


# ============================================================================
# Fixed-point helpers
# ============================================================================
def clamp(value, limit):
    return max(-limit, min(limit, value))


def negate16(value):
    return min(32767, -value)


def exponents(total):
    """Shifts (e_H, e_Y) of the estimates and the bins from the LTF sum."""
    leading = total.bit_length() - 1 if total > 0 else 0
    half = (total >> (leading - 1)) & 1 if leading > 0 else 0
    e_sum = max(-16, min(14, 2 * leading + half - 26))
    return e_sum >> 1, e_sum - (e_sum >> 1)


def normalize(value, e):
    if e > 0:
        shifted = (value + (1 << (e - 1))) >> e
    else:
        shifted = value << -e
    return clamp(shifted, VALUE_LIMIT)


def round_llr(value, shift):
    if shift > 0:
        value = (value + (1 << (shift - 1))) >> shift
    return clamp(value, LLR_LIMIT)


def scale_fields(cfg_eq, modulation):
    field = (cfg_eq >> (7 * min(modulation, 2))) & 0x7F
    return field & 0x1F, field >> 5


def cordic(c, mantissa):
    """Rotation vector w from the pilot sum c (section 5.3)."""
    start = (4 + mantissa) << 8
    x, y = c[0] >> 6, c[1] >> 6
    if x >= 0:
        u = start
    else:
        x, y, u = -x, -y, -start
    v = 0
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, u, v = x + (y >> i), y - (x >> i), u + (v >> i), v - (u >> i)
        else:
            x, y, u, v = x - (y >> i), y + (x >> i), u - (v >> i), v + (u >> i)
    return (u + 2) >> 2, (v + 2) >> 2


def tone_product(y, h, w):
    """z = rotate(y, w) conj(h) and G = |h|^2 on normalized values."""
    yr_i = (y[0] * w[0] - y[1] * w[1] + 256) >> 9
    yr_q = (y[0] * w[1] + y[1] * w[0] + 256) >> 9
    z = (yr_i * h[0] + yr_q * h[1], yr_q * h[0] - yr_i * h[1])
    return z, h[0] * h[0] + h[1] * h[1]


def soft_values(z, gain, mantissa, odd, bits):
    if bits == 1:
        return [z[0]]
    if bits == 2:
        return [z[0], z[1]]
    threshold = (gain * (4 + mantissa) * THRESHOLD_FACTOR) >> (10 + odd)
    values = []
    for x in z:
        if abs(x) <= threshold:
            sign_value = -x
        elif x > threshold:
            sign_value = -(2 * x - threshold)
        else:
            sign_value = -(2 * x + threshold)
        values += [sign_value, abs(x) - threshold]
    return values


# ============================================================================
# Model
# ============================================================================
class EqualizerModel:
    """Per-channel estimates and exponents, as held by u_est and the unit."""

    def __init__(self, cfg_eq=EQ_CFG_RESET, channels=8):
        self.cfg_eq = cfg_eq
        self.estimates = [dict.fromkeys(ACTIVE_TONES, (0, 0)) for _ in range(channels)]
        self.exponents = [(0, 0)] * channels
        self.pilot_sum = None
        self.rotation = None

    def ltf(self, chan, bins):
        total = 0
        for k in ACTIVE_TONES:
            i, q = bins[k % 128]
            if LTF_SIGN[k] < 0:
                i, q = negate16(i), negate16(q)
            self.estimates[chan][k] = (i, q)
            total += abs(i) + abs(q)
        self.exponents[chan] = exponents(total)

    def _normalized(self, chan, bins, k):
        e_h, e_y = self.exponents[chan]
        y = tuple(normalize(v, e_y) for v in bins[k % 128])
        h = tuple(normalize(v, e_h) for v in self.estimates[chan][k])
        return y, h

    def groups(self, chan, bins, cfg):
        """The eight column groups of a data symbol, 12 N_bpsc LLRs each."""
        modulation = cfg & 3
        bits = BITS_PER_TONE[modulation]
        shift, mantissa = scale_fields(self.cfg_eq, modulation)
        e_h, e_y = self.exponents[chan]

        c = [0, 0]
        for k in PILOT_TONES:
            z, _ = tone_product(*self._normalized(chan, bins, k), UNROTATED)
            c[0] += z[0]
            c[1] += z[1]
        w = cordic(c, mantissa)
        self.pilot_sum = tuple(c)
        self.rotation = w

        groups = []
        for g in range(8):
            group = [0] * (12 * bits)
            for t in range(12):
                k = DATA_TONES[g + 8 * t]
                z, gain = tone_product(*self._normalized(chan, bins, k), w)
                values = soft_values(z, gain, mantissa, e_y - e_h, bits)
                for b, slot in enumerate(GROUP_SLOT[bits][t & 1]):
                    group[t + 12 * slot] = round_llr(values[b], shift)
            groups.append(group)
        return groups

    def data(self, chan, bins, cfg):
        """N_cbps LLRs of a data symbol in coded-bit order."""
        return [llr for group in self.groups(chan, bins, cfg) for llr in group]


# ============================================================================
# Self-test
# ============================================================================
def _received_bins(fft, tones, channel, phase, level, snr_db, generator):
    """Time-domain symbol through the channel, quantized, then the FFT model."""
    body = np.fft.ifft(tones) * 128 / np.sqrt(104)
    signal = np.fft.ifft(np.fft.fft(body) * channel) * np.exp(1j * phase) * level
    sigma = level / np.sqrt(2) / 10 ** (snr_db / 20)
    signal = signal + sigma * (generator.standard_normal(128) + 1j * generator.standard_normal(128))
    samples = [(int(np.clip(np.rint(v.real), -32768, 32767)),
                int(np.clip(np.rint(v.imag), -32768, 32767))) for v in signal]
    return fft.fft_symbol(samples)


# Shift 4 for every modulation, so that only deeply faded tones round to 0
DECISION_CFG = 4 | 4 << 7 | 4 << 14


def _self_test():
    import fft
    import transmitter

    assert ltf_signs()[:12] == [1, 1, 1, 1, -1, -1, -1, 1, -1, -1, -1, -1]
    for modulation, bits in ((0, 1), (1, 2), (2, 4)):
        order = transmitter.interleaver(bits)
        for g in range(8):
            for t in range(12):
                for b, slot in enumerate(GROUP_SLOT[bits][t & 1]):
                    q = 12 * bits * g + t + 12 * slot
                    assert order[q] == bits * (g + 8 * t) + b, (modulation, g, t, b)
    print("column-group positions match the interleaver")

    w = cordic((1 << 20, 0), 0)
    assert abs(w[0] - 422) <= 1 and abs(w[1]) <= 1, w
    w = cordic((0, 1 << 20), 0)
    assert abs(w[0]) <= 1 and abs(w[1] + 422) <= 1, w
    w = cordic((-(1 << 22), -(1 << 22)), 3)
    assert abs(w[0] + 522) <= 2 and abs(w[1] - 522) <= 2, w
    print("CORDIC gives 1.6468 (4 + m) 2^6 at the negated angle of c")

    generator = np.random.default_rng(11)
    for modulation, bits in ((0, 1), (1, 2), (2, 4)):
        for level in (420.0, 1265.0, 3370.0):
            taps = generator.standard_normal(3) + 1j * generator.standard_normal(3)
            taps *= np.array([1.0, 0.5, 0.25]) / np.sqrt(np.sum(np.abs(taps) ** 2))
            channel = np.fft.fft(taps, 128)
            channel /= np.sqrt(np.mean(np.abs(channel) ** 2))
            model = EqualizerModel(cfg_eq=DECISION_CFG)
            model.ltf(0, _received_bins(fft, transmitter.ltf_tones(), channel, 0.4, level, 40, generator))
            errors = 0
            erased = 0
            for _ in range(4):
                coded = generator.integers(0, 2, 96 * bits, dtype=np.uint8)
                positioned = np.zeros_like(coded)
                positioned[transmitter.interleaver(bits)] = coded
                tones = np.zeros(128, dtype=complex)
                for k, value in zip(DATA_TONES, transmitter.map_tones(positioned, bits)):
                    tones[k % 128] = value
                for k in PILOT_TONES:
                    tones[k % 128] = 1.0
                phase = 0.4 + generator.uniform(-0.5, 0.5)
                bins = _received_bins(fft, tones, channel, phase, level, 35, generator)
                llrs = model.data(0, bins, modulation)
                assert len(llrs) == 96 * bits
                llrs = np.array(llrs)
                errors += int(np.count_nonzero((llrs < 0) & (coded == 0)) + np.count_nonzero((llrs > 0) & (coded == 1)))
                erased += int(np.count_nonzero(llrs == 0))
            print(f"modulation {modulation} level {level:6.0f}: shifts {model.exponents[0]}, "
                  f"{errors} wrong signs and {erased} zero LLRs in 4 symbols at 35 dB")
            assert errors == 0

    print("eq self-test passed")


if __name__ == "__main__":
    _self_test()
