#!/usr/bin/env python3
"""Hold a placed DEF to the floorplan and scan targets of the flow's settings."""

import argparse
import glob
import os
import re
import subprocess
import sys

TRACK_TOLERANCE = 0.05
FLUSH_TOLERANCE = 0.3


def read_settings(path, variant, lanes):
    # the settings compute the outline, so they are read by sourcing them
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    environment.update({"VARIANT": variant, "LANES": str(lanes), "FLOW_DIR": ".", "NETLIST": ""})
    script = (f"source {path}\n"
              "foreach name [info globals] {\n"
              "    if {![array exists ::$name] && ![string match tcl* $name] && $name ni {env argv argv0 argc auto_path}} {\n"
              "        puts \"$name\\t[string map {\\n { }} [set ::$name]]\"\n"
              "    }\n"
              "}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        sys.exit(f"check_floorplan: can't read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.strip()
    return settings


def number(settings, name):
    return float(settings[name])


def layer_range(text):
    low, high = text.split("-")
    return int(low[1:]), int(high[1:])


def read_lef_sizes(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        master = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def def_statements(path, section):
    inside = False
    text = []
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith(section + " ") and stripped.endswith(";") and not inside:
            inside = True
            continue
        if inside and stripped.startswith("END " + section):
            break
        if inside:
            text.append(stripped)
    return [statement.strip() for statement in " ".join(text).split(";") if statement.strip().startswith("-")]


def plain(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        for line in open(path):
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.units = float(words[3])
            elif words and words[0] == "DIEAREA":
                numbers = [float(word) / self.units for word in re.findall(r"-?\d+", line)]
                self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words and words[0] == "COMPONENTS":
                break
        self.components = {}
        for statement in def_statements(path, "COMPONENTS"):
            words = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            location = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4))
            self.components[plain(words[1])] = (words[2], location)
        self.pins = {}
        for statement in def_statements(path, "PINS"):
            name = plain(statement.split()[1])
            use = re.search(r"\+ USE (\w+)", statement)
            layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            self.pins[name] = {
                "use": use.group(1) if use else "SIGNAL",
                "layer": layer.group(1) if layer else None,
                "location": (int(place.group(2)) / self.units, int(place.group(3)) / self.units) if place else None,
            }
        self.nets = {}
        self.net_of = {}
        self.wire_layers = {}
        for statement in def_statements(path, "NETS"):
            name = plain(statement.split()[1])
            pins = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
            self.nets[name] = pins
            for pin in pins:
                self.net_of[pin] = name
            self.wire_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--variant", required=True, choices=["base", "north"])
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--spare-prefix", help="name prefix of spare cells: counted in utilization, no chain members")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    options = parser.parse_args()

    settings = read_settings(options.settings, options.variant, options.lanes)
    sizes = read_lef_sizes(options.lef_dir)
    design = Design(options.def_path)
    failures = []

    def check(ok, message):
        print(("PASS  " if ok else "FAIL  ") + message)
        if not ok:
            failures.append(message)

    # outline
    margin = number(settings, "core_margin")
    row_height = number(settings, "row_height")
    site_width = number(settings, "site_width")
    base_height = number(settings, "base_core_height")
    north_height = base_height - number(settings, "north_strip")
    height = north_height if options.variant == "north" else base_height
    core_width = round(number(settings, "core_width") / site_width) * site_width
    core_height = round(height / row_height) * row_height
    north_core_height = round(north_height / row_height) * row_height
    core = (margin, margin, margin + core_width, margin + core_height)
    die_width = design.die[2] - design.die[0]
    die_height = design.die[3] - design.die[1]
    check(abs(die_width - core_width - 2 * margin) < 0.01 and abs(die_height - core_height - 2 * margin) < 0.01,
          f"outline {die_width:.3f} x {die_height:.3f} um holds a core of {core_width:.3f} x {core_height:.3f} um")

    # instances
    macros = {}
    cells = {}
    unplaced = []
    for name, (master, location) in design.components.items():
        if master not in sizes:
            failures.append(f"no LEF size for {master}")
            continue
        if location is None:
            unplaced.append(name)
            continue
        width, height_of = sizes[master]
        x, y, orient = location
        if orient in ("E", "W", "FE", "FW"):
            width, height_of = height_of, width
        box = (x, y, x + width, y + height_of)
        if master.startswith("fake"):
            macros[name] = (master, box, orient)
        elif not master.startswith("FILLER"):
            # fill of a routed design is neither utilization nor channel load
            cells[name] = (master, box)
    check(not unplaced, f"every instance is placed ({len(unplaced)} unplaced)")

    # utilization
    limits = dict(zip(settings["utilization_limit"].split()[0::2], map(float, settings["utilization_limit"].split()[1::2])))
    area = lambda box: (box[2] - box[0]) * (box[3] - box[1])
    used = sum(area(box) for _, box in cells.values()) + sum(area(box) for _, box, _ in macros.values())
    utilization = 100.0 * used / (core_width * core_height)
    check(utilization <= limits[options.variant],
          f"utilization {utilization:.1f}% of the core, limit {limits[options.variant]:.0f}% ({options.variant})")

    # macros: orientation, rows flush with their edge, pins facing a channel
    channel_min = number(settings, "channel_min")
    north_row = {name: entry for name, entry in macros.items() if entry[1][1] > (core[1] + core[3]) / 2}
    south_row = {name: entry for name, entry in macros.items() if name not in north_row}
    expected_macros = 46
    check(len(macros) == expected_macros, f"{len(macros)} macros, {expected_macros} expected")
    for row, members, allowed in (("north", north_row, {"N", "FN"}), ("south", south_row, {"S", "FS"})):
        wrong = [name for name, (_, _, orient) in members.items() if orient not in allowed]
        check(not wrong, f"{row} row orientations in {sorted(allowed)}" + (f": {wrong[:4]}" if wrong else ""))
        columns = {}
        for name, (_, box, orient) in members.items():
            columns.setdefault(round(box[0], 1), []).append((name, box, orient))
        loose = []
        for column in columns.values():
            edge = max(box[3] for _, box, _ in column) if row == "north" else min(box[1] for _, box, _ in column)
            target = core[3] if row == "north" else core[1]
            if abs(edge - target) > FLUSH_TOLERANCE:
                loose.append(column[0][0])
        check(not loose, f"{row} row flush with the {row} core edge" + (f": {loose[:4]}" if loose else ""))
        blocked = []
        for name, (_, box, orient) in members.items():
            pins_east = orient in ("FN", "S")
            reach = core[2] if pins_east else core[0]
            for other, (_, other_box, _) in members.items():
                if other == name or other_box[3] <= box[1] or other_box[1] >= box[3]:
                    continue
                if pins_east and other_box[0] >= box[2] - 0.01:
                    reach = min(reach, other_box[0])
                if not pins_east and other_box[2] <= box[0] + 0.01:
                    reach = max(reach, other_box[2])
            space = reach - box[2] if pins_east else box[0] - reach
            at_edge = abs(reach - (core[2] if pins_east else core[0])) < 0.01
            if space < 0.9 * channel_min and not (at_edge and space >= 0):
                blocked.append(f"{name} ({space:.2f} um)")
        check(not blocked, f"{row} row pins face channels of at least {0.9 * channel_min:.1f} um" +
              (f": {blocked[:4]}" if blocked else ""))
    overlaps = []
    names = sorted(macros)
    for index, name in enumerate(names):
        box = macros[name][1]
        for other in names[index + 1:]:
            other_box = macros[other][1]
            if box[0] < other_box[2] - 0.001 and other_box[0] < box[2] - 0.001 and box[1] < other_box[3] - 0.001 and other_box[1] < box[3] - 0.001:
                overlaps.append((name, other))
    check(not overlaps, f"macros overlap nothing ({len(overlaps)} overlaps)")

    # keep-outs
    halo = number(settings, "tap_halo")
    intruders = []
    for name, (_, box) in cells.items():
        for macro, (_, macro_box, _) in macros.items():
            if box[0] < macro_box[2] + halo - 0.001 and macro_box[0] - halo < box[2] - 0.001 and \
               box[1] < macro_box[3] + halo - 0.001 and macro_box[1] - halo < box[3] - 0.001:
                intruders.append(f"{name} at {macro}")
                break
    check(not intruders, f"no cell within the {halo} um halo of a macro ({len(intruders)} within)" +
          (f": {intruders[:3]}" if intruders else ""))
    # The channel keep-outs steer global placement only and are taken out before legalization, so
    # the channels are found again from the macro columns that face each other across them.
    channel_density = 100.0 * number(settings, "channel_density")
    channel_min = number(settings, "channel_min")
    channels = []
    for row_boxes in ([box for _, box, _ in macros.values() if box[3] > core[3] - FLUSH_TOLERANCE],
                      [box for _, box, _ in macros.values() if box[1] < core[1] + FLUSH_TOLERANCE]):
        columns = []
        for box in sorted(row_boxes):
            if columns and box[0] < columns[-1][2] - 0.001:
                last = columns[-1]
                columns[-1] = (last[0], min(last[1], box[1]), max(last[2], box[2]), max(last[3], box[3]))
            else:
                columns.append(tuple(box))
        for west, east in zip(columns, columns[1:]):
            if east[0] - west[2] >= 0.9 * channel_min:
                channels.append((west[2] + halo, min(west[1], east[1]), east[0] - halo, max(west[3], east[3])))
    full = []
    for corners in channels:
        inside = 0.0
        for _, (_, box) in cells.items():
            width = min(box[2], corners[2]) - max(box[0], corners[0])
            height_in = min(box[3], corners[3]) - max(box[1], corners[1])
            if width > 0 and height_in > 0:
                inside += width * height_in
        filled = 100.0 * inside / area(corners)
        if filled > channel_density + 1.0:
            full.append(f"({corners[0]:.1f}, {corners[1]:.1f}) {filled:.0f}% over {channel_density:.0f}%")
    check(len(channels) == 16, f"{len(channels)} channels between facing macro columns")
    check(not full, f"channels within {channel_density:.0f}% density" + (f": {full[:3]}" if full else ""))

    # pins
    side_layer = settings["side_pin_layer"]
    edge_layer = settings["edge_pin_layer"]
    side_pitch = number(settings, "side_pin_pitch")
    south_rows = [box for _, box, _ in south_row.values()]
    north_rows = [box for _, box, _ in north_row.values()]
    band_low = max(box[3] for box in south_rows)
    band_high = core[1] + north_core_height - (core[3] - min(box[1] for box in north_rows))
    band_centre = core[1] + north_core_height / 2
    bits = lambda name, width: [f"{name}[{bit}]" for bit in range(width)]
    sides = {
        "west": (bits("west_data", 256) + ["west_valid", "west_ready"], design.die[0]),
        "east": (bits("east_data", 320) + ["east_valid"], design.die[2]),
    }
    for side, (names_on_side, x_edge) in sides.items():
        misplaced = []
        for index, name in enumerate(names_on_side):
            pin = design.pins.get(name)
            expected_y = band_centre + (index - (len(names_on_side) - 1) / 2) * side_pitch
            if not pin or not pin["location"] or pin["layer"] != side_layer:
                misplaced.append(f"{name} (missing or not on {side_layer})")
                continue
            x, y = pin["location"]
            if abs(x - x_edge) > 0.5 or abs(y - expected_y) > TRACK_TOLERANCE or not band_low <= y <= band_high:
                misplaced.append(f"{name} at ({x:.3f}, {y:.3f}), expected ({x_edge:.3f}, {expected_y:.3f})")
        check(not misplaced, f"{side} pins at their fixed places on the shared band {band_low:.1f} to {band_high:.1f} um" +
              (f": {misplaced[:3]}" if misplaced else ""))
    apb = ["apb_psel", "apb_penable", "apb_pwrite"] + bits("apb_paddr", 12) + bits("apb_pwdata", 32) + \
        bits("apb_prdata", 32) + ["apb_pready", "apb_pslverr"]
    south = list(reversed(bits("scan_in", 8))) + ["scan_en", "scan_mode", "rst_apb_n", "clk_apb", "clk_core", "rst_core_n"] + bits("scan_out", 8)
    for side, names_on_side, y_edge, pitch in (("north", apb, design.die[3], number(settings, "north_pin_pitch")),
                                                ("south", south, design.die[1], number(settings, "south_pin_pitch"))):
        problems = []
        previous = None
        for name in names_on_side:
            pin = design.pins.get(name)
            if not pin or not pin["location"] or pin["layer"] != edge_layer:
                problems.append(f"{name} (missing or not on {edge_layer})")
                continue
            x, y = pin["location"]
            if abs(y - y_edge) > 0.5:
                problems.append(f"{name} off the {side} edge")
            if previous is not None and not (pitch - TRACK_TOLERANCE <= x - previous <= pitch + TRACK_TOLERANCE):
                problems.append(f"{name} out of order or pitch")
            previous = x
        check(not problems, f"{side} pins on the {side} edge in port order" + (f": {problems[:3]}" if problems else ""))
    listed = set(apb) | set(south) | set(sides["west"][0]) | set(sides["east"][0])
    extra = [name for name, pin in design.pins.items() if pin["use"] == "SIGNAL" and name not in listed]
    check(not extra, f"every signal pin belongs to an interface" + (f": {extra[:4]}" if extra else ""))

    # routing layers
    low, high = layer_range(settings["signal_layers"])
    outside = [name for name, pin in design.pins.items()
               if pin["use"] == "SIGNAL" and pin["layer"] and not low <= int(pin["layer"][1:]) <= high]
    outside += [name for name, layers in design.wire_layers.items()
                if any(not low <= int(layer[1:]) <= high for layer in layers)]
    check(not outside, f"signal pins and wires on {settings['signal_layers']}" + (f": {outside[:4]}" if outside else ""))
    supply = {name: pin for name, pin in design.pins.items() if pin["use"] in ("POWER", "GROUND")}
    check(supply and all(pin["layer"] == "M9" for pin in supply.values()),
          f"supply pins on M9 ({', '.join(sorted(set(supply)))})")

    # scan chains
    pattern = settings["scan_flop_pattern"].replace("*", ".*")
    scan_flops = {name for name, (master, _) in cells.items() if re.fullmatch(pattern, master)}
    if options.spare_prefix:
        spare_flops = {name for name in scan_flops if plain(name).startswith(options.spare_prefix)}
        scan_flops -= spare_flops
        print(f"spare flops {len(spare_flops)}, left out of the chains")
    sync_first = re.compile(settings["sync_first_stage_regexp"])
    count = int(number(settings, "scan_chain_count"))
    repeaters = {name for name, (master, _) in cells.items() if re.match(r"(BUF|INV|HB)", master)}

    # what a net reaches through the buffers and inverters that repair put on it
    def reached(net):
        found = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in design.nets.get(current, []):
                if inst in repeaters and pin == "A" and (inst, "Y") in design.net_of:
                    pending.append(design.net_of[(inst, "Y")])
                elif pin == "SI" and inst in scan_flops or inst == "PIN":
                    found.append((inst, pin))
        return found

    chains = []
    seen = set()
    broken = []
    for chain in range(count):
        net = design.net_of.get(("PIN", f"scan_in[{chain}]"))
        order = []
        ends = False
        while net is not None:
            following = [inst for inst, pin in reached(net) if pin == "SI"]
            ends = ("PIN", f"scan_out[{chain}]") in reached(net)
            if len(following) != 1:
                break
            flop = following[0]
            if flop in seen:
                broken.append(f"chain {chain} loops at {flop}")
                break
            seen.add(flop)
            order.append(flop)
            net = design.net_of.get((flop, "QN"))
        if not order or not ends:
            broken.append(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        elif sync_first.search(order[-1]):
            broken.append(f"chain {chain} ends on the synchronizer stage {order[-1]}")
        chains.append(order)
    lengths = [len(order) for order in chains]
    check(not broken, f"{count} chains from scan_in to scan_out" + (f": {broken[:3]}" if broken else ""))
    check(seen == scan_flops, f"every scan flop on one chain ({len(seen)} of {len(scan_flops)})")
    balanced = min(lengths) > 0 and max(lengths) <= 1.05 * min(lengths)
    check(balanced, f"chain lengths {min(lengths)} to {max(lengths)}, within 5%")

    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
