#!/usr/bin/env python3
"""Deliberate test bug in a copy of the routed netlist: one scan flop loses its clock."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--flop", type=int, default=100, help="n-th scan flop of the netlist")
    options = parser.parse_args()

    with open(options.netlist) as netlist:
        text = netlist.read()
    flops = list(re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL))
    if len(flops) <= options.flop:
        sys.exit(f"damage_netlist: {len(flops)} scan flops in {options.netlist}")
    flop = flops[options.flop]
    body, count = re.subn(r"\.CLK\([^)]*\)", ".CLK(1'b0)", flop.group(2), count=1)
    if not count:
        sys.exit(f"damage_netlist: {flop.group(1)} has no clock pin")
    with open(options.netlist, "w") as netlist:
        netlist.write(text[:flop.start(2)] + body + text[flop.end(2):])
    print(f"damage_netlist: {flop.group(1)} clock tied low")


if __name__ == "__main__":
    main()
