#!/usr/bin/env python3
"""The DRC windows that sign-off draws, from the window clips in its output folders.

Each clip is named by the median centre of its layers' extents, leaving out the die boundary and
shapes that run across the clip (rails and long straps), so a window drawn twice has the same
centre. The map counts windows in a 10 x 10 grid over the die. Run with the Python that has the
klayout module.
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


if __name__ == "__main__":
    main()
