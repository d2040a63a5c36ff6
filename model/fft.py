# ============================================================================
# fft.py : bit-accurate model of the 128-point FFT unit
# ============================================================================
"""Fixed-point 128-point radix-2 decimation-in-frequency FFT as computed by
jiuhua_fft: three passes of two, two and three stages, scaled by 1/128 in
all, with round-half-up and 16-bit saturation at every rounding point.
Complex values are (I, Q) tuples of Python integers.
"""

import math

import numpy as np

POINTS = 128
TWIDDLE_BITS = 10
STAGING_WORDS = 53
LOW_WORDS = 27
SKIPPED_PAIRS = 11

# ============================================================================
# Twiddle table
# ============================================================================
# Entry r holds round(1024 cos(2 pi r / 128)) and round(1024 sin(2 pi r / 128))
# for r = 0 to 16; every other exponent is formed from it by symmetry.
TWIDDLE_SCALE = 1 << TWIDDLE_BITS
TWIDDLE_TABLE = [
    (int(round(TWIDDLE_SCALE * math.cos(2 * math.pi * r / POINTS))),
     int(round(TWIDDLE_SCALE * math.sin(2 * math.pi * r / POINTS))))
    for r in range(17)
]


def twiddle(exponent):
    """W^e = exp(-j 2 pi e / 128) as (wr, wi), scaled by 1024."""
    quadrant = (exponent >> 5) & 3
    residue = exponent & 31
    if residue <= 16:
        cos_value, sin_value = TWIDDLE_TABLE[residue]
    else:
        sin_value, cos_value = TWIDDLE_TABLE[32 - residue]
    wr, wi = cos_value, -sin_value
    for _ in range(quadrant):
        wr, wi = wi, -wr
    return wr, wi


# ============================================================================
# Arithmetic
# ============================================================================
def saturate(value):
    return max(-32768, min(32767, value))


def round_shift(value, shift):
    return saturate((value + (1 << (shift - 1))) >> shift)


def round_complex(value, shift):
    return (round_shift(value[0], shift), round_shift(value[1], shift))


def add(p, q):
    return (p[0] + q[0], p[1] + q[1])


def sub(p, q):
    return (p[0] - q[0], p[1] - q[1])


def minus_j(p):
    return (p[1], -p[0])


def multiply(value, exponent):
    wr, wi = twiddle(exponent)
    real = value[0] * wr - value[1] * wi
    imag = value[0] * wi + value[1] * wr
    return round_complex((real, imag), TWIDDLE_BITS)


# ============================================================================
# Passes
# ============================================================================
def radix4_pass(frame, base, spacing, step):
    """Two stages on x[base + k * spacing], k = 0 to 3, in place."""
    x0, x1, x2, x3 = (frame[base + k * spacing] for k in range(4))
    a0, d0 = add(x0, x2), sub(x0, x2)
    a1, d1 = add(x1, x3), sub(x1, x3)
    rotated = minus_j(d1)
    sums = (add(a0, a1), sub(a0, a1), add(d0, rotated), sub(d0, rotated))
    exponents = (0, 2 * step, step, 3 * step)
    for k in range(4):
        frame[base + k * spacing] = multiply(round_complex(sums[k], 2), exponents[k])


def radix8_block(block):
    """Stages 4 to 6 on eight consecutive points, result in place order."""
    upper = [round_complex(add(block[i], block[i + 4]), 1) for i in range(4)]
    lower = [multiply(round_complex(sub(block[i], block[i + 4]), 1), 16 * i)
             for i in range(4)]
    result = []
    for v in (upper, lower):
        t0 = round_complex(add(v[0], v[2]), 1)
        t1 = round_complex(add(v[1], v[3]), 1)
        t2 = round_complex(sub(v[0], v[2]), 1)
        t3 = round_complex(minus_j(sub(v[1], v[3])), 1)
        result += [round_complex(add(t0, t1), 1), round_complex(sub(t0, t1), 1),
                   round_complex(add(t2, t3), 1), round_complex(sub(t2, t3), 1)]
    return result


def bit_reverse(value, width):
    return int(format(value, f"0{width}b")[::-1], 2)


