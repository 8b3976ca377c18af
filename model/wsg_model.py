#!/usr/bin/env python3
"""Reference model of wsg_slice in plain Python, the twin of wsg_ref_pkg.sv."""

import argparse
import sys

CELLS = 32
FOOTPRINT = 8
LAYERS_RESIDENT = 4
BEATS_PER_LAYER = 256
CELL_LIMIT = 24


# Arithmetic

def round_half_even(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def row_weight(vtap, wweight):
    return min(round_half_even(vtap * wweight, 15), 0xFFFF)


def weighted_visibility(sample, weight):
    result = round_half_even(sample * weight, 15)
    assert -(1 << 17) <= result < (1 << 17)
    return result


def lane_product(weighted, utap):
    result = round_half_even(weighted * utap, 10)
    assert -(1 << 23) <= result < (1 << 23)
    return result


def saturate32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def coefficient(word, index):
    return (word >> (16 * index)) & 0xFFFF


# Beats

class Beat:
    def __init__(self, i=0, q=0, u=0, u_phase=0, v=0, v_phase=0, w=0, w_phase=0, close=0):
        self.i = i
        self.q = q
        self.u = u
        self.u_phase = u_phase
        self.v = v
        self.v_phase = v_phase
        self.w = w
        self.w_phase = w_phase
        self.close = close

    @classmethod
    def unpack(cls, data):
        return cls(i=signed(data, 16),
                   q=signed(data >> 16, 16),
                   u=(data >> 32) & 0x1F,
                   u_phase=(data >> 40) & 0x3F,
                   v=(data >> 48) & 0x1F,
                   v_phase=(data >> 56) & 0x3F,
                   w=(data >> 64) & 0xFF,
                   w_phase=(data >> 72) & 0x3F,
                   close=(data >> 80) & 1)

    def pack(self):
        return ((self.i & 0xFFFF)
                | (self.q & 0xFFFF) << 16
                | self.u << 32
                | self.u_phase << 40
                | self.v << 48
                | self.v_phase << 56
                | self.w << 64
                | self.w_phase << 72
                | self.close << 80)


SLOT_CYCLES = 32
SAFE_AFTER_READ = 6


def read_cycle(position, u, x, y):
    return SLOT_CYCLES * position + 4 * y + (2 if x >= 4 else 0) + (1 if (u + x) % 4 >= 2 else 0)


def visibility_cycles(lanes):
    return SLOT_CYCLES * LAYERS_RESIDENT // lanes


def hazard_stall(prev, beat, lanes=LAYERS_RESIDENT):
    stall = 0
    for y in range(FOOTPRINT):
        for x in range(FOOTPRINT):
            row = prev.v + y - beat.v
            column = prev.u + x - beat.u
            if 0 <= row < FOOTPRINT and 0 <= column < FOOTPRINT:
                need = (read_cycle(0, prev.u, x, y) + SAFE_AFTER_READ - visibility_cycles(lanes)
                        - read_cycle(0, beat.u, column, row))
                stall = max(stall, need + need % 2)
    return stall


# Slice

class Slice:
    def __init__(self, lanes=LAYERS_RESIDENT):
        self.lanes = lanes
        self.table = [0] * 256
        self.reset()

    def reset(self):
        self.layers = {}
        self.base = None
        self.predecessor = None
        self.drains = []
        self.gridded = 0
        self.dropped = 0
        self.hazard_cycles = 0

    def grid(self, beat):
        u_words = (self.table[2 * beat.u_phase], self.table[2 * beat.u_phase + 1])
        v_words = (self.table[2 * beat.v_phase], self.table[2 * beat.v_phase + 1])
        w_word = self.table[128 + beat.w_phase]
        utaps = [coefficient(u_words[x // 4], x % 4) for x in range(FOOTPRINT)]
        vtaps = [coefficient(v_words[y // 4], y % 4) for y in range(FOOTPRINT)]
        for k in range(LAYERS_RESIDENT):
            cells = self.layers.setdefault(self.base + k, [[0, 0] for _ in range(CELLS * CELLS)])
            for y in range(FOOTPRINT):
                weight = row_weight(vtaps[y], coefficient(w_word, k))
                weighted = (weighted_visibility(beat.i, weight), weighted_visibility(beat.q, weight))
                for x in range(FOOTPRINT):
                    cell = cells[(beat.v + y) * CELLS + beat.u + x]
                    for part in range(2):
                        cell[part] = saturate32(cell[part] + lane_product(weighted[part], utaps[x]))

    def drain(self, layer):
        cells = self.layers.pop(layer, None)
        for address in range(BEATS_PER_LAYER):
            data = 0
            for column in range(4):
                x = 4 * (address % 8) + column
                y = address // 8
                value_i, value_q = cells[y * CELLS + x] if cells else (0, 0)
                word = (value_q & 0xFFFFFFFF) << 32 | (value_i & 0xFFFFFFFF)
                data |= word << (64 * column)
            self.drains.append((layer, int(address == BEATS_PER_LAYER - 1), data))
        self.predecessor = None

    def drain_window(self):
        for layer in range(self.base, self.base + LAYERS_RESIDENT):
            self.drain(layer)
        self.base = None

    def accept(self, beat):
        out_of_window = self.base is not None and beat.w < self.base
        if beat.u > CELL_LIMIT or beat.v > CELL_LIMIT or out_of_window:
            self.dropped += 1
            if beat.close and self.base is not None:
                self.drain_window()
            return

        if self.base is None:
            self.base = beat.w
        if beat.w > self.base:
            for layer in range(self.base, min(beat.w, self.base + LAYERS_RESIDENT)):
                self.drain(layer)
            self.base = beat.w

        self.grid(beat)
        self.gridded += 1
        if self.predecessor is not None:
            self.hazard_cycles += hazard_stall(self.predecessor, beat, self.lanes)
        self.predecessor = beat

        if beat.close:
            self.drain_window()


# Fixed cases shared with the SystemVerilog self-test

class XorShift:
    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFF or 1

    def next(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x


def random_case(model, seed, count):
    rng = XorShift(seed)
    for address in range(256):
        high = rng.next()
        low = rng.next()
        model.table[address] = high << 32 | low
    w_now = 240 + seed % 13
    for _ in range(count):
        r0, r1, r2 = rng.next(), rng.next(), rng.next()
        select = (r2 >> 8) % 16
        if select == 0:
            w_now = (r2 >> 12) & 0xFF
        elif select <= 2:
            w_now = min(255, w_now + 1 + (r2 >> 12) % 5)
        beat = Beat(i=signed(r0, 16),
                    q=signed(r0 >> 16, 16),
                    u=r1 % 27,
                    u_phase=(r1 >> 8) & 0x3F,
                    v=(r1 >> 16) % 27,
                    v_phase=(r1 >> 24) & 0x3F,
                    w=w_now,
                    w_phase=(r2 >> 12) & 0x3F,
                    close=int((r2 >> 20) % 8 == 0))
        if (r2 >> 24) % 4 == 0 and model.predecessor is not None and model.predecessor.v <= 17:
            beat.v = model.predecessor.v + 7
            beat.u = max(0, min(CELL_LIMIT, model.predecessor.u + (r2 >> 26) % 15 - 7))
        model.accept(Beat.unpack(beat.pack()))
    if model.base is not None:
        model.accept(Beat(u=31, close=1))


def saturation_case(model):
    for address in range(256):
        model.table[address] = 0xFFFF_FFFF_FFFF_FFFF
    for _ in range(520):
        model.accept(Beat(i=32767, q=-32768, u=3, v=5, w=7))
    model.accept(Beat(i=-1, q=1, u=3, v=5, w=7, close=1))


def run_case(number, lanes=LAYERS_RESIDENT):
    model = Slice(lanes)
    if number == 0:
        saturation_case(model)
    else:
        random_case(model, 0x1234567 * number, 40 * number)
    return model


def print_case(number, out, lanes=LAYERS_RESIDENT):
    model = run_case(number, lanes)
    for layer, last, data in model.drains:
        out.write(f"D {number} {layer:03x} {last} {data:064x}\n")
    out.write(f"C {number} {model.gridded} {model.dropped} {len(model.drains)} {model.hazard_cycles}\n")


# Hand-checked values

def self_test():
    # row weight ties and saturation
    assert row_weight(0x4000, 0x0001) == 0
    assert row_weight(0x4000, 0x0003) == 2
    assert row_weight(0x8000, 0x8000) == 0x8000
    assert row_weight(0xFFFF, 0xFFFF) == 0xFFFF
    assert row_weight(0x8001, 0xFFFF) == 0xFFFF
    assert row_weight(0x8000, 0xFFFF) == 0xFFFF
    assert row_weight(0x7FFF, 0xFFFF) == 0xFFFD

    # weighted visibility ties, both signs
    assert weighted_visibility(1, 0x4000) == 0
    assert weighted_visibility(3, 0x4000) == 2
    assert weighted_visibility(-1, 0x4000) == 0
    assert weighted_visibility(-3, 0x4000) == -2
    assert weighted_visibility(-32768, 0xFFFF) == -65535
    assert weighted_visibility(32767, 0xFFFF) == 65533

    # lane product ties, both signs
    assert lane_product(1, 512) == 0
    assert lane_product(3, 512) == 2
    assert lane_product(-1, 512) == 0
    assert lane_product(-3, 512) == -2
    assert lane_product(-65535, 0xFFFF) == -4194176
    assert lane_product(65533, 0xFFFF) == 4194048

    # 32-bit add at both ends
    assert saturate32(0x7FFFFFF0 + 0x100) == 0x7FFFFFFF
    assert saturate32(-0x7FFFFFF0 - 0x100) == -0x80000000
    assert saturate32(0x7FFFFFFF - 5) == 0x7FFFFFFA

    # hazard stalls
    assert hazard_stall(Beat(u=8, v=0), Beat(u=8, v=7)) == 2
    assert hazard_stall(Beat(u=8, v=0), Beat(u=12, v=7)) == 4
    assert hazard_stall(Beat(u=12, v=0), Beat(u=8, v=7)) == 0
    assert hazard_stall(Beat(u=8, v=0), Beat(u=15, v=7)) == 4
    assert hazard_stall(Beat(u=8, v=0), Beat(u=16, v=7)) == 0
    assert hazard_stall(Beat(u=8, v=0), Beat(u=8, v=6)) == 0
    assert hazard_stall(Beat(u=12, v=0), Beat(u=5, v=7)) == 0
    assert hazard_stall(Beat(u=9, v=3), Beat(u=10, v=10)) == 4

    # at two lanes a slot is read 64 cycles apart, and nothing is held
    assert read_cycle(1, 0, 0, 0) == 32 and read_cycle(1, 0, 7, 7) == 63 and read_cycle(0, 1, 7, 0) == 2
    assert visibility_cycles(2) == 64 and visibility_cycles(4) == 32
    assert hazard_stall(Beat(u=8, v=0), Beat(u=12, v=7), 2) == 0
    assert hazard_stall(Beat(u=8, v=0), Beat(u=8, v=7), 2) == 0

    # window, retire and drain order
    model = Slice()
    model.accept(Beat(u=0, v=0, w=10))
    model.accept(Beat(u=0, v=0, w=12))
    assert [d[0] for d in model.drains[::256]] == [10, 11]
    model.accept(Beat(u=30, v=0, w=20, close=1))
    assert [d[0] for d in model.drains[::256]] == [10, 11, 12, 13, 14, 15]
    assert model.base is None and model.dropped == 1
    model.accept(Beat(u=31, close=1))
    assert len(model.drains) == 6 * 256
    model.accept(Beat(u=0, v=0, w=254, close=1))
    assert [d[0] for d in model.drains[6 * 256::256]] == [254, 255, 256, 257]

    # saturation reaches both ends through the datapath
    model = run_case(0)
    layer, last, data = model.drains[256 * 1 + 8 * 5]
    assert layer == 8 and (data >> 192) & ((1 << 64) - 1) == 0x80000080_7FFFFF7F
    assert model.drains[0][0] == 7


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", type=int, default=0, help="print fixed cases 0 to N-1")
    parser.add_argument("--lanes", type=int, default=LAYERS_RESIDENT, choices=(2, 4), help="layer lanes")
    args = parser.parse_args()
    self_test()
    for number in range(args.cases):
        print_case(number, sys.stdout, args.lanes)
    if not args.cases:
        print("model self-test passed")


if __name__ == "__main__":
    main()
