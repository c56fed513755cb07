#!/usr/bin/env python3
"""Spare cells of a layout against its start layout and the spare map: group contents, tie-offs,
open outputs, the cells added, and the reach from every start cell to the nearest unused spare of
each type."""

import argparse
import re
import sys

import numpy

CLUSTER = {"inv": 2, "nand2": 2, "nor2": 2, "aoi22": 1, "oai22": 1, "xor2": 1, "xnor2": 1, "buf": 2, "sdfh": 2,
           "tielo": 1, "tiehi": 1}
SMALL = {"inv": 1, "nand2": 1, "nor2": 1, "buf": 1, "tielo": 1}
TYPE_OF = {"INVx1": "inv", "NAND2x1": "nand2", "NOR2x1": "nor2", "AOI22x1": "aoi22", "OAI22x1": "oai22",
           "XOR2x1": "xor2", "XNOR2x1": "xnor2", "BUFx4": "buf", "SDFHx1": "sdfh", "TIELOx1": "tielo", "TIEHIx1": "tiehi"}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
GROUP = re.compile(r"^(spare_[cs]\d+)_")


def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        for line in open(path, errors="replace"):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
            elif master and words[0] == "CLASS" and not masters[master]["class"]:
                masters[master]["class"] = " ".join(words[1:])
            elif master and words[0] == "SIZE":
                masters[master]["size"] = (float(words[1]), float(words[3]))
            elif master and words[0] == "PIN":
                pin = words[1]
                masters[master]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif master and pin and words[0] in ("DIRECTION", "USE"):
                masters[master]["pins"][pin][words[0].lower()] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return masters


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
    if not match:
        sys.exit(f"FAIL no {name} section")
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    for statement in section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|LOCKED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, re.S)
        if not match:
            sys.exit(f"FAIL {path}: can't read the component {statement.split()[1]}")
        name, master, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    nets = {}
    pins = {}
    wiring = {}
    for statement in section(text, "NETS"):
        name = statement.split()[1].replace("\\", "")
        wiring[name] = " ".join(statement.split())
        head = statement.split("+")[0]
        members = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[name] = members
        for member in members:
            pins[member] = name
    return components, nets, pins, wiring


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the spare layout")
    parser.add_argument("--start", required=True, help="the layout that the spares were placed into")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--map", help="the spare map that the layout must agree with")
    parser.add_argument("--variant", required=True)
    parser.add_argument("--small-reach", type=float, default=20.0)
    parser.add_argument("--cluster-reach", type=float, default=40.0)
    parser.add_argument("--max-added", type=int, default=1500)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    components, nets, pins, wiring = read_def(args.def_path)
    start, _, _, start_wiring = read_def(args.start)
    failures = []

    def check(ok, message):
        print(("PASS  " if ok else "FAIL  ") + message)
        if not ok:
            failures.append(message)

    # start cells as they were, and spares the only cells added
    start_cells = {name: value for name, value in start.items() if not PHYSICAL.match(value[0])}
    changed = [name for name, value in start_cells.items() if components.get(name) != value]
    check(not changed, f"every start cell in place with its cell ({len(changed)} moved, resized or removed"
          + (f": {changed[:4]})" if changed else ")"))
    added = sorted(name for name, value in components.items() if name not in start and not PHYSICAL.match(value[0]))
    strangers = [name for name in added if not GROUP.match(name)]
    check(not strangers, f"only spare groups added ({len(strangers)} other cells" + (f": {strangers[:4]})" if strangers else ")"))
    check(len(added) <= args.max_added, f"{len(added)} cells added, at most {args.max_added}")

    # start nets with their connections and wires as they were
    rerouted = [name for name, text in start_wiring.items() if wiring.get(name) != text]
    check(not rerouted, f"every start net with its start wiring ({len(rerouted)} changed of {len(start_wiring)}"
          + (f": {rerouted[:4]})" if rerouted else ")"))

    # groups and their contents
    groups = {}
    for name in added:
        match = GROUP.match(name)
        if not match:
            continue
        master = components[name][0]
        base = master.rsplit("_ASAP7", 1)[0]
        kind = TYPE_OF.get(base)
        if kind is None:
            failures.append(f"{name} is a {master}, which no spare group holds")
            print(f"FAIL  {name} is a {master}, which no spare group holds")
            continue
        groups.setdefault(match.group(1), []).append((name, kind))
    wrong = []
    for group, cells in sorted(groups.items()):
        wanted = CLUSTER if group.startswith("spare_c") else SMALL
        found = {}
        for _, kind in cells:
            found[kind] = found.get(kind, 0) + 1
        if found != wanted:
            wrong.append(group)
    clusters = sum(1 for group in groups if group.startswith("spare_c"))
    check(not wrong, f"{clusters} full clusters and {len(groups) - clusters} small groups with their contents"
          + (f" ({len(wrong)} wrong: {wrong[:4]})" if wrong else ""))

    # tie-offs: every spare input on its group's TIELO, every output open
    untied, loaded, foreign = [], [], []
    unused = set()
    for group, cells in groups.items():
        tie_net = pins.get((f"{group}_tielo_1", "L"))
        for name, kind in cells:
            master = masters.get(components[name][0])
            if master is None:
                sys.exit(f"FAIL no LEF for {components[name][0]}")
            good = True
            for pin, data in master["pins"].items():
                if data["use"] in ("POWER", "GROUND"):
                    continue
                net = pins.get((name, pin))
                if data["direction"] == "INPUT":
                    if net is None or net != tie_net:
                        untied.append(f"{name}/{pin}")
                        good = False
                elif kind not in ("tielo",) and net is not None and len(nets[net]) > 1:
                    loaded.append(f"{name}/{pin}")
                    good = False
            if good:
                unused.add(name)
        if tie_net is not None:
            members = [member for member in nets[tie_net] if not member[0].startswith(group + "_")]
            foreign += [f"{inst}/{pin}" for inst, pin in members]
    check(not untied, f"every spare input tied low by its group's TIELO ({len(untied)} not" + (f": {untied[:4]})" if untied else ")"))
    check(not loaded, f"every spare output unloaded ({len(loaded)} loaded" + (f": {loaded[:4]})" if loaded else ")"))
    check(not foreign, f"tie nets reach only their own group ({len(foreign)} other pins" + (f": {foreign[:4]})" if foreign else ")"))

    # reach from each start cell to the nearest unused spare of each type
    def centre(name):
        master, x, y, orient = components[name]
        width, height = masters[master]["size"]
        return x + width / 2, y + height / 2

    logic = [name for name, value in start_cells.items()
             if name in components and masters.get(value[0], {}).get("class", "").startswith("CORE")
             and "WELLTAP" not in masters[value[0]]["class"]]
    points = numpy.array([centre(name) for name in logic])
    print(f"reach from {len(logic)} start cells, Manhattan between cell centres, to the nearest unused spare")
    for kind in ["inv", "nand2", "nor2", "buf", "tielo", "aoi22", "oai22", "xor2", "xnor2", "sdfh", "tiehi"]:
        bound = args.small_reach if kind in SMALL else args.cluster_reach
        spots = numpy.array([centre(name) for group in groups.values() for name, cell_kind in group
                             if cell_kind == kind and name in unused])
        if len(spots) == 0:
            check(False, f"reach {kind}: no unused spare")
            continue
        nearest = numpy.full(len(points), numpy.inf)
        for first in range(0, len(spots), 64):
            block = spots[first:first + 64]
            distance = (numpy.abs(points[:, None, 0] - block[None, :, 0]) + numpy.abs(points[:, None, 1] - block[None, :, 1])).min(axis=1)
            nearest = numpy.minimum(nearest, distance)
        worst = int(numpy.argmax(nearest))
        check(nearest[worst] <= bound, f"reach {kind:6s} {nearest[worst]:5.1f} um at most {bound:.0f} "
              f"({len(spots)} unused; farthest cell {logic[worst]})")

    # the delivered spare map
    if args.map:
        listed = {}
        current = None
        for line in open(args.map):
            heading = re.match(r"^Floorplan (\w+)", line)
            if heading:
                current = heading.group(1)
            row = re.match(r"^\s*(spare_[cs]\d+)\s+\S+\s+\S+\s+\S+\s+\S+\s+(\d+)\s", line)
            if row and current == args.variant:
                listed[row.group(1)] = int(row.group(2))
        found = {group: len(cells) for group, cells in groups.items()}
        check(listed == found, f"spare map lists {sum(listed.values())} cells in {len(listed)} groups for {args.variant}, "
              f"the layout adds {len(added)} in {len(groups)}")

    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
