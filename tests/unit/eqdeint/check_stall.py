# ============================================================================
# check_stall.py : load stream of the drop run against the model's codewords
# ============================================================================
"""Checks the beats that the bench received while ld_ready was held low
against the codewords of model/deint.py: every codeword that arrives is the
next one of its channel or a later one, each missing codeword counts one
drop event, markers stand only where codewords are missing and every
channel's last packet still ends. Usage: check_stall.py DIR DROPS
"""

import os
import sys


def codewords(path):
    """Codewords of a beat file as (chan, drop, pkt_last, rate, data beats)."""
    words = []
    current = None
    with open(path) as handle:
        for line in handle:
            value = int(line, 16)
            drop = (value >> 62) & 1
            first = (value >> 56) & 1
            last = (value >> 55) & 1
            head = ((value >> 57) & 7, drop, (value >> 61) & 1, (value >> 60) & 1)
            if first:
                current = [head, []]
            assert current is not None and current[0] == head, f"beat outside a codeword: {line}"
            current[1].append(value & ((1 << 54) - 1))
            if last:
                words.append((*current[0], tuple(current[1])))
                current = None
    assert current is None, "unfinished codeword at the end"
    return words


def main():
    folder, drops = sys.argv[1], int(sys.argv[2])
    expected = codewords(os.path.join(folder, "beats.hex"))
    received = codewords(os.path.join(folder, "received.hex"))
    assert not any(word[1] for word in expected), "the drop run expects no early frame ends"

    passed = 0
    failed = 0
    missing = 0
    delivered = 0
    markers = 0

    def check(ok, message):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
            print(f"FAIL {message}")

    for chan in range(8):
        wanted = [w for w in expected if w[0] == chan]
        got = [w for w in received if w[0] == chan]
        position = 0
        in_order = True
        for word in got:
            if word[1]:
                markers += 1
                continue
            start = position
            while position < len(wanted) and wanted[position][4] != word[4]:
                position += 1
            if position == len(wanted):
                in_order = False
                break
            check(wanted[position][2:4] == word[2:4], f"channel {chan}: codeword {position} arrives with other settings")
            missing += position - start
            position += 1
            delivered += 1
        missing += len(wanted) - position
        check(in_order, f"channel {chan}: a received codeword is not the next expected one or a later one")
        check(not (wanted and wanted[-1][2]) or (got and got[-1][2]), f"channel {chan}: the last packet does not end")
        check(len(wanted) == position or any(w[1] for w in got), f"channel {chan}: codewords missing without a marker")

    check(drops == missing, f"{drops} drop events for {missing} missing codewords")
    check(missing > 0, "the run dropped nothing, so it checked no drop")
    print(f"{delivered} codewords delivered intact, {missing} dropped, {markers} markers")
    print(f"stall: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
