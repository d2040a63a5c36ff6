# ============================================================================
# decoder.py : bit-accurate layered offset min-sum decoder
# ============================================================================
import dataclasses
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ldpc  # noqa: E402

Z = ldpc.Z

# ============================================================================
# Fixed-point formats
# ============================================================================
LLR_MAX = 31
POSTERIOR_MAX = 63
Q_MAX = 63
MESSAGE_MAX = 16
MAGNITUDE_INIT = 63

SAT_LEVEL_A0 = 63
SAT_LEVEL_B1 = 48
REVISION_SAT_LEVEL = {"A0": SAT_LEVEL_A0, "B1": SAT_LEVEL_B1}


def revision_sat_level(revision):
    if revision not in REVISION_SAT_LEVEL:
        raise ValueError(f"revision is one of {sorted(REVISION_SAT_LEVEL)}")
    return REVISION_SAT_LEVEL[revision]


def iteration_limit(cfg_max_iter):
    return cfg_max_iter if 1 <= cfg_max_iter <= 8 else 8


@dataclasses.dataclass
class Result:
    posteriors: np.ndarray
    hard: np.ndarray
    info: np.ndarray
    iterations: int
    satisfied: bool
    limit: bool
    fail: bool
    history: list
    layer_changes: list = dataclasses.field(default_factory=list)


# ============================================================================
# Layer tables
# ============================================================================
_TABLES = {}


def layer_tables(rate):
    """Per layer: variable index of every edge (d x Z, rows in check order) and its columns."""
    if rate not in _TABLES:
        base = ldpc.base_matrix(rate)
        rows = np.arange(Z)
        tables = []
        for base_row in base:
            columns = np.nonzero(base_row >= 0)[0]
            variables = np.array([column * Z + (rows + base_row[column]) % Z for column in columns])
            tables.append((columns, variables))
        _TABLES[rate] = tables
    return _TABLES[rate]


# ============================================================================
# Layer update
# ============================================================================
def update_layer(posteriors, messages, variables, offset, sat_level, first_iteration, message_max=None):
    """One layer in place. Returns (checks held as read, a hard decision changed)."""
    read = posteriors[variables]
    old = np.zeros_like(read) if first_iteration else messages

    hard_read = read < 0
    checks_held = not np.bitwise_xor.reduce(hard_read, axis=0).any()

    q = np.clip(read - old, -Q_MAX, Q_MAX)
    negative = q < 0
    magnitude = np.abs(q)

    # Two smallest magnitudes per check row, ties leave min1 == min2
    order = np.argsort(magnitude, axis=0, kind="stable")
    min1 = np.take_along_axis(magnitude, order[:1], axis=0)[0]
    min2 = np.take_along_axis(magnitude, order[1:2], axis=0)[0]
    position = np.arange(read.shape[0])[:, None]
    other = np.where(position == order[0][None, :], min2, min1)

    new_magnitude = np.clip(other - offset, 0, MESSAGE_MAX if message_max is None else message_max)
    row_sign = np.bitwise_xor.reduce(negative, axis=0)
    new = np.where(row_sign[None, :] ^ negative, -new_magnitude, new_magnitude)

    total = q + new
    written = np.where(total > POSTERIOR_MAX, sat_level,
                       np.where(total < -POSTERIOR_MAX, -sat_level, total))

    changed = bool(((written < 0) != hard_read).any())
    posteriors[variables] = written
    messages[...] = new
    return checks_held, changed


