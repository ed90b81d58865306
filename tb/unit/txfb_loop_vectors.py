#!/usr/bin/env python3
"""Symbol loop vectors for txfb_loop_tb, taken from the reference model."""

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import txfb_model as model  # noqa: E402


def prototype_taps():
    # 1 - sqrt(2) cos(theta) squared over the four quarters sums to 8
    scale = 1.0 / math.sqrt(8.0)
    taps = []
    for n in range(model.TAPS):
        value = (1.0 - math.sqrt(2.0) * math.cos(math.pi * (n + 0.5) / 256.0)) * scale
        taps.append(model.q15(value))
    return taps


def pam16_symbol(rng, gain):
    values = []
    for _ in range(model.N):
        level = model.pam_level(4, rng.randrange(16))
        values.append((gain * level) >> 1)
    return values


def band_mask(rng, low, high, notches, corr_en=True):
    mask = []
    for k in range(model.N):
        masked = k < low or k > high or k in notches or not corr_en
        mask.append(1 if masked else 0)
    return mask


def symbol_plan(rng):
    plan = []
    for _ in range(8):
        notches = set(rng.sample(range(model.N), 6))
        plan.append(dict(x=pam16_symbol(rng, 4095), mask=band_mask(rng, 4, 120, notches),
                         clip=9000, flush=0, reset=0))
    plan.append(dict(x=pam16_symbol(rng, 4095), mask=band_mask(rng, 0, 127, set()),
                     clip=7000, flush=0, reset=0))
    for _ in range(3):
        plan.append(dict(x=[0] * model.N, mask=[1] * model.N, clip=9000, flush=1, reset=0))
    plan.append(dict(x=pam16_symbol(rng, 4095), mask=band_mask(rng, 10, 100, {50}),
                     clip=8500, flush=0, reset=0))
    plan.append(dict(x=pam16_symbol(rng, 3000), mask=band_mask(rng, 0, 127, set(), False),
                     clip=6000, flush=0, reset=0))
    plan.append(dict(x=pam16_symbol(rng, 4095), mask=band_mask(rng, 2, 125, {7, 8, 9}),
                     clip=9000, flush=0, reset=1))
    plan.append(dict(x=pam16_symbol(rng, 4095), mask=band_mask(rng, 2, 125, set()),
                     clip=32767, flush=0, reset=0))
    # coherent symbols drive u, the products and the tail sums into saturation
    plan.append(dict(x=[30712] * model.N, mask=band_mask(rng, 0, 127, set()),
                     clip=9000, flush=0, reset=0))
    plan.append(dict(x=[30712 * (1 - 2 * (k % 2)) for k in range(model.N)],
                     mask=band_mask(rng, 0, 127, set()), clip=9000, flush=0, reset=0))
    plan.append(dict(x=pam16_symbol(rng, 4095), mask=band_mask(rng, 2, 125, set()),
                     clip=0, flush=0, reset=0))
    for _ in range(3):
        plan.append(dict(x=[0] * model.N, mask=[1] * model.N, clip=9000, flush=1, reset=0))
    return plan


def hex16(value):
    return "%04x" % (value & 0xFFFF)


def main():
    out_dir = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = random.Random(seed)
    os.makedirs(out_dir, exist_ok=True)

    taps = prototype_taps()
    plan = symbol_plan(rng)
    loop = model.Loop()
    clipped = 0

    lines = {"ctrl": [], "mask": [], "u": [], "f": [], "u2": [], "dac": []}
    for symbol in plan:
        if symbol["reset"]:
            loop.reset()
        out, trace = loop.run_symbol(symbol["x"], taps, symbol["mask"], symbol["clip"])
        clipped += sum(1 for value in trace["folded"] if value != 0)
        ctrl = symbol["clip"] | (symbol["flush"] << 15) | (symbol["reset"] << 16)
        lines["ctrl"].append("%05x" % ctrl)
        mask_value = sum(bit << k for k, bit in enumerate(symbol["mask"]))
        lines["mask"].append("%032x" % mask_value)
        lines["u"].extend(hex16(v) for v in trace["u"])
        lines["f"].extend(hex16(v) for v in trace["folded"])
        lines["u2"].extend(hex16(v) for v in trace["u2"])
        lines["dac"].extend("%03x" % (v & 0xFFF) for v in model.dac_samples(out))

    with open(os.path.join(out_dir, "taps.hex"), "w") as handle:
        handle.write("\n".join(hex16(v) for v in taps) + "\n")
    for name, content in lines.items():
        with open(os.path.join(out_dir, name + ".hex"), "w") as handle:
            handle.write("\n".join(content) + "\n")
    with open(os.path.join(out_dir, "symbols.txt"), "w") as handle:
        handle.write("%d\n" % len(plan))

    print("symbols %d, nonzero fold values %d" % (len(plan), clipped))


if __name__ == "__main__":
    main()
