#!/usr/bin/env python3
# ============================================================================
# placement_png.py : die picture of a routed design by unit
# ============================================================================

import argparse
import collections
import importlib.util
import json
import re
import struct
import sys
import zlib

# LFE5U-85F tile grid
COLUMNS, ROWS = 127, 96
TILE = 6
MARGIN = 12

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 200, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (170, 110, 40), (0, 128, 128),
    (128, 0, 0), (170, 255, 195), (128, 128, 0), (0, 0, 128), (250, 190, 212),
    (220, 190, 255), (255, 250, 200), (210, 245, 60),
]
BACKGROUND = (255, 255, 255)
DIE = (236, 236, 236)
GLUE = (150, 150, 150)
INK = (0, 0, 0)

# 3x5 glyphs, one string of five rows each
GLYPHS = {
    "a": "010101111101101", "b": "110101110101110", "c": "011100100100011", "d": "110101101101110",
    "e": "111100110100111", "f": "111100110100100", "g": "011100101101011", "h": "101101111101101",
    "i": "111010010010111", "j": "001001001101010", "k": "101101110101101", "l": "100100100100111",
    "m": "101111111101101", "n": "110101101101101", "o": "010101101101010", "p": "110101110100100",
    "q": "010101101110011", "r": "110101110101101", "s": "011100010001110", "t": "111010010010010",
    "u": "101101101101111", "v": "101101101101010", "w": "101101111111101", "x": "101101010101101",
    "y": "101101010010010", "z": "111001010100111", "0": "111101101101111", "1": "010110010010111",
    "2": "110001010100111", "3": "110001010001110", "4": "101101111001001", "5": "111100110001110",
    "6": "011100111101111", "7": "111001010010010", "8": "111101111101111", "9": "111101111001110",
    "_": "000000000000111", "/": "001001010100100", " ": "000000000000000", "(": "010100100100010",
    ")": "010001001001010", ".": "000000000000010", "-": "000000111000000", ":": "000010000010000",
    ",": "000000000010100",
}


def write_png(path, width, height, pixels):
    raw = bytearray()
    for row in range(height):
        raw.append(0)
        for column in range(width):
            raw.extend(pixels[row * width + column])

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        handle.write(chunk(b"IEND", b""))


def unit_of(name, cell_type):
    if cell_type == "TRELLIS_IO":
        return "i/o pins"
    name = name.lstrip("\\")
    if "." not in name:
        return "top level"
    return re.sub(r"\[\d+\]$", "", name.split(".", 1)[0]).lower()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="routed netlist written by nextpnr")
    parser.add_argument("png")
    parser.add_argument("--floorplan", help="floorplan script whose regions are outlined")
    args = parser.parse_args()

    regions = []
    if args.floorplan:
        spec = importlib.util.spec_from_file_location("floorplan", args.floorplan)
        floorplan = importlib.util.module_from_spec(spec)
        try:
            spec.loader.exec_module(floorplan)
            regions = floorplan.REGIONS
        except (OSError, AttributeError) as error:
            sys.exit(f"placement_png: cannot read the regions of {args.floorplan}: {error}")

    with open(args.routed) as handle:
        design = json.load(handle)
    modules = list(design.get("modules", {}).values())
    if len(modules) != 1:
        sys.exit(f"placement_png: {args.routed} holds {len(modules)} modules, expected one")

    # Cells per tile and unit
    tiles = collections.defaultdict(collections.Counter)
    totals = collections.Counter()
    unplaced = 0
    for name, cell in modules[0].get("cells", {}).items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL") or cell.get("attributes", {}).get("BEL")
        match = re.fullmatch(r"X(\d+)/Y(\d+)/\S+", bel or "")
        if not match:
            unplaced += 1
            continue
        column, row = int(match.group(1)), int(match.group(2))
        if column >= COLUMNS or row >= ROWS:
            sys.exit(f"placement_png: cell {name} at {bel} lies outside the LFE5U-85F grid")
        unit = unit_of(name, cell.get("type", ""))
        tiles[(column, row)][unit] += 1
        totals[unit] += 1
    if not totals:
        sys.exit(f"placement_png: no placed cell in {args.routed}")
    if unplaced:
        print(f"placement_png: {unplaced} cells carry no placement")

    # Colours, largest unit first
    units = [unit for unit, _ in totals.most_common() if unit not in ("top level", "i/o pins")]
    colours = {unit: PALETTE[index % len(PALETTE)] for index, unit in enumerate(units)}
    colours["top level"] = GLUE
    colours["i/o pins"] = INK
    legend = units + [unit for unit in ("top level", "i/o pins") if unit in totals]

    # Canvas
    scale = 2
    line_height = 7 * scale
    legend_width = 8 * scale + max(len(f"{unit} {totals[unit]}") for unit in legend) * 4 * scale + MARGIN
    die_width, die_height = COLUMNS * TILE, ROWS * TILE
    width = MARGIN * 2 + die_width + legend_width
    height = max(MARGIN * 2 + die_height, MARGIN * 2 + len(legend) * (line_height + 4))
    pixels = [BACKGROUND] * (width * height)

    def box(left, top, box_width, box_height, colour):
        for y in range(top, min(top + box_height, height)):
            for x in range(left, min(left + box_width, width)):
                pixels[y * width + x] = colour

    def text(left, top, string):
        for index, char in enumerate(string.lower()):
            glyph = GLYPHS.get(char, GLYPHS[" "])
            for bit, value in enumerate(glyph):
                if value == "1":
                    box(left + (index * 4 + bit % 3) * scale, top + (bit // 3) * scale, scale, scale, INK)

    # Die, one square per tile in the colour of its busiest unit
    box(MARGIN, MARGIN, die_width, die_height, DIE)
    for (column, row), counts in tiles.items():
        unit = counts.most_common(1)[0][0]
        box(MARGIN + column * TILE, MARGIN + row * TILE, TILE - 1, TILE - 1, colours[unit])

    # Region outlines and names
    for name, _, rectangles in regions:
        for x0, y0, x1, y1 in rectangles:
            left, top = MARGIN + x0 * TILE - 1, MARGIN + y0 * TILE - 1
            right, bottom = MARGIN + (x1 + 1) * TILE - 1, MARGIN + (y1 + 1) * TILE - 1
            box(left, top, right - left + 1, 1, INK)
            box(left, bottom, right - left + 1, 1, INK)
            box(left, top, 1, bottom - top + 1, INK)
            box(right, top, 1, bottom - top + 1, INK)
        x0, y0 = rectangles[-1][0], rectangles[-1][1]
        text(MARGIN + x0 * TILE + 3, MARGIN + y0 * TILE + 3 + (TILE if y0 in (22, 82) else 0), name)

    # Legend
    left = MARGIN * 2 + die_width
    for index, unit in enumerate(legend):
        top = MARGIN + index * (line_height + 4)
        box(left, top, 5 * scale, 5 * scale, colours[unit])
        text(left + 8 * scale, top, f"{unit} {totals[unit]}")

    write_png(args.png, width, height, pixels)
    for unit in legend:
        print(f"{unit:<20} {totals[unit]:>7} cells")
    print(f"placement_png: wrote {args.png}, {width}x{height}")


if __name__ == "__main__":
    main()
