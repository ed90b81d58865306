#!/usr/bin/env python3
"""Packet stream, mapped symbols and responses for txfb_stream_tb."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import txfb_model as model  # noqa: E402

N = model.N
WRITE, READ, SWITCH = 1, 2, 3
REGISTERS, TONEMAP, COEFFICIENTS = 0, 1, 2

# the bench drives these into the loop ports
SYMBOL_CYCLES = 0x0123
SYMBOL_COUNT = 0x89ABCDEF


class Stream:
    """Packet-level model of the stream unit with the beats that drive it."""

    def __init__(self):
        self.beats = []
        self.responses = []
        self.symbols = []
        self.corr_en = 1
        self.clip_level = 0x7FFF
        self.band_low = 0
        self.band_high = 127
        self.stream_errors = 0
        self.config_errors = 0
        self.active_page = 0
        self.tonemap = [[0] * N, [0] * N]
        self.coefficients = {}

    # beats
    def beat(self, data, user, last):
        self.beats.append((user << 33) | (last << 32) | (data & 0xFFFFFFFF))

    def header(self, operation, target, address, last):
        self.beat((operation << 28) | (target << 24) | address, 1, last)

    # configuration packets
    def register_value(self, address):
        values = {
            0: 0x54460001,
            1: self.corr_en,
            2: self.clip_level,
            3: (self.band_high << 8) | self.band_low,
            4: self.active_page << 1,
            5: self.stream_errors,
            6: self.config_errors,
            7: SYMBOL_CYCLES,
            8: SYMBOL_COUNT,
        }
        return values.get(address, 0)

    def respond(self, value):
        data = [0x01] + [(value >> (8 * i)) & 0xFF for i in range(4)]
        for i, byte in enumerate(data):
            self.responses.append(((1 if i == 4 else 0) << 8) | byte)

    def read(self, target, address, extra=0):
        self.header(READ, target, address, 1 if extra == 0 else 0)
        for i in range(extra):
            self.beat(0xDEAD0000 + i, 1, 1 if i == extra - 1 else 0)
        if extra:
            self.config_errors += 1
        if target == REGISTERS:
            self.respond(self.register_value(address))
        elif target == TONEMAP and address < N:
            self.respond(self.tonemap[1 - self.active_page][address])
        elif target == COEFFICIENTS and address < 512:
            self.respond(self.coefficients[address])
        elif not extra:
            self.config_errors += 1

    def write(self, target, address, values):
        self.header(WRITE, target, address, 0)
        dropping = False
        for i, value in enumerate(values):
            self.beat(value, 1, 1 if i == len(values) - 1 else 0)
            if dropping:
                continue
            where = address + i
            if target == REGISTERS:
                self.write_register(where, value)
            elif target == TONEMAP and where < N:
                self.tonemap[1 - self.active_page][where] = value & 0xFFFF
            elif target == COEFFICIENTS and where < 512:
                self.coefficients[where] = value & 0xFFFF
            else:
                self.config_errors += 1
                dropping = True

    def write_register(self, address, value):
        if address == 1:
            self.corr_en = value & 1
        elif address == 2:
            self.clip_level = value & 0x7FFF
        elif address == 3:
            self.band_low = value & 0x7F
            self.band_high = (value >> 8) & 0x7F

    def switch(self, extra=0):
        self.header(SWITCH, TONEMAP, 0, 1 if extra == 0 else 0)
        for i in range(extra):
            self.beat(i, 1, 1 if i == extra - 1 else 0)
        if extra:
            self.config_errors += 1
        self.active_page ^= 1

    def bad_packet(self, operation, target, address, extra):
        self.header(operation, target, address, 1 if extra == 0 else 0)
        for i in range(extra):
            self.beat(0x5A5A0000 + i, 1, 1 if i == extra - 1 else 0)
        self.config_errors += 1

    # bursts
    def symbol_beats(self, indices, beats, last):
        for b in range(beats):
            word = 0
            for j in range(8):
                word |= indices[8 * b + j] << (4 * j)
            self.beat(word, 0, 1 if (last and b == beats - 1) else 0)

    def map(self, indices, beats):
        page = self.tonemap[self.active_page]
        values, notch = model.map_symbol(indices, page)
        mask = 0
        for k in range(N):
            if 8 * beats <= k:
                values[k] = 0
            if notch[k] or k < self.band_low or k > self.band_high or not self.corr_en:
                mask |= 1 << k
        self.symbols.append((values, mask, 0))

    def flush(self):
        for _ in range(3):
            self.symbols.append(([0] * N, (1 << N) - 1, 1))

    def burst(self, rng, symbols, last_beats=16, end="tlast"):
        for s in range(symbols):
            indices = [rng.randrange(16) for _ in range(N)]
            final = s == symbols - 1
            beats = last_beats if final else 16
            self.symbol_beats(indices, beats, final and end == "tlast")
            self.map(indices, beats)
            if final and beats < 16:
                self.stream_errors += 1
        self.flush()


def tonemap_page(rng, full_gain):
    entries = []
    for k in range(N):
        gain = 4095 if full_gain and k % 3 else rng.randrange(4096)
        code = rng.choice([4, 4, 4, 3, 2, 1, 0, 5, 6, 7])
        notch = 1 if rng.random() < 0.1 else 0
        entries.append((notch << 15) | (code << 12) | gain)
    return entries


def build(rng):
    s = Stream()

    # reset values and response format
    for address in [0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 0x10, 0x18, 0xFFFF]:
        s.read(REGISTERS, address)

    # register writes, read-only and unlisted addresses ignored
    s.write(REGISTERS, 1, [0xFFFFFFFE])
    s.read(REGISTERS, 1)
    s.write(REGISTERS, 0, [0x11111111, 0x00000001, 0x00012345, 0xFFFF7805, 0xFFFFFFFF, 0xFFFFFFFF])
    s.write(REGISTERS, 0x20, [0x12345678])
    for address in [0, 1, 2, 3, 4, 5, 0x20]:
        s.read(REGISTERS, address)

    # both tone-map pages
    page_a = tonemap_page(rng, True)
    page_b = tonemap_page(rng, False)
    s.write(TONEMAP, 0, page_a)
    for address in [0, 77, 127]:
        s.read(TONEMAP, address)
    s.switch()
    s.write(TONEMAP, 0, page_b)
    s.read(TONEMAP, 5)
    s.read(REGISTERS, 4)

    # packet errors
    s.bad_packet(0, REGISTERS, 1, 0)
    s.bad_packet(4, TONEMAP, 0, 2)
    s.bad_packet(WRITE, 3, 0, 3)
    s.bad_packet(SWITCH, REGISTERS, 0, 0)
    s.read(TONEMAP, 128)
    s.read(COEFFICIENTS, 512)
    s.write(TONEMAP, 126, [0x1234, 0x2345, 0x3456, 0x4567])
    s.read(REGISTERS, 2, extra=2)
    s.switch(extra=1)
    s.switch()
    s.read(TONEMAP, 127)
    s.read(REGISTERS, 6)

    # coefficients
    s.write(COEFFICIENTS, 100, [rng.randrange(65536) for _ in range(8)])
    s.write(COEFFICIENTS, 509, [0x1111, 0x2222, 0x3333, 0x4444, 0x5555])
    for address in [100, 103, 107, 511]:
        s.read(COEFFICIENTS, address)
    s.read(COEFFICIENTS, 101, extra=1)
    s.read(REGISTERS, 6)

    # bursts with page A active, band edges and correction
    s.write(REGISTERS, 3, [(120 << 8) | 5])
    s.burst(rng, 4)
    s.switch()
    s.read(REGISTERS, 4)

    # page B, TLAST within the fourth symbol
    s.write(REGISTERS, 1, [1])
    s.write(REGISTERS, 3, [0x7F00])
    s.burst(rng, 3, last_beats=9)
    s.read(REGISTERS, 5)

    # a register read between symbols of a burst, then a header that cuts a symbol
    indices = [rng.randrange(16) for _ in range(N)]
    s.symbol_beats(indices, 16, False)
    s.map(indices, 16)
    s.read(REGISTERS, 5)
    indices = [rng.randrange(16) for _ in range(N)]
    s.symbol_beats(indices, 5, False)
    s.map(indices, 5)
    s.stream_errors += 1
    s.flush()
    s.read(REGISTERS, 5)

    # no correction, then a write queued behind a burst
    s.write(REGISTERS, 1, [0])
    s.burst(rng, 2)
    s.write(TONEMAP, 0, [0x8FFF] * 4)
    s.burst(rng, 1, last_beats=1)
    s.read(REGISTERS, 5)
    s.read(REGISTERS, 6)
    return s


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else "."
    os.makedirs(out, exist_ok=True)
    s = build(random.Random(0x5EED))

    with open(os.path.join(out, "beats.hex"), "w") as f:
        for beat in s.beats:
            f.write("%09x\n" % beat)
    with open(os.path.join(out, "responses.hex"), "w") as f:
        for byte in s.responses:
            f.write("%03x\n" % byte)
    with open(os.path.join(out, "symbol_x.hex"), "w") as f:
        for values, _, _ in s.symbols:
            for value in values:
                f.write("%04x\n" % (value & 0xFFFF))
    with open(os.path.join(out, "symbol_mask.hex"), "w") as f:
        for _, mask, flush in s.symbols:
            f.write("%01x%032x\n" % (flush, mask))
    with open(os.path.join(out, "counts.hex"), "w") as f:
        f.write("%08x\n%08x\n%08x\n" % (len(s.beats), len(s.responses), len(s.symbols)))
    print("beats %d responses %d symbols %d" % (len(s.beats), len(s.responses), len(s.symbols)))


if __name__ == "__main__":
    main()
