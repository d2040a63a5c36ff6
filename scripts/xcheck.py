#!/usr/bin/env python3
# ============================================================================
# xcheck.py : netlist copy with an output flop never reset
# ============================================================================
import argparse
import sys

from scan_flush import Netlist


def main():
    parser = argparse.ArgumentParser(description="Tie off the reset of the flop behind one output port.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", default="m_axis_tvalid")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    driver, inverted = netlist.back_through_buffers(arguments.port)
    if driver is None or driver[0] == "port" or "RESET_B" not in netlist.pins[driver[0]]:
        print(f"xcheck: {arguments.port} is not driven by a flop with a reset")
        return 1

    flop = driver[0]
    netlist.reconnect(flop, "RESET_B", "1'b1")
    with open(arguments.output, "w") as handle:
        handle.write(netlist.text)
    print(f"damaged copy: RESET_B of {flop} ({netlist.cells[flop]}, drives {arguments.port}) tied high")
    return 0


if __name__ == "__main__":
    sys.exit(main())
