#!/usr/bin/env python3
"""Worst paths of one path group in a sign-off timing report: slack, start and end, cells on the
path and the clock arrivals at both ends, for the run records."""

import argparse
import re
import sys


def paths(path, group):
    with open(path) as report:
        text = report.read()
    found = []
    for block in re.split(r"\n(?=Startpoint:)", text):
        if not block.startswith("Startpoint:"):
            continue
        found_group = re.search(r"Path Group: (\S+)", block)
        if not found_group or found_group.group(1) != group:
            continue
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        if not slack:
            sys.exit(f"worst_paths: a path in {path} has no slack")
        launch, capture = (block.split("data arrival time", 1) + [""])[:2]
        clocks = [re.findall(r"(-?\d+\.\d+) \^ \S+/(?:CLK|clk|rclk|wclk) \(", part) for part in (launch, capture)]
        edge = 900 if "Path Type: max" in block else 0
        found.append({
            "slack": float(slack.group(1)) * 1000,
            "start": re.search(r"Startpoint: (\S+)", block).group(1),
            "end": re.search(r"Endpoint: (\S+)", block).group(1),
            "cells": len(re.findall(r"^\s.*[v^] \S+/\w+ \(", launch, re.MULTILINE)),
            "launch": float(clocks[0][0]) * 1000 if clocks[0] else None,
            "capture": float(clocks[1][0]) * 1000 - edge if clocks[1] else None,
        })
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--group", default="clk_core")
    parser.add_argument("--count", type=int, default=5)
    options = parser.parse_args()
    found = paths(options.report, options.group)
    if not found:
        sys.exit(f"worst_paths: no path of group {options.group} in {options.report}")
    for entry in sorted(found, key=lambda entry: entry["slack"])[:options.count]:
        clocks = ""
        if entry["launch"] is not None and entry["capture"] is not None:
            clocks = f", clock at {entry['launch']:.0f} and {entry['capture']:.0f} ps"
        print(f"{entry['slack']:7.1f} ps  {entry['start']} -> {entry['end']} ({entry['cells']} pins{clocks})")


if __name__ == "__main__":
    main()
