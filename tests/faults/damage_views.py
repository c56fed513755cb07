#!/usr/bin/env python3
"""Deliberate test bugs in a copy of a hand-off view, written back in place."""

import argparse
import re
import sys


def budget(text, change):
    # the first output budget of the east records moves by the given time
    pattern = re.compile(r"^(set_output_delay )(\d+\.\d+)( .* -max .*\[get_ports \{east_data\[0\]\}\])$", re.MULTILINE)
    match = pattern.search(text)
    if not match:
        sys.exit("damage_views: no -max output delay on east_data[0]")
    value = float(match.group(2)) + change
    return text[:match.start()] + f"{match.group(1)}{value:.4f}{match.group(3)}" + text[match.end():]


def rename(text):
    # one port of the east records is named as no port of the netlist
    if "[get_ports {east_data[0]}]" not in text:
        sys.exit("damage_views: no east_data[0]")
    return text.replace("[get_ports {east_data[0]}]", "[get_ports {east_data_out[0]}]", 1)


def abstract_pin(text):
    # one pin of the abstract takes a name that the netlist doesn't have
    if "PIN east_data[0]\n" not in text:
        sys.exit("damage_views: no pin east_data[0]")
    text = text.replace("PIN east_data[0]\n", "PIN east_data_out[0]\n", 1)
    return text.replace("END east_data[0]\n", "END east_data_out[0]\n", 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view")
    parser.add_argument("fault", choices=["budget", "rename", "abstract-pin"])
    parser.add_argument("--change", type=float, default=-10.0)
    args = parser.parse_args()
    with open(args.view) as file:
        text = file.read()
    if args.fault == "budget":
        text = budget(text, args.change)
    elif args.fault == "rename":
        text = rename(text)
    else:
        text = abstract_pin(text)
    with open(args.view, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
