#!/usr/bin/env python3
"""Compare the fast and slow timing views of the block arc by arc.

Each view is written in a timing session that holds its corner alone. A view written in a session
that holds both corners can take the slow corner's figures into the fast view, which hides hold
misses at the top. So every delay and output transition of the fast view, its clock insertion and
each clock's minimum period must lie below the slow view's by at least the given fraction, and
both views must hold the same pins, arcs and tables. The views' tables have indices of their own,
so the fast table is read at each grid point of the slow one, linearly between its own points and
held at its edges. Anything that can't be read fails the check.
"""

import argparse
import re
import sys

# Tables that must be faster at the fast corner: delays and output transitions of the arcs from a
# clock or an input, clock insertion, and each clock's minimum period. Setup and hold constraints
# and pulse widths need not scale so, and are compared for their presence alone.
DELAY_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
DELAY_TYPES = ("rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall",
               "max_clock_tree_path", "min_clock_tree_path")
PERIOD_TABLES = ("rise_constraint", "fall_constraint")
PERIOD_TYPES = ("minimum_period",)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')
    position = 0
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            if text[position:].strip() == "":
                return
            raise ValueError("unreadable text at character %d: %r" % (position, text[position:position + 40]))
        position = match.end()
        if match.group(1) is not None:
            yield ("string", match.group(1)[1:-1])
        elif match.group(2) is not None:
            yield ("punct", match.group(2))
        elif match.group(3) is not None:
            yield ("word", match.group(3))


def parse(text):
    stream = list(tokens(text))
    position = 0

    def take():
        nonlocal position
        if position >= len(stream):
            raise ValueError("the file ends inside a statement")
        token = stream[position]
        position += 1
        return token

    def peek():
        return stream[position] if position < len(stream) else ("end", None)

    def statement(parent):
        kind, name = take()
        if kind != "word":
            raise ValueError("a statement starts with %r" % (name,))
        kind, value = take()
        if (kind, value) == ("punct", ":"):
            parts = []
            while peek() != ("punct", ";"):
                parts.append(take()[1])
            take()
            parent.attributes[name] = " ".join(parts)
            return
        if (kind, value) != ("punct", "("):
            raise ValueError("statement %s has %r after its name" % (name, value))
        args = []
        while peek() != ("punct", ")"):
            token = take()
            if token != ("punct", ","):
                args.append(token[1])
        take()
        if peek() == ("punct", "{"):
            take()
            group = Group(name, args)
            while peek() != ("punct", "}"):
                statement(group)
            take()
            parent.groups.append(group)
        else:
            if peek() == ("punct", ";"):
                take()
            parent.complex.setdefault(name, []).append(args)

    root = Group("root", [])
    while peek()[0] != "end":
        statement(root)
    return root


def numbers(rows):
    values = []
    for row in rows:
        for part in row.split(","):
            part = part.strip()
            if part:
                values.append(float(part))
    return values


def bracket(index, x):
    # the two grid points around x and the weight of the second, clamped to the grid
    if len(index) == 1 or x <= index[0]:
        return 0, 0, 0.0
    for i in range(len(index) - 1):
        if x <= index[i + 1]:
            return i, i + 1, (x - index[i]) / (index[i + 1] - index[i])
    return len(index) - 1, len(index) - 1, 0.0


def lookup(table, x, y):
    index_1, index_2, values = table
    if not index_1:
        return values[0]
    if not index_2:
        i, j, w = bracket(index_1, x)
        return values[i] * (1 - w) + values[j] * w
    width = len(index_2)
    i0, i1, wi = bracket(index_1, x)
    j0, j1, wj = bracket(index_2, y)
    def at(i, j):
        return values[i * width + j]
    low = at(i0, j0) * (1 - wj) + at(i0, j1) * wj
    high = at(i1, j0) * (1 - wj) + at(i1, j1) * wj
    return low * (1 - wi) + high * wi


