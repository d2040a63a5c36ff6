# ============================================================================
# schedule.py : decoder layer read order, hazard check and ROM
# ============================================================================
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ldpc  # noqa: E402

# ============================================================================
# Pipeline constants
# ============================================================================
THIRDS = 3
WRITE_DELAY = 8
LAYER_GAP = 8
SLOT_WORDS = 72
ITERATIONS = 8

ROM_PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl",
                        "jiuhua_dec_schedule.sv")


# ============================================================================
# Read order
# ============================================================================
def read_order(rate):
    """Columns of every layer, those shared with the following layers first."""
    base = ldpc.base_matrix(rate)
    count = base.shape[0]
    member = base >= 0
    order = []
    for layer in range(count):
        columns = np.nonzero(member[layer])[0]

        def key(column, layer=layer):
            following = [member[(layer + step) % count, column] for step in range(1, count)]
            return tuple(not flag for flag in following) + (column,)

        order.append([int(column) for column in sorted(columns, key=key)])
    return order


def circulants(rate):
    """ROM rows in read order: (layer, column, shift, weight, last of layer)."""
    base = ldpc.base_matrix(rate)
    rows = []
    for layer, columns in enumerate(read_order(rate)):
        for position, column in enumerate(columns):
            rows.append((layer, column, int(base[layer, column]), len(columns),
                         position == len(columns) - 1))
    return rows


# ============================================================================
# Timeline and hazard check
# ============================================================================
def next_read_gap(weight_before, weight_after):
    """Cycles from a layer's last read to the next layer's first read."""
    return max(LAYER_GAP, THIRDS * (weight_before - weight_after) + 1)


def timeline(rates, iterations):
    """Read and write cycles of every word for codewords decoded back to back."""
    events = []
    cycle = 0
    previous_weight = None
    for slot_index, rate in enumerate(rates):
        slot = slot_index % 3
        rows = circulants(rate)
        for iteration in range(iterations):
            layer_rows = {}
            for row in rows:
                layer_rows.setdefault(row[0], []).append(row)
            for layer, members in layer_rows.items():
                weight = members[0][3]
                if previous_weight is not None:
                    cycle += next_read_gap(previous_weight, weight) - 1
                reads = []
                for _, column, _, _, _ in members:
                    for third in range(THIRDS):
                        reads.append((cycle, slot * SLOT_WORDS + THIRDS * column + third))
                        cycle += 1
                last_read = cycle - 1
                for index, (read_cycle, address) in enumerate(reads):
                    write_cycle = last_read + WRITE_DELAY + index
                    events.append((rate, slot_index, iteration, layer, address, read_cycle, write_cycle))
                previous_weight = weight
                cycle = last_read + 1
    return events


def check_hazards(rates, iterations):
    events = timeline(rates, iterations)
    bypasses = 0
    pending = {}
    for event in sorted(events, key=lambda item: item[5]):
        _, _, _, _, address, read_cycle, write_cycle = event
        if address in pending:
            earlier_write = pending[address]
            if read_cycle < earlier_write:
                raise AssertionError(f"word {address} read at {read_cycle} before its write at {earlier_write}")
            if read_cycle == earlier_write:
                bypasses += 1
        pending[address] = write_cycle
    writes = sorted(event[6] for event in events)
    if len(set(writes)) != len(writes):
        raise AssertionError("two write-backs share the write port")
    return bypasses, events


def first_read_interval(rate, next_rate, iterations=ITERATIONS):
    """Cycles between the first reads of two codewords decoded back to back."""
    events = timeline([rate, next_rate], iterations)
    first = [min(event[5] for event in events if event[1] == slot) for slot in (0, 1)]
    return first[1] - first[0]


# ============================================================================
# Early stop
# ============================================================================
# After an iteration whose layers all held as read, and in which no layer
# before the last changed a hard decision, the decoder waits for the last
# layer's write-back before it goes on, so the next iteration starts 3 d later.
# A codeword that stops starts the next one from idle, a cycle later again.
def early_stop_interval(rate, iterations, late_waits, stopped):
    """First-read interval from a codeword decoded with early stop to one of the same rate."""
    wait = THIRDS * ldpc.row_weights(rate)[-1]
    return first_read_interval(rate, rate, iterations) + late_waits * wait + (wait + 1 if stopped else 0)


