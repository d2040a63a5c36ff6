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


def receive(samples, ch_frame_cfg, ch_enable=0xFF, cfg_sync=sync.SYNC_CFG_RESET,
            cfg_eq=eq.EQ_CFG_RESET, max_iter=8, offset=1, early_stop=True,
            sat_level=decoder.SAT_LEVEL_A0):
    """Samples (chan, i, q) in arrival order -> codewords in completion order
    and the AXI4-Stream beats of each channel."""
    symbols = sync.run_sync(samples, cfg_sync, ch_frame_cfg, ch_enable)
    equalizer = eq.EqualizerModel(cfg_eq)
    store = deint.DeintModel()

    codewords = []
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
                entry["bits"] = result.info.tolist()
                entry["iterations"] = result.iterations
                entry["limit"] = result.limit
                entry["fail"] = result.fail
            codewords.append(entry)

    beats = {chan: [] for chan in range(len(ch_frame_cfg))}
    for data, chan, last in out.pack(codewords):
        beats[chan].append((data, last))
    return codewords, beats


# ============================================================================
# Self-test
# ============================================================================
if __name__ == "__main__":
    import transmitter as tx

    rng = np.random.default_rng(11)
    frame_cfg = [0] * tx.CHANNELS
    channels = []
    frames = []
    for chan, (modulation, rate) in enumerate([(tx.QAM16, "1/2"), (tx.QPSK, "3/4"),
                                              (tx.BPSK, "1/2"), (tx.QAM16, "3/4")]):
        n_cw = 2
        frame = tx.Frame(rng, modulation, rate, n_cw)
        channel = tx.Channel(rng, frame.length() + 400, level=192.0, snr_db=25.0,
                             cfo_hz=rng.uniform(-12e3, 12e3))
        channel.place(frame, 150 + 37 * chan)
        channels.append(channel)
        frames.append(frame)
        frame_cfg[chan] = modulation | (tx.RATE_CODE[rate] << 2) | (n_cw << 3)
    channels += [None] * (tx.CHANNELS - len(channels))

    events = tx.schedule(channels, tx.even_phases())
    samples = [(chan, i, q) for _, chan, i, q in events]
    codewords, beats = receive(samples, frame_cfg, ch_enable=0x0F)

    for chan, frame in enumerate(frames):
        sent = np.concatenate(frame.info)
        words = [(data >> bit) & 1 for data, _ in beats[chan] for bit in range(32)]
        got = np.array(words[: len(sent)], dtype=np.uint8)
        assert len(words) == 32 * ((len(sent) + 31) // 32), (chan, len(words))
        assert beats[chan][-1][1] == 1 and all(last == 0 for _, last in beats[chan][:-1])
        errors = int(np.count_nonzero(got != sent))
        assert errors == 0, (chan, errors)
        print(f"channel {chan}: {len(frame.info)} codewords, {len(beats[chan])} beats, no bit error")
    print("receiver self-test passed")
