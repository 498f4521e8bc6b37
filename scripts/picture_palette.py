#!/usr/bin/env python3
# ----------------------------------------------------------------------
# picture_palette.py
# Layout picture to an indexed-colour PNG
# ----------------------------------------------------------------------

import argparse
import struct
import sys
import zlib
from collections import Counter

import klayout.lay as lay

# Colours this close (RGB distance) to one already kept share its entry
MERGE_DISTANCE = 24


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--colours", type=int, default=64)
    args = parser.parse_args()

    image = lay.PixelBuffer.read_png(args.input)
    width, height = image.width(), image.height()
    if width == 0 or height == 0:
        sys.exit(f"picture_palette: {args.input} is empty")
    rows = [[image.pixel(x, y) & 0xFFFFFF for x in range(width)] for y in range(height)]

    # The most frequent colours that differ from each other
    counts = Counter(colour for row in rows for colour in row)
    palette = []
    for colour, _ in counts.most_common():
        rgb = ((colour >> 16) & 0xFF, (colour >> 8) & 0xFF, colour & 0xFF)
        if all(sum((a - b) ** 2 for a, b in zip(rgb, kept)) > MERGE_DISTANCE ** 2 for kept in palette):
            palette.append(rgb)
            if len(palette) == args.colours:
                break

    # Every colour to its nearest entry
    index = {}
    for colour in counts:
        rgb = ((colour >> 16) & 0xFF, (colour >> 8) & 0xFF, colour & 0xFF)
        index[colour] = min(range(len(palette)),
                            key=lambda entry: sum((a - b) ** 2 for a, b in zip(rgb, palette[entry])))

    raw = bytearray()
    for row in rows:
        raw.append(0)
        raw.extend(index[colour] for colour in row)

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    plte = bytes(value for rgb in palette for value in rgb)
    with open(args.output, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"PLTE", plte))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        handle.write(chunk(b"IEND", b""))
    print(f"picture_palette: {args.output}, {width} x {height}, {len(palette)} colours")


if __name__ == "__main__":
    main()
