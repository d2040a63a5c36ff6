# ============================================================================
# gen_vectors.py : decoder unit-bench stimulus and expected results
# ============================================================================
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import decoder  # noqa: E402
import ldpc  # noqa: E402
import schedule  # noqa: E402

RATE_CODE = {"1/2": 0, "3/4": 1}

# Drain modes: 0 always ready, 1 random, 2 long stalls
READY_ALWAYS = 0
READY_RANDOM = 1
READY_STALL = 2


class Writer:
    def __init__(self, path, sat_level):
        self.handle = open(path, "w")
        self.sat_level = sat_level
        self.codewords = 0
        self.markers = 0
        self.flips = 0

    def phase(self, name, max_iter, offset, early_stop, ready_mode, load_gaps, interval=0, reset_after=0):
        self.handle.write(f"P {max_iter} {offset} {int(early_stop)} {ready_mode} {int(load_gaps)} {interval} "
                          f"{reset_after} {name}\n")
        self.settings = (max_iter, offset, early_stop)

    def codeword(self, llr, rate, chan, packet_last):
        max_iter, offset, early_stop = self.settings
        result = decoder.decode(llr, rate, max_iter=max_iter, offset=offset, early_stop=early_stop,
                                sat_level=self.sat_level)
        self.handle.write(f"C {RATE_CODE[rate]} {chan} {int(packet_last)} {result.iterations} "
                          f"{int(result.limit)} {int(result.fail)}\n")
        for beat in range(72):
            word = 0
            for lane in range(9):
                word |= (int(llr[9 * beat + lane]) & 0x3F) << (6 * lane)
            self.handle.write(f"{word:014x}\n")
        info = result.info
        for beat in range(len(info) // 9):
            bits = 0
            for lane in range(9):
                bits |= int(info[9 * beat + lane]) << lane
            self.handle.write(f"{bits:03x}\n")
        self.codewords += 1
        self.flips += any(held and changed for held, changed, _ in result.history)
        return result

    def marker(self, chan, packet_last):
        self.handle.write(f"D {chan} {int(packet_last)}\n")
        self.markers += 1

    def close(self):
        self.handle.write("E\n")
        self.handle.close()


def noisy(generator, rate, ebn0):
    info = generator.integers(0, 2, ldpc.info_length(rate), dtype=np.uint8)
    return decoder.channel_llr(ldpc.encode(info, rate), ebn0, rate, generator)


def known(generator, rate, ebn0=None, steps_per_nat=4.0):
    """Information bits and LLRs, clean (right signs, magnitudes 4 to 31) when ebn0 is None."""
    info = generator.integers(0, 2, ldpc.info_length(rate), dtype=np.uint8)
    codeword = ldpc.encode(info, rate)
    if ebn0 is None:
        magnitude = generator.integers(4, 32, ldpc.N)
        return info, np.where(codeword == 1, -magnitude, magnitude).astype(np.int32)
    return info, decoder.channel_llr(codeword, ebn0, rate, generator, steps_per_nat)


def main():
    parser = argparse.ArgumentParser(description="decoder unit-bench vectors")
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sat-level", type=int, default=decoder.SAT_LEVEL_A0)
    arguments = parser.parse_args()

    generator = np.random.default_rng(arguments.seed)
    writer = Writer(arguments.output, arguments.sat_level)

    # Both rates, early stop, several SNRs
    writer.phase("rate_half", 8, 1, True, READY_ALWAYS, False)
    for index, ebn0 in enumerate((1.5, 2.0, 2.5, 3.0, 4.0, 6.0)):
        writer.codeword(noisy(generator, "1/2", ebn0), "1/2", index % 8, index % 3 == 2)

    writer.phase("rate_three_quarter", 8, 2, True, READY_RANDOM, True)
    for index, ebn0 in enumerate((2.5, 3.0, 3.5, 4.0, 5.0, 7.0)):
        writer.codeword(noisy(generator, "3/4", ebn0), "3/4", (index + 3) % 8, index % 2 == 1)

    # Back-to-back intervals with early stop off
    writer.phase("interval_half", 8, 1, False, READY_ALWAYS, False, 2784)
    for index in range(3):
        writer.codeword(noisy(generator, "1/2", 2.5), "1/2", index, True)

    writer.phase("interval_three_quarter", 8, 1, False, READY_ALWAYS, False, 2448)
    for index in range(3):
        writer.codeword(noisy(generator, "3/4", 3.5), "3/4", index, True)

    writer.phase("interval_mixed", 8, 1, False, READY_ALWAYS, False, 2465)
    writer.codeword(noisy(generator, "3/4", 3.5), "3/4", 4, True)
    writer.codeword(noisy(generator, "1/2", 2.5), "1/2", 5, True)

    # Mixed rates with dropped markers and early stop
    writer.phase("mixed_markers", 8, 1, True, READY_RANDOM, True)
    writer.codeword(noisy(generator, "1/2", 2.0), "1/2", 1, False)
    writer.marker(1, False)
    writer.codeword(noisy(generator, "3/4", 3.0), "3/4", 2, True)
    writer.codeword(noisy(generator, "1/2", 2.0), "1/2", 1, True)
    writer.marker(6, True)
    writer.marker(7, False)
    writer.codeword(noisy(generator, "3/4", 3.0), "3/4", 3, False)
    writer.codeword(noisy(generator, "1/2", 3.0), "1/2", 0, True)

    # Iteration limits, offsets and failures
    writer.phase("limit_one", 1, 0, True, READY_ALWAYS, False)
    for rate, ebn0 in (("1/2", 2.0), ("3/4", 3.0), ("1/2", 8.0)):
        writer.codeword(noisy(generator, rate, ebn0), rate, 2, True)

    writer.phase("limit_one_no_stop", 1, 3, False, READY_ALWAYS, False)
    for rate, ebn0 in (("3/4", 4.0), ("1/2", 8.0)):
        writer.codeword(noisy(generator, rate, ebn0), rate, 3, True)

    writer.phase("limit_eight_low_snr", 8, 3, True, READY_RANDOM, False)
    for rate, ebn0 in (("1/2", 0.5), ("3/4", 1.5), ("1/2", 1.0), ("3/4", 2.0)):
        writer.codeword(noisy(generator, rate, ebn0), rate, 4, False)

    writer.phase("limit_zero_means_eight", 0, 1, False, READY_ALWAYS, False)
    writer.codeword(noisy(generator, "1/2", 1.0), "1/2", 5, True)

    # Checks hold as read but bits flip at write-back
    found = decoder.find_write_back_flip("1/2", np.random.default_rng(2024), 1.0)
    if found is None:
        raise SystemExit("no write-back flip case found")
    writer.phase("write_back_flip", 8, 1, True, READY_ALWAYS, False)
    result = writer.codeword(found[1], "1/2", 6, True)
    assert any(held and changed for held, changed, _ in result.history)

    # Reset while one codeword drains, one decodes and one loads, then traffic again
    writer.phase("reset_mid_traffic", 8, 1, False, READY_RANDOM, False, reset_after=3400)
    for index in range(4):
        writer.codeword(noisy(generator, "1/2", 3.5), "1/2", index, True)

    writer.phase("after_reset", 8, 1, True, READY_ALWAYS, False)
    writer.codeword(noisy(generator, "3/4", 3.5), "3/4", 5, True)
    writer.marker(2, False)
    writer.codeword(noisy(generator, "1/2", 2.5), "1/2", 6, True)

    # Drain held off for long periods
    writer.phase("drain_stalls", 8, 1, True, READY_STALL, False)
    for index in range(5):
        rate = "1/2" if index % 2 else "3/4"
        writer.codeword(noisy(generator, rate, 3.5 if rate == "3/4" else 2.5), rate, index, index == 4)
    writer.marker(0, True)

    # Words that decode at every offset and early-stop setting. The clean words
    # at offset 3 with early stop off are lost when a saturated posterior
    # cannot hold its level.
    words = np.random.default_rng(31)
    for offset in range(4):
        for early_stop in (False, True):
            writer.phase(f"decodes_offset_{offset}_early_{int(early_stop)}", 8, offset, early_stop,
                         READY_ALWAYS, False)
            for rate, ebn0 in (("1/2", None), ("3/4", None), ("1/2", 5.0), ("3/4", 6.0)):
                info, llr = known(words, rate, ebn0)
                result = writer.codeword(llr, rate, 7, True)
                if result.limit or not np.array_equal(result.info, info):
                    raise SystemExit(f"offset {offset}, early stop {int(early_stop)}: the model does not "
                                     f"decode a {'clean' if ebn0 is None else 'noisy'} rate {rate} word")

    # Early stop: a held iteration whose only flips are in the last layer waits
    # for that layer's write-back, a flip seen earlier does not, and a stop
    # starts the next codeword after the last write-back. The late words are
    # those with the most waits that the search found.
    own = np.random.default_rng(6)
    late = dict(decoder.late_wait_words(arguments.sat_level))
    pairs = (("early_stop_late_half", "1/2", late["1/2"], True),
             ("early_stop_late_three_quarter", "3/4", late["3/4"], True),
             ("early_stop_seen_flip", "1/2", found[1], False),
             ("early_stop_stop_half", "1/2", noisy(own, "1/2", 2.5), False))
    for name, rate, llr, is_late in pairs:
        result = decoder.decode(llr, rate, max_iter=8, offset=1, early_stop=True, sat_level=arguments.sat_level)
        waits = len(decoder.late_flips(result, rate))
        if is_late and waits == 0:
            raise SystemExit(f"{name}: no late write-back flip")
        stopped = result.satisfied and result.iterations < 8
        interval = schedule.early_stop_interval(rate, result.iterations, waits, stopped)
        writer.phase(name, 8, 1, True, READY_ALWAYS, False, interval)
        writer.codeword(llr, rate, 1, True)
        writer.codeword(noisy(own, rate, 6.0), rate, 2, True)
        print(f"{name}: {result.iterations} iterations, {waits} late waits, stopped {int(stopped)}, "
              f"interval {interval}")

    # The same late words with early stop off take the plain eight iterations
    for name, rate in (("no_stop_late_half", "1/2"), ("no_stop_late_three_quarter", "3/4")):
        writer.phase(name, 8, 1, False, READY_ALWAYS, False, schedule.first_read_interval(rate, rate))
        writer.codeword(late[rate], rate, 1, True)
        writer.codeword(noisy(own, rate, 6.0), rate, 2, True)

    writer.close()
    print(f"wrote {arguments.output}: {writer.codewords} codewords, {writer.markers} markers, "
          f"{writer.flips} with a write-back flip")


if __name__ == "__main__":
    main()
