#!/usr/bin/env python3
"""Layout without its most needed spare module"""

import argparse
import os
import re
import subprocess
import sys

import numpy

SCRIPTS = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
sys.path.insert(0, SCRIPTS)
import check_spares  # noqa: E402

CHECK = "check-spares-removed"


def fail(text):
    print(f"FAIL {CHECK}: {text}")
    sys.exit(1)


def module_centres(components, masters):
    """Centre of each module's gates and flops, by module number."""
    cells = {}
    for name, master, location in components:
        match = check_spares.SPARE.match(name)
        if match and match.group(2) not in check_spares.TIES and location is not None:
            x1, y1, x2, y2 = check_spares.cell_box(master, location, masters)
            cells.setdefault(match.group(1), []).append(((x1 + x2) / 2, (y1 + y2) / 2))
    return {module: numpy.mean(points, axis=0) for module, points in cells.items()}


def largest_hole(xs, ys, centres, chunk=16384):
    """Module whose removal leaves the farthest site, with that distance."""
    modules = sorted(centres)
    points = numpy.array([centres[module] for module in modules], numpy.float32)
    holes = numpy.zeros(len(modules), numpy.float32)
    for start in range(0, len(xs), chunk):
        distance = (numpy.abs(xs[start:start + chunk, None] - points[None, :, 0])
                    + numpy.abs(ys[start:start + chunk, None] - points[None, :, 1]))
        order = numpy.argpartition(distance, 1, axis=1)
        nearest = order[:, 0]
        second = distance[numpy.arange(len(distance)), order[:, 1]]
        numpy.maximum.at(holes, nearest, second)
    index = int(holes.argmax())
    return modules[index], float(holes[index])


def remove_module(text, module):
    """DEF text without the module's cells and tie nets, with the section counts updated."""
    prefix = f"spare_m{module}_"
    for name in ("COMPONENTS", "NETS"):
        header = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
        end = re.search(rf"^END\s+{name}\b", text, re.M)
        if header is None or end is None:
            fail(f"no {name} section")
        body = text[header.end():end.start()]
        body, removed = re.subn(rf"^\s*-\s+{prefix}\S+\s[^;]*;[ \t]*\n", "", body, flags=re.M)
        if name == "COMPONENTS" and removed == 0:
            fail(f"no cells of module m{module}")
        count = int(header.group(1)) - removed
        text = text[:header.start()] + f"{name} {count} ;" + body + text[end.start():]
        print(f"{CHECK}: {removed} {name.lower()} of module m{module} removed")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="placed or final DEF with spares")
    parser.add_argument("output", help="DEF to write without one module")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    # find the module whose removal leaves the largest hole
    try:
        sites, masters, rows, components, _, _, macro_boxes = check_spares.load(args)
        xs, ys = check_spares.sample_sites(rows, sites, [box for _, box in macro_boxes], 0.54)
    except (check_spares.Failure, OSError, ValueError) as error:
        fail(error)
    centres = module_centres(components, masters)
    if len(centres) < 2:
        fail(f"{len(centres)} spare modules in {args.layout}")
    module, hole = largest_hole(xs.astype(numpy.float32), ys.astype(numpy.float32), centres)
    x, y = centres[module]
    print(f"{CHECK}: {len(centres)} modules; without m{module} at ({x:.2f}, {y:.2f}) the farthest site is "
          f"{hole:.2f} um from the next module", flush=True)

    # write the copy
    with open(args.layout) as handle:
        text = handle.read()
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write(remove_module(text, module))
    print(f"{CHECK}: wrote {args.output}", flush=True)

    # run the check on the copy, which must fail on reach
    command = [sys.executable, os.path.join(SCRIPTS, "check_spares.py"), args.output, "--lef"] + args.lef
    print(f"{CHECK}: {' '.join(command)}", flush=True)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout, end="")
    verdicts = [line for line in result.stdout.splitlines() if line.startswith("FAIL check-spares:")]
    if result.returncode != 1 or not verdicts:
        fail(f"check-spares exited {result.returncode} on the copy without module m{module}")
    if "farthest site" not in verdicts[0]:
        fail(f"check-spares failed for another reason: {verdicts[0]}")
    print(f"PASS {CHECK}: check-spares fails without module m{module}: {verdicts[0]}")


if __name__ == "__main__":
    main()
