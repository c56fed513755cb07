#!/usr/bin/env python3
"""Extra bench cases, written from fixed seeds by the reference model.

Each run here is aimed at a weakness that the generated cases of the testbench leave open, found
by a mutant that they did not catch. The files go to tests/extra/RUN/ under the name of the bench
mode that plays them (a plain run is played as "stress"), so that the locked testbench reads
them unchanged with +cases=tests/extra/RUN. Edit this generator, never the files.

    gen_extra_cases.py --model DIR [--out DIR] [--check] [RUN ...]

DIR is the reference model of the design under test (release 1.2's patched model).
"""

import argparse
import os
import random
import sys

RUNS = ("residual_round", "product_tie", "tile_bits")
MASK27 = (1 << 27) - 1
MASK28 = (1 << 28) - 1
MASK25 = (1 << 25) - 1


# The FP32 adder of the datapath, bit for bit as the RTL computes it, with the changes that a
# mutant of its far path makes: "sticky0" holds the sticky bit at 0, "mask19" inverts bit 19 of the
# constant from which the lost-bit mask is shifted.
def rtl_fp32_add(a, b, mutant=None):
    sign_a, sign_b = a >> 31, b >> 31
    exp_a, exp_b = (a >> 23) & 0xFF, (b >> 23) & 0xFF
    frac_a, frac_b = a & 0x7FFFFF, b & 0x7FFFFF
    zero_a, zero_b = exp_a == 0, exp_b == 0
    inf_a, inf_b = exp_a == 0xFF and frac_a == 0, exp_b == 0xFF and frac_b == 0
    nan_a, nan_b = exp_a == 0xFF and frac_a != 0, exp_b == 0xFF and frac_b != 0
    sig_a = 0 if zero_a else (1 << 23) | frac_a
    sig_b = 0 if zero_b else (1 << 23) | frac_b
    swap = (b & 0x7FFFFFFF) > (a & 0x7FFFFFFF)
    sign_big = sign_b if swap else sign_a
    exp_big = exp_b if swap else exp_a
    frac_big = frac_b if swap else frac_a
    sig_small = sig_a if swap else sig_b
    distance = ((exp_b - exp_a) if swap else (exp_a - exp_b)) & 0xFF
    shift = 27 if distance > 27 else distance & 0x1F
    small_wide = sig_small << 3
    small_shifted = small_wide >> shift
    ones = MASK27 ^ (1 << 19) if mutant == "mask19" else MASK27
    lost_mask = ~(ones << shift) & MASK27
    sticky = 0 if mutant == "sticky0" else int(small_wide & lost_mask != 0)
    far_small = small_shifted | sticky
    near_small = sig_small if distance & 1 else sig_small << 1
    near_diff = ((1 << 24) | (frac_big << 1)) - near_small & MASK25
    subtract = sign_a ^ sign_b
    if nan_a or nan_b or (inf_a and inf_b and subtract):
        return 0x7FC00000
    if inf_a or inf_b:
        return ((sign_a if inf_a else sign_b) << 31) | 0x7F800000
    if zero_a and zero_b:
        return (sign_a & sign_b) << 31
    if subtract and distance <= 1 and not near_diff >> 24:
        if near_diff == 0:
            return 0
        zeros = 24 - (near_diff.bit_length() - 1)
        exp = (exp_big - zeros) & 0x3FF
        if exp >> 9 or exp == 0:
            return sign_big << 31
        return (sign_big << 31) | ((exp & 0xFF) << 23) | (((near_diff << zeros) & MASK25) >> 1 & 0x7FFFFF)
    addend = (far_small ^ (MASK28 if subtract else 0)) & MASK28
    total = ((1 << 26) | (frac_big << 3)) + addend + subtract & MASK28
    if total >> 27:
        sig, guard, rest, exp = total >> 4, total >> 3 & 1, total & 7, exp_big + 1
    elif total >> 26:
        sig, guard, rest, exp = total >> 3 & 0xFFFFFF, total >> 2 & 1, total & 3, exp_big
    else:
        sig, guard, rest, exp = total >> 2 & 0xFFFFFF, total >> 1 & 1, total & 1, exp_big - 1
    rounded = sig + (guard & int(rest != 0 or sig & 1))
    exp = (exp + (rounded >> 24)) & 0x3FF
    if exp >> 9 or exp == 0:
        return sign_big << 31
    if exp >= 255:
        return (sign_big << 31) | 0x7F800000
    return (sign_big << 31) | ((exp & 0xFF) << 23) | (rounded & 0x7FFFFF)