# ============================================================================
# Cycle budget
# ============================================================================
def budget_report():
    lines = []
    for rate in ldpc.RATES:
        weights = ldpc.row_weights(rate)
        costs = [THIRDS * weight + LAYER_GAP - 1 for weight in weights]
        lines.append(f"rate {rate}: layer weights {weights}")
        lines.append(f"  layer cost 3 x d + {LAYER_GAP - 1}: {costs}")
        lines.append(f"  iteration {sum(costs)} cycles, {ITERATIONS} iterations {ITERATIONS * sum(costs)} cycles")
        lines.append(f"  early stop on: {early_stop_interval(rate, ITERATIONS, ITERATIONS - 1, False)} cycles "
                     f"at most, with a wait of {THIRDS * weights[-1]} after each of the first "
                     f"{ITERATIONS - 1} iterations")
    for before, after in (("3/4", "1/2"), ("1/2", "3/4")):
        last = ldpc.row_weights(before)[-1]
        first = ldpc.row_weights(after)[0]
        wait = next_read_gap(last, first) - LAYER_GAP
        lines.append(f"rate {before} then {after}: last weight {last}, first weight {first}, extra wait {wait}")
    for before in ldpc.RATES:
        intervals = ", ".join(f"{first_read_interval(before, after)} before rate {after}"
                              for after in ldpc.RATES)
        lines.append(f"first-read interval after rate {before}: {intervals}")
    return lines


# ============================================================================
# ROM writer
# ============================================================================
def rom_text():
    entries = {rate: circulants(rate) for rate in ldpc.RATES}
    depth = max(len(rows) for rows in entries.values())
    index_bits = int(np.ceil(np.log2(depth)))
    lines = [
        "// ============================================================================",
        "// jiuhua_dec_schedule.sv : decoder layer read-order ROM",
        "// ============================================================================",
        "// Generated by model/schedule.py from the base matrices in model/ldpc.py.",
        "// Do not edit; rerun the script after a change of code or order.",
        "module jiuhua_dec_schedule (",
        "  input  logic                  rate,",
        f"  input  logic [{index_bits - 1}:0]            index,",
        "  output logic [6:0]            word,",
        "  output logic [4:0]            shift,",
        "  output logic [3:0]            weight,",
        "  output logic                  layer_last",
        ");",
        "",
        f"  logic [{index_bits}:0] address;",
        "  logic [16:0] entry;",
        "",
        "  assign address    = {rate, index};",
        "  assign word       = entry[16:10];",
        "  assign shift      = entry[9:5];",
        "  assign weight     = entry[4:1];",
        "  assign layer_last = entry[0];",
        "",
        "  always_comb begin",
        "    case (address)",
    ]
    for rate_bit, rate in enumerate(ldpc.RATES):
        lines.append(f"      // rate {rate}: layer, column, shift, weight, last; the word is 3 x column")
        for index, (layer, column, shift, weight, last) in enumerate(entries[rate]):
            code = (THIRDS * column << 10) | (shift << 5) | (weight << 1) | int(last)
            address = (rate_bit << index_bits) | index
            comment = f"L{layer:<2} c{column:<2} s{shift:<2} d{weight:<2}{' last' if last else ''}"
            lines.append(f"      {index_bits + 1}'d{address:<3}: entry = 17'h{code:05x};  // {comment.rstrip()}")
    lines += [
        "      default: entry = '0;",
        "    endcase",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="decoder layer schedule")
    parser.add_argument("--write", action="store_true", help="write rtl/jiuhua_dec_schedule.sv")
    parser.add_argument("--check", action="store_true", help="fail if the ROM file is out of date")
    arguments = parser.parse_args()

    for rate in ldpc.RATES:
        order = read_order(rate)
        print(f"rate {rate} read order:")
        for layer, columns in enumerate(order):
            print(f"  layer {layer:2d} (d = {len(columns):2d}): {columns}")

    for line in budget_report():
        print(line)

    for rates in (["1/2", "1/2"], ["3/4", "3/4"], ["3/4", "1/2"], ["1/2", "3/4"],
                  ["3/4", "1/2", "3/4", "1/2"]):
        bypasses, events = check_hazards(rates, 2)
        print(f"hazard check {' '.join(rates)}: {len(events)} reads, no early read, "
              f"{bypasses} same-cycle bypasses, one write-back at a time")

    text = rom_text()
    if arguments.write:
        with open(ROM_PATH, "w") as handle:
            handle.write(text)
        print(f"wrote {os.path.normpath(ROM_PATH)}")
    if arguments.check:
        with open(ROM_PATH) as handle:
            if handle.read() != text:
                print("ROM file is out of date")
                return 1
        print("ROM file is up to date")
    return 0


if __name__ == "__main__":
    sys.exit(main())
