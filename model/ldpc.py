# ============================================================================
# ldpc.py : 648-bit QC-LDPC code, encoder and syndrome
# ============================================================================
"""Base matrices of the n = 648 code from IEEE Std 802.11-2020, Annex F
(matrix prototypes for codeword block length n = 648 bits, subblock size
Z = 27), at rates 1/2 and 3/4. An entry s is the identity of size Z with its
columns cyclically shifted right by s, and "-" is the zero block.
"""

import numpy as np

Z = 27
N = 648
COLUMNS = N // Z

# ============================================================================
# Base matrices
# ============================================================================
_BASE_TEXT = {
    "1/2": """
        0  -  -  -  0  0  -  -  0  -  -  0  1  0  -  -  -  -  -  -  -  -  -  -
        22 0  -  -  17 -  0  0  12 -  -  -  -  0  0  -  -  -  -  -  -  -  -  -
        6  -  0  -  10 -  -  -  24 -  0  -  -  -  0  0  -  -  -  -  -  -  -  -
        2  -  -  0  20 -  -  -  25 0  -  -  -  -  -  0  0  -  -  -  -  -  -  -
        23 -  -  -  3  -  -  -  0  -  9  11 -  -  -  -  0  0  -  -  -  -  -  -
        24 -  23 1  17 -  3  -  10 -  -  -  -  -  -  -  -  0  0  -  -  -  -  -
        25 -  -  -  8  -  -  -  7  18 -  -  0  -  -  -  -  -  0  0  -  -  -  -
        13 24 -  -  0  -  8  -  6  -  -  -  -  -  -  -  -  -  -  0  0  -  -  -
        7  20 -  16 22 10 -  -  23 -  -  -  -  -  -  -  -  -  -  -  0  0  -  -
        11 -  -  -  19 -  -  -  13 -  3  17 -  -  -  -  -  -  -  -  -  0  0  -
        25 -  8  -  23 18 -  14 9  -  -  -  -  -  -  -  -  -  -  -  -  -  0  0
        3  -  -  -  16 -  -  2  25 5  -  -  1  -  -  -  -  -  -  -  -  -  -  0
    """,
    "3/4": """
        16 17 22 24 9  3  14 -  4  2  7  -  26 -  2  -  21 -  1  0  -  -  -  -
        25 12 12 3  3  26 6  21 -  15 22 -  15 -  4  -  -  16 -  0  0  -  -  -
        25 18 26 16 22 23 9  -  0  -  4  -  4  -  8  23 11 -  -  -  0  0  -  -
        9  7  0  1  17 -  -  7  3  -  3  23 -  16 -  -  21 -  0  -  -  0  0  -
        24 5  26 7  1  -  -  15 24 15 -  8  -  13 -  13 -  11 -  -  -  -  0  0
        2  2  19 14 24 1  15 19 -  21 -  2  -  24 -  3  -  2  1  -  -  -  -  0
    """,
}

RATES = ("1/2", "3/4")
CIRCULANTS = {"1/2": 88, "3/4": 88}


def _parse(text):
    rows = []
    for line in text.strip().splitlines():
        rows.append([-1 if token == "-" else int(token) for token in line.split()])
    return np.array(rows, dtype=np.int16)


BASE = {rate: _parse(text) for rate, text in _BASE_TEXT.items()}


def base_matrix(rate):
    return BASE[rate]


def layers(rate):
    return BASE[rate].shape[0]


def info_length(rate):
    return N - layers(rate) * Z


def row_weights(rate):
    return [int(np.count_nonzero(row >= 0)) for row in BASE[rate]]


# ============================================================================
# Expansion
# ============================================================================
_H = {}