def check_port(fp, count=200000):
    """The port above, without a mutant, against the model's FP32 adder on operands of every distance."""
    rng = random.Random(7)
    for n in range(count):
        a = rng.getrandbits(32)
        e = (a >> 23) & 0xFF
        d = rng.randint(-30, 30)
        b = (rng.getrandbits(1) << 31) | (max(0, min(255, e + d)) << 23) | rng.getrandbits(23)
        if n % 7 == 0:
            b = (b & ~0x1FFF)
        got, want = rtl_fp32_add(a, b), fp.fp32_add(a, b)
        if got != want and not (fp.fp32_is_nan(got) and fp.fp32_is_nan(want)):
            raise SystemExit("port of the FP32 adder differs from the model: %08x + %08x gives %08x, model %08x"
                             % (a, b, got, want))


# residual_round: targets that put the FP32 residual of one channel, end color minus target, on a
# rounding tie that only the far path's sticky bit breaks, or on one that a spurious sticky bit
# would break, and where the one-unit change reaches the TF32 residual that the gradients use.
# Large colors make the end color the larger operand, so that a small target's bits fall into the
# far path's guard, round and lost positions; the end color's low bits must then lie near a TF32
# rounding point, which a target of at most 2^-3 can move the residual across.
SMALL_TARGETS = [(e << 10) | m for e in range(1, 13) for m in range(1024)]


def target_hits(fp, end, mutant):
    """FP16 targets whose residual against end differs at TF32 under the mutant."""
    if fp.fp32_is_zero(end) or fp.fp32_is_nan(end) or fp.fp32_is_inf(end) or abs((end & 0x1FFF) - 0x1000) > 0x200:
        return []
    hits = []
    for half in SMALL_TARGETS:
        for sign in (0, 0x8000):
            goal = fp.fp32_neg(fp.tf32_to_fp32(fp.fp16_to_tf32(half | sign)))
            right, wrong = rtl_fp32_add(end, goal), rtl_fp32_add(end, goal, mutant)
            if fp.fp32_to_tf32(right) != fp.fp32_to_tf32(wrong):
                hits.append(half | sign)
    return hits


def bright_tile(gen, rng, number, count):
    tile = gen.random_tile(rng, number, count)
    for record in tile.records:
        record.color = tuple(gen.fp16_bits(rng.uniform(64.0, 1000.0)) for _ in range(3))
    return tile


# For the mask19 mutant the end color must be the smaller operand and end, within the far path's
# three extra bits, exactly on a tie: a few significant bits only. One Gaussian centred on a pixel
# gives that pixel an end color of opacity times color, a product of two 11-bit significands.
def exact_tile(gen, model, fp, rng, number, channel, mutant):
    origin = gen.random_origin(rng)
    p = rng.randrange(model.PIXELS)
    x, y = origin[0] + p % 16, origin[1] + p // 16
    record = gen.gaussian(x, y, 6.0, 4.0, rng.uniform(0, 3.1), 0.5, [0.5, 0.5, 0.5], rng.randrange(65536))
    opacities = rng.sample(range(0x3800, 0x3BEB), 160)
    colors = [(e << 10) | m for e in (15, 16, 21) for m in range(1024)]
    for opacity in opacities:
        record.opacity = opacity
        for color in colors:
            record.color = tuple(color if ch == channel else record.color[ch] for ch in range(3))
            fields = model.Fields(record)
            state = model.blend(fields, model.Geometry(fields, x, y), model.INITIAL_STATE)[0]
            end = state[1 + channel]
            if fp.fp32_is_zero(end) or end & 3:
                continue
            sig = (1 << 23) | (end & 0x7FFFFF)
            for shift in range(2, 8):
                window = (sig >> shift) & 0x1FFF
                if min(abs(window - 0x1000), abs(window - 0x0FFF)) > 2 or not sig >> (16 + shift) & 1:
                    continue
                exp16 = ((end >> 23) & 0xFF) - 127 + shift + 15
                if not 1 <= exp16 <= 30:
                    continue
                for half in range(exp16 << 10, (exp16 + 1) << 10):
                    goal = fp.fp32_neg(fp.tf32_to_fp32(fp.fp16_to_tf32(half)))
                    right, wrong = rtl_fp32_add(end, goal), rtl_fp32_add(end, goal, mutant)
                    if fp.fp32_to_tf32(right) != fp.fp32_to_tf32(wrong):
                        tile = model.Tile(number, origin[0], origin[1], [record], gen.random_targets(rng))
                        target = list(tile.targets[p])
                        target[channel] = half
                        tile.targets[p] = tuple(target)
                        return tile
    raise SystemExit("residual_round: no exact tile for channel %d, mutant %s" % (channel, mutant))


