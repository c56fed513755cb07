#!/usr/bin/env python3
"""Hold the routed layout's reports and logs to the open items of signoff/pending.

Every finding fails unless a pending row covers it: a sign-off key NAME:CHECK or NAME:CHECK:ITEM
(NAME is the design or design-variant, * allowed in NAME and ITEM), or one of the own keys below.
A figure that can't be read fails, and so does an own row that covers nothing.

With --eco-start, FLOW_DIR holds an ECO's stages on a routed start layout (1_patch, 15_fill,
final, final_shift_slow, final_shift_fast): the router figures come from the ECO's detailed route
and final check, the overflow from the ECO's incremental global route, the shift-mode hold from
one session a corner, and the power-grid check from the start layout's folder, since the ECO
keeps the grid. With --spares as well, FLOW_DIR holds the spare stage (1_place, spare_route,
15_fill, final): the router figures and the global-route warnings come from the scratch session
that routed the tie nets.
"""

import argparse
import fnmatch
import glob
import os
import re
import sys
from collections import namedtuple

import numpy

OWN_KEYS = ("layout-setup-slack", "layout-hold-slack", "layout-shift-hold-slack", "layout-router-drc",
            "layout-unrouted-nets", "layout-route-overflow", "layout-macro-placement", "layout-supply-pins",
            "layout-unmatched-constraints", "layout-electrical")
CORNERS = {"slow": "SS", "fast": "FF"}
SUPPLY_NETS = ("VDD", "VSS")
Finding = namedtuple("Finding", "own check item text")


class Unreadable(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path, errors="replace") as handle:
        return handle.read()


def figure(pattern, text, path, what):
    matches = re.findall(pattern, text, re.MULTILINE)
    if not matches:
        raise Unreadable(f"no {what} in {path} (pattern {pattern!r})")
    return matches


# pending rows
def read_pending(path):
    rows = []
    if not os.path.exists(path):
        return rows
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words and not words[0].startswith("#"):
            rows.append((words[0], number))
    return rows


def covers(key, finding, names):
    if ":" not in key:
        return key == finding.own
    parts = key.split(":", 2)
    if len(parts) < 2 or parts[0].startswith("early/") or finding.check is None:
        return False
    name, check = parts[0], parts[1]
    if check != finding.check or not any(fnmatch.fnmatchcase(candidate, name) for candidate in names):
        return False
    # an item that holds * stands for items unknown here, so only a row that matches it whole covers it
    return len(parts) == 2 or fnmatch.fnmatchcase(finding.item, parts[2])


