#!/usr/bin/env python3
"""Hold cells of a routed netlist, by the kind of pin that each chain of them ends at, against a
count that the layout must not exceed."""

import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\?[^\s()]+(?:\s*\[\d+\])?)\s*\)")
HOLD_CELL = re.compile(r"^\\?hold\d+$")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "SN", "CON", "rd_out", "rdata_out"}


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    if "endmodule" not in text:
        sys.exit(f"FAIL {path}: no module in the netlist")
    sinks = defaultdict(list)
    outputs = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        for pin, net in CONNECTION.findall(body):
            net = re.sub(r"\s+", "", net)
            if HOLD_CELL.match(name) and pin == "Y":
                outputs[name] = net
            elif pin not in OUTPUTS:
                sinks[net].append((cell, name, pin))
    return sinks, outputs


def chain_end(cell_name, sinks, outputs, depth=0):
    kinds = set()
    for cell, name, pin in sinks.get(outputs[cell_name], []):
        if name in outputs and depth < 64:
            kinds |= chain_end(name, sinks, outputs, depth + 1)
        elif cell.startswith(("SDF", "DFF")):
            kinds.add(f"register {pin}")
        elif cell.startswith("fake"):
            kinds.add("macro")
        else:
            kinds.add("logic")
    return kinds or {"port"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limit", type=int, required=True, help="most hold cells allowed")
    args = parser.parse_args()

    sinks, outputs = read_netlist(args.netlist)
    kinds = Counter(" and ".join(sorted(chain_end(name, sinks, outputs))) for name in outputs)
    for kind, count in kinds.most_common():
        print(f"  {count:6d}  ending at {kind}")
    verdict = "PASS" if len(outputs) <= args.limit else "FAIL"
    print(f"{verdict} {args.netlist}: {len(outputs)} hold cells (at most {args.limit})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
