#!/usr/bin/env python3
# Netlist copy with one control flop cut from reset

import argparse
import re
import sys

from netlist_edit import Netlist, NetlistError


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the reset of one output flop cut")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--port", default="egr_valid[3]", help="output port bit whose flop loses its reset")
    parser.add_argument("--mode", choices=["stuck", "hold"], default="stuck")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        flop, inversions = netlist.port_flop(args.port)
        print("cut_reset: %s comes from %s (%s) through %d inversions" % (args.port, flop, netlist.cells[flop], inversions))

        # Tie D so that the port reads 1, as if the reset gating in front of the flop were gone
        if args.mode == "stuck":
            level = inversions % 2
            netlist.connect(flop, "D", "1'b%d" % level)
            print("cut_reset: tied D of %s to %d, so %s can never clear" % (flop, level, args.port))

        # Feed the flop its own state through a new inverter, so it keeps its power-up value
        else:
            flavour = re.search(r"_ASAP7_75t_\w+$", netlist.cells[flop]).group(0)
            netlist.add_wire("cut_reset_hold")
            netlist.add_instance("INVx1" + flavour, "cut_reset_inverter", {"A": netlist.pins[flop]["QN"], "Y": "cut_reset_hold"})
            netlist.connect(flop, "D", "cut_reset_hold")
            print("cut_reset: D of %s now holds its own state, so %s never leaves its power-up value" % (flop, args.port))
        netlist.write(args.out)
    except (NetlistError, OSError, KeyError) as error:
        print("cut_reset: ERROR %s" % error)
        return 1
    print("cut_reset: wrote %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
