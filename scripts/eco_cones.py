#!/usr/bin/env python3
"""Register-by-register comparison of the released and the patched synthesized netlists, and the
patch that copies the fan-in cones of the new and changed registers into a routed database.

Each register's next state is simulated in both netlists over the same random values at the cones'
inputs (registers, ports, constants and cells that the RTL names). A register whose values differ
has changed. One whose values agree may still differ on patterns that were not drawn, so the
equivalence of the patched layout with the patched RTL is what proves the patch."""

import argparse
import gzip
import hashlib
import json
import re
import sys
from collections import defaultdict

SMALL_DOMAIN = 500

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^\s()]+(?:\s*\[\d+\])?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([\w\s,]+?);", re.M)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
FLOP = re.compile(r"^(DFF|SDF)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


def register_name(instance):
    return instance.split("$")[0]


def generated(instance):
    """Gates that synthesis named itself; their names mean nothing across two runs."""
    leaf = instance.split(".")[-1]
    return leaf.startswith("_") or "$" in leaf and not FLOP.match(leaf)


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        if "endmodule" not in text:
            sys.exit(f"FAIL {path}: no module")
        self.path = path
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = {}
        header = text.split(";", 1)[1]
        for direction, msb, lsb, names in PORT.findall(header.split("wire ", 1)[0]):
            for name in names.replace(",", " ").split():
                if msb:
                    for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            if master in KEYWORDS:
                continue
            name = clean(name)
            pins = {}
            for pin, net in CONNECTION.findall(body):
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = clean(net)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or master.startswith("fake") and pin.split("[")[0].endswith("out"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for net, direction in self.ports.items():
            if direction == "input":
                self.driver[net] = ("port", net)
        self.registers = {register_name(name): name for name, (master, _) in self.cells.items() if FLOP.match(master)}
        self.memo = {}

    def boundary(self, net):
        """What a cone stops at: a register's output, a port, a constant or a cell named in the RTL."""
        source = self.driver.get(net)
        if source is None:
            return ("open", net)
        name, pin = source
        if name == "port":
            return ("port", net)
        master, _ = self.cells[name]
        if FLOP.match(master):
            return ("register", register_name(name), pin)
        if master.startswith("TIE"):
            return ("constant", master.split("_")[0])
        if not generated(name):
            return ("cell", name, pin)
        return None

    def value(self, net, functions, width):
        """The net's value over random boundary values, the same for the same boundary in both netlists."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            edge = self.boundary(top)
            if edge is not None:
                if edge[0] == "constant":
                    value = (1 << width) - 1 if edge[1].startswith("TIEHI") else 0
                else:
                    seed = int.from_bytes(hashlib.sha256("|".join(edge).encode()).digest(), "big")
                    value = seed & ((1 << width) - 1)
                self.memo[top] = value
                stack.pop()
                continue
            name, pin = self.driver[top]
            master, pins = self.cells[name]
            inputs = {p: n for p, n in pins.items() if p not in OUTPUT_PINS}
            waiting = [n for n in inputs.values() if n not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            kind = master.split("_ASAP7")[0]
            if (kind, pin) not in functions:
                sys.exit(f"FAIL {self.path}: no function for {master} pin {pin}")
            expression = functions[(kind, pin)]
            self.memo[top] = eval(expression, {"mask": (1 << width) - 1}, {p: self.memo[n] for p, n in inputs.items()})
            stack.pop()
        return self.memo[net]

    def register_value(self, register, functions, width):
        master, pins = self.cells[self.registers[register]]
        return {pin: self.value(net, functions, width) for pin, net in pins.items() if pin not in OUTPUT_PINS and pin != "CLK"}

    def cone(self, net, cells, edges):
        """Gates behind a net down to its boundary, and the boundary nets."""
        if self.boundary(net) is not None:
            edges[net] = self.boundary(net)
            return
        name, _ = self.driver[net]
        if name in cells:
            return
        cells.add(name)
        master, pins = self.cells[name]
        for pin, input_net in pins.items():
            if pin not in OUTPUT_PINS:
                self.cone(input_net, cells, edges)


def read_functions(paths):
    """Output functions of the kit's cells from their Liberty views, as Python expressions on bit vectors."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+?)\"?\s*\)", line)
                if match:
                    cell = match.group(1).split("_ASAP7")[0]
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = f"({expression}) & mask"
    if not functions:
        sys.exit("FAIL: no cell function read")
    return functions


def braced(words):
    return " ".join("{" + str(word) + "}" for word in words)


def write_tcl(path, patch, release):
    with open(path, "w") as tcl:
        tcl.write(f"# written by scripts/eco_cones.py from {release.path} and the patched netlist\n")
        tcl.write("set eco_flops {\n")
        for flop in patch["flops"]:
            release_name = release.registers.get(flop["register"], "")
            pins = [word for pin, net in sorted(flop["pins"].items()) for word in (pin, net)]
            outputs = [word for pin, net in sorted(flop["output"].items()) for word in (pin, net)]
            tcl.write(f"    {{{braced([flop['instance'], release_name, flop['master']])} {{{braced(pins)}}} "
                      f"{{{braced(outputs)}}} {{{braced(flop['clock_peers'])}}}}}\n")
        tcl.write("}\n")
        tcl.write("set eco_edges {\n")
        for net, edge in patch["edges"].items():
            tcl.write(f"    {{{braced([net] + list(edge))}}}\n")
        tcl.write("}\n")
        tcl.write("set eco_gates {\n")
        for gate in patch["gates"]:
            pins = [word for pin, net in sorted(gate["pins"].items()) for word in (pin, net)]
            tcl.write(f"    {{{braced([gate['instance'], gate['master']])} {{{braced(pins)}}}}}\n")
        tcl.write("}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="released synthesized netlist")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--report", required=True)
    parser.add_argument("--patch", required=True, help="the patch as JSON, for the layout's ECO stage")
    parser.add_argument("--tcl", help="the patch as Tcl lists, for the layout's ECO stage")
    parser.add_argument("--liberty", nargs="+", required=True, help="the cells' views, for their functions")
    parser.add_argument("--patterns", type=int, default=1024, help="random patterns on the cones' inputs")
    args = parser.parse_args()
    functions = read_functions(args.liberty)

    release = Netlist(args.release)
    patched = Netlist(args.patched)

    removed = sorted(set(release.registers) - set(patched.registers))
    added = sorted(set(patched.registers) - set(release.registers))
    changed = []
    for register in sorted(set(release.registers) & set(patched.registers)):
        old_master = release.cells[release.registers[register]][0].split("_ASAP7")[0]
        new_master = patched.cells[patched.registers[register]][0].split("_ASAP7")[0]
        if old_master != new_master or release.register_value(register, functions, args.patterns) != patched.register_value(register, functions, args.patterns):
            changed.append(register)

    cells = set()
    edges = {}
    flops = []
    for register in added + changed:
        name = patched.registers[register]
        master, pins = patched.cells[name]
        data_pins = {pin: net for pin, net in pins.items() if pin not in OUTPUT_PINS and pin != "CLK"}
        for net in data_pins.values():
            patched.cone(net, cells, edges)
        clock_net = pins["CLK"]
        peers = sorted(register_name(load) for load, pin in patched.loads[clock_net]
                       if pin == "CLK" and load != name and register_name(load) in release.registers)
        # a small clock domain (the APB side has 57 flops) lends any of its leaves; on a large one
        # the candidates are the flops of the same unit
        prefix = register.rsplit(".", 1)[0] + "."
        if len(peers) > SMALL_DOMAIN:
            peers = [peer for peer in peers if peer.startswith(prefix)] or peers
        peers = [release.registers[peer] for peer in peers]
        flops.append({"register": register, "instance": name, "master": master, "new": register in added,
                      "pins": data_pins, "output": {pin: net for pin, net in pins.items() if pin in OUTPUT_PINS},
                      "clock_peers": peers[:2000]})

    # gates in the order in which their inputs become available
    gates = []
    placed = set(edges)
    placed.update(net for flop in flops for net in flop["output"].values())
    waiting = sorted(cells)
    while waiting:
        ready = []
        for name in waiting:
            master, pins = patched.cells[name]
            if all(net in placed for pin, net in pins.items() if pin not in OUTPUT_PINS):
                ready.append(name)
        if not ready:
            sys.exit(f"FAIL: the cones hold a loop through {waiting[0]}")
        for name in ready:
            master, pins = patched.cells[name]
            gates.append({"instance": name, "master": master, "pins": pins})
            placed.update(net for pin, net in pins.items() if pin in OUTPUT_PINS)
        waiting = [name for name in waiting if name not in ready]

    # a register input names the release's instance, which the routed database keeps
    for net, edge in edges.items():
        if edge[0] == "register":
            owner = release if edge[1] in release.registers else patched
            edges[net] = ("register", owner.registers[edge[1]], edge[2])

    # the old cones are swept in the layout; their size here is only for the report
    old_cells = set()
    old_edges = {}
    for register in changed:
        master, pins = release.cells[release.registers[register]]
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and pin != "CLK":
                release.cone(net, old_cells, old_edges)

    patch = {"added": added, "changed": changed, "removed": removed, "flops": flops, "gates": gates,
             "edges": {net: list(edge) for net, edge in sorted(edges.items())}}
    with open(args.patch, "w") as handle:
        json.dump(patch, handle, indent=1)
    if args.tcl:
        write_tcl(args.tcl, patch, release)

    kinds = defaultdict(int)
    for gate in gates:
        kinds[gate["master"]] += 1
    with open(args.report, "w") as report:
        report.write(f"registers: release {len(release.registers)}, patched {len(patched.registers)}\n")
        report.write(f"added: {len(added)}\n" + "".join(f"  {name}\n" for name in added))
        report.write(f"changed: {len(changed)}\n" + "".join(f"  {name}\n" for name in changed))
        report.write(f"removed: {len(removed)}\n" + "".join(f"  {name}\n" for name in removed))
        report.write(f"cone gates to copy: {len(gates)} (the old cones of changed registers had {len(old_cells)})\n")
        for master, count in sorted(kinds.items()):
            report.write(f"  {count:4d}  {master}\n")
        report.write(f"cone inputs: {len(edges)}\n")
        for net, edge in sorted(edges.items(), key=lambda item: item[1]):
            report.write(f"  {' '.join(edge)}\n")
    with open(args.report) as report:
        print(report.read(), end="")
    if removed:
        sys.exit(f"FAIL: {len(removed)} registers of the release are gone from the patched netlist")
    if any(edge[0] == "open" for edge in edges.values()):
        sys.exit("FAIL: a cone input has no driver")


if __name__ == "__main__":
    main()
