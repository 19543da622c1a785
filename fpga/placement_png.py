#!/usr/bin/env python3
import argparse
import json
import re
import struct
import sys
import zlib

WIDTH = 127
HEIGHT = 96
SCALE = 5

# unit colours by cell name prefix, first match wins
UNITS = [
    ("link.", (220, 60, 60)),
    ("memory.", (60, 110, 220)),
    ("core.g_slice[0].", (60, 170, 60)),
    ("core.g_slice[1].", (120, 200, 60)),
    ("core.g_slice[2].", (40, 140, 110)),
    ("core.g_slice[3].", (150, 210, 130)),
    ("core.consumer.", (40, 190, 200)),
    ("core.", (230, 170, 40)),
    ("trace.", (200, 120, 200)),
    ("bridge.", (150, 80, 200)),
    ("reg_crossing.", (150, 80, 200)),
]
OTHER = (120, 120, 120)
BACKGROUND = (250, 250, 250)
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def colour_of(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


def write_png(path, pixels, width, height):
    raw = bytearray()
    for row in range(height):
        raw.append(0)
        raw.extend(pixels[row * width * 3:(row + 1) * width * 3])

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="placement picture from a routed nextpnr netlist")
    parser.add_argument("routed", help="nextpnr --write JSON")
    parser.add_argument("png", help="picture to write")
    args = parser.parse_args()

    with open(args.routed) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        sys.exit("placement_png: expected one flat module, found %d" % len(modules))
    cells = next(iter(modules.values())).get("cells", {})

    # votes per tile, the most frequent unit colours the tile
    votes = {}
    placed = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = BEL.match(bel)
        if not match:
            sys.exit("placement_png: cannot parse bel %s of %s" % (bel, name))
        tile = (int(match.group(1)), int(match.group(2)))
        colour = colour_of(name)
        tally = votes.setdefault(tile, {})
        tally[colour] = tally.get(colour, 0) + 1
        placed += 1
    if placed == 0:
        sys.exit("placement_png: no placed cells in %s" % args.routed)

    width = WIDTH * SCALE
    height = HEIGHT * SCALE
    pixels = bytearray(BACKGROUND * (width * height))
    for (x, y), tally in votes.items():
        colour = max(tally, key=tally.get)
        for row in range(y * SCALE, y * SCALE + SCALE - 1):
            start = (row * width + x * SCALE) * 3
            pixels[start:start + (SCALE - 1) * 3] = bytes(colour) * (SCALE - 1)
    write_png(args.png, pixels, width, height)
    print("placement_png: %d cells on %d tiles, %s" % (placed, len(votes), args.png))


if __name__ == "__main__":
    main()
