#!/usr/bin/env python3
"""Congestion map of a global route"""

import argparse
import struct
import sys
import zlib


def fail(text):
    print(f"congestion_map: {text}", file=sys.stderr)
    sys.exit(1)


def read_gcells(path):
    cells = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(error)
    if not lines or not lines[0].startswith("x_um"):
        fail(f"no header in {path}")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 8:
            fail(f"unparsed line in {path}: {line}")
        cells.append([float(value) for value in fields])
    if not cells:
        fail(f"no gcells in {path}")
    return cells


# White below half load, then yellow to red at full load, and blue where the load is over capacity.
def colour(load):
    if load > 1.0:
        return (40, 60, 220)
    if load < 0.5:
        return (255, 255, 255)
    share = (load - 0.5) / 0.5
    return (255, int(255 * (1 - share)), int(120 * (1 - share)))


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gcells", help="gcell table that the trial route wrote")
    parser.add_argument("output", help="PNG, vertical load on the left and horizontal on the right")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    args = parser.parse_args()

    cells = read_gcells(args.gcells)
    die_width = max(x + width for x, _, width, _, *_ in cells)
    die_height = max(y + height for _, y, _, height, *_ in cells)
    map_width = int(die_width * args.scale) + 1
    map_height = int(die_height * args.scale) + 1
    gap = 10
    pixels = [[(128, 128, 128)] * (2 * map_width + gap) for _ in range(map_height)]

    # paint each gcell, vertical load left and horizontal right
    over = {"vertical": 0, "horizontal": 0}
    for x, y, width, height, h_usage, h_capacity, v_usage, v_capacity in cells:
        for panel, usage, capacity in ((0, v_usage, v_capacity), (1, h_usage, h_capacity)):
            load = usage / capacity if capacity > 0 else (2.0 if usage > 0 else 0.0)
            if load > 1.0:
                over["horizontal" if panel else "vertical"] += 1
            shade = colour(load)
            left = int(x * args.scale) + panel * (map_width + gap)
            right = int((x + width) * args.scale) + panel * (map_width + gap)
            top = map_height - 1 - int((y + height) * args.scale)
            bottom = map_height - 1 - int(y * args.scale)
            for row in range(max(top + 1, 0), min(bottom + 1, map_height)):
                for column in range(left, min(right, 2 * map_width + gap)):
                    pixels[row][column] = shade
    write_png(args.output, 2 * map_width + gap, map_height, pixels)
    print(f"congestion_map: {len(cells)} gcells, over capacity: vertical {over['vertical']}, "
          f"horizontal {over['horizontal']}; map in {args.output}")


if __name__ == "__main__":
    main()
