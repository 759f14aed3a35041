#!/usr/bin/env python3
# Broken scan chain copy of a netlist

import argparse
import sys

from netlist_edit import Netlist, NetlistError


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one scan chain broken")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--bit", type=int, required=True, help="scan_in bit of this netlist's module")
    parser.add_argument("--mode", choices=["swap", "tie"], default="swap")
    parser.add_argument("--position", type=int, help="flop in the chain, counted from scan_in (default: the middle)")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        flops = netlist.chain("scan_in[%d]" % args.bit)
        position = len(flops) // 2 if args.position is None else args.position
        if not 0 < position < len(flops) - 1:
            raise NetlistError("position %d is outside the chain of %d" % (position, len(flops)))
        print("break_scan_chain: scan_in[%d] of %s runs through %d flops" % (args.bit, args.netlist, len(flops)))
        first, second = flops[position], flops[position + 1]

        # Swapping two neighbours' SI leaves the first in a loop of its own and the chain one flop shorter
        if args.mode == "swap":
            netlist.connect(first, "SI", netlist.pins[second]["SI"])
            netlist.connect(second, "SI", netlist.pins[first]["SI"])
            print("break_scan_chain: swapped SI of flops %d (%s) and %d (%s)" % (position, first, position + 1, second))
        else:
            netlist.connect(first, "SI", "1'b0")
            print("break_scan_chain: tied SI of flop %d (%s) low" % (position, first))
        netlist.write(args.out)
    except (NetlistError, OSError, KeyError) as error:
        print("break_scan_chain: ERROR %s" % error)
        return 1
    print("break_scan_chain: wrote %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