def rtl_fp32_mul_sticky1(fp, a, b):
    """The FP32 product as the RTL computes it with the sticky bit of its upper normalization held
    at 1: a product of significands of 2 or more that ends exactly half way rounds up, not to even."""
    result = fp.fp32_mul(a, b)
    exp_a, exp_b = (a >> 23) & 0xFF, (b >> 23) & 0xFF
    if exp_a in (0, 0xFF) or exp_b in (0, 0xFF) or ((result >> 23) & 0xFF) in (0, 0xFF):
        return result
    full = ((1 << 23) | (a & 0x7FFFFF)) * ((1 << 23) | (b & 0x7FFFFF))
    if full >> 47 and full >> 23 & 1 and not full & ((1 << 23) - 1) and not full >> 24 & 1:
        return result + 1
    return result


class Mutated:
    """The model with one mutant in place while the block is open: ("residual", channel, mutant) in
    the residual adder of a channel, or ("term", channel) in the forward color product of a channel."""

    def __init__(self, model, fp, where):
        self.model, self.fp, self.where = model, fp, where

    def __enter__(self):
        model, fp, where = self.model, self.fp, self.where
        self.saved = model.backward, model.blend
        if where[0] == "residual":
            self._swap("backward", "fp32_add", where[1] + 1, lambda a, b: rtl_fp32_add(a, b, where[2]))
        else:
            # blend multiplies T by one minus alpha, then T by alpha, then the weight by each color
            self._swap("blend", "fp32_mul", where[1] + 3, lambda a, b: rtl_fp32_mul_sticky1(fp, a, b))
        return self

    def _swap(self, stage, operation, call, mutated):
        """Within each call of the model's stage, the call-th use of the FP32 operation goes to mutated."""
        model, fp = self.model, self.fp
        outer, plain = getattr(model, stage), getattr(fp, operation)

        def wrapped(*args, **kwargs):
            calls = []

            def one(a, b):
                calls.append(0)
                return mutated(a, b) if len(calls) == call else plain(a, b)
            setattr(fp, operation, one)
            try:
                return outer(*args, **kwargs)
            finally:
                setattr(fp, operation, plain)
        setattr(model, stage, wrapped)

    def __exit__(self, *error):
        self.model.backward, self.model.blend = self.saved


def records_differ(model, fp, tile, where):
    """Whether the tile's east records at LANES = 1 change with the mutant in place."""
    clean = model.Block((1,)).run(tile).records.get(1, [])
    with Mutated(model, fp, where):
        changed = model.Block((1,)).run(tile).records.get(1, [])
    return clean != changed


def bright_round_tile(gen, model, fp, rng, number, channel, mutant):
    for attempt in range(40):
        tile = bright_tile(gen, rng, number, rng.randint(6, 20))
        end = model.Block(()).forward(tile)[0].end_color
        for p in rng.sample(range(model.PIXELS), model.PIXELS):
            hits = target_hits(fp, end[p][channel], mutant)
            if hits:
                target = list(tile.targets[p])
                target[channel] = hits[rng.randrange(len(hits))]
                tile.targets[p] = tuple(target)
                if records_differ(model, fp, tile, ("residual", channel, mutant)):
                    return tile
                break
    raise SystemExit("residual_round: no bright tile for channel %d, mutant %s" % (channel, mutant))


