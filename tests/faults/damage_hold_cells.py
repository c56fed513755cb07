#!/usr/bin/env python3
"""Deliberate test bug in a copy of the routed netlist: hold buffers added in front of one flop
until the netlist holds one more than a given count."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--exceed", type=int, required=True, help="count to go one past")
    options = parser.parse_args()

    with open(options.netlist) as netlist:
        text = netlist.read()
    present = len(set(re.findall(r"^\s*\w+\s+(hold\d+)\s*\(", text, re.MULTILINE)))
    flop = re.search(r"^\s*SDFH\w+\s+\S+\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
    data = re.search(r"\.D\(([^)]*)\)", flop.group(1)) if flop else None
    if not data:
        sys.exit(f"damage_hold_cells: no scan flop with a D pin in {options.netlist}")
    added = max(options.exceed + 1 - present, 1)

    # a chain of buffers from the flop's data net, left without a load
    lines = []
    source = data.group(1).strip()
    for index in range(added):
        target = f"damage_hold_net_{index}"
        lines.append(f" wire {target};")
        lines.append(f" BUFx2_ASAP7_75t_R hold{900000 + index} (.A({source}), .Y({target}));")
        source = target
    at = text.rindex("endmodule")
    with open(options.netlist, "w") as netlist:
        netlist.write(text[:at] + "\n".join(lines) + "\n" + text[at:])
    print(f"damage_hold_cells: {added} hold cells added to {present}")


if __name__ == "__main__":
    main()
