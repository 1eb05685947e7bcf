#!/usr/bin/env python3
"""Block abstract against the reserved tracks and the pin sides"""

import argparse
import sys

RESERVED_LAYERS = ("M6", "M7")
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_LAYERS = ("M8", "M9")
RESERVED_EVERY = 4
STRAP_SHARE = 0.9
BLOCK_WORDS = ("UNITS", "MACRO", "PIN", "PORT", "OBS", "END")


class ParseError(Exception):
    pass


def statements(path):
    """Yield (line number, words) for each statement of a LEF file, comments removed."""
    pending = []
    start = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0]
            if not text.strip():
                continue

            # block openings and ends carry no semicolon
            if not pending and ";" not in text and text.split()[0] in BLOCK_WORDS:
                yield number, text.split()
                continue

            parts = text.split(";")
            for index, part in enumerate(parts):
                pending += part.split()
                if start is None and pending:
                    start = number
                if index < len(parts) - 1:
                    if not pending:
                        raise ParseError(f"line {number}: empty statement")
                    yield start, pending
                    pending = []
                    start = None
    if pending:
        raise ParseError(f"line {start}: statement without an end: {' '.join(pending)}")


def to_units(text, units, number):
    try:
        return round(float(text) * units)
    except ValueError:
        raise ParseError(f"line {number}: not a number: {text}")


