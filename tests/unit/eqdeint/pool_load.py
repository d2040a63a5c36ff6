# ============================================================================
# pool_load.py : LLR block pool occupancy for eight 16-QAM channels
# ============================================================================
"""Cycle-level queue calculation of the deinterleaver's block pool with
eight 16-QAM rate 1/2 channels whose frames start in one symbol period,
either evenly staggered or symbol-aligned. Prints the peak number of blocks
in use and the codewords dropped.
"""

import math

SYMBOL_CYCLES = 14080
CODEWORD_LLRS = 648
GROUP_LLRS = 48
BLOCK_WORDS = 4
BLOCKS = 128

# FFT unit: st_done 286 cycles after the symbol, 272 cycles per symbol
FFT_LATENCY = 286
FFT_SPACING = 272

# Equalizer: grp_valid of group g at 65 + 18 g after st_done
GROUP_FIRST = 65
GROUP_SPACING = 18

# Decoder: three slots, 2,880 cycles per codeword, loads only in the idle
# write cycles while it decodes (8 of about 30 at rate 1/2), drain of about
# 300 cycles before a slot is free again
DECODE_CYCLES = 2880
DRAIN_CYCLES = 300
BUSY_BEAT_RATE = 8 / 30
IDLE_BEAT_RATE = 0.6
SLOTS = 3


def words_for(llrs):
    return math.ceil(6 * llrs / 64)


def group_times(spacing, symbols):
    ends = sorted((s * SYMBOL_CYCLES + k * spacing, k) for s in range(1, symbols + 1) for k in range(8))
    times = []
    fft_free = -10**9
    for end, chan in ends:
        done = max(end + FFT_LATENCY, fft_free + FFT_SPACING)
        fft_free = done
        times += [(done + GROUP_FIRST + GROUP_SPACING * g, chan) for g in range(8)]
    return sorted(times)


def run(spacing, symbols=27):
    groups = group_times(spacing, symbols)
    free = BLOCKS
    fill = [0] * 8
    held = [0] * 8
    discard = [False] * 8
    queue = []
    load = None
    decode_end = None
    loaded = []
    draining = []
    drops = 0
    peak = 0
    index = 0
    end = groups[-1][0] + 8 * DECODE_CYCLES
    for cycle in range(end):
        while index < len(groups) and groups[index][0] == cycle:
            chan = groups[index][1]
            index += 1
            left = GROUP_LLRS
            while left:
                take = min(left, CODEWORD_LLRS - fill[chan])
                if not discard[chan]:
                    need = math.ceil(words_for(fill[chan] + take) / BLOCK_WORDS)
                    if need - held[chan] <= free:
                        free -= need - held[chan]
                        held[chan] = need
                    else:
                        drops += 1
                        free += held[chan]
                        held[chan] = 0
                        discard[chan] = True
                fill[chan] += take
                left -= take
                if fill[chan] == CODEWORD_LLRS:
                    if not discard[chan]:
                        queue.append({"blocks": held[chan], "freed": 0, "beats": 0.0})
                    fill[chan] = 0
                    held[chan] = 0
                    discard[chan] = False

        draining = [t for t in draining if t > cycle]
        if decode_end is not None and decode_end <= cycle:
            draining.append(cycle + DRAIN_CYCLES)
            decode_end = None
        if decode_end is None and loaded:
            loaded.pop(0)
            decode_end = cycle + DECODE_CYCLES
        busy = len(loaded) + len(draining) + (decode_end is not None) + (load is not None)
        if load is None and queue and busy < SLOTS:
            load = queue.pop(0)
        if load is not None:
            load["beats"] += IDLE_BEAT_RATE if decode_end is None else BUSY_BEAT_RATE
            beats = min(72, int(load["beats"]))
            done_blocks = load["blocks"] if beats == 72 else words_for(9 * beats) // BLOCK_WORDS
            free += done_blocks - load["freed"]
            load["freed"] = done_blocks
            if beats == 72:
                loaded.append(load)
                load = None
        peak = max(peak, BLOCKS - free)
    return peak, drops


if __name__ == "__main__":
    print("case        peak blocks  drops  (of 8 x 16 codewords, 27 symbols)")
    for name, spacing in (("staggered", SYMBOL_CYCLES // 8), ("aligned", 0)):
        peak, drops = run(spacing)
        print(f"{name:10}  {peak:11}  {drops:5}")
