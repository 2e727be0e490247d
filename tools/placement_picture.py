#!/usr/bin/env python3
"""Draw a small PNG of a nextpnr placement from its --placed-svg output."""

import argparse
import re
import struct
import sys
import zlib

import numpy as np

CELL = re.compile(r'<rect x="([\d.]+)" y="([\d.]+)" width="([\d.]+)" height="([\d.]+)" '
                  r'stroke="#FF3030" fill="#FF8080"/>')
VIEW = re.compile(r'viewBox="0 0 ([\d.]+) ([\d.]+)"')


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("svg")
    parser.add_argument("png")
    parser.add_argument("--pitch", type=float, default=50.0, help="SVG units per tile")
    parser.add_argument("--zoom", type=int, default=5, help="pixels per tile")
    args = parser.parse_args()

    text = open(args.svg).read()
    view = VIEW.search(text)
    if not view:
        sys.exit(f"{args.svg}: no viewBox, not a nextpnr placement picture")
    view_width, view_height = float(view.group(1)), float(view.group(2))
    columns = int(view_width / args.pitch) + 1
    rows = int(view_height / args.pitch) + 1
    density = np.zeros((rows, columns), dtype=np.float64)

    count = 0
    for match in CELL.finditer(text):
        x, y, w, h = (float(value) for value in match.groups())
        density[int((y + h / 2) / args.pitch), int((x + w / 2) / args.pitch)] += 1
        count += 1
    if count == 0:
        sys.exit(f"{args.svg}: no placed cells found")

    # one block of pixels a tile, white for empty, deep red for the fullest tiles
    level = np.clip(density / np.percentile(density[density > 0], 95), 0, 1)
    level = np.kron(level, np.ones((args.zoom, args.zoom)))
    height, width = level.shape
    image = np.empty((height, width, 3), dtype=np.uint8)
    image[..., 0] = 255 - (level * 75).astype(np.uint8)
    image[..., 1] = 255 - (level * 235).astype(np.uint8)
    image[..., 2] = 255 - (level * 235).astype(np.uint8)
    write_png(args.png, image)
    print(f"{args.png}: {count} cells, {width} x {height} pixels")


if __name__ == "__main__":
    main()
