#!/usr/bin/env python3
"""Spare cell reach of a layout"""

import argparse
import collections
import os
import re
import sys

import numpy

CHECK = "check-spares"

# expected master of each kind
# AO22x1 is the multiplexer spare, because the kit has no two-input multiplexer.
KINDS = {
    "inv": r"INVx1_ASAP7_75t_L",
    "buf": r"BUFx2_ASAP7_75t_L",
    "nand2": r"NAND2x1_ASAP7_75t_L",
    "nor2": r"NOR2x1_ASAP7_75t_L",
    "and2": r"AND2x2_ASAP7_75t_L",
    "or2": r"OR2x2_ASAP7_75t_L",
    "xor2": r"XOR2x1_ASAP7_75t_L",
    "aoi22": r"AOI22x1_ASAP7_75t_L",
    "oai22": r"OAI22x1_ASAP7_75t_L",
    "mux": r"AO22x1_ASAP7_75t_L",
    "icg": r"ICGx1_ASAP7_75t_L",
    "dff": r"DFFHQNx\d+_ASAP7_75t_(L|R|SL)",
    "dffrs": r"DFFASRHQNx\d+_ASAP7_75t_(L|R|SL)",
}
TIES = {"tielo": r"TIELOx1_ASAP7_75t_L", "tiehi": r"TIEHIx1_ASAP7_75t_L"}
SPARE = re.compile(r"^spare_m(\d+)_([a-z]+[0-9]*)$")
FILLERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGIONS = ("south row channels", "spine", "north row channels", "north band")


class Failure(Exception):
    pass


def fail(text):
    print(f"FAIL {CHECK}: {text}")
    sys.exit(1)


def read_lef(paths):
    """Sizes in um of sites and macros, and the class of each macro."""
    sites = {}
    masters = {}
    for path in paths:
        block = None
        name = None
        size = None
        kind = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if block is None:
                    if fields[0] in ("SITE", "MACRO") and len(fields) == 2:
                        block, name, size, kind = fields[0], fields[1], None, None
                    continue
                if fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                    if block == "SITE" and size:
                        sites[name] = size
                    elif block == "MACRO":
                        if size is None or kind is None:
                            raise Failure(f"no SIZE or CLASS for {name} in {path}")
                        masters[name] = (size[0], size[1], kind)
                    block = None
                elif fields[0] == "SIZE" and len(fields) >= 4 and size is None:
                    size = (float(fields[1]), float(fields[3]))
                elif fields[0] == "CLASS" and len(fields) > 1 and kind is None:
                    kind = fields[1].rstrip(";")
    return sites, masters


def section(text, name, path):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start + 1)
    header = re.match(rf"\n{name}\s+(\d+)\s*;", text[start:start + 64]) if start >= 0 else None
    if header is None or end < 0:
        raise Failure(f"no {name} section in {path}")
    return text[start + header.end():end], int(header.group(1))


def read_def(path):
    """Units, rows, components, placement blockages and the spare tie nets of a DEF."""
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^END\s+DESIGN", text, re.M):
        raise Failure(f"no END DESIGN in {path}")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if units is None:
        raise Failure(f"no UNITS in {path}")
    scale = float(units.group(1))

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        site, x, y, across, up, step_x, step_y = match.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(across), int(up),
                     int(step_x or 0) / scale, int(step_y or 0) / scale))
    if not rows:
        raise Failure(f"no ROW statements in {path}")

    body, count = section(text, "COMPONENTS", path)
    components = []
    for entry in body.split(";"):
        fields = entry.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            raise Failure(f"unparsed component in {path}: {entry.strip()[:80]}")
        location = None
        for index, field in enumerate(fields):
            if field in ("PLACED", "FIXED", "COVER") and len(fields) > index + 5 and fields[index + 1] == "(":
                location = (int(fields[index + 2]) / scale, int(fields[index + 3]) / scale, fields[index + 5])
                break
        components.append((fields[1].replace("\\", ""), fields[2], location))
    if len(components) != count:
        raise Failure(f"{path} declares {count} components and lists {len(components)}")

    blockages = []
    if re.search(r"^BLOCKAGES\s", text, re.M):
        body, _ = section(text, "BLOCKAGES", path)
        for entry in body.split(";"):
            if re.match(r"\s*-\s+PLACEMENT\b", entry):
                for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                    blockages.append(tuple(int(value) / scale for value in rect))

    ties = {}
    body, _ = section(text, "NETS", path)
    for match in re.finditer(r"-\s+(spare_m\d+_tie_(?:low|high))\s(.*?);", body, re.S):
        ties[match.group(1)] = set(re.findall(r"\(\s*(\S+)\s+\S+\s*\)", match.group(2)))
    return rows, components, blockages, ties


