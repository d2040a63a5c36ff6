# ============================================================================
# out.py : packing of decoded codewords into AXI4-Stream beats
# ============================================================================
"""Packs the information bits of decoded codewords into 32-bit AXI4-Stream
beats, one packet per frame and channel, as the output unit does.

A codeword is a dict with the keys chan, bits (list of 0 and 1), pkt_last and
drop. A beat is a tuple (tdata, tuser, tlast).
"""

import numpy as np

BEAT_BITS = 32
DRAIN_BITS = 9
CHANNELS = 8


def _beat_value(bits):
    weights = np.left_shift(np.uint64(1), np.arange(len(bits), dtype=np.uint64))
    return int(np.sum(np.asarray(bits, dtype=np.uint64) * weights))


def pack(codewords):
    """Beats in the order in which the output unit sends them."""
    held = [[] for _ in range(CHANNELS)]
    beats = []

    for codeword in codewords:
        chan = codeword["chan"]
        store = held[chan]
        if not codeword["drop"]:
            store.extend(int(bit) & 1 for bit in codeword["bits"])

        # Keep the last full beat back until the packet is known to go on
        while len(store) > BEAT_BITS:
            beats.append((_beat_value(store[:BEAT_BITS]), chan, 0))
            del store[:BEAT_BITS]

        if codeword["pkt_last"]:
            if store:
                beats.append((_beat_value(store), chan, 1))
            store.clear()

    return beats


def drain_beats(codeword):
    """Drain-stream beats of one codeword: (bits, first, last, chan, pkt_last, drop)."""
    chan = codeword["chan"]
    pkt_last = int(codeword["pkt_last"])
    if codeword["drop"]:
        return [(0, 1, 1, chan, pkt_last, 1)]

    bits = codeword["bits"]
    if len(bits) % DRAIN_BITS:
        raise ValueError("codeword length is not a multiple of the drain width")
    count = len(bits) // DRAIN_BITS
    beats = []
    for index in range(count):
        value = _beat_value(bits[DRAIN_BITS * index:DRAIN_BITS * (index + 1)])
        beats.append((value, int(index == 0), int(index == count - 1), chan, pkt_last, 0))
    return beats


def packet_bits(beats, chan):
    """Bits of the packets of one channel, as lists, from a beat sequence."""
    packets = []
    current = []
    for tdata, tuser, tlast in beats:
        if tuser != chan:
            continue
        current.extend((tdata >> position) & 1 for position in range(BEAT_BITS))
        if tlast:
            packets.append(current)
            current = []
    return packets


# ============================================================================
# Self-test
# ============================================================================
def _codeword(rng, chan, rate_bits, pkt_last, drop=False):
    bits = [] if drop else [int(bit) for bit in rng.integers(0, 2, rate_bits)]
    return {"chan": chan, "bits": bits, "pkt_last": pkt_last, "drop": drop}


def _self_test():
    rng = np.random.default_rng(7)

    # Two codewords at rate 1/2 with another channel between them
    first = _codeword(rng, 3, 324, False)
    other = _codeword(rng, 5, 486, True)
    second = _codeword(rng, 3, 324, True)
    beats = pack([first, other, second])
    chan3 = [beat for beat in beats if beat[1] == 3]
    assert len(chan3) == 21
    assert [beat[2] for beat in chan3] == [0] * 20 + [1]
    assert chan3[-1][0] >> 8 == 0
    packet = packet_bits(beats, 3)[0]
    assert packet[:648] == first["bits"] + second["bits"]
    assert not any(packet[648:])
    assert len([beat for beat in beats if beat[1] == 5]) == 16

    # Eight codewords fill 81 beats; a dropped ninth still ends the packet
    group = [_codeword(rng, 1, 324, False) for _ in range(8)]
    beats = pack(group + [_codeword(rng, 1, 0, True, drop=True)])
    assert len(beats) == 81
    assert beats[-1][2] == 1
    assert sum(beat[2] for beat in beats) == 1

    # A packet of dropped codewords only sends nothing
    dropped = [_codeword(rng, 2, 0, index == 2, drop=True) for index in range(3)]
    assert pack(dropped) == []

    # A dropped middle codeword leaves no gap
    parts = [_codeword(rng, 0, 486, False), _codeword(rng, 0, 0, False, drop=True),
             _codeword(rng, 0, 486, True)]
    beats = pack(parts)
    assert len(beats) == -(-972 // 32)
    assert packet_bits(beats, 0)[0][:972] == parts[0]["bits"] + parts[2]["bits"]

    # Drain beats carry bit 9b+i in bit i of beat b
    drain = drain_beats(first)
    assert len(drain) == 36 and drain[0][1] == 1 and drain[-1][2] == 1
    assert drain[1][0] == _beat_value(first["bits"][9:18])

    print("out.py self-test passed")


if __name__ == "__main__":
    _self_test()
