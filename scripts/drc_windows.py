#!/usr/bin/env python3
"""The DRC windows that sign-off draws, from the window clips in its output folders.

Each clip is named by the median centre of its layers' extents, leaving out the die boundary and
shapes that run across the clip (rails and long straps), so a window drawn twice has the same
centre. The map counts windows in a 10 x 10 grid over the die. With --def, it counts the cells of a
prefix (the cells that an ECO added) whose origin lies in a window, taken as a square around its
centre. The DEF's units are taken as 1000 to the micron. Run with the Python that has the klayout
module.
"""

import argparse
import glob
import re
import statistics
import sys

import klayout.db as db

MAP = 10
WIDE = 35.0
BOUNDARY = (235, 0)


def window_centre(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    xs, ys = [], []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        box = db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
        if box.empty():
            continue
        if box.width() < WIDE:
            xs.append(box.center().x)
        if box.height() < WIDE:
            ys.append(box.center().y)
    if not xs or not ys:
        sys.exit(f"drc_windows: {path} has no clipped shapes")
    return round(statistics.median(xs), 1), round(statistics.median(ys), 1), die.width(), die.height()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="sign-off output folders of drc runs")
    parser.add_argument("--def", dest="def_file", help="a DEF whose cells are looked for in the windows")
    parser.add_argument("--prefix", default="eco1_", help="the names of the cells looked for")
    parser.add_argument("--half", type=float, default=5.5, help="half the side of a window, um")
    parser.add_argument("--groups", help="regular expression whose first group names a cell's group; "
                                         "lists the groups with a cell outside every drawn window")
    args = parser.parse_args()
    draws = {}
    for folder in args.folders:
        paths = glob.glob(f"{folder}/drc/window*.gds")
        if not paths:
            sys.exit(f"drc_windows: no window clips in {folder}/drc")
        paths.sort(key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
        centres = [window_centre(path) for path in paths]
        width, height = centres[0][2], centres[0][3]
        draws[folder] = {(x, y) for x, y, _, _ in centres}
        counts = {}
        for x, y in draws[folder]:
            cell = (min(int(x / width * MAP), MAP - 1), min(int(y / height * MAP), MAP - 1))
            counts[cell] = counts.get(cell, 0) + 1
        print(f"{folder}: {len(paths)} windows, {len(draws[folder])} distinct, windows per tenth of the die")
        for row in range(MAP - 1, -1, -1):
            print("  " + " ".join(f"{counts.get((column, row), 0):2d}" for column in range(MAP)))
    union = set()
    for cells in draws.values():
        union |= cells
    names = list(draws)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            shared = len(draws[names[first]] & draws[names[second]])
            print(f"shared by {names[first]} and {names[second]}: {shared}")
    print(f"all draws together: {len(union)} distinct windows")
    if args.def_file:
        cells = []
        names = []
        with open(args.def_file) as file:
            for line in file:
                match = re.match(r"\s*- (\S+) \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and match.group(1).startswith(args.prefix):
                    cells.append((int(match.group(2)) / 1000, int(match.group(3)) / 1000))
                    names.append(match.group(1))
        if not cells:
            sys.exit(f"drc_windows: no placed cell named {args.prefix}* in {args.def_file}")
        inside = [cell for cell in cells
                  if any(abs(cell[0] - x) <= args.half and abs(cell[1] - y) <= args.half for x, y in union)]
        print(f"cells named {args.prefix}* whose origin lies within {args.half} um of a window centre: "
              f"{len(inside)} of {len(cells)}")
        if args.groups:
            groups = {}
            for name, cell in zip(names, cells):
                match = re.match(args.groups, name)
                if not match:
                    sys.exit(f"drc_windows: {name} names no group")
                groups.setdefault(match.group(1), []).append(cell in inside)
            left = sorted(group for group, found in groups.items() if not all(found))
            print(f"groups with every cell in a drawn window: {len(groups) - len(left)} of {len(groups)}")
            print("groups left unchecked: " + " ".join(left))


if __name__ == "__main__":
    main()
