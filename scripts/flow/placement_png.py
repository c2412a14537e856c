#!/usr/bin/env python3
import json
import re
import struct
import sys
import zlib

COLUMNS, ROWS, SCALE = 127, 96, 4

# Unit colours by top-level instance path, with the legend's label. The
# loss detectors come before the links, because the first match wins.
UNITS = [
    ("LANE 0", ("lanes[0].",), (230, 25, 75)),
    ("LANE 1", ("lanes[1].",), (245, 130, 48)),
    ("LANE 2", ("lanes[2].",), (255, 225, 25)),
    ("LANE 3", ("lanes[3].",), (210, 245, 60)),
    ("PAGE POOL", ("pool.",), (60, 180, 75)),
    ("FLOW-STATE ENGINE", ("engine.",), (70, 240, 240)),
    ("SRAM T", ("sram_t.",), (0, 130, 200)),
    ("SRAM B", ("sram_b.",), (0, 0, 128)),
    ("CLOCKS, MONITORS", ("clocks.", "ingress.monitor.", "links[0].monitor.", "links[1].monitor."), (0, 0, 0)),
    ("INGRESS RECEIVER", ("receiver.",), (145, 30, 180)),
    ("INGRESS CORE, CREDITS", ("ingress.", "credits."), (240, 50, 230)),
    ("EGRESS SCHEDULER", ("scheduler.",), (128, 128, 0)),
    ("LINK TRANSMITTERS", ("links[",), (170, 110, 40)),
    ("REGISTERS, QSPI", ("registers.",), (128, 128, 128)),
]
OTHER = ("TOP LEVEL, OTHER", (200, 200, 200))

# 5 x 7 glyphs, one row a number, the leftmost pixel in bit 4
GLYPHS = {
    "A": (0x0E, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11), "B": (0x1E, 0x11, 0x11, 0x1E, 0x11, 0x11, 0x1E),
    "C": (0x0E, 0x11, 0x10, 0x10, 0x10, 0x11, 0x0E), "D": (0x1E, 0x11, 0x11, 0x11, 0x11, 0x11, 0x1E),
    "E": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x1F), "F": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x10),
    "G": (0x0E, 0x11, 0x10, 0x17, 0x11, 0x11, 0x0F), "H": (0x11, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11),
    "I": (0x0E, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E), "J": (0x07, 0x02, 0x02, 0x02, 0x02, 0x12, 0x0C),
    "K": (0x11, 0x12, 0x14, 0x18, 0x14, 0x12, 0x11), "L": (0x10, 0x10, 0x10, 0x10, 0x10, 0x10, 0x1F),
    "M": (0x11, 0x1B, 0x15, 0x15, 0x11, 0x11, 0x11), "N": (0x11, 0x11, 0x19, 0x15, 0x13, 0x11, 0x11),
    "O": (0x0E, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E), "P": (0x1E, 0x11, 0x11, 0x1E, 0x10, 0x10, 0x10),
    "Q": (0x0E, 0x11, 0x11, 0x11, 0x15, 0x12, 0x0D), "R": (0x1E, 0x11, 0x11, 0x1E, 0x14, 0x12, 0x11),
    "S": (0x0F, 0x10, 0x10, 0x0E, 0x01, 0x01, 0x1E), "T": (0x1F, 0x04, 0x04, 0x04, 0x04, 0x04, 0x04),
    "U": (0x11, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E), "V": (0x11, 0x11, 0x11, 0x11, 0x11, 0x0A, 0x04),
    "W": (0x11, 0x11, 0x11, 0x15, 0x15, 0x15, 0x0A), "X": (0x11, 0x11, 0x0A, 0x04, 0x0A, 0x11, 0x11),
    "Y": (0x11, 0x11, 0x0A, 0x04, 0x04, 0x04, 0x04), "Z": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x10, 0x1F),
    "0": (0x0E, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0E), "1": (0x04, 0x0C, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "2": (0x0E, 0x11, 0x01, 0x02, 0x04, 0x08, 0x1F), "3": (0x1F, 0x02, 0x04, 0x02, 0x01, 0x11, 0x0E),
    "4": (0x02, 0x06, 0x0A, 0x12, 0x1F, 0x02, 0x02), "5": (0x1F, 0x10, 0x1E, 0x01, 0x01, 0x11, 0x0E),
    "6": (0x06, 0x08, 0x10, 0x1E, 0x11, 0x11, 0x0E), "7": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x08, 0x08),
    "8": (0x0E, 0x11, 0x11, 0x0E, 0x11, 0x11, 0x0E), "9": (0x0E, 0x11, 0x11, 0x0F, 0x01, 0x02, 0x0C),
    "-": (0, 0, 0, 0x0E, 0, 0, 0), ",": (0, 0, 0, 0, 0x0C, 0x04, 0x08), " ": (0, 0, 0, 0, 0, 0, 0),
}
LEGEND_WIDTH, LEGEND_ROW = 150, 12


def colour_of(name):
    for _, prefixes, colour in UNITS:
        if name.startswith(prefixes):
            return colour
    return OTHER[1]


def draw_text(pixels, left, top, text):
    for index, character in enumerate(text):
        for row, bits in enumerate(GLYPHS[character]):
            for column in range(5):
                if bits & (0x10 >> column):
                    pixels[top + row][left + 6 * index + column] = (0, 0, 0)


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

    # DIE
    die_width, height = COLUMNS * SCALE, ROWS * SCALE
    width = die_width + LEGEND_WIDTH
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for (x, y), colours in tiles.items():
        colour = max(set(colours), key=colours.count)
        for dy in range(SCALE):
            for dx in range(SCALE):
                if x * SCALE + dx < die_width and y * SCALE + dy < height:
                    pixels[y * SCALE + dy][x * SCALE + dx] = colour

    # LEGEND
    for row, (label, colour) in enumerate([(label, colour) for label, _, colour in UNITS] + [OTHER]):
        top = 6 + row * LEGEND_ROW
        for dy in range(8):
            for dx in range(8):
                pixels[top + dy][die_width + 8 + dx] = colour
        draw_text(pixels, die_width + 20, top, label)

    # PNG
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
