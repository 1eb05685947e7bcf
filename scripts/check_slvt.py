#!/usr/bin/env python3
"""SLVT share of a netlist or layout"""

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NETLIST_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)


def fail(text):
    print(f"FAIL check-slvt: {text}")
    sys.exit(1)


def masters(path):
    text = open(path).read()
    if path.endswith(".def"):
        start = text.find("\nCOMPONENTS ")
        end = text.find("\nEND COMPONENTS", start)
        if start < 0 or end < 0:
            fail(f"no COMPONENTS section in {path}")
        return [match.group(2) for match in DEF_COMPONENT.finditer(text[start:end])]
    return [match.group(1) for match in NETLIST_INSTANCE.finditer(text)
            if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v) or layout (.def)")
    parser.add_argument("--limit", type=float, default=35.0, help="highest SLVT share, percent")
    args = parser.parse_args()

    # count cells by threshold voltage
    print(f"check-slvt: reading {args.design}")
    try:
        names = masters(args.design)
    except OSError as error:
        fail(error)
    flavors = collections.Counter()
    skipped = collections.Counter()
    for name in names:
        match = CELL.match(name)
        if match and not PHYSICAL.match(name):
            flavors[match.group(1)] += 1
        elif match:
            skipped["physical"] += 1
        else:
            skipped["other"] += 1
    total = sum(flavors.values())
    print(f"check-slvt: {total} standard cells, {skipped['physical']} tap, fill and decap cells "
          f"and {skipped['other']} others (macros) left out")
    if total == 0:
        fail("no standard cells found")

    # report the share
    for flavor, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        print(f"check-slvt: {label:4} {flavors[flavor]:7d} {100.0 * flavors[flavor] / total:6.2f}%")
    share = 100.0 * flavors["SL"] / total
    print(f"slvt_pct {share:.2f}")
    if share > args.limit:
        fail(f"{share:.2f}% SLVT over {args.limit:.0f}%")
    print(f"PASS check-slvt: {share:.2f}% SLVT within {args.limit:.0f}%")


if __name__ == "__main__":
    main()
