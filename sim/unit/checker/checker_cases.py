#!/usr/bin/env python3
# ============================================================================
# checker_cases.py : checker stimulus and reference output
# ============================================================================
"""Writes stimulus.hex, expected.hex and case.txt for one checker case.

The reference follows the consistency and hole-fill rules of the design
specification directly, one frame at a time, and the input stream rules of
the checker (drop until frame start, cut rows, aborted frames).
"""

import argparse
import os
import random
import sys

WIDTH = 1280
INVALID = 0x010
KIND_PAIR, KIND_ROW, KIND_START, KIND_END = 0, 1, 2, 3
ABORTED = 0x10
STORE_FAULT = 0x40

# Expected-word marks above the 36-bit entry: a reset segment boundary, and
# a ROW record whose store fault bit may take either value
SEGMENT = 1 << 36
FAULT_FREE = 1 << 37

# stimulus commands
WRITE, CONFIG, CHECKER_RESET, SEARCH_RESET, FINISH, REFUSED_WRITE, FREE_WRITE = 0, 1, 2, 3, 4, 5, 6
MUST_WAIT = 1 << 40


def encode(dx, dy):
    return ((dy & 0xF) << 5) | (dx & 0x1F)


def decode(code):
    dx = code & 0x1F
    dy = (code >> 5) & 0xF
    if dx >= 16:
        dx -= 32
    if dy >= 8:
        dy -= 16
    return dx, dy


def in_range(code):
    dx, dy = decode(code & 0x1FF)
    return -12 <= dx <= 12 and -4 <= dy <= 4


def word(state, forward):
    """Output word of a forward entry {margin[13:9], vector[8:0]}."""
    return ((forward >> 9) & 0x1F) << 11 | state << 9 | (forward & 0x1FF)


def entry(kind, data):
    return (kind << 34) | (data & ((1 << 34) - 1))


# ----------------------------------------------------------------------------
# Reference: consistency check and hole fill
# ----------------------------------------------------------------------------
# Words of each kind in the expected output, and the words that only the
# right margin source gets right: a filled word whose own margin or whose
# other checked neighbours' margins differ from the one it takes, and an
# invalid or pad word whose input margin is not 0
MARGIN_STATS = dict.fromkeys(["checked", "filled", "filled, own margin differs",
                              "filled, another neighbour's margin differs", "invalid, input margin set",
                              "pad, input margin set"], 0)


def check_frame(rows, threshold, fill_min, out_rows=None):
    """rows: list of (pad, forward[WIDTH], backward[WIDTH]); returns words.

    A forward entry holds the margin above its 9-bit vector. A checked word
    carries its own margin, a filled word the margin of the neighbour whose
    vector it takes, and an invalid or pad word is 0.
    """
    height = len(rows)
    if out_rows is None:
        out_rows = height
    checked = []
    for y, (pad, forward, _) in enumerate(rows):
        line = [None] * WIDTH
        if not pad:
            for x in range(WIDTH):
                f = forward[x]
                if not in_range(f):
                    continue
                dx, dy = decode(f & 0x1FF)
                ex, ey = x + dx, y + dy
                if not (0 <= ex < WIDTH and 0 <= ey < height):
                    continue
                b = rows[ey][2][ex]
                if not in_range(b):
                    continue
                bx, by = decode(b)
                if abs(dx + bx) + abs(dy + by) <= threshold:
                    line[x] = f
        checked.append(line)

    order = [(-1, 0), (1, 0), (0, -1), (0, 1), (-1, -1), (1, -1), (-1, 1), (1, 1)]
    words = []
    for y in range(out_rows):
        pad = rows[y][0]
        line = []
        for x in range(WIDTH):
            own_margin = rows[y][1][x] >> 9 if x < len(rows[y][1]) else 0
            if pad:
                MARGIN_STATS["pad, input margin set"] += own_margin != 0
                line.append(0)
                continue
            if checked[y][x] is not None:
                MARGIN_STATS["checked"] += 1
                line.append(word(1, checked[y][x]))
                continue
            neighbours = []
            for ox, oy in order:
                nx, ny = x + ox, y + oy
                if 0 <= nx < WIDTH and 0 <= ny < height and checked[ny][nx] is not None:
                    neighbours.append(checked[ny][nx])
            if fill_min != 0 and len(neighbours) >= fill_min:
                first = neighbours[0]
                MARGIN_STATS["filled"] += 1
                MARGIN_STATS["filled, own margin differs"] += first >> 9 != own_margin
                MARGIN_STATS["filled, another neighbour's margin differs"] += \
                    any(other >> 9 != first >> 9 for other in neighbours[1:])
                line.append(word(2, first))
            else:
                MARGIN_STATS["invalid, input margin set"] += own_margin != 0
                line.append(0)
        words.append((pad, line))
    return words


