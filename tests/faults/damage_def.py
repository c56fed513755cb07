#!/usr/bin/env python3
"""Deliberate test bugs in a copy of a placed or routed DEF, written back in place."""

import argparse
import os
import re
import sys

REPEATER = re.compile(r"^(BUF|INV|HB)")
SCAN_FLOP = re.compile(r"^SDFH")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def statements(path):
    # (section, lines) for each statement of COMPONENTS, PINS and NETS, and (None, [line]) otherwise
    section = None
    pending = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if section is None:
                if words and words[0] in ("COMPONENTS", "PINS", "NETS") and line.rstrip().endswith(";"):
                    section = words[0]
                yield None, [line]
                continue
            if not pending and words[:2] == ["END", section]:
                section = None
                yield None, [line]
                continue
            pending.append(line)
            if line.rstrip().endswith(";"):
                yield section, pending
                pending = []


def rewrite(path, edit):
    temporary = path + ".damaged"
    with open(temporary, "w") as output:
        for section, lines in statements(path):
            output.writelines(lines if section is None else edit(section, lines))
    os.replace(temporary, path)


def units(path):
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                return int(line.split()[3])
    sys.exit(f"damage_def: {path} has no units")


def name_of(lines):
    return lines[0].split()[1].replace("\\", "")


def move(lines, dx, dy, orient=None):
    def shifted(match):
        place = f"{match.group(1)} ( {int(match.group(2)) + dx} {int(match.group(3)) + dy} ) "
        return place + (orient or match.group(4))
    text = "".join(lines)
    changed = re.sub(r"(PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", shifted, text, count=1)
    if changed == text and (dx or dy or orient):
        sys.exit(f"damage_def: no placement in {name_of(lines)}")
    return [changed]


def crowd(path, every):
    # a copy of every n-th standard cell, on top of it, adds its area to the core
    count = [0, 0]

    def edit(section, lines):
        words = lines[0].split()
        if section != "COMPONENTS" or len(words) < 3 or words[2].startswith("fake") or PHYSICAL.match(words[2]):
            return lines
        count[0] += 1
        if count[0] % every:
            return lines
        count[1] += 1
        copy = "".join(lines).replace(f"- {words[1]} ", f"- {words[1]}_crowd ", 1)
        return lines + [copy]
    rewrite(path, edit)
    print(f"damage_def: {count[1]} of {count[0]} standard cells copied in place")


def flavour(path, every, to):
    # every n-th standard cell takes another threshold flavour of the same function
    count = [0, 0]

    def edit(section, lines):
        words = lines[0].split()
        if section != "COMPONENTS" or len(words) < 3:
            return lines
        match = re.match(r"^(\S+_ASAP7_75t_)(R|L|SL)$", words[2])
        if not match or PHYSICAL.match(words[2]):
            return lines
        count[0] += 1
        if count[0] % every:
            return lines
        count[1] += 1
        return ["".join(lines).replace(f" {words[2]} ", f" {match.group(1)}{to} ", 1)]
    rewrite(path, edit)
    print(f"damage_def: {count[1]} of {count[0]} standard cells made {to}")


def place_one(path, section_name, name, dx, dy, orient=None):
    scale = units(path)
    found = []

    def edit(section, lines):
        if section != section_name or name_of(lines) != name:
            return lines
        found.append(name)
        return move(lines, round(dx * scale), round(dy * scale), orient)
    rewrite(path, edit)
    if not found:
        sys.exit(f"damage_def: no {section_name} entry {name} in {path}")
    print(f"damage_def: {name} moved by ({dx}, {dy}) um" + (f", orientation {orient}" if orient else ""))


def read_connectivity(path):
    # names stay as the DEF writes them, escapes and all
    masters = {}
    nets = {}
    for section, lines in statements(path):
        if section == "COMPONENTS":
            words = lines[0].split()
            masters[words[1]] = words[2]
        elif section == "NETS":
            head = "".join(lines).split(" + ")[0]
            nets[lines[0].split()[1]] = CONNECTION.findall(head)
    return masters, nets


