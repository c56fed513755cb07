#!/usr/bin/env python3
"""Draw the floorplan of a placed or routed DEF: outlines, macros, standard cells and pins."""

import argparse
import fnmatch
import re
import sys

import klayout.db as db
import klayout.lay as lay

# macro masters, their colors and legend labels
MACROS = {
    "fakeram_256x128": ("#1f5fbf", "checkpoint 256x128"),
    "fakeram_256x64": ("#e08a00", "replay and record 256x64"),
    "fakeregfile_128x64": ("#2e9e3e", "target 128x64"),
    "fakeregfile_64x64": ("#8a3fbf", "remaining color 64x64"),
}
CELL_COLOR = "#a8a8a8"
CORE_COLOR = "#505050"
DIE_COLOR = "#000000"
PIN_COLOR = "#e0102f"
MARK_COLOR = "#d0001c"
TEXT_COLOR = "#000000"

# KLayout's stock dither patterns and line styles
SOLID = 0
HOLLOW = 1
DASHED = 2

FILL_AND_TAP = re.compile(r"^(FILLER|TAPCELL)")

# DEF orientations as KLayout rotation and mirror codes
ORIENTATIONS = {
    "N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FW": db.Trans.M45, "FS": db.Trans.M0, "FE": db.Trans.M135,
}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def statements(lines):
    # END lines carry no semicolon
    words = []
    for line in lines:
        words += line.split()
        if words and (words[-1] == ";" or words[0] == "END"):
            yield words
            words = []


def read_def(path):
    design = {"dbu": 1000, "rows": [], "components": [], "pins": []}
    section = None
    finished = set()
    with open(path) as source:
        for words in statements(source):
            keyword = words[0]
            if keyword in ("COMPONENTS", "PINS"):
                section = keyword
            elif keyword == "END":
                finished.add(words[1])
                section = None
                if {"COMPONENTS", "PINS"} <= finished:
                    break
            elif section == "COMPONENTS" and keyword == "-":
                design["components"].append(component(words))
            elif section == "PINS" and keyword == "-":
                design["pins"].append(pin(words))
            elif keyword == "UNITS":
                design["dbu"] = int(words[3])
            elif keyword == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                design["die"] = db.Box(*numbers[:4])
            elif keyword == "ROW":
                design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
    return design


def component(words):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            return words[1], words[2], int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return words[1], words[2], None, None, None


