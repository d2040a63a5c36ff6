# ============================================================================
# deint.py : codeword assembly model of the deinterleaver unit
# ============================================================================
"""Codewords of jiuhua_deint from the equalizer's per-symbol LLR lists, in
completion order, without the drops that depend on timing. A frame that
closes before all its codewords yields a drop marker, as in the RTL. A frame
cut by clearing the channel's enable yields a marker flagged as a cut, for
which the RTL gives no drop event.
"""

CODEWORD_LLRS = 648
BEATS = 72
BEAT_LLRS = 9


def codewords_per_packet(cfg):
    return ((cfg >> 3) & 0xFF) or 1


class DeintModel:
    """Per-channel assembling codeword and frame position."""

    def __init__(self, channels=8):
        self.open = [False] * channels
        self.index = [0] * channels
        self.llrs = [[] for _ in range(channels)]
        self.cfg = [0] * channels
        self.enabled = [True] * channels

    def _marker(self, chan, pkt_last, cut=False):
        return {"chan": chan, "rate": (self.cfg[chan] >> 2) & 1, "pkt_last": pkt_last,
                "drop": True, "cut": cut, "llr": []}

    def _close(self, chan, cut=False):
        done = []
        if self.open[chan] and self.index[chan] < codewords_per_packet(self.cfg[chan]):
            done.append(self._marker(chan, 1, cut))
        self.open[chan] = False
        self.index[chan] = 0
        self.llrs[chan] = []
        return done

    def set_enable(self, chan, on):
        """CH_CFG.EN of a channel: clearing it cuts an open frame at once."""
        done = []
        if self.enabled[chan] and not on:
            done = self._close(chan, cut=True)
        self.enabled[chan] = on
        return done

    def frame_start(self, chan):
        """LTF of a channel: an unfinished frame ends with a marker. The LTF
        of a disabled channel is ignored."""
        if not self.enabled[chan]:
            return []
        done = self._close(chan)
        self.open[chan] = True
        return done

    def symbol(self, chan, llrs, cfg, last=False):
        """One data symbol's LLRs in coded-bit order -> completed codewords."""
        self.cfg[chan] = cfg
        done = []
        if self.open[chan]:
            total = codewords_per_packet(cfg)
            for llr in llrs:
                if self.index[chan] == total:
                    break
                self.llrs[chan].append(llr)
                if len(self.llrs[chan]) == CODEWORD_LLRS:
                    done.append({"chan": chan, "rate": (cfg >> 2) & 1,
                                 "pkt_last": int(self.index[chan] == total - 1),
                                 "drop": False, "cut": False, "llr": self.llrs[chan]})
                    self.llrs[chan] = []
                    self.index[chan] += 1
        if last:
            done += self._close(chan)
        return done


def beats(codeword):
    """Load beats of a codeword as 54-bit integers, LLR i in bits 6i+5:6i."""
    if codeword["drop"]:
        return [0]
    values = []
    for b in range(BEATS):
        value = 0
        for i in range(BEAT_LLRS):
            value |= (codeword["llr"][BEAT_LLRS * b + i] & 0x3F) << (6 * i)
        values.append(value)
    return values


# ============================================================================
# Self-test
# ============================================================================
def _self_test():
    import numpy as np

    generator = np.random.default_rng(3)
    model = DeintModel()
    for n_cw, bits in ((1, 1), (3, 2), (5, 4), (2, 4)):
        cfg = (n_cw << 3) | (1 << 2) | {1: 0, 2: 1, 4: 2}[bits]
        n_cbps = 96 * bits
        n_sym = -(-CODEWORD_LLRS * n_cw // n_cbps)
        stream = generator.integers(-31, 32, n_sym * n_cbps).tolist()
        assert model.frame_start(5) == []
        words = []
        for s in range(n_sym):
            words += model.symbol(5, stream[s * n_cbps:(s + 1) * n_cbps], cfg, s == n_sym - 1)
        assert len(words) == n_cw
        for i, word in enumerate(words):
            assert word["llr"] == stream[CODEWORD_LLRS * i:CODEWORD_LLRS * (i + 1)]
            assert word["pkt_last"] == int(i == n_cw - 1) and word["rate"] == 1
            assert len(beats(word)) == BEATS
    print("frames of 1 to 5 codewords assemble, padding discarded")

    cfg = (4 << 3) | 2
    model.frame_start(2)
    words = model.symbol(2, [1] * 384, cfg) + model.symbol(2, [1] * 384, cfg)
    words += model.frame_start(2)
    assert [w["drop"] for w in words] == [False, True] and words[1]["pkt_last"] == 1
    assert model.symbol(3, [1] * 384, cfg) == []
    print("early frame end gives a marker, closed channels discard")

    # EN cleared after data symbol 5 of a 16-codeword 16-QAM frame: codewords
    # 0 and 1 are out, codeword 2 holds 624 LLRs and is cut
    cfg = (16 << 3) | 2
    model.frame_start(2)
    words = []
    for s in range(5):
        words += model.symbol(2, [s] * 384, cfg)
    assert len(words) == 2 and len(model.llrs[2]) == 624
    cut = model.set_enable(2, False)
    assert len(cut) == 1 and cut[0]["drop"] and cut[0]["cut"] and cut[0]["pkt_last"] == 1
    assert model.symbol(2, [1] * 384, cfg) == [] and model.frame_start(2) == []
    assert model.set_enable(2, True) == [] and model.frame_start(2) == []
    assert len(model.symbol(2, [1] * 768, cfg)) == 1
    print("cleared enable cuts the frame with one marker, later symbols discarded")
    print("deint self-test passed")


if __name__ == "__main__":
    _self_test()
