#!/usr/bin/env python3
"""Static IR drop map"""

import csv
import re
import struct
import sys
import zlib
from pathlib import Path

VOLTS = 0.63
FULL_SCALE_PCT = 2.5
GAP = 8


def read_drops(path, net):
    drops = {}
    worst = (0.0, "", 0.0, 0.0)
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = VOLTS - volts if net == "VDD" else volts
            x = float(row["X location"])
            y = float(row["Y location"])
            key = (int(x), int(y))
            if drop > drops.get(key, -1.0):
                drops[key] = drop
            if drop > worst[0]:
                worst = (drop, row["Instance"], x, y)
    if not drops:
        sys.exit(f"ir_map: no pins in {path}")
    return drops, worst


def macro_boxes(def_path, lef_dir):
    sizes = {}
    for lef in Path(lef_dir).glob("*.lef"):
        text = lef.read_text()
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = {}
    pattern = r"- (\S+) (\S+)\s+\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"
    for name, master, x, y, orientation in re.findall(pattern, text):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        boxes[name.replace("\\", "")] = (x0, y0, x0 + width, y0 + height)
    return boxes


def fill_macros(path, net, drops, boxes):
    with open(path) as handle:
        for row in csv.DictReader(handle):
            box = boxes.get(row["Instance"])
            if box is None:
                continue
            volts = float(row["Voltage"])
            drop = VOLTS - volts if net == "VDD" else volts
            for x in range(int(box[0]), int(box[2])):
                for y in range(int(box[1]), int(box[3])):
                    drops[(x, y)] = max(drops.get((x, y), -1.0), drop)


def colour(fraction):
    # blue through green and yellow to red at the full scale
    fraction = max(0.0, min(1.0, fraction))
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 170, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# Draw each rail's drop from the pin voltages of a sign-off run, one pixel per square micron, VDD left and VSS
# right. The analysis gives a macro one voltage, so each macro's outline is filled with it.
def main():
    if len(sys.argv) != 5:
        sys.exit("usage: ir_map.py SIGNOFF_RUN_DIR LAYOUT.def LEF_DIR OUTPUT.png")
    run = Path(sys.argv[1])
    boxes = macro_boxes(sys.argv[2], sys.argv[3])
    if not boxes:
        sys.exit(f"ir_map: no macros found in {sys.argv[2]}")
    maps = {}
    for net in ("VDD", "VSS"):
        maps[net], worst = read_drops(run / "ir" / f"{net}.voltage.csv", net)
        fill_macros(run / "ir" / f"{net}.voltage.csv", net, maps[net], boxes)
        drop, name, x, y = worst
        print(f"ir_map: {net} worst {drop * 1000:.2f} mV ({100 * drop / VOLTS:.3f}%) at {name} ({x:.1f}, {y:.1f})")
    width = max(x for drops in maps.values() for x, _ in drops) + 1
    height = max(y for drops in maps.values() for _, y in drops) + 1
    full_scale = VOLTS * FULL_SCALE_PCT / 100
    background = (255, 255, 255)
    pixels = []
    for row in range(height - 1, -1, -1):
        line = []
        for index, net in enumerate(("VDD", "VSS")):
            if index:
                line.extend([background] * GAP)
            drops = maps[net]
            for column in range(width):
                drop = drops.get((column, row))
                line.append(background if drop is None else colour(drop / full_scale))
        pixels.append(line)
    write_png(sys.argv[4], 2 * width + GAP, height, pixels)
    print(f"ir_map: written {sys.argv[4]}, full scale {FULL_SCALE_PCT}% ({full_scale * 1000:.2f} mV)")


if __name__ == "__main__":
    main()