def read_abstract(path, units):
    """Read the one macro of an abstract: size, pins with their use and rectangles, obstructions."""
    macro = None
    pins = {}
    obstructions = []
    context = ["library"]
    layer = None
    pin = None
    for number, words in statements(path):
        head = words[0]
        where = context[-1]
        if where == "library":
            if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if head == "UNITS":
                context.append("units")
            elif head == "MACRO" and len(words) == 2:
                if macro is not None:
                    raise ParseError(f"line {number}: a second macro, {words[1]}")
                macro = {"name": words[1], "size": None}
                context.append("macro")
            elif words == ["END", "LIBRARY"]:
                context.pop()
            else:
                raise ParseError(f"line {number}: unexpected statement: {' '.join(words)}")
        elif where == "units":
            if words[:2] == ["DATABASE", "MICRONS"]:
                continue
            if words == ["END", "UNITS"]:
                context.pop()
            else:
                raise ParseError(f"line {number}: unexpected statement in UNITS: {' '.join(words)}")
        elif where == "macro":
            if head in ("CLASS", "ORIGIN", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
                if head == "ORIGIN" and (len(words) != 3 or float(words[1]) != 0 or float(words[2]) != 0):
                    raise ParseError(f"line {number}: origin other than 0 0: {' '.join(words)}")
                continue
            if head == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (to_units(words[1], units, number), to_units(words[3], units, number))
            elif head == "PIN" and len(words) == 2:
                pin = {"name": words[1], "use": "SIGNAL", "rects": []}
                pins[words[1]] = pin
                context.append("pin")
            elif words == ["OBS"]:
                layer = None
                context.append("obs")
            elif words == ["END", macro["name"]]:
                context.pop()
            else:
                raise ParseError(f"line {number}: unexpected statement in MACRO: {' '.join(words)}")
        elif where == "pin":
            if head in ("DIRECTION", "SHAPE") or head.startswith("ANTENNA"):
                continue
            if head == "USE" and len(words) == 2:
                pin["use"] = words[1]
            elif words == ["PORT"]:
                layer = None
                context.append("port")
            elif words == ["END", pin["name"]]:
                context.pop()
            else:
                raise ParseError(f"line {number}: unexpected statement in PIN {pin['name']}: {' '.join(words)}")
        elif where in ("port", "obs"):
            if head == "LAYER" and len(words) == 2:
                layer = words[1]
            elif head == "RECT" and len(words) == 5:
                if layer is None:
                    raise ParseError(f"line {number}: RECT before any LAYER")
                box = tuple(to_units(word, units, number) for word in words[1:])
                rect = (layer, min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
                (pin["rects"] if where == "port" else obstructions).append(rect)
            elif head == "CLASS" and where == "port":
                continue
            elif words == ["END"]:
                context.pop()
            else:
                raise ParseError(f"line {number}: unexpected statement in {where.upper()}: {' '.join(words)}")
    if context:
        raise ParseError(f"the file ends inside {context[-1]}")
    if macro is None or macro["size"] is None:
        raise ParseError("no macro with a size")
    return macro, pins, obstructions


def read_tech(path):
    """Direction, width and spacing of the reserved layers, from a technology LEF."""
    layers = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and name is None:
                name = words[1]
                layers[name] = {}
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
            elif name is not None and len(words) == 2 and words[0] in ("DIRECTION", "WIDTH", "SPACING"):
                layers[name].setdefault(words[0], words[1])
    found = {}
    for name in RESERVED_LAYERS:
        settings = layers.get(name, {})
        if set(settings) != {"DIRECTION", "WIDTH", "SPACING"}:
            raise ParseError(f"{path}: direction, width or spacing of {name} not found")
        found[name] = (settings["DIRECTION"], float(settings["WIDTH"]), float(settings["SPACING"]))
    return found


def read_def_header(path):
    """Units, die area and track grids of a DEF, read up to its components."""
    units = None
    die = None
    tracks = {}
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                break
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    raise ParseError(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                die = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                       max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
            elif words[0] == "TRACKS":
                axis, start, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
                for name in words[words.index("LAYER") + 1:]:
                    positions = tracks.setdefault((name, axis), set())
                    positions.update(start + index * step for index in range(count))
    if units is None or die is None:
        raise ParseError(f"{path}: units or die area not found")
    return units, die, tracks


def union_area(rects):
    """Area of the union of rectangles (xlo, ylo, xhi, yhi)."""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(rect, window):
    xlo, ylo = max(rect[0], window[0]), max(rect[1], window[1])
    xhi, yhi = min(rect[2], window[2]), min(rect[3], window[3])
    return (xlo, ylo, xhi, yhi) if xlo < xhi and ylo < yhi else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract of the block")
    parser.add_argument("--tech-lef", required=True, help="technology LEF of the kit")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF, for the die and the tracks")
    args = parser.parse_args()
    failed = []

    def fail(rule, text):
        print(f"FAIL {rule}: {text}")
        failed.append(rule)

    # read the inputs
    print(f"check-abstract: {args.lef} against {args.def_path}")
    try:
        units, die, tracks = read_def_header(args.def_path)
        layers = read_tech(args.tech_lef)
        macro, pins, obstructions = read_abstract(args.lef, units)
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"FAIL check-abstract: {error}")
        sys.exit(1)
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"check-abstract: macro {macro['name']}, {len(pins)} pins, {len(obstructions)} obstruction rectangles")

    # compare the size with the die
    if macro["size"] != (width, height):
        fail("size", f"SIZE {macro['size'][0] / units} by {macro['size'][1] / units} um, "
                     f"die {width / units} by {height / units} um")

    # find the open bands of the reserved tracks, in the abstract's coordinates
    bands = {}
    for name in RESERVED_LAYERS:
        direction, wire_width, spacing = layers[name]
        axis = "Y" if direction == "HORIZONTAL" else "X"
        positions = sorted(tracks.get((name, axis), ()))
        if not positions:
            fail("track", f"no {axis} tracks of {name} in the DEF")
            continue
        # The pattern goes on into the abutting slices, whose first band reaches into this one.
        offset, end = (die[1], die[3]) if axis == "Y" else (die[0], die[2])
        reach = round((wire_width / 2 + spacing) * units)
        reserved = positions[::RESERVED_EVERY]
        step = reserved[1] - reserved[0] if len(reserved) > 1 else end - offset
        while reserved[-1] + step - reach < end:
            reserved.append(reserved[-1] + step)
        bands[name] = (direction, [(track - offset - reach, track - offset + reach) for track in reserved])
        print(f"check-abstract: {name} {direction}, {len(reserved)} open bands every {step / units} um "
              f"from {reserved[0] / units} um, {reach / units} um on each side of the track")

    # look for shapes in the open bands
    shapes = [("OBS", rect) for rect in obstructions]
    shapes += [(f"pin {pin['name']}", rect) for pin in pins.values() for rect in pin["rects"]]
    blocked = 0
    checked = 0
    for owner, rect in shapes:
        if rect[0] not in bands:
            continue
        checked += 1
        direction, open_bands = bands[rect[0]]
        low, high = (rect[2], rect[4]) if direction == "HORIZONTAL" else (rect[1], rect[3])
        for band in open_bands:
            if low < band[1] and high > band[0]:
                blocked += 1
                if blocked <= 20:
                    print(f"  {owner}: {rect[0]} " + " ".join(str(value / units) for value in rect[1:])
                          + f" covers the reserved track at {(band[0] + band[1]) / 2 / units} um")
                break
    if blocked:
        fail("track", f"{blocked} of {checked} rectangles on M6 and M7 reach into a reserved track's open band")
    elif "track" not in failed:
        print(f"PASS track: none of {checked} rectangles on M6 and M7 reaches into an open band")

    # check the obstructions cover the rest of M1 to M7
    for name in SIGNAL_LAYERS:
        windows = [(0, 0, width, height)]
        if name in bands:
            direction, open_bands = bands[name]
            edges = [0] + [edge for band in open_bands for edge in band] + [height if direction == "HORIZONTAL"
                                                                              else width]
            windows = []
            for low, high in zip(edges[::2], edges[1::2]):
                low, high = max(low, 0), min(high, height if direction == "HORIZONTAL" else width)
                if high > low:
                    windows.append((0, low, width, high) if direction == "HORIZONTAL" else (low, 0, high, height))
        layer_rects = sorted(rect[1:] for rect in obstructions if rect[0] == name)
        missing = 0
        for window in windows:
            pieces = [piece for piece in (clip(rect, window) for rect in layer_rects) if piece]
            missing += (window[2] - window[0]) * (window[3] - window[1]) - union_area(pieces)
        if missing > 0:
            fail("cover", f"{name}: {missing / units / units:.3f} um2 outside the open bands not obstructed")
    if "cover" not in failed:
        print(f"PASS cover: {', '.join(SIGNAL_LAYERS)} obstructed outside the open bands")

    # check the supply straps are pins on M8 and M9
    for use in ("POWER", "GROUND"):
        supply = [pin for pin in pins.values() if pin["use"] == use]
        if not supply:
            fail("supply", f"no {use} pin")
            continue
        # A strap runs across the block, which leaves out pin stubs at its edges.
        for pin in supply:
            counts = {name: sum(1 for rect in pin["rects"] if rect[0] == name and
                                max((rect[3] - rect[1]) / width, (rect[4] - rect[2]) / height) >= STRAP_SHARE)
                      for name in SUPPLY_LAYERS}
            if min(counts.values()) == 0:
                fail("supply", f"{pin['name']}: " + ", ".join(f"{count} straps on {name}" for name, count in counts.items()))
            else:
                print(f"check-abstract: {pin['name']} ({use}), "
                      + ", ".join(f"{count} straps on {name}" for name, count in counts.items()))
    if "supply" not in failed:
        print("PASS supply: both supplies have M8 and M9 straps as pins")

    # check the signal pins stand on the west, east and north edges
    sides = {"west": 0, "east": 0, "north": 0}
    misplaced = 0
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["rects"]:
            misplaced += 1
            print(f"  pin {pin['name']}: no shape")
            continue
        for layer, xlo, ylo, xhi, yhi in pin["rects"]:
            touches = []
            if xlo <= 0:
                touches.append("west")
            if xhi >= width:
                touches.append("east")
            if yhi >= height:
                touches.append("north")
            if ylo <= 0:
                touches.append("south")
            if not touches or "south" in touches:
                misplaced += 1
                if misplaced <= 20:
                    where = "on the south side" if touches else "away from every side"
                    print(f"  pin {pin['name']}: {layer} {xlo / units} {ylo / units} {xhi / units} {yhi / units} {where}")
            else:
                sides[touches[0]] += 1
    if misplaced:
        fail("side", f"{misplaced} signal pin shapes not on the west, east or north side")
    else:
        print("PASS side: signal pin shapes, " + ", ".join(f"{count} {side}" for side, count in sides.items()))

    # sum up
    if failed:
        print(f"FAIL check-abstract: {' '.join(sorted(set(failed)))}")
        sys.exit(1)
    print("PASS check-abstract")


if __name__ == "__main__":
    main()
