#!/usr/bin/env python3
"""Bit-exact functional model of the Ionian-RMSC remosaic engine."""

import math
import sys
from dataclasses import dataclass
from pathlib import Path

END_MARK = 0xFFFFFFFF
COST_INVALID = 32767
WORDS_PER_BAND = 1024

# STATUS and IRQ_ENABLE bits
TAG_ERROR = 1 << 0
READ_ERROR = 1 << 1
FRAME_DONE = 1 << 2
FRAME_START = 1 << 3
STATUS_BITS = TAG_ERROR | READ_ERROR | FRAME_DONE | FRAME_START

# Piecewise-linear tables

T = [math.floor(256 * math.log2(1 + q / 64) + 0.5) for q in range(65)]
E = [math.floor(65536 * (2 ** (q / 64) - 1) + 0.5) for q in range(65)]


def log2(v):
    if v == 0:
        return 0
    e = v.bit_length() - 1
    if e <= 11:
        m = (v << (11 - e)) & 0x7FF
    else:
        m = (v >> (e - 11)) & 0x7FF
    q = m >> 5
    t = m & 31
    return 256 * e + T[q] + ((T[q + 1] - T[q]) * t >> 5)


def exp2(u):
    e = u >> 8
    q = (u >> 2) & 63
    t = u & 3
    m = E[q] + ((E[q + 1] - E[q]) * t >> 2)
    return ((65536 + m) << e) >> 16


# Color filter of the input, r = y mod 4 down and x mod 4 across

CFA = ["WBWG", "BWGW", "WGWR", "GWRW"]


def bayer_color(r, x):
    if r % 2 == 0 and x % 2 == 0:
        return "R"
    if r % 2 == 1 and x % 2 == 1:
        return "B"
    return "G"


def mem16(address):
    return ((address >> 1) * 97 + (address >> 9) * 61 + 500) & 0xFFFF


# Tracker

def tracker_update(ratio, d):
    diff = d - ratio
    return min(1024, max(0, ratio + (diff >> 3)))


# Frame configuration

@dataclass
class FrameConfig:
    enable: int
    prev_enable: int
    ratio_load: int
    bands: int
    stripes: int
    ratio_init: int
    short_weight: int
    cost_shift: int
    sat_log: int
    prev_base: int
    prev_stride: int

    @classmethod
    def from_registers(cls, ctrl, geometry, ratio_init, merge, prev_base, prev_stride):
        return cls(
            enable=ctrl & 1,
            prev_enable=(ctrl >> 1) & 1,
            ratio_load=(ctrl >> 2) & 1,
            bands=(geometry & 0x3F) + 1,
            stripes=((geometry >> 8) & 0x3F) + 1,
            ratio_init=ratio_init & 0x7FF,
            short_weight=merge & 0xFF,
            cost_shift=(merge >> 8) & 0xF,
            sat_log=(merge >> 16) & 0xFFF,
            prev_base=prev_base & 0xFFFFFE00,
            prev_stride=prev_stride & 0xFFFFFE00,
        )


def expected_tag(exposure, row, word, band, stripe):
    tag = exposure
    if word == 0:
        tag |= 1 << 1
        if row == 0 and exposure == 0:
            tag |= 1 << 2
            if band == 0:
                tag |= 1 << 3
                if stripe == 0:
                    tag |= 1 << 4
    return tag


def row_burst_address(config, y, stripe):
    return (config.prev_base + y * config.prev_stride + 512 * stripe) & 0xFFFFFFFF


# Matching

def candidate_valid(o, j):
    return 64 - 2 * j <= o <= 190 - 2 * j


def block_cost(long_logs, short_logs, j, o):
    if not candidate_valid(o, j):
        return COST_INVALID
    cost = 0
    for r in range(4):
        for c in (2 * j, 2 * j + 1):
            cost += abs(long_logs[r][c] - short_logs[r][c + o - 64])
    return cost


def match_block(long_logs, short_logs, j):
    best_offset = 0
    best_cost = None
    for o in range(128):
        cost = block_cost(long_logs, short_logs, j, o)
        if best_cost is None or cost < best_cost:
            best_cost = cost
            best_offset = o
    return best_offset, best_cost


# Merge

def merge_white(lv, sv, cost, config):
    penalty = min(255, cost >> config.cost_shift)
    if lv >= config.sat_log:
        ws = 255
    else:
        ws = max(0, config.short_weight - penalty)
    wl = 256 - ws
    return (wl * exp2(lv) + ws * exp2(sv) + 128) >> 8


# Infill of one block