# ============================================================================
# Codeword decode
# ============================================================================
def decode(llr, rate, max_iter=8, offset=1, early_stop=True, sat_level=SAT_LEVEL_A0, message_max=None):
    llr = np.asarray(llr, dtype=np.int32)
    if llr.shape != (ldpc.N,) or np.abs(llr).max(initial=0) > LLR_MAX:
        raise ValueError("expects 648 LLRs within +-31")
    if not 0 <= offset <= 3:
        raise ValueError("offset is 0 to 3")

    tables = layer_tables(rate)
    posteriors = llr.copy()
    messages = [np.zeros((len(columns), Z), dtype=np.int32) for columns, _ in tables]
    limit = iteration_limit(max_iter)

    history = []
    layer_changes = []
    satisfied = False
    iterations = 0
    for iteration in range(1, limit + 1):
        all_held = True
        changed_layers = []
        for layer, (columns, variables) in enumerate(tables):
            held, changed = update_layer(posteriors, messages[layer], variables,
                                         offset, sat_level, iteration == 1, message_max)
            all_held &= held
            if changed:
                changed_layers.append(layer)
        any_changed = bool(changed_layers)
        satisfied = all_held and not any_changed
        history.append((all_held, any_changed, not ldpc.syndrome(posteriors < 0, rate).any()))
        layer_changes.append(changed_layers)
        iterations = iteration
        if satisfied and early_stop:
            break

    hard = (posteriors < 0).astype(np.uint8)
    reached_limit = not satisfied
    fail = reached_limit and bool(ldpc.syndrome(hard, rate).any())
    return Result(posteriors, hard, hard[: ldpc.info_length(rate)].copy(),
                  iterations, satisfied, reached_limit, fail, history, layer_changes)


# ============================================================================
# Channel for tests
# ============================================================================
def channel_llr(codeword, ebn0_db, rate, generator, steps_per_nat=2.0):
    """BPSK over AWGN, quantized to steps_per_nat LLR steps per nat and saturated to +-31."""
    code_rate = ldpc.info_length(rate) / ldpc.N
    sigma = np.sqrt(1.0 / (2.0 * code_rate * 10.0 ** (ebn0_db / 10.0)))
    symbols = 1.0 - 2.0 * np.asarray(codeword, dtype=np.float64)
    received = symbols + sigma * generator.standard_normal(symbols.shape)
    llr = np.rint(steps_per_nat * 2.0 * received / sigma**2)
    return np.clip(llr, -LLR_MAX, LLR_MAX).astype(np.int32)


def find_write_back_flip(rate, generator, ebn0_db, offset=1, tries=4000):
    """Noisy word with an iteration that held as read but flipped bits into a nonzero syndrome."""
    for _ in range(tries):
        info = generator.integers(0, 2, ldpc.info_length(rate), dtype=np.uint8)
        codeword = ldpc.encode(info, rate)
        llr = channel_llr(codeword, ebn0_db, rate, generator)
        result = decode(llr, rate, max_iter=8, offset=offset, early_stop=True)
        if any(held and changed and not clean for held, changed, clean in result.history):
            return codeword, llr, result
    return None


def late_flips(result, rate):
    """Iterations before the last that held as read and changed hard decisions
    in the last layer's write-back alone."""
    last = len(layer_tables(rate)) - 1
    return [iteration for iteration, ((held, _, _), layers)
            in enumerate(zip(result.history[:-1], result.layer_changes[:-1]), 1)
            if held and layers == [last]]


def late_wait_words(sat_level=SAT_LEVEL_A0):
    """Words with the most early-stop waits found at the level. A line holds the rate and 648 LLRs."""
    revision = next(name for name, level in REVISION_SAT_LEVEL.items() if level == sat_level)
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), f"late_waits_{revision.lower()}.txt")
    words = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            words.append((fields[0], np.array([int(value) for value in fields[1:]], dtype=np.int32)))
    return words


