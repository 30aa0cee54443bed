#!/usr/bin/env python3
"""Draws a placed wqf_top as a PNG: cells coloured by top unit, macros outlined, pins in black."""

import struct
import sys
import zlib

SCALE = 2.0
COLOURS = {
    "u_wqe_merge": (230, 120, 30), "u_cpl_router": (40, 140, 220), "u_req_arb": (20, 170, 170),
    "u_tag_table": (20, 60, 160), "u_ret_router": (160, 120, 40), "u_regs": (150, 60, 190),
    "clamp": (220, 30, 60), "buffer": (90, 170, 90), "other": (120, 120, 120),
}
BACKGROUND = (255, 255, 255)
OUTSIDE = (235, 235, 235)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n")
        f.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        f.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        f.write(chunk(b"IEND", b""))


def main(boxes, out):
    records = [line.split() for line in open(boxes)]
    die = [float(v) for v in records[0][1:]]
    xs, ys = die[0::2], die[1::2]
    width, height = int(max(xs) * SCALE) + 1, int(max(ys) * SCALE) + 1
    pixels = bytearray(OUTSIDE * (width * height))

    def fill(x0, y0, x1, y1, colour, outline=False):
        a, b = max(0, int(x0 * SCALE)), min(width - 1, int(x1 * SCALE))
        c, d = max(0, int(y0 * SCALE)), min(height - 1, int(y1 * SCALE))
        for y in range(c, d + 1):
            row = (height - 1 - y) * width
            for x in range(a, b + 1):
                if outline and a < x < b and c < y < d:
                    continue
                pixels[3 * (row + x):3 * (row + x) + 3] = bytes(colour)

    # inside of the L, as horizontal spans between the polygon's edges
    edges = list(zip(zip(xs, ys), zip(xs[1:] + xs[:1], ys[1:] + ys[:1])))
    for y in range(height):
        yu = (y + 0.5) / SCALE
        crossings = sorted(x0 for (x0, y0), (x1, y1) in edges if x0 == x1 and min(y0, y1) <= yu < max(y0, y1))
        for left, right in zip(crossings[0::2], crossings[1::2]):
            fill(left, yu, right, yu, BACKGROUND)

    for kind, group, *box in records[1:]:
        x0, y0, x1, y1 = map(float, box)
        if kind == "tap":
            continue
        if kind == "macro":
            fill(x0, y0, x1, y1, (250, 245, 200))
            fill(x0, y0, x1, y1, (60, 60, 60), outline=True)
        elif kind == "pin":
            fill(x0 - 0.5, y0 - 0.5, x1 + 0.5, y1 + 0.5, (0, 0, 0))
        else:
            key = "clamp" if group.startswith("u_clamp") else "buffer" if kind == "buffer" else group
            fill(x0, y0, x1, y1, COLOURS.get(key, COLOURS["other"]))
    write_png(out, width, height, pixels)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
