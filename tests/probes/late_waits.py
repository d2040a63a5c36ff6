#!/usr/bin/env python3
# ============================================================================
# late_waits.py : words with the most early-stop waits
# ============================================================================
import argparse
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import decoder  # noqa: E402
import ldpc  # noqa: E402
import schedule  # noqa: E402

EBN0 = np.arange(2.0, 6.01, 0.5)
STEPS = (3.0, 4.0, 6.0, 8.0)


def decode(llr, rate, sat_level):
    return decoder.decode(llr, rate, max_iter=8, offset=1, early_stop=True, sat_level=sat_level)


def score(llr, rate, sat_level):
    """Waits first, then held iterations, so that the climb can move between equal wait counts."""
    result = decode(llr, rate, sat_level)
    held = sum(entry[0] for entry in result.history[:-1])
    return len(decoder.late_flips(result, rate)), held


def random_search(task):
    """Words of the model channel at strong LLR scalings, where waits are least rare."""
    rate, seed, words, sat_level = task
    generator = np.random.default_rng(seed)
    counts = {}
    hits = []
    for _ in range(words):
        ebn0 = generator.choice(EBN0)
        steps = generator.choice(STEPS)
        info = generator.integers(0, 2, ldpc.info_length(rate), dtype=np.uint8)
        llr = decoder.channel_llr(ldpc.encode(info, rate), ebn0, rate, generator, steps)
        value = score(llr, rate, sat_level)
        counts[value[0]] = counts.get(value[0], 0) + 1
        if value[0]:
            hits.append((value, llr))
    return counts, hits


def climb(rate, llr, seed, steps, sat_level):
    """Random changes of one to four LLRs, kept when the score does not drop."""
    generator = np.random.default_rng(seed)
    best = score(llr, rate, sat_level)
    for _ in range(steps):
        trial = llr.copy()
        positions = generator.integers(0, ldpc.N, generator.integers(1, 5))
        trial[positions] = np.clip(trial[positions] + generator.integers(-6, 7, len(positions)),
                                   -decoder.LLR_MAX, decoder.LLR_MAX)
        value = score(trial, rate, sat_level)
        if value >= best:
            best, llr = value, trial
    return best, llr


def main():
    parser = argparse.ArgumentParser(description="search for words with the most early-stop waits")
    parser.add_argument("output", help="word file for the decoder unit bench")
    parser.add_argument("--words", type=int, default=25000, help="random words per rate and job")
    parser.add_argument("--climb", type=int, default=1500, help="climb steps per rate")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--sat-level", type=int, default=decoder.SAT_LEVEL_A0)
    parser.add_argument("--start", help="word file to climb from, in place of the random search")
    parser.add_argument("--seed", type=int, default=700, help="first climb seed")
    arguments = parser.parse_args()

    lines = []
    given = {}
    if arguments.start:
        with open(arguments.start) as handle:
            for line in handle:
                fields = line.split()
                llr = np.array([int(value) for value in fields[1:]], dtype=np.int32)
                given[fields[0]] = [(score(llr, fields[0], arguments.sat_level), llr)]
    for rate in ldpc.RATES:
        if arguments.start:
            hits = given.get(rate, [])
        else:
            tasks = [(rate, 300 + job, arguments.words, arguments.sat_level) for job in range(arguments.jobs)]
            with multiprocessing.Pool(arguments.jobs) as pool:
                found = pool.map(random_search, tasks)
            counts = {}
            hits = []
            for job_counts, job_hits in found:
                hits += job_hits
                for waits, number in job_counts.items():
                    counts[waits] = counts.get(waits, 0) + number
            print(f"rate {rate}: {arguments.words * arguments.jobs} random words, words by waits "
                  + ", ".join(f"{waits}: {counts[waits]}" for waits in sorted(counts)))
        if not hits:
            print(f"rate {rate}: no word with a wait")
            continue

        # Climbs from the best hits, one seed each
        hits.sort(key=lambda item: item[0], reverse=True)
        starts = [hits[index % len(hits)][1] for index in range(arguments.jobs)]
        with multiprocessing.Pool(arguments.jobs) as pool:
            climbed = pool.starmap(climb, [(rate, start, arguments.seed + job, arguments.climb,
                                            arguments.sat_level)
                                           for job, start in enumerate(starts)])
        print(f"rate {rate}: {len(hits)} words with a wait, climbs of {arguments.climb} steps from "
              f"{min(len(hits), arguments.jobs)} of them reached "
              + ", ".join(f"{value[0]} waits" for value, _ in climbed))
        best, llr = max(climbed + [hits[0]], key=lambda item: item[0])
        result = decode(llr, rate, arguments.sat_level)
        waits = decoder.late_flips(result, rate)
        stopped = result.satisfied and result.iterations < 8
        interval = schedule.early_stop_interval(rate, result.iterations, len(waits), stopped)
        print(f"rate {rate}: most waits {len(waits)}, after iterations {waits}, {result.iterations} iterations, "
              f"interval {interval} cycles")
        lines.append(f"{rate} " + " ".join(str(int(value)) for value in llr))

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
