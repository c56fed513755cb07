#!/usr/bin/env python3
"""Deliberate test bugs in a copy of the routed layout's timing reports, written back in place."""

import argparse
import re
import sys

ENDPOINT = re.compile(r"^(\S+ \(\S+\)\s+)(-?\d+\.\d+)(\s+)(-?\d+\.\d+)(\s+)(-?\d+\.\d+) \((MET|VIOLATED)\)$")


def negative_hold(ends, summary, slack):
    # the first hold endpoint misses by the given slack, and the summary agrees with it
    with open(ends) as report:
        lines = report.read().split("\n")
    for number, line in enumerate(lines):
        match = ENDPOINT.match(line)
        if match:
            required = float(match.group(2))
            actual = required - slack
            lines[number] = (f"{match.group(1)}{required:.2f}{match.group(3)}{actual:.2f}"
                             f"{match.group(5)}{-slack:.2f} (VIOLATED)")
            break
    else:
        sys.exit(f"damage_report: no endpoint in {ends}")
    with open(ends, "w") as report:
        report.write("\n".join(lines))

    with open(summary) as report:
        text = report.read()
    text, count = re.subn(r"^worst slack min -?\d+\.\d+$", f"worst slack min {-slack:.2f}", text, flags=re.MULTILINE)
    if not count:
        sys.exit(f"damage_report: no hold summary in {summary}")
    with open(summary, "w") as report:
        report.write(text)
    print(f"damage_report: {ends} misses hold by {slack:.2f} ps")


def garble(path, line):
    with open(path, "a") as report:
        report.write(line + "\n")
    print(f"damage_report: {line!r} appended to {path}")


def slew(path):
    # one pin over its slew limit, as the design-rule report lists it
    with open(path, "a") as report:
        report.write("max slew\n\nPin                                        Limit        Slew       Slack\n"
                     + "-" * 72 + "\nload_slew1/A                            0.320000    0.323700   -0.003700 (VIOLATED)\n\n")
    print(f"damage_report: a slew violation appended to {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    hold = commands.add_parser("negative-hold")
    hold.add_argument("ends")
    hold.add_argument("summary")
    hold.add_argument("--slack", type=float, default=3.0)
    garbled = commands.add_parser("garble")
    garbled.add_argument("path")
    garbled.add_argument("--line", default="u_lane.stage_7/D (SDFHx1_ASAP7_75t_R)  41.20  n/a  (MET)")
    slewed = commands.add_parser("slew")
    slewed.add_argument("path")
    options = parser.parse_args()

    if options.command == "negative-hold":
        negative_hold(options.ends, options.summary, options.slack)
    elif options.command == "slew":
        slew(options.path)
    else:
        garble(options.path, options.line)


if __name__ == "__main__":
    main()
