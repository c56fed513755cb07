#!/usr/bin/env python3
"""Spare groups for the free sites of a routed layout, written as a Tcl plan for the spare stage."""

import argparse
import json
import re
import sys

import numpy

# group contents, in placing order: the widest cells first, so that they get the sites nearest the anchor
CLUSTER = [("sdfh", "SDFHx1", 2), ("xor2", "XOR2x1", 1), ("xnor2", "XNOR2x1", 1), ("aoi22", "AOI22x1", 1),
           ("oai22", "OAI22x1", 1), ("buf", "BUFx4", 2), ("nand2", "NAND2x1", 2), ("nor2", "NOR2x1", 2),
           ("inv", "INVx1", 2), ("tielo", "TIELOx1", 1), ("tiehi", "TIEHIx1", 1)]
SMALL = [("buf", "BUFx4", 1), ("nand2", "NAND2x1", 1), ("nor2", "NOR2x1", 1), ("inv", "INVx1", 1),
         ("tielo", "TIELOx1", 1)]
SMALL_TYPES = ["inv", "nand2", "nor2", "buf", "tielo"]
CLUSTER_TYPES = ["aoi22", "oai22", "xor2", "xnor2", "sdfh", "tiehi"]

M2_SPACING = 0.018
M2_HALF_WIDTH = 0.009


class Lef:
    def __init__(self, paths):
        self.masters = {}
        self.vias = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        master = via = pin = None
        layer = None
        for line in open(path, errors="replace"):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}, "m2": []}
                self.masters[words[1]] = master
            elif words[0] == "VIA" and master is None and len(words) >= 2:
                via = {}
                self.vias[words[1]] = via
            elif master is not None and words[0] == "CLASS" and pin is None and not master["class"]:
                master["class"] = " ".join(word for word in words[1:] if word != ";")
            elif master is not None and words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif master is not None and words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "rects": []}
                master["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and master is not None and layer == "M2":
                master["m2"].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "RECT" and pin is not None and layer == "M1":
                pin["rects"].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "RECT" and via is not None:
                via.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) >= 2:
                if pin is not None and words[1] in master["pins"]:
                    pin = None
                elif master is not None and words[1] == master["name"]:
                    master = pin = None
                elif via is not None:
                    via = None


def transform(rect, size, orient):
    x1, y1, x2, y2 = rect
    width, height = size
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    return x1, y1, x2, y2


