#!/usr/bin/env python3
import os
import struct
import sys
import zlib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan

SCALE = 4
BACKGROUND = (24, 24, 24)
FREE = (120, 120, 120)
PINS = (70, 240, 240)
PALETTE = [(230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48), (145, 30, 180),
           (240, 50, 230), (210, 245, 60), (250, 190, 212), (0, 128, 128), (170, 110, 40)]

# LEGEND FONT
# Three by five glyphs, one string of five rows per character.
GLYPHS = {
    "a": "010101111101101", "b": "110101110101110", "c": "011100100100011", "d": "110101101101110",
    "e": "111100110100111", "f": "111100110100100", "g": "011100101101011", "h": "101101111101101",
    "i": "111010010010111", "j": "001001001101010", "k": "101101110101101", "l": "100100100100111",
    "m": "101111111101101", "n": "110101101101101", "o": "010101101101010", "p": "110101110100100",
    "q": "010101101110011", "r": "110101110101101", "s": "011100010001110", "t": "111010010010010",
    "u": "101101101101111", "v": "101101101101010", "w": "101101111111101", "x": "101101010101101",
    "y": "101101010010010", "z": "111001010100111", "0": "111101101101111", "1": "010110010010111",
    "2": "111001111100111", "3": "110001010001110", "4": "101101111001001", "5": "111100110001110",
    "6": "011100111101111", "7": "111001010010010", "8": "111101111101111", "9": "111101111001110",
    "_": "000000000000111", "-": "000000111000000", " ": "000000000000000",
}
TEXT_SCALE = 2


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray(BACKGROUND * width * height)

    def fill(self, x, y, width, height, colour):
        for row in range(max(y, 0), min(y + height, self.height)):
            start = (row * self.width + max(x, 0)) * 3
            count = min(x + width, self.width) - max(x, 0)
            if count > 0:
                self.pixels[start:start + 3 * count] = bytes(colour) * count

    def text(self, x, y, words, colour):
        for index, char in enumerate(words.lower()):
            glyph = GLYPHS.get(char, GLYPHS[" "])
            for bit, value in enumerate(glyph):
                if value == "1":
                    self.fill(x + (index * 4 + bit % 3) * TEXT_SCALE, y + (bit // 3) * TEXT_SCALE,
                              TEXT_SCALE, TEXT_SCALE, colour)


def main(source, target):
    # PLACED CELLS
    # Rows of x, y, cell type, group, where the group is a region name, "free" or "pins".
    cells = []
    with open(source) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split(",")
            if len(fields) != 4:
                raise SystemExit(f"placement_png: unparsed line {number} in {source}")
            cells.append((int(fields[0]), int(fields[1]), fields[3]))
    if not cells:
        raise SystemExit("placement_png: no placed cells")

    rectangles = floorplan.load("check")
    colour = {region: PALETTE[index % len(PALETTE)] for index, region in enumerate(rectangles)}
    colour["free"], colour["pins"] = FREE, PINS
    unknown = sorted({group for _, _, group in cells} - set(colour))
    if unknown:
        raise SystemExit(f"placement_png: groups without a colour: {', '.join(unknown)}")

    # TILES
    # Each tile takes the colour of the group with most cells in it.
    columns = max(max(x for x, _, _ in cells) + 1, 127)
    rows = max(max(y for _, y, _ in cells) + 1, 96)
    legend_width = 150
    canvas = Canvas(columns * SCALE + legend_width, rows * SCALE)
    tiles = defaultdict(lambda: defaultdict(int))
    for x, y, group in cells:
        tiles[(x, y)][group] += 1
    for (x, y), counts in tiles.items():
        canvas.fill(x * SCALE, y * SCALE, SCALE - 1, SCALE - 1, colour[max(counts, key=counts.get)])

    # REGION OUTLINES
    for region, boxes in rectangles.items():
        for x0, y0, x1, y1 in boxes:
            left, top = x0 * SCALE - 1, y0 * SCALE - 1
            right, bottom = (x1 + 1) * SCALE - 1, (y1 + 1) * SCALE - 1
            canvas.fill(left, top, right - left + 1, 1, colour[region])
            canvas.fill(left, bottom, right - left + 1, 1, colour[region])
            canvas.fill(left, top, 1, bottom - top + 1, colour[region])
            canvas.fill(right, top, 1, bottom - top + 1, colour[region])

    # LEGEND
    used = defaultdict(int)
    for _, _, group in cells:
        used[group] += 1
    x, y = columns * SCALE + 8, 8
    for group in list(rectangles) + ["free", "pins"]:
        canvas.fill(x, y, 10, 10, colour[group])
        canvas.text(x + 16, y, group, (230, 230, 230))
        print(f"{group}: rgb{colour[group]} {used[group]} cells")
        y += 18
    write_png(target, canvas.width, canvas.height, canvas.pixels)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: placement_png.py regions.csv placement.png")
    main(sys.argv[1], sys.argv[2])