def pin(words):
    # every PORT holds its own shapes and placement
    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    shapes = []
    boxes = []
    for index, word in enumerate(words):
        if word == "LAYER":
            boxes.append(db.Box(*(int(words[index + offset]) for offset in (3, 4, 7, 8))))
        elif word in ("PLACED", "FIXED", "COVER"):
            placement = db.Trans(ORIENTATIONS[words[index + 5]], int(words[index + 2]), int(words[index + 3]))
            shapes += [box.transformed(placement) for box in boxes]
            boxes = []
    return use, shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs that give the sites, cells and macros")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--mark", nargs="+", default=[],
                        help="instance name patterns drawn as marks over the rest, such as an ECO's cells")
    parser.add_argument("--mark-label", default="marked cells")
    options = parser.parse_args()

    sizes = read_sizes(options.lef)
    design = read_def(options.def_path)
    dbu = design["dbu"]
    die = design["die"]

    # layers in drawing order, the last one on top
    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("floorplan")
    cell_layer = layout.layer(1, 0)
    macro_layers = {master: layout.layer(2 + index, 0) for index, master in enumerate(MACROS)}
    core_layer = layout.layer(10, 0)
    die_layer = layout.layer(11, 0)
    pin_layer = layout.layer(12, 0)
    text_layer = layout.layer(13, 0)
    mark_layer = layout.layer(14, 0)

    # outlines
    core = db.Box()
    for site, x, y, count, step in design["rows"]:
        width, height = sizes[site]
        core += db.Box(x, y, x + (count - 1) * step + round(width * dbu), y + round(height * dbu))
    top.shapes(die_layer).insert(die)
    top.shapes(core_layer).insert(core)

    # macros and standard cells
    cells = db.Region()
    missing = set()
    marked = 0
    mark_half = die.width() // 300
    for name, master, x, y, orientation in design["components"]:
        if x is None or FILL_AND_TAP.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = (round(size * dbu) for size in sizes[master])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if master in MACROS:
            top.shapes(macro_layers[master]).insert(box)
        else:
            cells.insert(box)
        # a cell is far below a pixel, so a marked one is drawn as a square of fixed size
        if any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in options.mark):
            centre = box.center()
            top.shapes(mark_layer).insert(db.Box(centre.x - mark_half, centre.y - mark_half,
                                                 centre.x + mark_half, centre.y + mark_half))
            marked += 1
    if options.mark and not marked:
        sys.exit(f"floorplan_picture: no instance matches {options.mark}")
    if missing:
        sys.exit(f"floorplan_picture: no LEF size for {sorted(missing)}")
    top.shapes(cell_layer).insert(cells.merged())

    # pins
    # a pin shape is far below a pixel, so each pin is drawn as a mark of fixed size across the die edge
    reach = die.width() // 80
    half = reach // 8
    sides = {"W": 0, "E": 0, "N": 0, "S": 0}
    for use, shapes in design["pins"]:
        if use in ("POWER", "GROUND"):
            continue
        for shape in shapes:
            x, y = shape.center().x, shape.center().y
            gaps = {"W": x - die.left, "E": die.right - x, "N": die.top - y, "S": y - die.bottom}
            side = min(gaps, key=gaps.get)
            sides[side] += 1
            if side == "W":
                mark = db.Box(die.left - reach, y - half, die.left + reach // 3, y + half)
            elif side == "E":
                mark = db.Box(die.right - reach // 3, y - half, die.right + reach, y + half)
            elif side == "N":
                mark = db.Box(x - half, die.top - reach // 3, x + half, die.top + reach)
            else:
                mark = db.Box(x - half, die.bottom - reach, x + half, die.bottom + reach // 3)
            top.shapes(pin_layer).insert(mark)

    # legend below the die
    entries = [(macro_layers[master], label) for master, (color, label) in MACROS.items()]
    entries.append((cell_layer, "standard cells"))
    if options.mark:
        entries.append((mark_layer, f"{options.mark_label} ({marked})"))
    entries.append((pin_layer, "pins " + ", ".join(f"{side} {count}" for side, count in sides.items())))
    font = db.TextGenerator.default_generator()
    text_height = die.width() / dbu / 80
    swatch = round(text_height * dbu)
    for index, (layer, label) in enumerate(entries):
        x = die.left + index % 3 * die.width() // 3
        y = die.bottom - 2 * reach - (index // 3 + 1) * 2 * swatch
        top.shapes(layer).insert(db.Box(x, y, x + 2 * swatch, y + swatch))
        text = font.text(label, layout.dbu, text_height)
        top.shapes(text_layer).insert(text.moved(x + 3 * swatch, y + (swatch - text.bbox().height()) // 2))
    size = f"die {die.width() / dbu:.1f} x {die.height() / dbu:.1f} um, core {core.width() / dbu:.1f} x {core.height() / dbu:.1f} um"
    top.shapes(text_layer).insert(font.text(size, layout.dbu, text_height).moved(die.left, die.bottom - 2 * reach - 7 * swatch))

    # colors
    styles = [(cell_layer, CELL_COLOR, CELL_COLOR, SOLID, 1, 0)]
    styles += [(macro_layers[master], color, darker(color), SOLID, 1, 0) for master, (color, label) in MACROS.items()]
    styles += [
        (core_layer, CORE_COLOR, CORE_COLOR, HOLLOW, 1, DASHED),
        (die_layer, DIE_COLOR, DIE_COLOR, HOLLOW, 2, 0),
        (pin_layer, PIN_COLOR, PIN_COLOR, SOLID, 1, 0),
        (text_layer, TEXT_COLOR, TEXT_COLOR, SOLID, 1, 0),
        (mark_layer, MARK_COLOR, MARK_COLOR, SOLID, 1, 0),
    ]

    # picture
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    for layer, fill, frame, pattern, width, line in styles:
        properties = lay.LayerProperties()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = pattern
        properties.width = width
        properties.line_style = line
        view.insert_layer(view.end_layers(), properties)

    area = top.bbox().enlarged(reach, reach).to_dtype(layout.dbu)
    height = round(options.width * area.height() / area.width())
    view.save_image_with_options(options.out, options.width, height, 0, 2, 0, area, False)
    print(f"wrote {options.out}: {options.width} x {height} px, pins {sides}")


def darker(color):
    return "#" + "".join(f"{int(color[index:index + 2], 16) * 3 // 5:02x}" for index in (1, 3, 5))


if __name__ == "__main__":
    main()