# timing
ENDPOINT = re.compile(r"^(\S+) \((\S+)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
GROUP = re.compile(r"^(min|max)_delay/(hold|setup) group \S.*$")
TABLE_HEAD = re.compile(r"^(\s+Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)$")


def worst_endpoint_slack(path, kind):
    # every line of the endpoint table is read, so that a slack in a form the pattern misses can't pass
    slacks = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.rstrip()
        group = GROUP.match(line)
        endpoint = ENDPOINT.match(line)
        if not line or TABLE_HEAD.match(line):
            continue
        if group:
            if group.group(2) != kind:
                raise Unreadable(f"{path}:{number} is a {group.group(2)} table, {kind} expected: {line!r}")
            continue
        if not endpoint:
            raise Unreadable(f"{path}:{number} can't be read: {line!r}")
        required, actual, slack = (float(value) for value in endpoint.group(3, 4, 5))
        expected = actual - required if kind == "hold" else required - actual
        if abs(expected - slack) > 0.015 or (endpoint.group(6) == "MET") != (slack >= 0):
            raise Unreadable(f"{path}:{number} gives a slack that its delays don't: {line!r}")
        slacks.append(slack)
    if not slacks:
        raise Unreadable(f"no endpoint slack in {path}")
    return min(slacks)


def summary_slacks(path):
    figures = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = re.fullmatch(r"(worst slack|tns) (max|min) (-?\d+\.\d+)", line.strip())
        if not match:
            raise Unreadable(f"{path}:{number} can't be read: {line!r}")
        figures[match.group(1), match.group(2)] = float(match.group(3))
    return figures


def summary_slack(path, delay):
    figures = summary_slacks(path)
    if ("worst slack", delay) not in figures:
        raise Unreadable(f"no worst slack {delay} in {path}")
    return figures["worst slack", delay]


def check_corners(reports, kind, mode, own, prefix, summary, delay, report, findings):
    worst = {}
    for corner, tag in CORNERS.items():
        path = os.path.join(reports, f"{prefix}_{corner}.rpt")
        worst[corner] = worst_endpoint_slack(path, kind)
        report(f"{kind} slack at {tag}, {mode} mode", f"{worst[corner]:.2f} ps", path)
        if worst[corner] < 0:
            findings.append(Finding(own, "slack", f"{kind}/{mode}/{tag}",
                                    f"{kind} slack {worst[corner]:.2f} ps at {tag} in {mode} mode in {path}"))
        # a session of its own for each corner writes a summary of its own
        if "{corner}" in summary:
            path = os.path.join(reports, summary.format(corner=corner))
            overall = summary_slack(path, delay)
            if abs(overall - worst[corner]) > 0.015:
                raise Unreadable(f"{path} gives {kind} slack {overall:.2f} ps, the endpoint report "
                                 f"{worst[corner]:.2f} ps")
    if "{corner}" in summary:
        return
    summary = os.path.join(reports, summary)
    overall = summary_slack(summary, delay)
    if abs(overall - min(worst.values())) > 0.015:
        raise Unreadable(f"{summary} gives {kind} slack {overall:.2f} ps, the endpoint reports "
                         f"{min(worst.values()):.2f} ps")


def check_timing(reports, report, findings, eco=False):
    check_corners(reports, "setup", "func", "layout-setup-slack", "final_setup_ends", "final_wns.rpt", "max",
                  report, findings)
    check_corners(reports, "hold", "func", "layout-hold-slack", "final_hold_ends", "final_wns.rpt", "min",
                  report, findings)
    check_corners(reports, "hold", "shift", "layout-shift-hold-slack", "shift_hold_ends",
                  "shift_hold_{corner}.rpt" if eco else "shift_hold.rpt", "min", report, findings)


# design rules
def check_electrical(reports, report, findings):
    path = os.path.join(reports, "final_checks.rpt")
    counts = {}
    section = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        text = line.strip()
        if text in ("max slew", "max capacitance", "max fanout"):
            section = text.split()[1]
            counts.setdefault(section, 0)
        elif not text or set(text) == {"-"} or text.startswith("Pin "):
            continue
        elif section and re.fullmatch(r"\S+ +-?\d+\.\d+ +-?\d+\.\d+ +-?\d+\.\d+ \(VIOLATED\)", text):
            counts[section] += 1
        else:
            raise Unreadable(f"{path}:{number} can't be read: {line!r}")
    for section in ("slew", "capacitance", "fanout"):
        count = counts.get(section, 0)
        report(f"pins over their {section} limit", str(count), path)
        if count:
            findings.append(Finding("layout-electrical", "electrical", f"{section}/*",
                                    f"{count} pins over their {section} limit in {path}"))


# router
def last_router_count(path):
    text = read_text(path)
    figure(r"^\[INFO DRT-0198\] Complete detail routing\.$", text, path, "completed detailed route")
    counts = figure(r"^\[INFO DRT-0199\]\s+Number of violations = (\d+)\.$", text, path, "router violation count")
    return int(counts[-1])


def marker_count(path):
    text = read_text(path)
    markers = len(re.findall(r"^violation type:", text, re.MULTILINE))
    if text.strip() and not markers:
        raise Unreadable(f"{path} holds no marker in the router's format")
    return markers


def check_router(flow_dir, reports, report, findings, eco=False, spares=False):
    stages = ("spare_route",) if spares else ("15_fill",) if eco else ("12_detail_route", "13_shift_repair", "14_func_repair")
    for stage in stages:
        path = os.path.join(flow_dir, stage + ".log")
        count = last_router_count(path)
        report(f"router violations after {stage}", str(count), path)
        if count:
            findings.append(Finding("layout-router-drc", "routing", "rules/*", f"{count} router violations in {path}"))
    names = ("spare_route_drc.rpt", "final_drc.rpt") if spares else ("eco_route_drc.rpt", "final_drc.rpt") if eco else \
        ("route_drc_final.rpt", "route_drc_shift.rpt", "route_drc_func.rpt", "final_drc.rpt")
    for name in names:
        path = os.path.join(reports, name)
        count = marker_count(path)
        report("router markers", str(count), path)
        if count:
            findings.append(Finding("layout-router-drc", "routing", "rules/*", f"{count} markers in {path}"))


def check_overflow(flow_dir, reports, report, findings):
    path = os.path.join(flow_dir, "11_global_route.log")
    text = read_text(path)
    totals = figure(r"^\[INFO GRT-0096\] Final congestion report:\n(?:.*\n){1,40}?Total\s+\d+\s+\d+\s+[\d.]+%"
                    r"\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)$", text, path, "final congestion table")
    horizontal, vertical, total = map(int, totals[-1])
    report("global-route overflow (H / V / total)", f"{horizontal} / {vertical} / {total}", path)
    if total:
        findings.append(Finding("layout-route-overflow", None, None, f"global-route overflow {total} in {path}"))
    warnings = re.findall(r"^\[(?:WARNING|ERROR) GRT-\d+\].*overflow.*$", text, re.MULTILINE | re.IGNORECASE)
    if warnings:
        findings.append(Finding("layout-route-overflow", None, None, f"{path}: {warnings[-1]}"))

    # congestion reports are written only where routes overflow; older ones stand from earlier runs
    start = os.path.getmtime(os.path.join(flow_dir, "10_clock_tree.log"))
    for congestion in glob.glob(os.path.join(reports, "congestion*.rpt")):
        if os.path.getmtime(congestion) >= start and os.path.getsize(congestion):
            findings.append(Finding("layout-route-overflow", None, None, f"congestion reported in {congestion}"))


def check_eco_overflow(flow_dir, report, findings, spares=False):
    path = os.path.join(flow_dir, "spare_route.log" if spares else "1_patch.log")
    text = read_text(path)
    runs = re.findall(r"^\[INFO LPN-0001\] global_route: wall", text, re.MULTILINE)
    if len(runs) < (1 if spares else 2):
        raise Unreadable(f"{path} holds {len(runs)} of the global route's steps")
    warnings = re.findall(r"^\[(?:WARNING|ERROR) GRT-\d+\].*$", text, re.MULTILINE)
    if spares:
        # the scratch session holds no timing views, which the router says of itself
        warnings = [line for line in warnings if "Timing is not available" not in line]
        congestion = os.path.join(flow_dir, "reports", "spare_congestion.rpt")
        if os.path.isfile(congestion) and os.path.getsize(congestion):
            findings.append(Finding("layout-route-overflow", None, None, f"congestion reported in {congestion}"))
    report("incremental global-route warnings", str(len(warnings)), path)
    if warnings:
        findings.append(Finding("layout-route-overflow", None, None, f"{path}: {warnings[-1]}"))


# DEF
def lef_views(folder):
    sizes = {}
    supplies = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        master = pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                supplies.setdefault(master, {})
            elif master and len(words) >= 4 and words[0] == "SIZE" and pin is None:
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[:2] in (["USE", "POWER"], ["USE", "GROUND"]):
                supplies[master][pin] = words[1]
            elif master and pin and words == ["END", pin]:
                pin = None
    return sizes, supplies


def def_statements(path, sections):
    section = None
    statement = []
    with open(path) as layout:
        for line in layout:
            if section is None:
                words = line.split()
                if words and words[0] in sections:
                    section = words[0]
                    if section in ("UNITS", "DIEAREA"):
                        yield section, line
                        section = None
                continue
            if line.startswith("END " + section):
                section = None
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                yield section, "".join(statement)
                statement = []


def read_layout(path):
    layout = {"units": None, "die": None, "components": [], "unrouted": [], "signal_nets": 0, "supply": {}}
    place = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?")
    sections = ("UNITS", "DIEAREA", "COMPONENTS", "SPECIALNETS", "NETS")
    for section, text in def_statements(path, sections):
        if section == "UNITS":
            layout["units"] = float(text.split()[3])
        elif section == "DIEAREA":
            numbers = [int(word) for word in re.findall(r"-?\d+", text)]
            layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif section == "COMPONENTS":
            words = text.split()
            match = place.search(text)
            status = match.group(1) if match else "UNPLACED"
            location = (int(match.group(2)), int(match.group(3)), match.group(4)) if match and match.group(2) else None
            layout["components"].append((words[1], words[2], status, location))
        elif section == "SPECIALNETS":
            name = text.split()[1]
            head = text.split("+")[0]
            layout["supply"][name] = re.findall(r"\( (\S+) (\S+) \)", head)
        elif section == "NETS":
            head, _, rest = text.partition("+")
            if re.search(r"\+ USE (POWER|GROUND)", text):
                continue
            layout["signal_nets"] += 1
            if len(re.findall(r"\( \S+ \S+ \)", head)) >= 2 and not re.search(r"\b(ROUTED|FIXED|COVER)\b", rest):
                layout["unrouted"].append(text.split()[1])
    if layout["units"] is None or layout["die"] is None or not layout["components"] or not layout["signal_nets"]:
        raise Unreadable(f"{path} lacks its units, die area, components or nets")
    return layout


def check_layout(def_path, lef_dir, macro_prefix, report, findings):
    sizes, supplies = lef_views(lef_dir)
    layout = read_layout(def_path)
    units = layout["units"]

    unrouted = layout["unrouted"]
    report("signal nets without wires", f"{len(unrouted)} of {layout['signal_nets']}", def_path)
    if unrouted:
        findings.append(Finding("layout-unrouted-nets", "routing", "opens",
                                f"{len(unrouted)} nets unrouted in {def_path}, first {unrouted[0]}"))

    # macros against the die, each other and every other instance
    macros = []
    boxes = []
    problems = []
    for name, master, status, location in layout["components"]:
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master} in {lef_dir}")
        is_macro = master.startswith(macro_prefix)
        if location is None or status == "UNPLACED":
            if is_macro:
                problems.append(f"{name} is not placed")
            continue
        x, y, orient = location
        width, height = (round(size * units) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
            if is_macro:
                problems.append(f"{name} is turned ({orient})")
        box = (x, y, x + width, y + height)
        if is_macro:
            macros.append((name, box))
        else:
            boxes.append((name, box))
    die = layout["die"]
    for name, box in macros:
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            problems.append(f"{name} lies outside the die")
    for index, (name, box) in enumerate(macros):
        for other, other_box in macros[index + 1:]:
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                problems.append(f"{name} overlaps {other}")
    cells = numpy.array([box for _, box in boxes], dtype=numpy.int64).reshape(-1, 4)
    for name, box in macros:
        inside = (cells[:, 0] < box[2]) & (box[0] < cells[:, 2]) & (cells[:, 1] < box[3]) & (box[1] < cells[:, 3])
        for index in numpy.flatnonzero(inside)[:3]:
            problems.append(f"{name} overlaps {boxes[index][0]}")
    report("macros placed legally", f"{len(macros) - len(problems)} of {len(macros)}" if not problems
           else f"{len(problems)} faults", def_path)
    if not macros:
        raise Unreadable(f"no macro (master {macro_prefix}*) in {def_path}")
    if problems:
        findings.append(Finding("layout-macro-placement", "macros", "*",
                                f"{len(problems)} macro faults in {def_path}: {'; '.join(problems[:3])}"))

    # supply pins: every used master's supply pins must be on the net's wildcard
    used = {master for _, master, _, _ in layout["components"]}
    needed = {(pin, use) for master in used for pin, use in supplies.get(master, {}).items()}
    missing = []
    for pin, use in sorted(needed):
        net = "VDD" if use == "POWER" else "VSS"
        if ("*", pin) not in layout["supply"].get(net, []):
            missing.append(f"{pin} ({use}) not on {net} for every instance")
    report("supply pins on their nets", f"{len(needed) - len(missing)} of {len(needed)} pin names", def_path)
    if missing:
        findings.append(Finding("layout-supply-pins", "grid", "*", f"{def_path}: {'; '.join(missing)}"))


def check_power_grid(flow_dir, report, findings):
    path = os.path.join(flow_dir, "6_power_grid.log")
    text = read_text(path)
    for net in SUPPLY_NETS:
        figure(rf"^\[INFO PSM-0040\] All shapes on net {net} are connected\.$", text, path, f"grid check of {net}")
    faults = re.findall(r"^\[(?:WARNING|ERROR) PSM-\d+\].*$", text, re.MULTILINE)
    report("power-grid check (VDD, VSS)", f"connected, {len(faults)} faults", path)
    if faults:
        findings.append(Finding("layout-supply-pins", "grid", "*", f"{len(faults)} faults in {path}: {faults[0]}"))


def check_constraints(flow_dir, report, findings, eco=False):
    stages = (("final", "func"), ("final_shift_slow", "shift"), ("final_shift_fast", "shift")) if eco else \
        (("final", "func"), ("13_shift_repair", "shift"), ("final_shift", "shift"))
    for stage, mode in stages:
        path = os.path.join(flow_dir, stage + ".log")
        text = read_text(path)
        unmatched = re.findall(r"^\[(?:WARNING|ERROR) STA-\d+\].*(?:not found|no valid objects|matches no).*$",
                               text, re.MULTILINE | re.IGNORECASE)
        report(f"constraints that match nothing, {mode} mode", str(len(unmatched)), path)
        if unmatched:
            findings.append(Finding("layout-unmatched-constraints", "sdc", f"read/{mode}",
                                    f"{len(unmatched)} in {path}: {unmatched[0]}"))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--flow-dir", required=True)
    parser.add_argument("--name", default="bru")
    parser.add_argument("--variant", default="base")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    parser.add_argument("--macro-prefix", default="fake")
    parser.add_argument("--eco-start", help="the start layout's folder when FLOW_DIR holds an ECO's stages")
    parser.add_argument("--spares", action="store_true", help="FLOW_DIR holds the spare stage")
    options = parser.parse_args()
    eco = options.eco_start is not None

    reports = os.path.join(options.flow_dir, "reports")
    names = (options.name, f"{options.name}-{options.variant}")

    def report(what, value, path):
        print(f"  {what}: {value} ({path})")

    findings = []
    errors = []
    checks = (
        lambda: check_timing(reports, report, findings, eco),
        lambda: check_electrical(reports, report, findings),
        lambda: check_router(options.flow_dir, reports, report, findings, eco, options.spares),
        (lambda: check_eco_overflow(options.flow_dir, report, findings, options.spares)) if eco else
        (lambda: check_overflow(options.flow_dir, reports, report, findings)),
        lambda: check_power_grid(options.eco_start if eco else options.flow_dir, report, findings),
        lambda: check_constraints(options.flow_dir, report, findings, eco),
        lambda: check_layout(os.path.join(options.flow_dir, "final.def"), options.lef_dir, options.macro_prefix,
                             report, findings),
    )
    # a check that can't read its figure still leaves the findings it made before
    for check in checks:
        try:
            check()
        except (Unreadable, OSError, ValueError) as error:
            errors.append(str(error))

    rows = read_pending(options.pending)
    used = set()
    uncovered = 0
    for finding in findings:
        keys = [key for key, _ in rows if covers(key, finding, names)]
        used.update(keys)
        if keys:
            print(f"OPEN  {finding.text} (pending: {keys[0]})")
        else:
            print(f"FAIL  {finding.text} (no pending row: {finding.own}"
                  + (f" or {options.name}:{finding.check}:{finding.item})" if finding.check else ")"))
            uncovered += 1
    failed = uncovered
    for error in errors:
        print(f"FAIL  can't check: {error}")
    # an own row is judged only when every figure was read
    stale = [(key, number) for key, number in rows if key in OWN_KEYS and key not in used]
    if not errors:
        for key, number in stale:
            print(f"FAIL  {options.pending}:{number}: {key} covers nothing and must be removed")
    failed += len(errors) + (0 if errors else len(stale))

    print(f"check_layout_results: {len(findings)} findings, {len(findings) - uncovered} of them pending, "
          f"{failed} failures")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
