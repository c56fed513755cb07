#!/usr/bin/env python3
import argparse
import math
import os
import random
import struct
import sys
from multiprocessing import Pool

import numpy as np

import bru_float64
import bru_fp as fp
import bru_model as model

LANES = (1, 2, 4)
PLANNED_LANES = 2


# input encoding

def fp32_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def fp16_bits(value):
    if abs(value) < 2.0 ** -14:
        value = 0.0
    return int(np.array(value, dtype=np.float16).view(np.uint16))


# factors of the inverse covariance, major axis along angle
def conic_factors(sigma_major, sigma_minor, angle):
    cos = math.cos(angle)
    sin = math.sin(angle)
    rotation = np.array([[cos, -sin], [sin, cos]])
    covariance = rotation @ np.diag([sigma_major ** 2, sigma_minor ** 2]) @ rotation.T
    a, b, _, c = np.linalg.inv(covariance).ravel()
    p = math.sqrt(a)
    q = b / p
    r = math.sqrt(max(c - q * q, 0.0))
    return p, q, r


def gaussian(mean_x, mean_y, sigma_major, sigma_minor, angle, opacity, color, index):
    p, q, r = conic_factors(sigma_major, sigma_minor, angle)
    return model.Record(fp32_bits(mean_x), fp32_bits(mean_y), fp16_bits(p), fp16_bits(q), fp16_bits(r),
                        fp16_bits(opacity), [fp16_bits(channel) for channel in color], index)


def random_color(rng):
    return [rng.random() for _ in range(3)]


def random_targets(rng):
    return [tuple(fp16_bits(rng.random()) for _ in range(3)) for _ in range(model.PIXELS)]


def random_origin(rng):
    return 16 * rng.randrange(0, 256), 16 * rng.randrange(0, 128)


def random_gaussian(rng, origin, index, sigma=(1.5, 12.0)):
    ox, oy = origin
    sigma_major = math.exp(rng.uniform(math.log(sigma[0]), math.log(sigma[1])))
    sigma_minor = sigma_major * rng.uniform(0.3, 1.0)
    return gaussian(ox + rng.uniform(-4, 20), oy + rng.uniform(-4, 20), sigma_major, sigma_minor,
                    rng.uniform(0, math.pi), rng.uniform(0.05, 0.99), random_color(rng), index)


def random_tile(rng, number, count, origin=None):
    origin = origin or random_origin(rng)
    base = rng.randrange(0, 65536 - count)
    records = [random_gaussian(rng, origin, base + i) for i in range(count)]
    return model.Tile(number, origin[0], origin[1], records, random_targets(rng))


# targets within offset of the float64 rendering
def rendered_targets(rng, tile, offset):
    decisions = model.Block(()).forward(tile)[0].decisions
    params, _, x, y, _ = bru_float64.tile_inputs(tile)
    color, _ = bru_float64.forward(params, x, y, decisions)
    targets = []
    for pixel in color:
        targets.append(tuple(fp16_bits(min(max(channel + rng.uniform(-offset, offset), 0.0), 1.0))
                             for channel in pixel))
    return targets


# stress tiles