class Def:
    def __init__(self, path, lef):
        self.lef = lef
        self.units = 1000.0
        self.rows = []
        self.components = []
        self.m1 = []
        self.m2 = []
        self.vias = dict(lef.vias)
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+)", text, re.M):
            x, y, orient, count, step = match.groups()
            self.rows.append((int(x) / self.units, int(y) / self.units, orient, int(count), int(step) / self.units))
        self.tracks = sorted({(int(offset) + k * int(step)) / self.units
                              for offset, count, step in re.findall(r"^TRACKS Y (\d+) DO (\d+) STEP (\d+) LAYER M2 ;", text, re.M)
                              for k in range(int(count))})
        self.read_vias(self.section(text, "VIAS"))
        for statement in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|LOCKED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components.append((name, master, int(x) / self.units, int(y) / self.units, orient))
        for statement in self.section(text, "NETS"):
            self.read_wiring(statement)

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not match:
            return []
        return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]

    def read_vias(self, statements):
        for statement in statements:
            name = statement.split()[1]
            shapes = {}
            for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                shapes.setdefault(layer, []).append(tuple(int(value) / self.units for value in (x1, y1, x2, y2)))
            generated = re.search(r"\+ CUTSIZE (\d+) (\d+).*\+ LAYERS (\S+) (\S+) (\S+).*\+ CUTSPACING (\d+) (\d+)"
                                  r".*\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", statement)
            if generated:
                cut_x, cut_y = int(generated.group(1)), int(generated.group(2))
                rows, columns = 1, 1
                rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
                if rowcol:
                    rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
                space_x, space_y = int(generated.group(6)), int(generated.group(7))
                half_x = (columns * cut_x + (columns - 1) * space_x) / 2.0
                half_y = (rows * cut_y + (rows - 1) * space_y) / 2.0
                bottom, top = generated.group(3), generated.group(5)
                for layer, ex, ey in ((bottom, int(generated.group(8)), int(generated.group(9))),
                                      (top, int(generated.group(10)), int(generated.group(11)))):
                    shapes.setdefault(layer, []).append(tuple(value / self.units for value in
                                                              (-half_x - ex, -half_y - ey, half_x + ex, half_y + ey)))
            self.vias[name] = shapes

    def add_shape(self, layer, rect):
        if layer == "M1":
            self.m1.append(rect)
        elif layer == "M2":
            self.m2.append(rect)

    def read_wiring(self, statement):
        width = {"M1": 0.018, "M2": 0.018}
        tokens = re.findall(r"\(|\)|[^\s()]+", statement)
        index = 0
        layer = None
        previous = None
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and index + 1 < len(tokens):
                layer = tokens[index + 1]
                previous = None
                index += 2
                continue
            if token == "(" and layer is not None:
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = previous[0] if values[0] == "*" else int(values[0]) / self.units
                y = previous[1] if values[1] == "*" else int(values[1]) / self.units
                extension = int(values[2]) / self.units if len(values) > 2 else None
                point = (x, y, extension)
                if previous is not None and layer in width:
                    half = width[layer] / 2.0
                    ext1 = half if previous[2] is None else previous[2]
                    ext2 = half if extension is None else extension
                    if previous[1] == y:
                        low, high = sorted((previous[0], x))
                        extension_low, extension_high = (ext1, ext2) if previous[0] <= x else (ext2, ext1)
                        self.add_shape(layer, (low - extension_low, y - half, high + extension_high, y + half))
                    else:
                        low, high = sorted((previous[1], y))
                        extension_low, extension_high = (ext1, ext2) if previous[1] <= y else (ext2, ext1)
                        self.add_shape(layer, (x - half, low - extension_low, x + half, high + extension_high))
                previous = point
                index = end + 1
                continue
            if token == "RECT" and previous is not None and tokens[index + 1] == "(":
                values = [int(value) / self.units for value in tokens[index + 2:index + 6]]
                self.add_shape(layer, (previous[0] + values[0], previous[1] + values[1], previous[0] + values[2], previous[1] + values[3]))
                index += 7
                continue
            if token in self.vias and previous is not None:
                via = self.vias[token]
                for via_layer, rects in via.items():
                    for rect in rects:
                        self.add_shape(via_layer, (previous[0] + rect[0], previous[1] + rect[1], previous[0] + rect[2], previous[1] + rect[3]))
                top = [name for name in via if name.startswith("M")]
                if top:
                    layer = sorted(top, key=lambda name: int(name[1:]))[-1]
                index += 1
                continue
            index += 1


