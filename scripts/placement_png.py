#!/usr/bin/env python3
# ============================================================================
# placement_png.py : small placement map of a routed design
# ============================================================================

import argparse
import json
import re
import struct
import sys
import zlib

WIDTH, HEIGHT = 127, 96
SCALE = 4

# unit colours, first match wins
UNITS = [
    (".half_a.bank", (214, 39, 40)),
    (".half_a.", (255, 152, 150)),
    (".half_b.bank", (31, 119, 180)),
    (".half_b.", (174, 199, 232)),
    (".tables", (44, 160, 44)),
    (".intake", (255, 127, 14)),
    (".result", (148, 103, 189)),
    (".loader", (140, 86, 75)),
    (".registers", (227, 119, 194)),
    ("engine.eth", (23, 190, 207)),
    ("engine.ctrl", (188, 189, 34)),
    ("", (127, 127, 127)),
]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(name):
    for key, rgb in UNITS:
        if key in name:
            return rgb
    return UNITS[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="nextpnr --write JSON")
    parser.add_argument("png")
    args = parser.parse_args()

    with open(args.placed) as handle:
        design = json.load(handle)
    top = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    module = top[0] if top else next(iter(design["modules"].values()))

    tiles = {}
    placed = 0
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        placed += 1
        x, y = int(match.group(1)), int(match.group(2))
        tiles.setdefault((x, y), []).append(colour(name))
    if not placed:
        sys.exit("placement_png: no placed cell in %s" % args.placed)

    width, height = WIDTH * SCALE, HEIGHT * SCALE
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for (x, y), colours in tiles.items():
        counts = {}
        for rgb in colours:
            counts[rgb] = counts.get(rgb, 0) + 1
        rgb = max(counts, key=counts.get)
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                if y * SCALE + dy < height and x * SCALE + dx < width:
                    pixels[y * SCALE + dy][x * SCALE + dx] = rgb
    write_png(args.png, pixels, width, height)
    print("placement_png: %d cells on %d tiles" % (placed, len(tiles)))


if __name__ == "__main__":
    main()