class Reference:
    """Input stream rules of the checker, feeding check_frame."""

    def __init__(self, lines):
        self.lines = lines
        self.state = "drop"
        self.expected = []
        self.drops = 0
        self.threshold = 1
        self.fill_min = 2
        self.frame = None
        self.faults = []

    def emit_frame(self, end_entry, complete=True):
        fs, rows, threshold, fill_min = self.frame
        out_rows = len(rows) if complete else max(0, len(rows) - 5)
        self.expected.append(fs)
        for y, (pad, line) in enumerate(check_frame(rows, threshold, fill_min, out_rows)):
            self.expected.append(entry(KIND_ROW, (self.fault_bit(y) << 11) | (pad << 10) | y)
                                 | (FAULT_FREE if self.fault_free(y) else 0))
            self.expected.extend(line)
        if complete:
            self.expected.append(end_entry)

    # The checker ORs the fault of every row record it has taken into the
    # frame's flag. The record of output row y is written in pass y + 1,
    # which has taken rows up to y + 5 at least and y + 7 at most.
    def fault_bit(self, y):
        return int(bool(self.faults) and min(self.faults) <= y + 5)

    def fault_free(self, y):
        return bool(self.faults) and y + 5 < min(self.faults) <= y + 7

    def abort_entry(self):
        fs = self.frame[0]
        number = fs & 0xFFFF
        flags = (fs >> 16) & 0xFF
        fault = STORE_FAULT if self.faults else 0
        return entry(KIND_END, (number << 16) | (flags | ABORTED | fault))

    def close_row(self, cut):
        rows = self.frame[1]
        pad, forward, backward = self.row
        if cut:
            pad = 1
            forward = forward + [INVALID] * (WIDTH - len(forward))
            backward = backward + [INVALID] * (WIDTH - len(backward))
        rows.append((pad, forward, backward))
        self.row = None

    def write(self, value):
        kind = value >> 34
        missed = (value >> 8) & 1
        while True:
            if self.state == "drop":
                if kind == KIND_START:
                    self.start(value)
                else:
                    self.drops += 1
                return
            if self.state == "idle":
                if kind == KIND_START:
                    self.start(value)
                elif kind == KIND_END and missed:
                    self.expected.append(value)
                else:
                    self.drops += 1
                return
            # in a frame
            if self.row is not None:
                if kind == KIND_PAIR:
                    self.row[1].append(((value >> 18) & 0x1F) << 9 | (value & 0x1FF))
                    self.row[2].append((value >> 9) & 0x1FF)
                    if len(self.row[1]) == WIDTH:
                        self.close_row(False)
                    return
                self.close_row(True)
                continue
            if kind == KIND_PAIR:
                self.drops += 1
                return
            if kind == KIND_ROW:
                if len(self.frame[1]) == self.lines:
                    self.drops += 1
                else:
                    if (value >> 11) & 1:
                        self.faults.append(len(self.frame[1]))
                    self.row = ((value >> 10) & 1, [], [])
                return
            if kind == KIND_START or missed:
                self.emit_frame(self.abort_entry())
                self.state = "idle"
                self.frame = None
                continue
            self.emit_frame(value | (STORE_FAULT if self.faults else 0))
            self.state = "idle"
            self.frame = None
            return

    def start(self, value):
        self.frame = (value, [], self.threshold, self.fill_min)
        self.faults = []
        self.row = None
        self.state = "frame"

    def search_reset(self):
        if self.state == "frame":
            if self.row is not None:
                self.close_row(True)
            self.emit_frame(self.abort_entry())
            self.state = "idle"
            self.frame = None

    def checker_reset(self):
        if self.state == "frame":
            self.emit_frame(None, complete=False)
        self.frame = None
        self.row = None
        self.state = "drop"
        self.expected.append(None)