class Floor:
    def __init__(self, design, lef, tap_margin):
        self.design = design
        self.lef = lef
        self.rows = {}
        site = design.rows[0][4]
        self.site = site
        self.row_height = 0.27
        for x, y, orient, count, step in design.rows:
            self.rows.setdefault(round(y, 4), []).append([x, orient, numpy.ones(count, dtype=bool), step])
        self.cells = []
        self.flavours = []
        for name, master, x, y, orient in design.components:
            info = lef.masters.get(master)
            if info is None:
                sys.exit(f"spare_plan: no LEF for {master}")
            width, height = info["size"]
            kind = info["class"]
            if "SPACER" in kind:
                continue
            self.block(x, y, width, height)
            if kind.startswith("CORE") and "WELLTAP" not in kind:
                self.cells.append((x + width / 2, y + height / 2))
                self.flavours.append(master.rsplit("_", 1)[-1])
            elif "WELLTAP" in kind:
                # taps keep a column of their own, so the rows above and below stay clear at its place
                self.block(x - tap_margin, y - self.row_height, width + 2 * tap_margin, height + 2 * self.row_height)
        self.cells = numpy.array(self.cells)
        self.flavours = numpy.array(self.flavours)
        self.m1 = numpy.array(design.m1) if design.m1 else numpy.zeros((0, 4))
        self.m2_tracks = {}
        tracks = numpy.array(design.tracks)
        for x1, y1, x2, y2 in design.m2:
            low = numpy.searchsorted(tracks, y1 - M2_SPACING - M2_HALF_WIDTH, side="right")
            high = numpy.searchsorted(tracks, y2 + M2_SPACING + M2_HALF_WIDTH, side="left")
            for track in tracks[low:high]:
                self.m2_tracks.setdefault(round(float(track), 4), []).append((x1 - M2_SPACING, x2 + M2_SPACING))
        self.m2_starts = {}
        for track, spans in self.m2_tracks.items():
            spans.sort()
            self.m2_starts[track] = numpy.array([span[0] for span in spans])
            self.m2_tracks[track] = numpy.array(spans)
        self.tracks = tracks
        self.m1_index = {}
        for number, (x1, y1, x2, y2) in enumerate(self.m1):
            for bucket in self.buckets(x1, y1, x2, y2):
                self.m1_index.setdefault(bucket, []).append(number)

    @staticmethod
    def buckets(x1, y1, x2, y2, size=2.0):
        for bx in range(int(x1 // size), int(x2 // size) + 1):
            for by in range(int(y1 // size), int(y2 // size) + 1):
                yield bx, by

    def block(self, x, y, width, height):
        for row_y in self.rows:
            if row_y + self.row_height <= y + 1e-6 or row_y >= y + height - 1e-6:
                continue
            for row_x, orient, free, step in self.rows[row_y]:
                first = int(numpy.floor((x - row_x) / step + 1e-6))
                last = int(numpy.ceil((x + width - row_x) / step - 1e-6))
                first, last = max(first, 0), min(last, len(free))
                if first < last:
                    free[first:last] = False

    def m1_clear(self, x1, y1, x2, y2):
        for bucket in self.buckets(x1, y1, x2, y2):
            for number in self.m1_index.get(bucket, ()):
                a1, b1, a2, b2 = self.m1[number]
                if a1 < x2 and a2 > x1 and b1 < y2 and b2 > y1:
                    return False
        return True

    def m2_free(self, track, x1, x2):
        spans = self.m2_tracks.get(round(track, 4))
        if spans is None:
            return True
        position = numpy.searchsorted(self.m2_starts[round(track, 4)], x2)
        if position == 0:
            return True
        return not numpy.any(spans[:position, 1] > x1)

    def access(self, master, x, y, orient, min_tracks):
        info = self.lef.masters[master]
        width, height = info["size"]
        if not self.m1_clear(x - 0.036, y + 0.02, x + width + 0.036, y + height - 0.02):
            return False
        # the cell's own M2 (pins and obstructions of flops and XORs) clear of start wiring on its
        # own and the next tracks, with room for the end-of-line and corner rules; the next
        # track's centre lies 27 nm from the shape's edge, so its margin must not sit exactly there
        for rect in info["m2"]:
            x1, y1, x2, y2 = transform(rect, (width, height), orient)
            for track in self.tracks[(self.tracks >= y + y1 - 0.030) & (self.tracks <= y + y2 + 0.030)]:
                if not self.m2_free(float(track), x + x1 - 0.036, x + x2 + 0.036):
                    return False
        for pin in info["pins"].values():
            if pin["use"] in ("POWER", "GROUND") or not pin["rects"]:
                continue
            free = 0
            for rect in pin["rects"]:
                x1, y1, x2, y2 = transform(rect, (width, height), orient)
                for track in self.tracks[(self.tracks >= y + y1) & (self.tracks <= y + y2)]:
                    if self.m2_free(float(track), x + x1 - 0.054, x + x2 + 0.054):
                        free += 1
            if free < min_tracks:
                return False
        return True

    def place(self, master, anchor, reach, min_tracks, box=None):
        width = self.lef.masters[master]["size"][0]
        best = None
        ax, ay = anchor
        for row_y, pieces in self.rows.items():
            dy = abs(row_y + self.row_height / 2 - ay)
            if dy > reach:
                continue
            for piece in pieces:
                row_x, orient, free, step = piece
                sites = int(round(width / step))
                low = max(0, int((ax - reach - row_x) / step))
                high = min(len(free) - sites, int((ax + reach - row_x) / step) + 1)
                if high <= low:
                    continue
                window = free[low:high + sites].astype(numpy.int32)
                sums = numpy.concatenate(([0], numpy.cumsum(window)))
                fits = numpy.nonzero(sums[sites:sites + high - low] - sums[:high - low] == sites)[0] + low
                if len(fits) == 0:
                    continue
                centres = row_x + fits * step + width / 2
                distances = numpy.abs(centres - ax) + dy
                for position in numpy.argsort(distances, kind="stable"):
                    distance = distances[position]
                    if distance > reach or (best is not None and distance >= best[0]):
                        break
                    x = row_x + fits[position] * step
                    if box is not None and not (box[0] <= x and x + width <= box[2] and box[1] <= row_y and row_y + self.row_height <= box[3]):
                        continue
                    if self.access(master, x, row_y, orient, min_tracks):
                        best = (distance, x, row_y, orient, piece, int(fits[position]), sites)
                        break
        if best is None:
            return None
        distance, x, y, orient, piece, first, sites = best
        piece[2][first:first + sites] = False
        return round(x, 4), round(y, 4), orient


def place_group(floor, kind, anchor, flavour, name, min_tracks, search, spread):
    contents = CLUSTER if kind == "cluster" else SMALL
    placed = []
    centre = anchor
    box = None
    for label, base, count in contents:
        for number in range(1, count + 1):
            master = f"{base}_ASAP7_75t_{flavour}"
            spot = floor.place(master, centre, search if box is None else spread, min_tracks, box)
            if spot is None:
                for cell in placed:
                    release(floor, cell)
                return None
            width = floor.lef.masters[master]["size"][0]
            placed.append({"name": f"{name}_{label}_{number}", "type": label, "master": master,
                           "x": spot[0], "y": spot[1], "orient": spot[2], "width": width})
            if box is None:
                # the group stays within a box of twice the spread around its first cell
                cx, cy = spot[0] + width / 2, spot[1] + floor.row_height / 2
                box = (cx - spread, cy - spread, cx + spread, cy + spread)
            centre = (numpy.mean([cell["x"] + cell["width"] / 2 for cell in placed]),
                      numpy.mean([cell["y"] + floor.row_height / 2 for cell in placed]))
    return placed


def release(floor, cell):
    for piece in floor.rows[round(cell["y"], 4)]:
        row_x, orient, free, step = piece
        first = int(round((cell["x"] - row_x) / step))
        if 0 <= first < len(free):
            free[first:first + int(round(cell["width"] / step))] = True
            return


def nearby_flavour(floor, anchor, radius):
    near = numpy.sum(numpy.abs(floor.cells - numpy.array(anchor)), axis=1) <= radius
    counts = {flavour: int(numpy.sum(floor.flavours[near] == flavour)) for flavour in ("R", "L")}
    return "L" if counts["L"] > counts["R"] else "R"


def uncovered(floor, groups, types, reach):
    missing = numpy.zeros(len(floor.cells), dtype=bool)
    for label in types:
        spots = numpy.array([(cell["x"] + cell["width"] / 2, cell["y"] + floor.row_height / 2)
                             for group in groups for cell in group["cells"] if cell["type"] == label])
        if len(spots) == 0:
            return numpy.ones(len(floor.cells), dtype=bool)
        nearest = numpy.full(len(floor.cells), numpy.inf)
        for start in range(0, len(spots), 64):
            block = spots[start:start + 64]
            distance = (numpy.abs(floor.cells[:, None, 0] - block[None, :, 0]) +
                        numpy.abs(floor.cells[:, None, 1] - block[None, :, 1])).min(axis=1)
            nearest = numpy.minimum(nearest, distance)
        missing |= nearest > reach
    return missing


def prune(floor, groups, small_reach, cluster_reach):
    cover = {}
    for label in SMALL_TYPES + CLUSTER_TYPES:
        reach = small_reach if label in SMALL_TYPES else cluster_reach
        for number, group in enumerate(groups):
            for cell in group["cells"]:
                if cell["type"] != label:
                    continue
                spot = (cell["x"] + cell["width"] / 2, cell["y"] + floor.row_height / 2)
                near = numpy.abs(floor.cells[:, 0] - spot[0]) + numpy.abs(floor.cells[:, 1] - spot[1]) <= reach
                cover.setdefault(number, []).append((label, near))
    counts = {label: numpy.zeros(len(floor.cells), dtype=int) for label in SMALL_TYPES + CLUSTER_TYPES}
    for entries in cover.values():
        for label, near in entries:
            counts[label] += near
    removed = []
    order = sorted(range(len(groups)), key=lambda number: (groups[number]["kind"] == "cluster",
                                                           sum(int(near.sum()) for _, near in cover[number])))
    for number in order:
        needed = {}
        for label, near in cover[number]:
            needed[label] = needed.get(label, 0) + near
        if all(numpy.all(counts[label][near > 0] > near[near > 0]) for label, near in needed.items()):
            for label, near in cover[number]:
                counts[label] -= near
            removed.append(groups[number])
    return removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pitch", type=float, default=15.0, help="small-group lattice step (um)")
    parser.add_argument("--cluster-pitch", type=float, default=33.0, help="full-cluster lattice step (um)")
    parser.add_argument("--channel-step", type=float, default=22.0, help="small-group level step in the channels (um)")
    parser.add_argument("--channel-cluster-step", type=float, default=58.0, help="full-cluster level step in the channels (um)")
    parser.add_argument("--small-reach", type=float, default=20.0)
    parser.add_argument("--cluster-reach", type=float, default=40.0)
    parser.add_argument("--min-tracks", type=int, default=2, help="free M2 tracks over each spare pin")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    lef = Lef(args.lef)
    design = Def(args.def_path, lef)
    floor = Floor(design, lef, tap_margin=0.0)
    xs, ys = floor.cells[:, 0], floor.cells[:, 1]
    pitch = args.pitch

    # the central band is the widest stretch of the core that no macro row crosses, and the
    # channels are the gaps between the macros above and below it
    macros = []
    for name, master, x, y, orient in design.components:
        if lef.masters[master]["class"].startswith("BLOCK"):
            width, height = lef.masters[master]["size"]
            macros.append((x - 1.0, y - 1.0, x + width + 1.0, y + height + 1.0))
    core = (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[0] + row[3] * row[4] for row in design.rows), max(row[1] for row in design.rows) + floor.row_height)
    edges = sorted({core[1], core[3]} | {value for box in macros for value in (box[1], box[3]) if core[1] < value < core[3]})
    gaps = [(low, high) for low, high in zip(edges, edges[1:])
            if not any(box[1] < (low + high) / 2 < box[3] for box in macros)]
    band = max(gaps, key=lambda gap: gap[1] - gap[0])
    print(f"central band {band[0]:.1f} to {band[1]:.1f} um; core {core[0]:.1f} {core[1]:.1f} {core[2]:.1f} {core[3]:.1f} um")

    def free_spans(y):
        spans = [(core[0], core[2])]
        for box in macros:
            if box[1] <= y <= box[3]:
                spans = [piece for low, high in spans
                         for piece in ((low, min(high, box[0])), (max(low, box[2]), high)) if piece[1] - piece[0] > 1.5]
        return spans

    # band: diamond lattices (rows R apart, points 2R apart, alternate rows offset by R), which
    # leave no point farther than R (Manhattan) from a lattice point
    lattice = []
    for kind, step in (("cluster", args.cluster_pitch), ("small", pitch)):
        rows = max(1, int(numpy.ceil((band[1] - band[0]) / step)))
        first = (band[0] + band[1]) / 2 - (rows - 1) * step / 2
        for j in range(rows):
            for i in range(int((core[2] - core[0]) / (2 * step)) + 2):
                x = core[0] + step / 2 + (j % 2) * step + 2 * step * i
                if x < core[2]:
                    lattice.append((kind, x, first + j * step))

    # channels: levels from the core edge inwards, one point a channel at each level, or several
    # 2R apart where a gap is wider than 2R
    for kind, step in (("cluster", args.channel_cluster_step), ("small", args.channel_step)):
        for inner, outer in ((band[1], core[3]), (band[0], core[1])):
            direction = 1 if outer > inner else -1
            level = outer - direction * step / 2
            while (level - inner) * direction > 0:
                reach = args.cluster_pitch if kind == "cluster" else pitch
                for low, high in free_spans(level):
                    count = max(1, int(numpy.ceil((high - low) / (2 * reach))))
                    for k in range(count):
                        lattice.append((kind, low + (high - low) * (2 * k + 1) / (2 * count), level))
                level -= direction * step

    groups = []
    counters = {"cluster": 0, "small": 0}

    def add(kind, anchor, origin):
        reach = args.cluster_pitch if kind == "cluster" else pitch
        distance = numpy.abs(xs - anchor[0]) + numpy.abs(ys - anchor[1])
        if not numpy.any(distance <= reach):
            return False
        counters[kind] += 1
        name = ("spare_c%02d" if kind == "cluster" else "spare_s%03d") % counters[kind]
        flavour = nearby_flavour(floor, anchor, 10.0)
        cells = place_group(floor, kind, anchor, flavour, name, args.min_tracks, search=pitch / 2, spread=5.0)
        if cells is None:
            counters[kind] -= 1
            return False
        groups.append({"name": name, "kind": kind, "origin": origin, "anchor": [round(anchor[0], 3), round(anchor[1], 3)],
                       "flavour": flavour, "cells": cells})
        return True

    failed = 0
    for kind, x, y in sorted(lattice, key=lambda item: item[0] != "cluster"):
        if not add(kind, (x, y), "lattice"):
            failed += 1

    # fill-in groups where the lattice left a cell beyond reach, at the uncovered cell with the most
    # uncovered neighbours
    for kind, types, reach in (("cluster", CLUSTER_TYPES, args.cluster_reach), ("small", SMALL_TYPES, args.small_reach)):
        for attempt in range(400):
            missing = uncovered(floor, groups, types, reach)
            if not numpy.any(missing):
                break
            points = floor.cells[missing]
            density = [(numpy.sum(numpy.abs(points - point).sum(axis=1) <= reach / 2), tuple(point)) for point in points[:2000]]
            anchor = max(density)[1]
            if not add(kind, anchor, "fill-in"):
                # no site near the worst cell: try the uncovered cells in turn
                placed = False
                for point in points[:50]:
                    if add(kind, tuple(point), "fill-in"):
                        placed = True
                        break
                if not placed:
                    sys.exit(f"spare_plan: no site for a {kind} near {anchor}")

    # groups whose every cell within reach has another spare of the same type within reach are
    # taken out again, small groups first, fewest covered cells first
    removed = prune(floor, groups, args.small_reach, args.cluster_reach)
    for group in removed:
        for cell in group["cells"]:
            release(floor, cell)
    groups = [group for group in groups if group not in removed]
    counters = {kind: sum(1 for group in groups if group["kind"] == kind) for kind in counters}

    cells = [cell for group in groups for cell in group["cells"]]
    print(f"pruned {len(removed)} groups that added no reach")
    print(f"spare plan: {counters['cluster']} full clusters, {counters['small']} small groups, {len(cells)} cells "
          f"({sum(1 for group in groups if group['origin'] == 'fill-in')} fill-in groups, {failed} lattice points without a site)")
    for label in SMALL_TYPES + CLUSTER_TYPES:
        reach = args.small_reach if label in SMALL_TYPES else args.cluster_reach
        missing = uncovered(floor, groups, [label], reach)
        print(f"  {label:6s} {sum(1 for cell in cells if cell['type'] == label):4d} cells, {int(missing.sum())} start cells beyond {reach:.0f} um")

    with open(args.json, "w") as handle:
        json.dump({"def": args.def_path, "pitch": pitch, "groups": groups}, handle, indent=1)
    with open(args.tcl, "w") as handle:
        handle.write(f"# generated by scripts/spare_plan.py from {args.def_path}\n")
        handle.write("set spare_cells {\n")
        for cell in cells:
            handle.write(f"    {{{cell['name']} {cell['master']} {cell['x']} {cell['y']} {cell['orient']}}}\n")
        handle.write("}\n\nset spare_ties {\n")
        for group in groups:
            tie = next(cell for cell in group["cells"] if cell["type"] == "tielo")
            pins = []
            for cell in group["cells"]:
                if cell["type"] in ("tielo", "tiehi"):
                    continue
                info = lef.masters[cell["master"]]
                pins += [f"{cell['name']}/{pin}" for pin, data in sorted(info["pins"].items())
                         if data["direction"] == "INPUT" and data["use"] not in ("POWER", "GROUND")]
            handle.write(f"    {{{tie['name']} {group['name']}_lo {{{' '.join(pins)}}}}}\n")
        handle.write("}\n")


if __name__ == "__main__":
    main()
