#!/usr/bin/env python3
"""Draws a placement picture (PNG) from the outline dump that place.tcl writes.

Each line of the dump is: KIND x0 y0 x1 y1, in microns, where KIND is die, core, macro, block, flop,
buffer, logic, physical or pin.
"""
import struct
import sys
import zlib

COLORS = {
    "die": (255, 255, 255),
    "core": (244, 244, 244),
    "physical": (200, 200, 200),
    "logic": (110, 170, 110),
    "buffer": (230, 150, 40),
    "flop": (60, 100, 200),
    "macro": (120, 120, 120),
    "block": (170, 190, 220),
    "pin": (210, 30, 30),
}
ORDER = ["die", "core", "physical", "logic", "buffer", "flop", "block", "macro", "pin"]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    dump, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000
    shapes = {kind: [] for kind in ORDER}
    with open(dump) as handle:
        for line in handle:
            kind, *box = line.split()
            shapes[kind].append(tuple(float(value) for value in box))
    x0, y0, x1, y1 = shapes["die"][0]
    scale = (width - 1) / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    pixels = bytearray(b"\x30" * (width * height * 3))

    for kind in ORDER:
        color = bytes(COLORS[kind])
        for left, bottom, right, top in shapes[kind]:
            if kind == "pin":
                # Pins are tiny, so each gets a visible mark
                middle_x, middle_y = (left + right) / 2, (bottom + top) / 2
                left, right = middle_x - 1.5 / scale, middle_x + 1.5 / scale
                bottom, top = middle_y - 1.5 / scale, middle_y + 1.5 / scale
            column0 = max(0, int((left - x0) * scale))
            column1 = min(width - 1, max(column0, int((right - x0) * scale)))
            row0 = max(0, int((y1 - top) * scale))
            row1 = min(height - 1, max(row0, int((y1 - bottom) * scale)))
            span = color * (column1 - column0 + 1)
            for row in range(row0, row1 + 1):
                start = (row * width + column0) * 3
                pixels[start:start + len(span)] = span

    write_png(png, width, height, pixels)


if __name__ == "__main__":
    main()