# Per channel, one tile for each mutant of the residual adder's far path, each checked on the model
# with the mutant in that channel's adder: its records must change.
def run_residual_round(gen, model, fp):
    rng = random.Random(41)
    tiles = []
    for channel in range(3):
        tiles.append(bright_round_tile(gen, model, fp, rng, 200 + 2 * channel, channel, "sticky0"))
        tile = exact_tile(gen, model, fp, rng, 201 + 2 * channel, channel, "mask19")
        if not records_differ(model, fp, tile, ("residual", channel, "mask19")):
            raise SystemExit("residual_round: the exact tile of channel %d leaves the records unchanged" % channel)
        tiles.append(tile)
    return tiles


# product_tie: per channel, a tile in which the forward color product of some pixel ends exactly half
# way with a significand product of 2 or more, so that rounding to even and rounding up differ by
# one unit in the color sum, and a target that carries that unit across a TF32 rounding point of
# the residual; checked on the model with the product rounding up.
ALL_TARGETS = [half | sign for half in range(0x0400, 0x7C00) for sign in (0, 0x8000)]


def product_tie_tile(gen, model, fp, rng, number, channel):
    for attempt in range(400):
        tile = gen.random_tile(rng, number, rng.randint(8, 24))
        clean = model.Block(()).forward(tile)[0].end_color
        with Mutated(model, fp, ("term", channel)):
            changed = model.Block(()).forward(tile)[0].end_color
        if clean is None:
            continue
        for p in [p for p in range(model.PIXELS) if clean[p][channel] != changed[p][channel]]:
            for half in ALL_TARGETS:
                goal = fp.fp32_neg(fp.tf32_to_fp32(fp.fp16_to_tf32(half)))
                if fp.fp32_to_tf32(fp.fp32_add(clean[p][channel], goal)) != fp.fp32_to_tf32(fp.fp32_add(changed[p][channel], goal)):
                    target = list(tile.targets[p])
                    target[channel] = half
                    tile.targets[p] = tuple(target)
                    if records_differ(model, fp, tile, ("term", channel)):
                        return tile
                    break
    raise SystemExit("product_tie: no tile for channel %d" % channel)


def run_product_tie(gen, model, fp):
    rng = random.Random(47)
    return [product_tie_tile(gen, model, fp, rng, 210 + channel, channel) for channel in range(3)]


# tile_bits: short tiles back to back whose numbers differ from the one before in every bit in
# turn, so that a tile number bit that a lane's slot takes from the wrong record shows in the
# records' tile field.
def run_tile_bits(gen, model, fp):
    rng = random.Random(43)
    numbers = []
    previous = 0x0000
    for bit in range(16):
        numbers += [previous, previous ^ (1 << bit)]
        previous = previous ^ (1 << bit) ^ 0xFFFF
    tiles = []
    for n, number in enumerate(numbers):
        tiles.append(gen.random_tile(rng, number, (1, 2, 3, 5)[n % 4]))
    return tiles


BUILDERS = {"residual_round": (run_residual_round, "stress"), "product_tie": (run_product_tie, "stress"),
            "tile_bits": (run_tile_bits, "backtoback")}


def files_of(gen, model, fp, run):
    builder, mode = BUILDERS[run]
    tiles = builder(gen, model, fp)
    gen.RUNS[mode] = (lambda rng, tiles=tiles: list(tiles), 0)
    return {name: text for name, text in gen.run_files(mode).items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--model", required=True, help="folder of the reference model of the design under test")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "extra"))
    parser.add_argument("--check", action="store_true", help="compare with the files in --out instead of writing them")
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    args = parser.parse_args()
    sys.path.insert(0, os.path.abspath(args.model))
    import bru_fp as fp
    import bru_model as model
    import gen_cases as gen
    check_port(fp)
    differ = []
    for run in args.runs:
        folder = os.path.join(args.out, run)
        for name, text in files_of(gen, model, fp, run).items():
            path = os.path.join(folder, name)
            if args.check:
                if not os.path.exists(path) or open(path).read() != text:
                    differ.append(path)
            else:
                os.makedirs(folder, exist_ok=True)
                with open(path, "w") as stream:
                    stream.write(text)
        print("%s: %s" % (run, "checked" if args.check else "written"))
    if differ:
        raise SystemExit("extra cases differ from their generator: " + " ".join(differ))


if __name__ == "__main__":
    main()
