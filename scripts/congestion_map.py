#!/usr/bin/env python3
"""Draw the placement stage's congestion map as a PNG.

Each tile is coloured by the larger of its horizontal and vertical shares of routing
capacity: black when empty, through blue and green to yellow at 90 %, and red above 100 %.

    python3 scripts/congestion_map.py build/flow/place/congestion.csv map.png
"""
import csv
import struct
import sys
import zlib


def colour(share):
    if share > 1.0:
        return (255, 0, 0)
    if share > 0.9:
        return (255, 220, 0)
    level = share / 0.9
    if level < 0.5:
        return (0, int(400 * level), int(255 * (1 - level)))
    return (int(510 * (level - 0.5)), 200, 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\0" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main(source, target, scale=4):
    with open(source) as handle:
        tiles = [(float(r["x_um"]), float(r["y_um"]), max(float(r["horizontal"]), float(r["vertical"])))
                 for r in csv.DictReader(handle)]
    if not tiles:
        sys.exit(f"{source}: no tiles")
    xs = sorted({t[0] for t in tiles})
    ys = sorted({t[1] for t in tiles})
    column = {x: i for i, x in enumerate(xs)}
    row = {y: i for i, y in enumerate(ys)}
    width, height = len(xs) * scale, len(ys) * scale
    pixels = bytearray(width * height * 3)
    for x, y, share in tiles:
        red, green, blue = colour(share)
        for dy in range(scale):
            line = (len(ys) - 1 - row[y]) * scale + dy
            for dx in range(scale):
                at = (line * width + column[x] * scale + dx) * 3
                pixels[at:at + 3] = bytes((red, green, blue))
    write_png(target, width, height, pixels)
    over = sum(1 for t in tiles if t[2] > 1.0)
    worst = max(tiles, key=lambda t: t[2])
    print(f"{len(tiles)} tiles, {over} over capacity ({100 * over / len(tiles):.1f} %), "
          f"worst {100 * worst[2]:.0f} % at ({worst[0]:.1f}, {worst[1]:.1f}) um")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