def trace_chains(masters, nets, count):
    net_of = {pin: net for net, pins in nets.items() for pin in pins}

    # net that holds the next scan input or scan_out, through repeaters
    def next_stop(net):
        waiting = [net]
        while waiting:
            current = waiting.pop()
            for inst, pin in nets[current]:
                if inst == "PIN" and pin.startswith("scan_out["):
                    return current, (inst, pin)
                if pin == "SI" and SCAN_FLOP.match(masters.get(inst, "")):
                    return current, (inst, pin)
                if pin == "A" and REPEATER.match(masters.get(inst, "")) and (inst, "Y") in net_of:
                    waiting.append(net_of[inst, "Y"])
        sys.exit(f"damage_def: a scan net ends at {net}")

    chains = []
    for chain in range(count):
        stops = []
        net = net_of["PIN", f"scan_in[{chain}]"]
        while True:
            net, stop = next_stop(net)
            stops.append((net, stop))
            if stop[0] == "PIN":
                break
            net = net_of[stop[0], "QN"]
        chains.append(stops)
    return chains


def lengthen_chain(path, chain, percent, count):
    # Tails of the other chains are moved to the end of one chain, which then holds that many
    # more flops than the others. Only the nets' connection lists change.
    masters, nets = read_connectivity(path)
    chains = trace_chains(masters, nets, count)
    length = len(chains[chain]) - 1
    extra = -(-length * percent // 100)
    donors = [index for index in range(count) if index != chain]
    shares = [extra // len(donors) + (1 if position < extra % len(donors) else 0) for position in range(len(donors))]
    removals = {}
    additions = {}

    end_net, end_pin = chains[chain][-1]
    removals.setdefault(end_net, []).append(end_pin)
    current = end_net
    for donor, share in zip(donors, shares):
        stops = chains[donor]
        cut_net, first = stops[-1 - share]
        tail_net, donor_out = stops[-1]
        additions.setdefault(current, []).append(first)
        removals.setdefault(cut_net, []).append(first)
        additions.setdefault(cut_net, []).append(donor_out)
        removals.setdefault(tail_net, []).append(donor_out)
        current = tail_net
    additions.setdefault(current, []).append(end_pin)

    def edit(section, lines):
        name = lines[0].split()[1]
        if section != "NETS" or name not in removals and name not in additions:
            return lines
        head, plus, rest = "".join(lines).partition(" + ")
        for inst, pin in removals.get(name, []):
            head, found = re.subn(re.escape(f" ( {inst} {pin} )"), "", head, count=1)
            if not found:
                sys.exit(f"damage_def: ( {inst} {pin} ) is not on {name}")
        head = head.rstrip() + "".join(f" ( {inst} {pin} )" for inst, pin in additions.get(name, []))
        return [head + plus + rest]
    rewrite(path, edit)
    print(f"damage_def: chain {chain} of {length} flops takes {extra} more from the tails of chains {donors}")


def drop_group(path, group):
    # the group's cells and its tie net go, as if the group had never been placed
    prefix = group + "_"

    def edit(section, lines):
        name = name_of(lines)
        if section in ("COMPONENTS", "NETS") and name.startswith(prefix):
            return []
        return lines
    rewrite(path, edit)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    commands = parser.add_subparsers(dest="command", required=True)
    crowd_command = commands.add_parser("crowd")
    crowd_command.add_argument("--every", type=int, required=True)
    for command in ("macro", "pin"):
        moved = commands.add_parser(command)
        moved.add_argument("name")
        moved.add_argument("--dx", type=float, default=0.0)
        moved.add_argument("--dy", type=float, default=0.0)
        if command == "macro":
            moved.add_argument("--orient")
    flavour_command = commands.add_parser("flavour")
    flavour_command.add_argument("--every", type=int, required=True)
    flavour_command.add_argument("--to", default="SL")
    chain_command = commands.add_parser("chain")
    chain_command.add_argument("--chain", type=int, default=0)
    chain_command.add_argument("--percent", type=int, required=True)
    chain_command.add_argument("--chains", type=int, default=8)
    group_command = commands.add_parser("spare-group")
    group_command.add_argument("name")
    options = parser.parse_args()

    if options.command == "crowd":
        crowd(options.def_path, options.every)
    elif options.command == "flavour":
        flavour(options.def_path, options.every, options.to)
    elif options.command == "macro":
        place_one(options.def_path, "COMPONENTS", options.name, options.dx, options.dy, options.orient)
    elif options.command == "pin":
        place_one(options.def_path, "PINS", options.name, options.dx, options.dy)
    elif options.command == "spare-group":
        drop_group(options.def_path, options.name)
    else:
        lengthen_chain(options.def_path, options.chain, options.percent, options.chains)


if __name__ == "__main__":
    main()