def wide_tile(rng, number, count, sigma, reach):
    ox, oy = 160, 96
    records = []
    for i in range(count - 1):
        records.append(gaussian(ox + 8 + rng.uniform(-reach, reach), oy + 8 + rng.uniform(-reach, reach),
                                sigma * rng.uniform(0.8, 1.25), sigma * rng.uniform(0.6, 1.0), rng.uniform(0, math.pi),
                                rng.uniform(0.05, 0.99), random_color(rng), 1000 + i))
    # far corner pair: dx = dy = 256 gives alpha near 0.0095 at sigma 120
    records.insert(count // 2, gaussian(ox + 256, oy + 256, sigma, sigma, 0.0, 0.9, random_color(rng), 1999))
    return model.Tile(number, ox, oy, records, random_targets(rng))


def thin_rotated_tile(rng, number, count):
    ox, oy = 1024, 768
    records = []
    for i in range(count):
        axis = (3.0, 1.0) if i % 4 else (1.0, 1.0)
        angle = math.atan2(axis[1], axis[0])
        along = rng.uniform(-300, 300)
        across = rng.uniform(-6, 6)
        length = math.hypot(*axis)
        mean_x = ox + 7.5 + (along * axis[0] - across * axis[1]) / length
        mean_y = oy + 7.5 + (along * axis[1] + across * axis[0]) / length
        records.append(gaussian(mean_x, mean_y, 500.0, 1.0, angle, rng.uniform(0.05, 0.99), random_color(rng), 2000 + i))
    return model.Tile(number, ox, oy, records, random_targets(rng))


def far_vertical_tile(rng, number, count):
    ox, oy = 40960, 30720
    records = []
    for i in range(count):
        column = rng.randrange(0, 16)
        mean_x = ox + column + rng.uniform(-0.15, 0.15)
        mean_y = oy + 8 + rng.uniform(-150, 150)
        records.append(gaussian(mean_x, mean_y, 100.0, 1.0 / 16, math.pi / 2, rng.uniform(0.05, 0.99),
                                random_color(rng), 3000 + i))
    return model.Tile(number, ox, oy, records, random_targets(rng))


# wide Gaussians that take the tile down to T = 1e-4 near the list end
def ending_tile(rng, number, count, opacity):
    ox, oy = 512, 512
    records = []
    for i in range(count):
        sigma = rng.uniform(20, 40)
        records.append(gaussian(ox + 8 + rng.uniform(-6, 6), oy + 8 + rng.uniform(-6, 6), sigma, sigma * rng.uniform(0.7, 1.0),
                                rng.uniform(0, math.pi), opacity * rng.uniform(0.9, 1.1), random_color(rng), 4000 + i))
    return model.Tile(number, ox, oy, records, random_targets(rng))


# pairs just below and just above alpha = 1/255
def threshold_gaussians(rng, origin, base):
    ox, oy = origin
    minimum = float(fp.tf32_value(fp.ALPHA_MIN))
    below = float(np.nextafter(np.float16(minimum), np.float16(0)))
    above = float(np.nextafter(np.float16(minimum), np.float16(1)))
    records = []
    # peak pixels at exactly G = 1, opacity one FP16 step either side of the threshold
    for n, opacity in enumerate((below, minimum, above, below, above)):
        column = rng.randrange(1, 15)
        row = rng.randrange(1, 15)
        records.append(gaussian(ox + column, oy + row, 1.5, 1.2, rng.uniform(0, math.pi), opacity,
                                random_color(rng), base + n))
    # tails that cross the threshold inside the tile
    for n in range(3):
        records.append(gaussian(ox + 8 + rng.uniform(-40, 40), oy - 30 - 15 * n, 12.0, 9.0, rng.uniform(0, math.pi),
                                rng.uniform(0.3, 0.9), random_color(rng), base + 5 + n))
    return records


def threshold_tile(rng, number):
    ox, oy = 2048, 2048
    records = threshold_gaussians(rng, (ox, oy), 5000)
    records += [random_gaussian(rng, (ox, oy), 5100 + i) for i in range(12)]
    rng.shuffle(records)
    return model.Tile(number, ox, oy, records, random_targets(rng))


def small_residual_tile(rng, number, count, offset, ending_opacity):
    if ending_opacity:
        tile = ending_tile(rng, number, count, ending_opacity)
    else:
        tile = random_tile(rng, number, count, (256, 640))
    tile.targets = rendered_targets(rng, tile, offset)
    return tile


# a pixel ends inside segment 0 and the last Gaussian reaches it after the end
def end_skip_tile(rng, number):
    ox, oy = 3200, 1600
    records = []
    for i in range(6):
        records.append(gaussian(ox + 4 + rng.uniform(-0.5, 0.5), oy + 4 + rng.uniform(-0.5, 0.5), 3.0, 2.5,
                                rng.uniform(0, math.pi), 0.97, random_color(rng), 100 + i))
    records += threshold_gaussians(rng, (ox, oy), 110)
    records += [random_gaussian(rng, (ox, oy), 120 + i) for i in range(2)]
    records.append(gaussian(ox + 8, oy + 8, 60.0, 50.0, 0.3, 0.6, random_color(rng), 130))
    return model.Tile(number, ox, oy, records, random_targets(rng))


# Heavy wide Gaussians leave many pixels with T just above T_END (exponent field 113), and
# faint ones then keep blending there, so an end decided one binade too high changes C.
def end_window_tile(rng, number):
    ox, oy = 5120, 1600
    records = []
    for i in range(8):
        records.append(gaussian(ox + 7.5 + rng.uniform(-2, 2), oy + 7.5 + rng.uniform(-2, 2), 40.0, 40.0 * rng.uniform(0.8, 1.0),
                                rng.uniform(0, math.pi), 0.68, random_color(rng), 140 + i))
    for i in range(8):
        records.append(gaussian(ox + 7.5 + rng.uniform(-8, 8), oy + 7.5 + rng.uniform(-8, 8), 12.0, 10.0,
                                rng.uniform(0, math.pi), 0.03 * rng.uniform(0.8, 1.2), random_color(rng), 160 + i))
    return model.Tile(number, ox, oy, records, random_targets(rng))


# two whole-tile Gaussians with very different conic and opacity, at the given position

def boundary_tile(rng, number, count, position):
    ox, oy = 4096, 256
    records = [random_gaussian(rng, (ox, oy), 200 + i) for i in range(count)]
    records[position] = gaussian(ox + 8, oy + 8, 400.0, 300.0, 0.2, 0.95, [0.9, 0.1, 0.4], 300)
    records[position + 1] = gaussian(ox + 5, oy + 11, 30.0, 12.0, 2.1, 0.25, [0.05, 0.8, 0.6], 301)
    return model.Tile(number, ox, oy, records, random_targets(rng))


# runs

def run_small(rng):
    return [random_tile(rng, 10 + n, count) for n, count in enumerate((0, 1, 16, 17, 2))]


def run_backtoback(rng):
    return [random_tile(rng, 20, 20), random_tile(rng, 21, 33)]


def run_stress(rng):
    # own generator per tile, so the tuned opacities of the ending tiles keep their effect
    seeds = [rng.getrandbits(32) for _ in range(8)]
    return [wide_tile(random.Random(seeds[0]), 30, 24, 120.0, 250.0),
            wide_tile(random.Random(seeds[1]), 31, 24, 300.0, 600.0),
            thin_rotated_tile(random.Random(seeds[2]), 32, 16),
            far_vertical_tile(random.Random(seeds[3]), 33, 16),
            ending_tile(random.Random(seeds[4]), 34, 48, 0.185),
            small_residual_tile(random.Random(seeds[5]), 35, 40, 2.0 ** -7, 0.21),
            small_residual_tile(random.Random(seeds[6]), 36, 24, 2.0 ** -9, None),
            threshold_tile(random.Random(seeds[7]), 37)]


def run_endskip(rng):
    first = end_skip_tile(rng, 40)
    return [first, end_window_tile(random.Random(rng.getrandbits(32)), 41)]


def run_boundary(rng):
    return [boundary_tile(rng, 50, 2, 0), boundary_tile(rng, 51, 18, 15), random_tile(rng, 52, 5)]


def run_core_reset(rng):
    return [random_tile(rng, 60 + n, rng.randint(8, 24)) for n in range(5)]


def run_apb_reset(rng):
    return [random_tile(rng, 70 + n, rng.randint(10, 20)) for n in range(3)]


def run_apb(rng):
    first = random_tile(rng, 80, 3)
    over = model.Tile(81, 16 * rng.randrange(0, 64), 16 * rng.randrange(0, 64), [], [], count=300)
    junk = [rng.getrandbits(255) for _ in range(40)]
    last = random_tile(rng, 82, 5)
    return [first, (over, junk), last]


def run_workload(rng):
    # the longest list also ends pixels near its last Gaussian and has small residuals
    counts = (1, 256, 37, 5, 120, 64, 16, 17, 90, 33, 48, 2, 12)
    tiles = [random_tile(rng, 100 + n, count) for n, count in enumerate(counts)]
    tiles[1] = small_residual_tile(random.Random(190), 101, 256, 2.0 ** -7, 0.037)
    return tiles


def run_random(rng):
    return [random_tile(rng, 90 + n, rng.randint(1, 40)) for n in range(6)]


# short tiles whose last target beat the bench holds until just before the previous tile ends
def run_late(rng):
    return [random_tile(rng, 110 + n, rng.randint(1, 4)) for n in range(12)]


RUNS = {
    "small": (run_small, 11),
    "backtoback": (run_backtoback, 12),
    "stress": (run_stress, 13),
    "endskip": (run_endskip, 14),
    "boundary": (run_boundary, 15),
    "core_reset": (run_core_reset, 16),
    "apb_reset": (run_apb_reset, 17),
    "apb": (run_apb, 18),
    "workload": (run_workload, 19),
    "random": (run_random, 20),
    "late": (run_late, 21),
}


# a dropped tile comes with the junk beats that follow its header
def build_run(name):
    builder, seed = RUNS[name]
    entries = builder(random.Random(seed))
    tiles = []
    beats = []
    for entry in entries:
        tile, extra = entry if isinstance(entry, tuple) else (entry, [])
        tiles.append(tile)
        if tile.count > model.MAX_COUNT:
            beats.append(model.header_beat(tile.number, tile.origin_x, tile.origin_y, tile.count))
        else:
            beats += model.tile_beats(tile)
        beats += extra
    return tiles, beats


def evaluate_run(name):
    tiles, beats = build_run(name)
    results, dropped = model.run_stream(beats, LANES)
    loaded = iter(results)
    table = []
    for tile in tiles:
        if tile.count > model.MAX_COUNT or tile.count == 0:
            table.append((tile.number, tile.count, 0))
            if tile.count == 0:
                next(loaded)
            continue
        result = next(loaded)
        table.append((tile.number, tile.count, len(result.records[PLANNED_LANES])))
    return tiles, beats, results, dropped, table


def run_files(name, evaluated=None):
    _, beats, results, _, table = evaluated or evaluate_run(name)
    files = {name + ".west.hex": "".join("%064x\n" % beat for beat in beats)}
    for lanes in LANES:
        suffix = ".east.hex" if lanes == PLANNED_LANES else ".lanes%d.east.hex" % lanes
        files[name + suffix] = "".join("%080x\n" % word for result in results
                                       for word in result.records.get(lanes, []))
    files[name + ".tiles"] = "".join("%d %d %d\n" % row for row in table)
    return files


def run_size(table):
    return sum(count for _, count, _ in table if count <= model.MAX_COUNT)


def write_run(name, folder):
    evaluated = evaluate_run(name)
    for filename, text in run_files(name, evaluated).items():
        with open(os.path.join(folder, filename), "w") as stream:
            stream.write(text)
    return name, run_size(evaluated[4])


# single pair dump for stage-by-stage comparison

def show(value, width):
    if isinstance(value, bool):
        return str(int(value))
    if isinstance(value, (tuple, list)):
        return " ".join(show(item, width) for item in value)
    if isinstance(value, str):
        return value
    return "%0*x" % ((width + 3) // 4, value)


def dump_pair(name, number, gaussian_index, pixel, stream=sys.stdout):
    tiles, beats = build_run(name)
    loaded, _ = model.load_stream(beats)
    tile = next(t for t in loaded if t.number == number)
    position = next(i for i, record in enumerate(tile.records) if record.index == gaussian_index) \
        if gaussian_index >= 0 else len(tile.records) - 1
    forward, backward = model.trace_pixel(tile, pixel)
    record = tile.records[position]
    print("tile %d  gaussian %d (position %d of %d)  pixel %d at %s" % (
        tile.number, record.index, position, len(tile.records), pixel, tile.pixel(pixel)), file=stream)
    print("record %048x" % record.word(), file=stream)
    widths = dict(T_in=32, T_new=32, T_out=32, C_in=32, C_out=32, weight=32, color_terms=32,
                  end_color=32, target=16, replay=0)
    for label, trace in (("forward", forward[position]), ("backward", backward[position])):
        for key, value in trace.items():
            if key == "replay":
                text = "%08x %04x %04x" % value
            else:
                text = show(value, widths.get(key, 19))
            print("%-8s %-16s %s" % (label, key, text), file=stream)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--dump-pairs", nargs=4, metavar=("RUN", "TILE", "GAUSSIAN", "PIXEL"),
                        help="print one pair's forward and backward values (GAUSSIAN is the index field, -1 for the last)")
    parser.add_argument("runs", nargs="*")
    args = parser.parse_args()

    if args.dump_pairs:
        name, number, index, pixel = args.dump_pairs
        dump_pair(name, int(number), int(index), int(pixel))
        return

    names = sorted(args.runs or RUNS, key=lambda name: name != "workload")
    os.makedirs(args.out, exist_ok=True)
    with Pool(min(args.jobs, len(names))) as pool:
        sizes = pool.starmap(write_run, [(name, args.out) for name in names])
    for name, size in sizes:
        print("%-12s sum of N %d" % (name, size))


if __name__ == "__main__":
    main()