# ----------------------------------------------------------------------------
# Vector fields
# ----------------------------------------------------------------------------
def clamp(value, low, high):
    return max(low, min(high, value))


def field(kind, height, rng):
    forward = [[0] * WIDTH for _ in range(height)]
    backward = [[0] * WIDTH for _ in range(height)]
    if kind[0] == "pan":
        _, dx, dy = kind
        for y in range(height):
            forward[y] = [encode(dx, dy)] * WIDTH
            backward[y] = [encode(-dx, -dy)] * WIDTH
    elif kind[0] == "shear":
        for y in range(height):
            for x in range(WIDTH):
                dx = clamp((y - height // 2) * 2 + (x % 5) - 2, -12, 12)
                dy = clamp(x // 160 - 4, -4, 4)
                forward[y][x] = encode(dx, dy)
                backward[y][x] = encode(-dx, -dy)
    elif kind[0] == "random":
        for y in range(height):
            for x in range(WIDTH):
                forward[y][x] = encode(rng.randint(-12, 12), rng.randint(-4, 4))
                backward[y][x] = encode(rng.randint(-12, 12), rng.randint(-4, 4))
    elif kind[0] == "wide":
        # any 9-bit code, including the invalid code and out-of-range values
        for y in range(height):
            for x in range(WIDTH):
                forward[y][x] = rng.randrange(512)
                backward[y][x] = rng.randrange(512)
    elif kind[0] == "holes":
        # a pan with blobs of disagreeing backward vectors and stray forward vectors
        _, dx, dy = kind
        for y in range(height):
            forward[y] = [encode(dx, dy)] * WIDTH
            backward[y] = [encode(-dx, -dy)] * WIDTH
        for _ in range(height * 12):
            cx, cy = rng.randrange(WIDTH), rng.randrange(height)
            radius = rng.randint(0, 3)
            for y in range(max(0, cy - radius), min(height, cy + radius + 1)):
                for x in range(max(0, cx - radius * 3), min(WIDTH, cx + radius * 3 + 1)):
                    backward[y][x] = encode(rng.randint(-12, 12), rng.randint(-4, 4))
        for _ in range(height * 40):
            forward[rng.randrange(height)][rng.randrange(WIDTH)] = \
                encode(rng.randint(-12, 12), rng.randint(-4, 4))
    elif kind[0] == "noise":
        # near-consistent random motion, so the threshold decides
        for y in range(height):
            for x in range(WIDTH):
                forward[y][x] = encode(rng.randint(-12, 12), rng.randint(-4, 4))
        for y in range(height):
            for x in range(WIDTH):
                dx, dy = decode(forward[y][x])
                backward[y][x] = encode(clamp(-dx + rng.randint(-3, 3), -12, 12),
                                        clamp(-dy + rng.randint(-2, 2), -4, 4))
    else:
        raise ValueError("unknown field %r" % (kind,))

    # every forward vector gets a margin of 0 to 16 above its 9 bits
    for y in range(height):
        forward[y] = [code | rng.randint(0, 16) << 9 for code in forward[y]]
    return forward, backward


# ----------------------------------------------------------------------------
# Stream builder
# ----------------------------------------------------------------------------
class Stream:
    def __init__(self, lines, timing, rng):
        self.reset_start = None
        self.must_wait = 0
        self.lines = lines
        self.timing = timing
        self.rng = rng
        self.commands = []
        self.reference = Reference(lines)
        self.number = 0

    def gap_for(self, index):
        if self.timing == "dense":
            return 0 if index % 2 else 3
        if self.timing == "line":
            return 0 if index % 2 else 3
        if self.timing == "burst":
            return 0
        return self.rng.choice([0, 0, 0, 1, 2, 4, 7])

    def write(self, value, gap=0):
        self.commands.append((WRITE, gap, value))
        self.reference.write(value)

    def config(self, threshold, fill_min):
        position = len(self.reference.expected)
        self.commands.append((CONFIG, 0, (position << 8) | (fill_min << 4) | threshold))
        self.reference.threshold = threshold
        self.reference.fill_min = fill_min

    def checker_reset(self, cycles):
        self.commands.append((CHECKER_RESET, cycles, 0))
        self.reference.checker_reset()
        self.reset_start = "free"

    def refused_start(self):
        # written while the port still refuses after a checker reset, so the
        # checker never sees it and drops its frame
        self.commands.append((REFUSED_WRITE, 0, entry(KIND_START, self.number)))
        self.reference.drops += 1
        self.reset_start = None

    def search_reset(self, cycles):
        self.commands.append((SEARCH_RESET, cycles, 0))
        self.reference.search_reset()

    def frame_start(self, flags=0):
        value = entry(KIND_START, (flags << 16) | self.number)
        if getattr(self, "reset_start", None) == "free":
            # The first frame start after a checker reset goes in the first
            # cycle the port takes writes, never at a fixed gap, because the
            # end of the reset window is the FIFO's and moves by a cycle.
            self.commands.append((FREE_WRITE, 0, value | self.must_wait))
            self.reference.write(value)
        else:
            self.write(value, gap=40)
        self.reset_start = None
        self.must_wait = 0

    def frame_end(self, status=0, missed=0):
        self.write(entry(KIND_END, (self.number << 16) | (missed << 8) | status), gap=20)
        self.number = (self.number + 1) & 0xFFFF

    def row(self, y, pad, forward, backward, count=WIDTH, fault=0):
        line_gap = {"line": 3600 - 1 - (WIDTH // 2) * 5, "burst": 3600 - 1 - WIDTH}.get(self.timing, 0)
        self.write(entry(KIND_ROW, (fault << 11) | (pad << 10) | y), gap=max(line_gap, 0) if y else 2)
        for x in range(count):
            margin, vector = forward[x] >> 9, forward[x] & 0x1FF
            self.write(margin << 18 | backward[x] << 9 | vector, gap=self.gap_for(x))

    def frame(self, kind, pads=None, flags=0, rows=None, status=0, cut=None, faults=()):
        height = self.lines if rows is None else rows
        forward, backward = field(kind, height, self.rng)
        self.frame_start(flags)
        for y in range(height):
            pad = pads[y] if pads else 0
            count = WIDTH
            if cut and cut[0] == y:
                count = cut[1]
            self.row(y, pad, forward[y], backward[y], count, fault=int(y in faults))
        self.frame_end(status)

    def missed(self):
        self.write(entry(KIND_END, (self.number << 16) | (1 << 8) | 0x20), gap=30)
        self.number = (self.number + 1) & 0xFFFF

    def finish(self):
        drops = self.reference.drops
        self.commands.append((FINISH, 0, drops))


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def build(name, lines, rng):
    timing = {"dense": "dense", "stall": "dense", "hold": "dense", "burst": "burst",
              "malformed": "random", "full": "dense"}.get(name, "line")
    s = Stream(lines, timing, rng)

    if name == "pan":
        for dx, dy in [(0, 0), (12, 4), (-12, -4), (5, -3), (-7, 2)]:
            s.frame(("pan", dx, dy), flags=rng.randrange(16))
    elif name == "shear":
        s.config(1, 2)
        s.frame(("shear",))
        s.config(3, 1)
        s.frame(("shear",))
    elif name == "random":
        for threshold, fill_min in [(1, 2), (15, 2), (15, 0), (7, 8), (0, 1)]:
            s.config(threshold, fill_min)
            s.frame(("random",))
    elif name == "wide":
        for threshold, fill_min in [(15, 1), (8, 3)]:
            s.config(threshold, fill_min)
            s.frame(("wide",))
    elif name == "holes":
        for threshold, fill_min, dx, dy in [(1, 2, 3, 1), (0, 0, -4, 2), (1, 8, 2, -4),
                                            (15, 8, 0, 0), (2, 5, 11, 3)]:
            s.config(threshold, fill_min)
            s.frame(("holes", dx, dy))
    elif name == "noise":
        for threshold, fill_min in [(0, 2), (3, 2), (15, 8), (5, 1)]:
            s.config(threshold, fill_min)
            s.frame(("noise",))
    elif name == "pad":
        pads = [0] * lines
        pads[0] = pads[5] = pads[6] = 1
        for y in range(lines - 3, lines):
            pads[y] = 1
        s.config(15, 1)
        s.frame(("noise",), pads=pads, flags=0x01, status=0x01)
        s.frame(("holes", 1, 1), pads=[1] * lines, status=0x01)
        s.frame(("holes", -2, 0), pads=[0, 1] + [0] * (lines - 2))
    elif name in ("dense", "burst", "stall"):
        # back to back frames with a missed frame between, settings unchanged
        s.config(2, 2)
        s.frame(("noise",))
        s.frame(("holes", 6, -2))
        s.missed()
        s.frame(("random",))
        s.frame(("shear",))
    elif name == "hold":
        # long output holds push the input to the ring limit
        s.config(3, 2)
        for kind in [("noise",), ("random",), ("holes", -9, 3), ("noise",)]:
            s.frame(kind)
    elif name == "malformed":
        # entries before the first frame start are dropped after reset
        s.write(entry(KIND_PAIR, 5), gap=3)
        s.write(entry(KIND_ROW, 3))
        s.write(entry(KIND_END, 0x1234 << 16))
        s.write(entry(KIND_END, (0x77 << 16) | (1 << 8) | 0x20))
        s.config(1, 2)
        s.frame(("holes", 2, 0))
        s.missed()
        # stray entries between frames
        s.write(entry(KIND_PAIR, 7), gap=5)
        s.write(entry(KIND_ROW, 0))
        s.write(entry(KIND_END, 0x99 << 16))
        # frame cut by a new frame start, mid row (horizontal motion only)
        forward, backward = field(("pan", 3, 0), lines, rng)
        s.frame_start(0x08)
        for y in range(4):
            s.row(y, 0, forward[y], backward[y])
        s.row(4, 0, forward[4], backward[4], count=700)
        s.frame(("pan", -5, 0), flags=0x04)
        # frame cut by a missed frame end, at a row boundary (any motion)
        forward, backward = field(("random",), lines, rng)
        s.config(15, 3)
        s.frame_start(0x02)
        for y in range(7):
            s.row(y, 0, forward[y], backward[y])
        s.missed()
        # too many rows, and pairs with no row
        forward, backward = field(("pan", -1, 0), lines + 2, rng)
        s.frame_start()
        s.write(entry(KIND_PAIR, 9))
        for y in range(lines + 2):
            s.row(y, 0, forward[y], backward[y])
        s.frame_end()
        # row cut short by the frame end, and a pad row cut short
        forward, backward = field(("pan", 4, 0), lines, rng)
        s.frame_start()
        for y in range(lines):
            count = 1000 if y == lines - 1 else (3 if y == 2 else WIDTH)
            s.row(y, 1 if y == 2 else 0, forward[y], backward[y], count=count)
        s.frame_end()
        # short frame of two rows, and an empty frame
        s.frame(("random",), rows=2)
        s.frame(("random",), rows=0)
    elif name == "reset":
        s.config(1, 2)
        s.frame(("holes", 1, 0))
        # checker reset mid frame, then mid row of the next
        forward, backward = field(("random",), lines, rng)
        s.frame_start()
        for y in range(3):
            s.row(y, 0, forward[y], backward[y])
        s.checker_reset(20)
        for y in range(3, lines):
            s.row(y, 0, forward[y], backward[y])
        s.frame_end()
        s.config(2, 2)
        s.frame(("noise",))
        # search reset mid row: frame aborted, horizontal motion only
        forward, backward = field(("pan", -3, 0), lines, rng)
        s.frame_start(0x08)
        for y in range(6):
            s.row(y, 0, forward[y], backward[y])
        s.row(6, 0, forward[6], backward[6], count=333)
        s.search_reset(10)
        s.frame(("pan", 2, 1))
        # search reset at a row boundary with any motion
        forward, backward = field(("random",), lines, rng)
        s.config(15, 2)
        s.frame_start()
        for y in range(8):
            s.row(y, 0, forward[y], backward[y])
        s.search_reset(5)
        # search reset between frames, then checker reset between frames
        s.search_reset(5)
        s.frame(("shear",))
        s.checker_reset(3)
        s.must_wait = MUST_WAIT
        s.frame(("noise",))
    elif name == "reset_start":
        # frame starts at both ends of the window in which the port refuses
        s.config(1, 2)
        s.frame(("pan", 2, 0))
        for cycles in (1, 3, 20):
            s.checker_reset(cycles)
            forward, backward = field(("random",), lines, rng)
            s.refused_start()
            for y in range(lines):
                s.row(y, 0, forward[y], backward[y])
            s.frame_end()
            s.frame(("holes", -3, 1))
            s.checker_reset(cycles)
            s.must_wait = MUST_WAIT
            s.frame(("noise",))
        # reset mid row, then a start in the first free cycle
        forward, backward = field(("random",), lines, rng)
        s.frame_start()
        s.row(0, 0, forward[0], backward[0], count=500)
        s.checker_reset(2)
        s.must_wait = MUST_WAIT
        s.frame(("shear",))
    elif name == "fault":
        # store faults on row records: the flag reaches the later row
        # records of its frame and an ABORTED status, and a frame start
        # clears it
        s.config(1, 2)
        s.frame(("noise",), faults=(7,), status=STORE_FAULT)
        s.frame(("holes", 2, 1))
        s.frame(("noise",), faults=(0, 9), flags=0x04, status=0x44)
        forward, backward = field(("pan", 1, 0), lines, rng)
        s.frame_start(0x08)
        for y in range(6):
            s.row(y, 0, forward[y], backward[y], fault=int(y == 2))
        s.row(6, 0, forward[6], backward[6], count=400)
        s.search_reset(10)
        s.frame(("pan", -2, 1))
        forward, backward = field(("pan", 0, 2), lines, rng)
        s.frame_start(0x02)
        for y in range(4):
            s.row(y, 0, forward[y], backward[y], fault=int(y == 3))
        s.frame(("random",))
        # a FRAME_END without the bit takes it from the frame's rows
        s.frame(("pan", 1, -1), faults=(5,), status=0x01)
        s.frame(("noise",))
    elif name == "full":
        # the second frame is closed early, so its last ten rows are pad rows
        s.config(1, 2)
        s.frame(("noise",))
        s.frame(("pan", 7, -3), pads=[0] * (lines - 10) + [1] * 10, status=0x05)
    else:
        raise ValueError("unknown case " + name)
    s.finish()
    return s


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("--lines", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    s = build(args.case, args.lines, rng)
    os.makedirs(args.out, exist_ok=True)

    with open(os.path.join(args.out, "stimulus.hex"), "w") as f:
        for command, gap, data in s.commands:
            f.write("%016x\n" % ((command << 60) | (gap << 44) | data))

    expected = s.reference.expected
    segments = 0
    with open(os.path.join(args.out, "expected.hex"), "w") as f:
        for value in expected:
            if value is None:
                f.write("%010x\n" % SEGMENT)
                segments += 1
            else:
                f.write("%010x\n" % value)
        if not expected:
            f.write("%010x\n" % SEGMENT)

    with open(os.path.join(args.out, "case.txt"), "w") as f:
        f.write("case %s\nlines %d\nseed %d\ncommands %d\nexpected %d\nsegments %d\ndrops %d\n"
                % (args.case, args.lines, args.seed, len(s.commands), len(expected),
                   segments, s.reference.drops))
        for name, count in MARGIN_STATS.items():
            f.write("words %s: %d\n" % (name, count))
    print("margins: " + ", ".join("%s %d" % item for item in MARGIN_STATS.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
