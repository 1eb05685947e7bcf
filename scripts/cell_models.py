#!/usr/bin/env python3
"""Kit cell models for gate-level simulation"""

import argparse
import os
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
FLAVORS = ["R", "L", "SL"]
BLOCK = re.compile(r"^(module|primitive)\s+(\w+)(.*?)^end\1\b", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--skip", action="append", default=[],
                        help="cell left out, such as one the project models itself")
    parser.add_argument("output")
    args = parser.parse_args()

    # gather each primitive and module once
    print(f"cell_models: reading {args.kit}")
    primitives = {}
    modules = {}
    for name in KIT_FILES:
        path = os.path.join(args.kit, name)
        if not os.path.exists(path):
            sys.exit(f"cell_models: FAIL missing {path}")
        text = open(path).read()
        for match in BLOCK.finditer(text):
            kind, cell = match.group(1), match.group(2)
            table = primitives if kind == "primitive" else modules
            table.setdefault(cell, match.group(0))

    # The kit ships RVT models only, so each is renamed for the LVT and SLVT flavors.
    lines = ["`timescale 1ns/10ps"]
    lines += primitives.values()
    count = 0
    for cell, body in modules.items():
        if not cell.endswith("_ASAP7_75t_R"):
            continue
        base = cell[: -len("R")]
        for flavor in FLAVORS:
            if base + flavor in args.skip:
                continue
            lines.append(body.replace(cell, base + flavor, 1))
            count += 1

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n\n".join(lines) + "\n")
    print(f"cell_models: {len(primitives)} primitives, {count} cells written to {args.output}")


if __name__ == "__main__":
    main()
