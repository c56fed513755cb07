#!/usr/bin/env python3
import math
import os
import struct
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import bru_fp as fp
import bru_model as model

FP32_MAX = float(fp.fp32_value(0x7F7FFFFF))
FP16_MAX = 65504.0
FP16_MIN_NORMAL = 2.0 ** -14
PIXELS = model.PIXELS


def value(bits):
    return float(fp.tf32_value(bits))


# bounds of one blended pair
alpha_max = value(fp.ALPHA_MAX)
ln_min = value(fp.LN_MIN)
reach = math.sqrt(-2 * ln_min)

color = FP16_MAX
residual = 2 * FP16_MAX
dC = 2 * residual
remaining = FP16_MAX
difference = color + remaining
A = 3 * dC * difference
g = FP16_MAX * A
u_max = reach
mix_max = FP16_MAX * math.sqrt(2) * reach

dx_plain = reach / FP16_MIN_NORMAL
dx_sheared = (reach + FP16_MAX * reach / FP16_MIN_NORMAL) / FP16_MIN_NORMAL

pair = [
    ("mean x", "g p u", g * FP16_MAX * u_max),
    ("mean y", "g (q u + r v)", g * mix_max),
    ("conic a, q = 0", "g dx^2 / 2", g * dx_plain ** 2 / 2),
    ("conic b, q = 0", "g dx dy", g * dx_plain ** 2),
    ("conic c, q = 0", "g dy^2 / 2", g * dx_plain ** 2 / 2),
    ("conic a, q free", "g dx^2 / 2", g * dx_sheared ** 2 / 2),
    ("conic a, p = 0", "g dx^2 / 2", math.inf),
    ("opacity", "G dalpha", A),
    ("color", "alpha T dC", alpha_max * dC),
]

print("FP32 largest finite value %.4g" % FP32_MAX)
print("blended pair: alpha <= %.4f, G <= 1, T <= 1, u^2 + v^2 <= %.3f, |u|, |v| <= %.3f" % (alpha_max, -2 * ln_min, reach))
print("|dC| <= %.6g, |c - S| <= %.6g, |dalpha| <= %.4g, |g| <= %.4g" % (dC, difference, A, g))
print("|dx| <= %.4g with p, r >= 2^-14 and q = 0, %.4g with q free, unbounded with p = 0" % (dx_plain, dx_sheared))
print()
print("%-16s %-16s %12s %12s %s" % ("sum", "pair term", "pair", "tile", "overflow"))
for name, term, bound in pair:
    tile = bound * PIXELS
    print("%-16s %-16s %12.3g %12.3g %s" % (name, term, bound, tile, "reachable" if tile > FP32_MAX else "no"))


# the case of run not_finite: p = q = 0, r = 1, mean x at -2^62, color 1, targets 0
def fp32_bits(number):
    return struct.unpack("<I", struct.pack("<f", number))[0]


record = model.Record(fp32_bits(-2.0 ** 62), fp32_bits(512 + 7.5), 0, 0, 0x3C00, 0x3C00, [0x3C00] * 3, 6100)
tile = model.Tile(135, 2560, 512, [record], [(0, 0, 0)] * PIXELS)
result = model.Block((1, 2, 4)).run(tile)
names = ("mean x", "mean y", "conic a", "conic b", "conic c", "opacity", "color r", "color g", "color b")
print()
print("case: p = q = 0, r = 1, opacity 1, color (1, 1, 1), mean (-2^62, 7.5 in the tile), targets 0")
for n, name in enumerate(names):
    terms = [value(outputs[n]) for outputs in result.lane_outputs[0]]
    sums = ["%08x" % ((result.records[lanes][0] >> (32 * n)) & 0xFFFFFFFF) for lanes in (1, 2, 4)]
    print("%-8s largest pair term %10.3g, terms added %10.3g, sums at LANES = 1, 2, 4: %s"
          % (name, max(abs(t) for t in terms), sum(terms), " ".join(sums)))