def parity_check(rate):
    """Expanded parity-check matrix, check row l*Z + r holds bit j*Z + (r + s) % Z."""
    if rate not in _H:
        base = BASE[rate]
        h = np.zeros((base.shape[0] * Z, N), dtype=np.uint8)
        rows = np.arange(Z)
        for layer, base_row in enumerate(base):
            for column, shift in enumerate(base_row):
                if shift >= 0:
                    h[layer * Z + rows, column * Z + (rows + shift) % Z] = 1
        _H[rate] = h
    return _H[rate]


def syndrome(codeword, rate):
    """Check-row parities of a hard-decision word, zero for a codeword."""
    word = np.asarray(codeword, dtype=np.uint8) & 1
    return (parity_check(rate).astype(np.int32) @ word.astype(np.int32) % 2).astype(np.uint8)


# ============================================================================
# Systematic encoder
# ============================================================================
def _gf2_inverse(matrix):
    size = matrix.shape[0]
    work = np.concatenate([matrix.astype(np.uint8) & 1, np.eye(size, dtype=np.uint8)], axis=1)
    for column in range(size):
        pivots = np.nonzero(work[column:, column])[0]
        if pivots.size == 0:
            raise ValueError("parity part of H is singular")
        pivot = column + pivots[0]
        if pivot != column:
            work[[column, pivot]] = work[[pivot, column]]
        others = np.nonzero(work[:, column])[0]
        others = others[others != column]
        work[others] ^= work[column]
    return work[:, size:]


_ENCODER = {}


def _encoder(rate):
    if rate not in _ENCODER:
        h = parity_check(rate)
        k = info_length(rate)
        _ENCODER[rate] = (h[:, :k].astype(np.int32), _gf2_inverse(h[:, k:]).astype(np.int32))
    return _ENCODER[rate]


def encode(info_bits, rate):
    """648-bit codeword with the information bits first, then the parity bits."""
    info = np.asarray(info_bits, dtype=np.uint8) & 1
    k = info_length(rate)
    if info.shape != (k,):
        raise ValueError(f"rate {rate} takes {k} information bits, got {info.shape}")
    info_part, parity_inverse = _encoder(rate)
    parity = parity_inverse @ (info_part @ info.astype(np.int32) % 2) % 2
    return np.concatenate([info, parity.astype(np.uint8)])


def single_check_error(rate, row):
    """Coded bits whose inversion in any codeword leaves check row `row` as the
    only unsatisfied check, with the information bits untouched."""
    k = info_length(rate)
    target = np.zeros(layers(rate) * Z, dtype=np.int32)
    target[row] = 1
    _, parity_inverse = _encoder(rate)
    parity = parity_inverse @ target % 2
    return k + np.nonzero(parity)[0]


# ============================================================================
# Self-test
# ============================================================================
if __name__ == "__main__":
    generator = np.random.default_rng(1)
    for rate in RATES:
        base = BASE[rate]
        count = int(np.count_nonzero(base >= 0))
        assert base.shape == (N // Z - info_length(rate) // Z, COLUMNS), base.shape
        assert count == CIRCULANTS[rate], (rate, count)
        weights = sorted(set(row_weights(rate)))
        for trial in range(200):
            info = generator.integers(0, 2, info_length(rate), dtype=np.uint8)
            codeword = encode(info, rate)
            assert np.array_equal(codeword[: info_length(rate)], info)
            assert not syndrome(codeword, rate).any()
            flipped = codeword.copy()
            flipped[generator.integers(0, N)] ^= 1
            assert syndrome(flipped, rate).any()
        row = (layers(rate) - 1) * Z + 5
        positions = single_check_error(rate, row)
        flipped = encode(generator.integers(0, 2, info_length(rate), dtype=np.uint8), rate)
        flipped[positions] ^= 1
        assert np.nonzero(syndrome(flipped, rate))[0].tolist() == [row]
        print(f"rate {rate}: {base.shape[0]} layers, {count} circulants, "
              f"row weights {weights}, 200 words encoded with zero syndrome, "
              f"{len(positions)} inverted bits fail check row {row} alone")
    print("ldpc self-test passed")