def fft_symbol(samples):
    """128 samples (I, Q) as written to the input buffers -> 128 bins (I, Q)."""
    assert len(samples) == POINTS
    frame = [(int(i), int(q)) for i, q in samples]
    for i, q in frame:
        assert -32768 <= i <= 32767 and -32768 <= q <= 32767

    for n in range(32):
        radix4_pass(frame, n, 32, n)
    for block in range(0, POINTS, 32):
        for n in range(8):
            radix4_pass(frame, block + n, 8, 4 * n)
    for block in range(0, POINTS, 8):
        frame[block:block + 8] = radix8_block(frame[block:block + 8])

    bins = [None] * POINTS
    for position, value in enumerate(frame):
        bins[bit_reverse(position, 7)] = value
    return bins


# ============================================================================
# Staging area
# ============================================================================
def staging_pair(word):
    """First bin pair index m of staging word j."""
    return word if word < LOW_WORDS else word + SKIPPED_PAIRS


def pack_bin(value):
    return ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)


def staging_words(bins):
    words = []
    for word in range(STAGING_WORDS):
        pair = staging_pair(word)
        words.append((pack_bin(bins[2 * pair + 1]) << 32) | pack_bin(bins[2 * pair]))
    return words


# ============================================================================
# Self-test
# ============================================================================
def _ofdm_symbol(generator, rms):
    tones = np.zeros(POINTS, dtype=complex)
    levels = np.array([-3, -1, 1, 3]) / math.sqrt(10)
    active = [k for k in range(-52, 53) if k != 0]
    for k in active:
        tones[k % POINTS] = generator.choice(levels) + 1j * generator.choice(levels)
    signal = np.fft.ifft(tones)
    signal *= rms / np.sqrt(np.mean(np.abs(signal) ** 2))
    samples = [(int(round(v.real)), int(round(v.imag))) for v in signal]
    return samples, active


def _quantization_snr(samples, active):
    reference = np.fft.fft([complex(i, q) for i, q in samples]) / POINTS
    bins = fft_symbol(samples)
    error = [complex(*bins[k % POINTS]) - reference[k % POINTS] for k in active]
    signal = [reference[k % POINTS] for k in active]
    return 10 * math.log10(np.mean(np.abs(signal) ** 2) / np.mean(np.abs(error) ** 2))


if __name__ == "__main__":
    for r in range(17):
        wr, wi = twiddle(r)
        assert (wr, wi) == (TWIDDLE_TABLE[r][0], -TWIDDLE_TABLE[r][1])
    for e in range(POINTS):
        wr, wi = twiddle(e)
        assert wr == round(TWIDDLE_SCALE * math.cos(2 * math.pi * e / POINTS)), e
        assert wi == round(-TWIDDLE_SCALE * math.sin(2 * math.pi * e / POINTS)), e
    print("twiddles match cos and sin for all 128 exponents")

    generator = np.random.default_rng(7)
    for rms, floor_db in ((500, 33.0), (4000, 50.0)):
        worst = min(_quantization_snr(*_ofdm_symbol(generator, rms)) for _ in range(20))
        print(f"16-QAM symbol at input rms {rms}: quantization SNR at least {worst:.1f} dB")
        assert worst > floor_db, worst

    for k in (0, 1, 17, 45, 64, 100, 127):
        theta = 2 * math.pi * k * np.arange(POINTS) / POINTS
        samples = [(int(round(32000 * math.cos(t))), int(round(32000 * math.sin(t))))
                   for t in theta]
        bins = fft_symbol(samples)
        peak = bins[k]
        assert abs(peak[0] - 32000) <= 8 and abs(peak[1]) <= 8, (k, peak)
        assert all(abs(i) <= 8 and abs(q) <= 8 for b, (i, q) in enumerate(bins) if b != k)
    print("tones of modulus 32,000 give their bin within 8 LSB, no saturation")

    impulse = [(0, 0)] * POINTS
    impulse[0] = (12800, -6400)
    assert all(b == (100, -50) for b in fft_symbol(impulse))
    print("impulse at sample 0 gives a flat spectrum")

    for k in (1, 77):
        corners = []
        for n in range(POINTS):
            angle = 2 * math.pi * k * n / POINTS
            corners.append((32767 if math.cos(angle) >= 0 else -32768,
                            32767 if math.sin(angle) >= 0 else -32768))
        assert fft_symbol(corners)[k][0] >= 32700
    print("full-scale corner sequences saturate their bin near 32,767")

    samples, _ = _ofdm_symbol(generator, 4000)
    words = staging_words(fft_symbol(samples))
    assert len(words) == STAGING_WORDS
    assert staging_pair(26) == 26 and staging_pair(27) == 38 and staging_pair(52) == 63
    print("fft self-test passed")