def infill_block(whites, long_rows, j, prev_site):
    # whites[r][c] is the merged white at white column 2j+c of row r.
    # prev_site(r, x) gives the previous frame, and is None in a fallback band.
    colors = {"R": [], "G": [], "B": []}
    for r in range(4):
        for x in range(4 * j, 4 * j + 4):
            name = CFA[r][x % 4]
            if name != "W":
                colors[name].append(long_rows[r][x])
    mean_color = {
        "R": (sum(colors["R"]) + 1) >> 1,
        "G": (sum(colors["G"]) + 2) >> 2,
        "B": (sum(colors["B"]) + 1) >> 1,
    }

    block_white = (sum(whites[r][c] for r in range(4) for c in range(2)) + 4) >> 3

    out = []
    for r in range(4):
        for dx in range(4):
            qr = r >> 1
            qc = dx >> 1
            quad_white = (whites[2 * qr][qc] + whites[2 * qr + 1][qc] + 1) >> 1
            color = mean_color[bayer_color(r, dx)]
            e_cur = log2(color) + log2(quad_white) - log2(block_white)
            if prev_site is None:
                e = e_cur
            else:
                x = 4 * j + dx
                p = prev_site(r, x)
                quad_sum = 0
                for pr in (2 * qr, 2 * qr + 1):
                    for px in (4 * j + 2 * qc, 4 * j + 2 * qc + 1):
                        quad_sum += prev_site(pr, px)
                prev_quad = (quad_sum + 2) >> 2
                e_prev = log2(p) + log2(quad_white) - log2(prev_quad)
                e = (e_cur + e_prev) >> 1
            out.append(exp2(min(4095, max(0, e))))
    return out


# Status and interrupt registers

