#!/usr/bin/env python3
import json
import re
import struct
import sys
import zlib

COLUMNS, ROWS, SCALE = 127, 96, 4

# Unit colours, by top-level instance prefix
UNITS = [
    ("lanes[0].", (230, 25, 75)), ("lanes[1].", (245, 130, 48)),
    ("lanes[2].", (255, 225, 25)), ("lanes[3].", (210, 245, 60)),
    ("pool.", (60, 180, 75)), ("engine.", (70, 240, 240)),
    ("sram_t.", (0, 130, 200)), ("sram_b.", (0, 0, 128)),
    ("receiver.", (145, 30, 180)), ("ingress.", (240, 50, 230)),
    ("scheduler.", (128, 128, 0)), ("links[", (170, 110, 40)),
    ("registers.", (128, 128, 128)),
]
OTHER = (200, 200, 200)


def colour_of(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


def main(netlist, picture):
    design = json.load(open(netlist))
    tiles = {}
    if "modules" in design:
        cells = next(iter(design["modules"].values()))["cells"]
        for name, cell in cells.items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
            match = re.match(r"X(\d+)/Y(\d+)/", bel)
            if match:
                tiles.setdefault((int(match.group(1)), int(match.group(2))), []).append(colour_of(name))
    else:
        for name, (x, y) in design.items():
            tiles.setdefault((x, y), []).append(colour_of(name))
    if not tiles:
        sys.exit(f"placement_png: no placed cells in {netlist}")
    width, height = COLUMNS * SCALE, ROWS * SCALE
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for (x, y), colours in tiles.items():
        colour = max(set(colours), key=colours.count)
        for dy in range(SCALE):
            for dx in range(SCALE):
                if x * SCALE + dx < width and y * SCALE + dy < height:
                    pixels[y * SCALE + dy][x * SCALE + dx] = colour
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(picture, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))
    print(f"placement_png: {len(tiles)} tiles drawn to {picture}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: placement_png.py ROUTED_JSON|PLACEMENT_DUMP PICTURE_PNG")
    main(sys.argv[1], sys.argv[2])
