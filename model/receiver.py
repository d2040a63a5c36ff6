# ============================================================================
# receiver.py : bit-accurate model of the whole receiver chain
# ============================================================================
import numpy as np

import decoder
import deint
import eq
import fft
import out
import sync

RATE_NAME = {0: "1/2", 1: "3/4"}

# Revisions with the sticky DEC_STATUS.UNCORRECTED bit
STICKY_UNCORRECTED = {"A0": False, "B1": True}


def receive(samples, ch_frame_cfg, ch_enable=0xFF, cfg_sync=sync.SYNC_CFG_RESET,
            cfg_eq=eq.EQ_CFG_RESET, max_iter=8, offset=1, early_stop=True, revision="A0"):
    """Samples (chan, i, q) in arrival order -> codewords in completion order
    and the AXI4-Stream beats of each channel. Each decoded codeword also
    gives DEC_STATUS.UNCORRECTED as it reads after that codeword, with no
    clearing write."""
    sat_level = decoder.revision_sat_level(revision)
    sticky = STICKY_UNCORRECTED[revision]
    symbols = sync.run_sync(samples, cfg_sync, ch_frame_cfg, ch_enable)
    equalizer = eq.EqualizerModel(cfg_eq)
    store = deint.DeintModel()

    codewords = []
    uncorrected = False
    for symbol in symbols:
        chan = symbol["chan"]
        bins = fft.fft_symbol(symbol["samples"])
        if symbol["kind"] == "ltf":
            equalizer.ltf(chan, bins)
            done = store.frame_start(chan)
        else:
            llrs = equalizer.data(chan, bins, symbol["cfg"])
            done = store.symbol(chan, llrs, symbol["cfg"], symbol["last"])

        for codeword in done:
            entry = dict(codeword)
            if codeword["drop"]:
                entry["bits"] = []
            else:
                result = decoder.decode(codeword["llr"], RATE_NAME[codeword["rate"]],
                                        max_iter, offset, early_stop, sat_level)
                uncorrected |= sticky and result.fail
                entry["bits"] = result.info.tolist()
                entry["posteriors"] = result.posteriors
                entry["iterations"] = result.iterations
                entry["limit"] = result.limit
                entry["fail"] = result.fail
                entry["uncorrected"] = uncorrected
            codewords.append(entry)

    beats = {chan: [] for chan in range(len(ch_frame_cfg))}
    for data, chan, last in out.pack(codewords):
        beats[chan].append((data, last))
    return codewords, beats


# ============================================================================
# Self-test
# ============================================================================
def _stream(rng, plan):
    """Frames of (modulation, rate, inverted bits) on channels 0 up, evenly phased."""
    import transmitter as tx

    frame_cfg = [0] * tx.CHANNELS
    channels = []
    frames = []
    for chan, (modulation, rate, flips) in enumerate(plan):
        n_cw = 2
        frame = tx.Frame(rng, modulation, rate, n_cw, flips=[flips, 0])
        channel = tx.Channel(rng, frame.length() + 400, level=192.0, snr_db=25.0,
                             cfo_hz=rng.uniform(-12e3, 12e3))
        channel.place(frame, 150 + 37 * chan)
        channels.append(channel)
        frames.append(frame)
        frame_cfg[chan] = modulation | (tx.RATE_CODE[rate] << 2) | (n_cw << 3)
    channels += [None] * (tx.CHANNELS - len(channels))
    events = tx.schedule(channels, tx.even_phases())
    return [(chan, i, q) for _, chan, i, q in events], frame_cfg, frames


def _level_counts(codewords):
    values = np.abs(np.concatenate([entry["posteriors"] for entry in codewords if not entry["drop"]]))
    assert values.max() <= decoder.POSTERIOR_MAX
    return (int(np.count_nonzero(values == decoder.SAT_LEVEL_A0)),
            int(np.count_nonzero(values == decoder.SAT_LEVEL_B1)))