class StatusRegisters:
    """STATUS (W1C) and IRQ_ENABLE in the hclk domain, one step per hclk cycle."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.status = 0
        self.irq_enable = 0

    def step(self, events=0, clear=0, irq_enable=None):
        # An event in the cycle of a W1C write of its bit wins.
        self.status = ((self.status & ~clear) | events) & STATUS_BITS
        if irq_enable is not None:
            self.irq_enable = irq_enable & STATUS_BITS

    def read_status(self):
        return self.status

    def read_irq_enable(self):
        return self.irq_enable

    @property
    def irq(self):
        return int(self.status & self.irq_enable != 0)


# Whole stream

class Engine:
    def __init__(self, error_bursts=()):
        self.ratio = 0
        self.error_bursts = set(error_bursts)
        self.tag_error = False
        self.read_error = False
        self.frame_start = False
        self.frame_count = 0
        self.vectors = [None] * 256
        self.bay = []
        self.bay_fallback = []
        self.stats = {
            "offsets": [],
            "edge_offsets": [],
            "ratio_min": None,
            "ratio_max": None,
            "fallback_bands": [],
            "tag_errors": 0,
            "saturated_long": 0,
            "bands": 0,
        }

    def final_status(self):
        # FRAME_DONE is left to the testbench, which sees every frame end.
        status = 0
        if self.tag_error:
            status |= TAG_ERROR
        if self.read_error:
            status |= READ_ERROR
        if self.frame_start:
            status |= FRAME_START
        return status

    def note_ratio(self):
        s = self.stats
        s["ratio_min"] = self.ratio if s["ratio_min"] is None else min(s["ratio_min"], self.ratio)
        s["ratio_max"] = self.ratio if s["ratio_max"] is None else max(s["ratio_max"], self.ratio)

    def run_frame(self, config, words, frame_index):
        # The frame's first word is taken, and its configuration captured.
        self.frame_start = True
        if config.ratio_load:
            self.ratio = min(1024, config.ratio_init)

        position = 0
        for stripe in range(config.stripes):
            for band in range(config.bands):
                band_words = words[position:position + WORDS_PER_BAND]
                position += WORDS_PER_BAND
                first_of_frame = stripe == 0 and band == 0
                last_of_frame = stripe == config.stripes - 1 and band == config.bands - 1
                self.run_band(config, band_words, frame_index, stripe, band,
                              first_of_frame, last_of_frame)

        self.frame_count += 1

    def run_band(self, config, band_words, frame_index, stripe, band, first_of_frame, last_of_frame):
        long_rows = [[0] * 256 for _ in range(4)]
        short_rows = [[0] * 256 for _ in range(4)]
        short_logs = [[0] * 128 for _ in range(4)]
        long_logs = [[0] * 128 for _ in range(4)]

        # Input words and tag check
        index = 0
        for r in range(4):
            for exposure in (0, 1):
                rows = short_rows if exposure else long_rows
                for w in range(128):
                    word = band_words[index]
                    index += 1
                    if (word >> 24) != expected_tag(exposure, r, w, band, stripe):
                        self.tag_error = True
                        self.stats["tag_errors"] += 1
                    rows[r][2 * w] = word & 0xFFF
                    rows[r][2 * w + 1] = (word >> 12) & 0xFFF

                # Tracker, one short white site per word in arrival order
                if exposure == 1:
                    for k in range(128):
                        x = 2 * k + (r % 2)
                        long_log = log2(long_rows[r][x])
                        short_log = log2(short_rows[r][x])
                        short_logs[r][k] = min(4095, short_log + self.ratio)
                        self.ratio = tracker_update(self.ratio, long_log - short_log)
                        self.note_ratio()

        for r in range(4):
            for k in range(128):
                long_site = long_rows[r][2 * k + (r % 2)]
                long_logs[r][k] = log2(long_site)
                self.stats["saturated_long"] += long_site == 4095

        # Previous-frame tile
        y0 = 4 * band
        fallback = not config.prev_enable
        if config.prev_enable:
            for r in range(4):
                if row_burst_address(config, y0 + r, stripe) in self.error_bursts:
                    fallback = True
                    self.read_error = True

        def prev_site(r, x):
            return mem16((row_burst_address(config, y0 + r, stripe) + 2 * x) & 0xFFFFFFFF)

        frame_band = config.bands * stripe + band
        self.stats["bands"] += 1
        if fallback:
            self.stats["fallback_bands"].append((frame_index, stripe, band))

        for j in range(64):
            offset, cost = match_block(long_logs, short_logs, j)
            self.vectors[64 * (frame_band % 4) + j] = offset | (cost << 8)
            self.stats["offsets"].append(offset)
            if j in (0, 63):
                self.stats["edge_offsets"].append((frame_index, stripe, band, j, offset))

            whites = [[0, 0] for _ in range(4)]
            for r in range(4):
                for c in range(2):
                    column = 2 * j + c
                    whites[r][c] = merge_white(long_logs[r][column],
                                               short_logs[r][column + offset - 64],
                                               cost, config)

            normal = infill_block(whites, long_rows, j, None if fallback else prev_site)
            if fallback:
                degraded = normal
            else:
                degraded = infill_block(whites, long_rows, j, None)

            for site in range(16):
                tag = 0
                if site == 0:
                    tag |= 1 << 0
                    if j == 0:
                        tag |= 1 << 1
                        if band == 0:
                            tag |= 1 << 2
                            if first_of_frame:
                                tag |= 1 << 3
                if last_of_frame and j == 63 and site == 15:
                    tag |= 1 << 4
                self.bay.append(normal[site] | (tag | (fallback << 5)) << 16)
                self.bay_fallback.append(degraded[site] | (tag | 1 << 5) << 16)


# Case files

def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def write_hex(path, values, digits):
    Path(path).write_text("".join(f"{v:0{digits}x}\n" for v in values))


def read_frames(path):
    values = read_hex(path)
    configs = []
    index = 0
    while values[index] != END_MARK:
        configs.append(FrameConfig.from_registers(*values[index:index + 6]))
        index += 6
    return configs


def run_case(folder):
    folder = Path(folder)
    words = read_hex(folder / "pix.hex")
    configs = read_frames(folder / "frames.hex")
    errors = read_hex(folder / "errors.hex")
    if errors[-1] != END_MARK:
        raise ValueError("errors.hex lacks its end mark")

    needed = sum(WORDS_PER_BAND * c.bands * c.stripes for c in configs)
    if needed != len(words):
        raise ValueError(f"pix.hex has {len(words)} words, the frames need {needed}")

    engine = Engine(errors[:-1])
    position = 0
    for frame_index, config in enumerate(configs):
        if not config.enable:
            raise ValueError(f"frame {frame_index} has CTRL.ENABLE low")
        count = WORDS_PER_BAND * config.bands * config.stripes
        engine.run_frame(config, words[position:position + count], frame_index)
        position += count

    write_hex(folder / "bay.hex", engine.bay, 6)
    write_hex(folder / "bay_fallback.hex", engine.bay_fallback, 6)
    write_hex(folder / "vectors.hex",
              [END_MARK if v is None else v for v in engine.vectors], 8)
    write_hex(folder / "final.hex", [engine.ratio, engine.final_status(), engine.frame_count], 8)
    return engine


def print_stats(name, engine):
    s = engine.stats
    histogram = [0] * 8
    for o in s["offsets"]:
        histogram[o >> 4] += 1
    print(f"{name}: {len(engine.bay)} output sites, {s['bands']} bands, "
          f"{engine.frame_count} frames")
    print("  offsets by 16: " + " ".join(f"{16 * i}-{16 * i + 15}:{n}"
                                         for i, n in enumerate(histogram)))
    print(f"  distinct offsets {len(set(s['offsets']))}, "
          f"ratio {s['ratio_min']} to {s['ratio_max']}, final {engine.ratio}")
    edges = " ".join(f"f{f}s{st}b{b}j{j}={o}" for f, st, b, j, o in s["edge_offsets"])
    print(f"  edge blocks {edges}")
    print(f"  fallback bands {s['fallback_bands'] or 'none'}, "
          f"tag errors {s['tag_errors']}, read error {int(engine.read_error)}, "
          f"saturated long whites {s['saturated_long']}")


def main(argv):
    if len(argv) != 2:
        print("usage: rmsc_model.py CASE_FOLDER", file=sys.stderr)
        return 2
    engine = run_case(argv[1])
    print_stats(Path(argv[1]).name, engine)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
