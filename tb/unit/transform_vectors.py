#!/usr/bin/env python3
"""Writes the transform engine's unit test vectors from the reference model."""

import argparse
import math
import os
import random
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import txfb_model as model  # noqa: E402


def pack(twiddle):
    real, imag = twiddle
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)


def check_twiddle_rom():
    """The engine's twiddle table must hold exactly the model's values."""
    path = os.path.join(ROOT, "rtl", "txfb_twiddle_rom.v")
    table = {}
    with open(path) as rom:
        for line in rom:
            found = re.match(r"\s*7'd(\d+): twiddle = 64'h([0-9a-f]{16});", line)
            if found:
                table[int(found.group(1))] = int(found.group(2), 16)
    pairs = []
    for w in range(32):
        pairs.append((model.PRE_TWIDDLE[2 * w], model.PRE_TWIDDLE[2 * w + 1]))
    for w in range(32):
        pairs.append((model.POST_TWIDDLE[2 * w], model.POST_TWIDDLE[2 * w + 1]))
    for i in range(16):
        pairs.append((model.STAGE_TWIDDLE[2 * i], model.STAGE_TWIDDLE[2 * i + 1]))
    for i in range(16):
        pairs.append((model.STAGE_TWIDDLE[2 * i], model.STAGE_TWIDDLE[2 * i]))
    if sorted(table) != list(range(len(pairs))):
        sys.exit("twiddle table has the wrong entries")
    for index, (first, second) in enumerate(pairs):
        if table[index] != (pack(second) << 32) | pack(first):
            sys.exit("twiddle entry %d differs from the model" % index)


def symbols(count, rng):
    full = [32767] * model.N
    low = [-32768] * model.N
    alternating = [32767 if k % 2 else -32768 for k in range(model.N)]
    impulse = [32767] + [0] * (model.N - 1)
    # full-scale basis functions drive the post-twiddle into saturation
    rising = [round(32767 * math.cos(math.pi / model.N * (5.5) * (k + 0.5))) for k in range(model.N)]
    falling = [round(-32768 * math.cos(math.pi / model.N * (100.5) * (k + 0.5))) for k in range(model.N)]
    fixed = [
        (full, full, 0),
        (low, alternating, 0),
        (alternating, low, (1 << 128) - 1),
        (impulse, full, 0x5555_5555_5555_5555_5555_5555_5555_5555),
        (rising, falling, 0),
        (falling, rising, 0x0F0F_0F0F_0F0F_0F0F_0F0F_0F0F_0F0F_0F0F),
    ]
    for index in range(count):
        if index < len(fixed):
            yield fixed[index]
            continue
        x = [rng.randint(-32768, 32767) for _ in range(model.N)]
        f = [rng.randint(-32768, 32767) for _ in range(model.N)]
        if index % 3 == 0:
            f = [value >> rng.randint(0, 12) for value in f]
        mask = rng.getrandbits(128)
        yield x, f, mask


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--symbols", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    check_twiddle_rom()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    files = {name: open(os.path.join(args.out, name + ".hex"), "w")
             for name in ("x", "f", "mask", "u", "u2")}

    for x, f, mask in symbols(args.symbols, rng):
        u = model.dct4(x)
        analysed = model.dct4(f)
        corrected = []
        for k in range(model.N):
            correction = 0 if (mask >> k) & 1 else -model.sat16(analysed[k] << 2)
            corrected.append(model.sat16(x[k] + correction))
        u2 = model.dct4(corrected)
        for name, values in (("x", x), ("f", f), ("u", u), ("u2", u2)):
            for value in values:
                files[name].write("%04x\n" % (value & 0xFFFF))
        files["mask"].write("%032x\n" % mask)

    for handle in files.values():
        handle.close()


if __name__ == "__main__":
    main()