def arcs(path):
    with open(path) as file:
        root = parse(file.read())
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise ValueError("%s holds %d libraries" % (path, len(libraries)))
    templates = {"scalar": ([], [])}
    for group in libraries[0].groups:
        if group.kind == "lu_table_template":
            templates[group.args[0]] = (numbers(group.complex.get("index_1", [[]])[0]),
                                        numbers(group.complex.get("index_2", [[]])[0]))
    cells = [group for group in libraries[0].groups if group.kind == "cell"]
    if len(cells) != 1:
        raise ValueError("%s holds %d cells" % (path, len(cells)))
    found = {}
    pins = set()

    def walk(group):
        for child in group.groups:
            if child.kind == "pin":
                pins.update(child.args)
                seen = {}
                for timing in [g for g in child.groups if g.kind == "timing"]:
                    related = timing.attributes.get("related_pin", "").strip('"')
                    kind = timing.attributes.get("timing_type", "combinational")
                    condition = timing.attributes.get("sdf_cond", timing.attributes.get("when", "")).strip('"')
                    arc = (related, kind, condition)
                    seen[arc] = seen.get(arc, 0) + 1
                    for table in timing.groups:
                        if "values" not in table.complex:
                            continue
                        if not table.args or table.args[0] not in templates:
                            raise ValueError("%s: table %s of pin %s names no known template" % (path, table.kind, child.args))
                        index_1, index_2 = templates[table.args[0]]
                        if "index_1" in table.complex:
                            index_1 = numbers(table.complex["index_1"][0])
                        if "index_2" in table.complex:
                            index_2 = numbers(table.complex["index_2"][0])
                        values = numbers(table.complex["values"][0] if len(table.complex["values"]) == 1
                                         else [row for rows in table.complex["values"] for row in rows])
                        if len(values) != max(len(index_1), 1) * max(len(index_2), 1):
                            raise ValueError("%s: table %s of pin %s has %d values for its indices" % (
                                path, table.kind, child.args, len(values)))
                        for pin in child.args:
                            key = (pin, related, kind, condition, str(seen[arc]), table.kind)
                            if key in found:
                                raise ValueError("%s: table %s given twice" % (path, "/".join(key)))
                            found[key] = (index_1, index_2, values)
            elif child.kind in ("bus", "bundle"):
                walk(child)

    walk(cells[0])
    return cells[0].args[0], pins, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--most", type=float, default=0.8,
                        help="largest accepted ratio of a fast delay to the slow one at the same index")
    args = parser.parse_args()
    try:
        slow_cell, slow_pins, slow = arcs(args.slow)
        fast_cell, fast_pins, fast = arcs(args.fast)
    except (OSError, ValueError) as error:
        print("FAIL views can't be read: %s" % error)
        return 1

    failures = []
    if slow_cell != fast_cell:
        failures.append("cells differ: %s and %s" % (slow_cell, fast_cell))
    if slow_pins != fast_pins:
        failures.append("pins in one view only: %s" % sorted(slow_pins ^ fast_pins)[:5])
    if set(slow) != set(fast):
        failures.append("arcs in one view only: %s" % sorted(set(slow) ^ set(fast))[:5])

    compared = 0
    periods = 0
    worst = (0.0, None)
    for key in sorted(set(slow) & set(fast)):
        kind, table = key[2], key[5]
        period = table in PERIOD_TABLES and kind in PERIOD_TYPES
        if not (period or (table in DELAY_TABLES and kind in DELAY_TYPES)):
            continue
        compared += 1
        periods += period
        index_1, index_2, slow_values = slow[key]
        points = [(x, y) for x in (index_1 or [0.0]) for y in (index_2 or [0.0])]
        for (x, y), slow_value in zip(points, slow_values):
            fast_value = lookup(fast[key], x, y)
            if slow_value <= 0.0:
                failures.append("%s: slow figure %g is not positive" % ("/".join(key), slow_value))
                break
            ratio = fast_value / slow_value
            if ratio > worst[0]:
                worst = (ratio, key, fast_value, slow_value)
            if ratio > args.most:
                failures.append("%s: fast figure %g is %.2f of the slow %g (at most %.2f)" % (
                    "/".join(key), fast_value, ratio, slow_value, args.most))
                break

    if compared == periods:
        failures.append("no delay table to compare")
    if periods == 0:
        failures.append("no minimum period to compare")
    print("view corners: %s against %s, %d pins, %d tables compared, %d of them minimum periods" % (
        args.fast, args.slow, len(fast_pins), compared, periods))
    if worst[1] is not None:
        print("highest fast to slow ratio %.3f at %s (%g against %g)" % (worst[0], "/".join(worst[1]), worst[2], worst[3]))
    for failure in failures[:20]:
        print("FAIL " + failure)
    if failures:
        print("VIEW CORNERS FAIL: %d findings" % len(failures))
        return 1
    print("VIEW CORNERS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
