#!/usr/bin/env python3
"""Draw the placed cells of a dump from layout_dump.tcl as a PNG, coloured by lane."""
import struct
import sys
import zlib

PIXELS_PER_UM = 4.0
COLOURS = {
    "tap": (235, 235, 235),
    "other": (212, 212, 212),
    "lane0": (220, 60, 60),
    "lane1": (60, 160, 60),
    "lane2": (60, 60, 220),
    "lane3": (200, 150, 0),
    "ring": (200, 0, 200),
    "passthrough": (0, 0, 0),
    "macro": (90, 90, 90),
    "mark": (0, 200, 230),
}
MARK_RADIUS = 3


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layout_picture.py DUMP PNG")
    lines = open(sys.argv[1]).read().split("\n")
    _, die_x, die_y = lines[0].split()
    scale = PIXELS_PER_UM / 1000.0
    width = int(int(die_x) * scale) + 1
    height = int(int(die_y) * scale) + 1
    image = [[(255, 255, 255)] * width for _ in range(height)]
    items = [line.split() for line in lines[1:] if line]

    def paint(colour, x0, y0, x1, y1):
        for y in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            for x in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
                image[height - 1 - y][x] = colour

    # cells as dots, in drawing order, then macros as blocks
    for group in ("tap", "other", "lane0", "lane1", "lane2", "lane3", "ring", "passthrough"):
        for item in items:
            if item[0] == group:
                x0, y0, x1, y1 = map(int, item[1:])
                paint(COLOURS[group], (x0 + x1) // 2, (y0 + y1) // 2, (x0 + x1) // 2, (y0 + y1) // 2)
    for item in items:
        if item[0] == "macro":
            paint(COLOURS["macro"], *map(int, item[1:]))

    # marked cells last, as squares of a few pixels so that single cells show
    radius = MARK_RADIUS / scale
    for item in items:
        if item[0] == "mark":
            x0, y0, x1, y1 = map(int, item[1:])
            x, y = (x0 + x1) // 2, (y0 + y1) // 2
            paint(COLOURS["mark"], x - radius, y - radius, x + radius, y + radius)

    rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
    open(sys.argv[2], "wb").write(png)


if __name__ == "__main__":
    main()