# ============================================================================
# Self-test
# ============================================================================
if __name__ == "__main__":
    generator = np.random.default_rng(7)

    # Error rates at a few SNRs
    for rate, snrs in (("1/2", (1.5, 2.0, 2.5, 3.0)), ("3/4", (2.5, 3.0, 3.5, 4.0))):
        for ebn0 in snrs:
            words = 120
            bit_errors = 0
            word_errors = 0
            iterations = 0
            for _ in range(words):
                info = generator.integers(0, 2, ldpc.info_length(rate), dtype=np.uint8)
                codeword = ldpc.encode(info, rate)
                result = decode(channel_llr(codeword, ebn0, rate, generator), rate)
                errors = int(np.count_nonzero(result.info != info))
                bit_errors += errors
                word_errors += errors > 0
                iterations += result.iterations
                if result.satisfied:
                    assert not ldpc.syndrome(result.hard, rate).any()
                    assert errors == 0 or word_errors
                if not result.limit:
                    assert not result.fail
            print(f"rate {rate} Eb/N0 {ebn0:.1f} dB: {word_errors}/{words} word errors, "
                  f"BER {bit_errors / words / ldpc.info_length(rate):.2e}, "
                  f"mean iterations {iterations / words:.2f}")
        assert word_errors == 0, "decoder fails at the highest SNR"

    # Noiseless words stop after one iteration
    for rate in ldpc.RATES:
        info = generator.integers(0, 2, ldpc.info_length(rate), dtype=np.uint8)
        codeword = ldpc.encode(info, rate)
        llr = np.where(codeword == 1, -20, 20)
        result = decode(llr, rate)
        assert result.iterations == 1 and result.satisfied and np.array_equal(result.info, info)

    # Early stop off runs to the limit
    result = decode(llr, "3/4", max_iter=3, early_stop=False)
    assert result.iterations == 3 and result.satisfied and not result.limit
    assert decode(llr, "3/4", max_iter=0).iterations == 1
    assert iteration_limit(0) == 8 and iteration_limit(12) == 8 and iteration_limit(5) == 5

    # B1 saturation writes +-48
    strong = np.full(ldpc.N, 31, dtype=np.int32)
    a0 = decode(strong, "1/2", max_iter=2, offset=0, early_stop=False)
    b1 = decode(strong, "1/2", max_iter=2, offset=0, early_stop=False, sat_level=revision_sat_level("B1"))
    assert set(np.unique(a0.posteriors)) == {63} and set(np.unique(b1.posteriors)) == {48, 63}
    assert revision_sat_level("A0") == 63

    # A saturated posterior keeps its level at every offset, so strong clean words stay decoded
    for rate in ldpc.RATES:
        for offset in range(4):
            for revision in REVISION_SAT_LEVEL:
                result = decode(strong, rate, offset=offset, early_stop=False,
                                sat_level=revision_sat_level(revision))
                assert result.satisfied and not result.info.any(), (rate, offset, revision)
                assert result.posteriors.min() >= revision_sat_level(revision) - 2 * MESSAGE_MAX - offset
    try:
        revision_sat_level("B2")
    except ValueError:
        pass
    else:
        raise AssertionError("an unknown revision was taken")

    # Review case: checks hold as read, yet a bit flips at write-back
    found = find_write_back_flip("1/2", np.random.default_rng(2024), 1.0)
    assert found is not None, "no write-back flip found"
    codeword, llr, result = found
    flip_iteration = next(i for i, (held, changed, clean) in enumerate(result.history, 1)
                          if held and changed and not clean)
    assert result.iterations > flip_iteration or result.limit
    if result.satisfied:
        assert not ldpc.syndrome(result.hard, "1/2").any()
    print(f"write-back flip: iteration {flip_iteration} held as read, left a nonzero syndrome, "
          f"decode ran {result.iterations} iterations, satisfied {result.satisfied}")
    # Late flip: the only changes of a held iteration are in the last layer
    for revision, sat_level in REVISION_SAT_LEVEL.items():
        for rate, llr in late_wait_words(sat_level):
            result = decode(llr, rate, sat_level=sat_level)
            iterations = late_flips(result, rate)
            assert iterations and all(result.history[iteration - 1][0] for iteration in iterations)
            assert result.iterations > iterations[-1]
            print(f"{revision} late write-back flips at rate {rate}: iterations {iterations} of {result.iterations}")
    print("decoder self-test passed")