def cell_box(master, location, masters):
    x, y, orient = location
    width, height, _ = masters[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def sample_sites(rows, sites, macros, step):
    """Site centres on the rows, every step um along a row, without those under a macro."""
    xs = []
    ys = []
    for site, x, y, across, up, step_x, step_y in rows:
        if site not in sites:
            raise Failure(f"site {site} of the rows not in the LEF files")
        width, height = sites[site]
        pitch = step_x or width
        stride = max(1, round(step / pitch))
        for row in range(up):
            row_y = y + row * (step_y or height) + height / 2
            columns = numpy.arange(0, across, stride)
            xs.append(x + columns * pitch + width / 2)
            ys.append(numpy.full(len(columns), row_y))
    xs = numpy.concatenate(xs)
    ys = numpy.concatenate(ys)
    keep = numpy.ones(len(xs), bool)
    for x1, y1, x2, y2 in macros:
        keep &= ~((xs > x1) & (xs < x2) & (ys > y1) & (ys < y2))
    return xs[keep], ys[keep]


def farthest(xs, ys, centres, chunk=16384):
    """Largest distance from any sample to its nearest centre, and that sample's index."""
    centres = numpy.asarray(centres, numpy.float32)
    xs = xs.astype(numpy.float32)
    ys = ys.astype(numpy.float32)
    across = numpy.empty((chunk, len(centres)), numpy.float32)
    up = numpy.empty((chunk, len(centres)), numpy.float32)
    nearest = numpy.empty(len(xs), numpy.float32)
    for start in range(0, len(xs), chunk):
        size = min(chunk, len(xs) - start)
        numpy.subtract(xs[start:start + size, None], centres[None, :, 0], out=across[:size])
        numpy.abs(across[:size], out=across[:size])
        numpy.subtract(ys[start:start + size, None], centres[None, :, 1], out=up[:size])
        numpy.abs(up[:size], out=up[:size])
        across[:size] += up[:size]
        nearest[start:start + size] = across[:size].min(axis=1)
    where = int(nearest.argmax())
    return float(nearest[where]), where


def row_bands(macro_boxes):
    """South and north macro rows as y ranges, taken from the macros of the largest master."""
    largest = max(area for area, _ in macro_boxes)
    records = [box for area, box in macro_boxes if area == largest]
    middle = (min(box[1] for box in records) + max(box[3] for box in records)) / 2
    south = [box for box in records if box[3] <= middle]
    north = [box for box in records if box[1] >= middle]
    if not south or not north:
        raise Failure("record macros do not form a south and a north row")
    return (max(box[3] for box in south)), (min(box[1] for box in north), max(box[3] for box in north))


def channel_mouths(macro_boxes, depth):
    """Channel mouths as boxes: the depth of each channel next to the spine, between the first and second and
    the third and fourth record macros of each row from the west."""
    largest = max(area for area, _ in macro_boxes)
    records = [box for area, box in macro_boxes if area == largest]
    middle = (min(box[1] for box in records) + max(box[3] for box in records)) / 2
    mouths = []
    for label, row in (("south", [box for box in records if box[3] <= middle]),
                       ("north", [box for box in records if box[1] >= middle])):
        if len(row) != 4:
            raise Failure(f"{len(row)} record macros in the {label} row, 4 expected")
        row.sort()
        for channel, (west, east) in zip("AB", ((row[0], row[1]), (row[2], row[3]))):
            if label == "south":
                y1, y2 = west[3] - depth, west[3]
            else:
                y1, y2 = west[1], west[1] + depth
            mouths.append((f"{label} {channel}", (west[2], y1, east[0], y2)))
    return mouths


def region(y, south_top, north):
    if y < south_top:
        return REGIONS[0]
    if y < north[0]:
        return REGIONS[1]
    if y <= north[1]:
        return REGIONS[2]
    return REGIONS[3]


def load(args):
    """Read the inputs and return the parts that the check and its negative case need."""
    for path in [args.layout] + args.lef:
        if not os.path.isfile(path):
            raise Failure(f"input not found: {path}")
    print(f"{CHECK}: reading {len(args.lef)} LEF files", flush=True)
    sites, masters = read_lef(args.lef)
    print(f"{CHECK}: reading {args.layout}", flush=True)
    rows, components, blockages, ties = read_def(args.layout)
    unknown = sorted({master for _, master, _ in components if master not in masters})
    if unknown:
        raise Failure(f"{len(unknown)} masters not in the LEF files, such as {unknown[0]}")
    macro_boxes = [((masters[master][0] * masters[master][1]),
                    cell_box(master, location, masters))
                   for _, master, location in components
                   if masters[master][2] == "BLOCK" and location is not None]
    if not macro_boxes:
        raise Failure("no placed macros")
    print(f"{CHECK}: {len(components)} components, {len(macro_boxes)} macros, {len(rows)} rows, "
          f"{len(blockages)} placement blockages", flush=True)
    return sites, masters, rows, components, blockages, ties, macro_boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="placed or final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--reach", type=float, default=35.0, help="farthest distance to a spare of each kind, um")
    parser.add_argument("--step", type=float, default=0.54, help="sample step along the rows, um")
    parser.add_argument("--mouth", type=float, default=20.0, help="depth of a channel mouth from the spine, um")
    args = parser.parse_args()

    try:
        sites, masters, rows, components, blockages, ties, macro_boxes = load(args)
        south_top, north = row_bands(macro_boxes)
        mouths = channel_mouths(macro_boxes, args.mouth)
        xs, ys = sample_sites(rows, sites, [box for _, box in macro_boxes], args.step)
    except (Failure, OSError, ValueError) as error:
        fail(error)
    if len(xs) == 0:
        fail("no placement sites outside the macros")
    print(f"{CHECK}: {len(xs)} sites sampled every {args.step} um along every row, macros excluded", flush=True)

    # find the spares by name
    faults = []
    centres = collections.defaultdict(list)
    by_region = collections.defaultdict(collections.Counter)
    modules = set()
    spares = 0
    in_mouths = collections.Counter()
    for name, master, location in components:
        match = SPARE.match(name)
        if match is None:
            continue
        spares += 1
        module, kind = match.group(1), match.group(2)
        modules.add(module)
        expected = KINDS.get(kind) or TIES.get(kind)
        if expected is None:
            faults.append(f"{name} is of no known kind")
            continue
        if not re.fullmatch(expected, master):
            faults.append(f"{name} is {master}, expected {expected}")
        if location is None:
            faults.append(f"{name} is not placed")
            continue
        x1, y1, x2, y2 = cell_box(master, location, masters)
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        for bx1, by1, bx2, by2 in blockages:
            if x1 < bx2 and x2 > bx1 and y1 < by2 and y2 > by1:
                faults.append(f"{name} lies in the placement blockage at ({bx1}, {by1})")
        for label, (bx1, by1, bx2, by2) in mouths:
            if x1 < bx2 and x2 > bx1 and y1 < by2 and y2 > by1:
                faults.append(f"{name} lies in the {label} channel mouth")
                in_mouths[label] += 1
        if kind in TIES:
            continue
        if not any(name in ties.get(f"spare_m{module}_tie_{level}", ()) for level in ("low", "high")):
            faults.append(f"{name} is on no tie net of module {module}")
        centres[kind].append((x, y))
        by_region[region(y, south_top, north)][kind] += 1
    # The share is taken over the instances other than fill, decap and tap cells, which a final layout adds.
    instances = sum(1 for _, master, _ in components if not FILLERS.match(master))
    print(f"{CHECK}: {spares} spare cells in {len(modules)} modules, {100.0 * spares / len(components):.2f}% of "
          f"{len(components)} components, {100.0 * spares / max(1, instances):.2f}% of the {instances} that are "
          f"not fill, decap or tap cells", flush=True)

    # report the channel mouths
    for label, (bx1, by1, bx2, by2) in mouths:
        print(f"{CHECK}: {label} channel mouth, x {bx1:.3f} to {bx2:.3f}, y {by1:.3f} to {by2:.3f} um: "
              f"{in_mouths[label]} spare cells in it")

    # report by kind and region
    print(f"{CHECK}: regions from the record macro rows: south row below {south_top:.2f} um, "
          f"north row {north[0]:.2f} to {north[1]:.2f} um")
    print(f"{CHECK}: {'kind':8}" + "".join(f"{label:>20}" for label in REGIONS) + f"{'all':>8}")
    for kind in KINDS:
        counts = [by_region[label][kind] for label in REGIONS]
        print(f"{CHECK}: {kind:8}" + "".join(f"{count:20d}" for count in counts) + f"{sum(counts):8d}")

    # farthest site from each kind
    print(f"{CHECK}: farthest site, as the Manhattan distance from a site centre to the nearest spare cell "
          f"centre of the kind, in um", flush=True)
    worst_kind = None
    worst = 0.0
    for kind in KINDS:
        if not centres[kind]:
            faults.append(f"no spare of kind {kind}")
            continue
        distance, index = farthest(xs, ys, centres[kind])
        verdict = "within" if distance <= args.reach else "beyond"
        print(f"{CHECK}: {kind:8} {len(centres[kind]):4d} spares, farthest site {distance:6.2f} um "
              f"at ({xs[index]:.2f}, {ys[index]:.2f}), {verdict} {args.reach:g} um", flush=True)
        if distance > args.reach:
            faults.append(f"{kind} farthest site {distance:.2f} um at ({xs[index]:.2f}, {ys[index]:.2f})")
        if distance > worst:
            worst, worst_kind = distance, kind

    # judge
    if faults:
        for fault in faults[:20]:
            print(f"{CHECK}: {fault}")
        fail(f"{len(faults)} faults, first: {faults[0]}")
    print(f"PASS {CHECK}: {spares} spares of {len(KINDS)} kinds in {len(modules)} modules, farthest site "
          f"{worst:.2f} um ({worst_kind}) within {args.reach:g} um")


if __name__ == "__main__":
    main()