if __name__ == "__main__":
    import transmitter as tx

    # Both revisions deliver every bit of clean frames
    rng = np.random.default_rng(11)
    plan = [(tx.QAM16, "1/2", 0), (tx.QPSK, "3/4", 0), (tx.BPSK, "1/2", 0), (tx.QAM16, "3/4", 0)]
    samples, frame_cfg, frames = _stream(rng, plan)
    for revision in ("A0", "B1"):
        codewords, beats = receive(samples, frame_cfg, ch_enable=0x0F, revision=revision)
        for chan, frame in enumerate(frames):
            sent = np.concatenate(frame.info)
            words = [(data >> bit) & 1 for data, _ in beats[chan] for bit in range(32)]
            got = np.array(words[: len(sent)], dtype=np.uint8)
            assert len(words) == 32 * ((len(sent) + 31) // 32), (chan, len(words))
            assert beats[chan][-1][1] == 1 and all(last == 0 for _, last in beats[chan][:-1])
            errors = int(np.count_nonzero(got != sent))
            assert errors == 0, (revision, chan, errors)
            print(f"{revision} channel {chan}: {len(frame.info)} codewords, {len(beats[chan])} beats, "
                  f"no bit error")
        assert not any(entry["uncorrected"] for entry in codewords)

    # Saturated write-backs land on the revision's level
    counts = {}
    for revision in ("A0", "B1"):
        codewords, _ = receive(samples, frame_cfg, ch_enable=0x0F, max_iter=8, early_stop=False,
                               revision=revision)
        counts[revision] = _level_counts(codewords)
        print(f"{revision}: {counts[revision][0]} posteriors at +-63 and {counts[revision][1]} at "
              f"+-48 after eight iterations")
    assert counts["A0"][0] > 5 * counts["B1"][0] and counts["B1"][1] > 5 * counts["A0"][1]

    # A codeword that fails sets UNCORRECTED in B1 alone, and it stays set
    rng = np.random.default_rng(12)
    samples, frame_cfg, frames = _stream(rng, [(tx.QAM16, "1/2", 0), (tx.QAM16, "1/2", 200)])
    for revision in ("A0", "B1"):
        codewords, _ = receive(samples, frame_cfg, ch_enable=0x03, revision=revision)
        failed = [index for index, entry in enumerate(codewords) if entry["fail"]]
        assert len(failed) == 1 and codewords[failed[0]]["chan"] == 1, failed
        status = [entry["uncorrected"] for entry in codewords]
        expected = [revision == "B1" and index >= failed[0] for index in range(len(codewords))]
        assert status == expected, (revision, status)
        print(f"{revision}: codeword {failed[0]} of {len(codewords)} fails, UNCORRECTED {status}")
    # A 16-QAM frame through a second path 7 samples late at 0.92 of the
    # first, at eight echo phases, decodes without a bit error
    for phase in range(8):
        rng = np.random.default_rng(20 + phase)
        frame = tx.Frame(rng, tx.QAM16, "1/2", 1)
        channel = tx.Channel(rng, frame.length() + 400, level=200.0, snr_db=30.0, cfo_hz=7.7e3,
                             echo=(7, 0.92 * np.exp(2j * np.pi * phase / 8)))
        channel.place(frame, 150)
        i, q = channel.samples()
        frame_cfg = [tx.QAM16 | (1 << 3)] + [0] * (tx.CHANNELS - 1)
        codewords, _ = receive([(0, a, b) for a, b in zip(i.tolist(), q.tolist())], frame_cfg,
                               ch_enable=0x01)
        assert len(codewords) == 1 and not codewords[0]["fail"], phase
        assert codewords[0]["bits"] == frame.info[0].tolist(), phase
    print("echo of 7 samples at 0.92: eight frames without a bit error")

    try:
        receive(samples, frame_cfg, revision="C0")
    except ValueError:
        pass
    else:
        raise AssertionError("an unknown revision was taken")
    print("receiver self-test passed")
