#!/usr/bin/env python3
"""Inverted gate in a placed netlist."""

import argparse
import re
import sys

# inverter and buffer of each Vt, swapped for one another
SWAPS = {"INV": "BUFx2", "BUF": "INVx2"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", default="exp_tdata[0]",
                        help="output bit whose driving inverter or buffer is swapped")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # find the cell that drives the port
    pin = re.search(r"\.Y\(" + re.escape(args.port) + r"\)", text)
    if not pin:
        sys.exit(f"invert-gate: no cell drives {args.port}")
    start = text.rfind(";", 0, pin.start()) + 1
    statement = re.match(r"\s*(\S+)\s+(\S+)", text[start:pin.start()])
    if not statement:
        sys.exit(f"invert-gate: cannot read the cell that drives {args.port}")
    master, instance = statement.group(1), statement.group(2)

    # swap inverter and buffer, keeping the Vt
    cell = re.fullmatch(r"(INV|BUF)x\w+?(_ASAP7_75t_\w+)", master)
    if not cell:
        sys.exit(f"invert-gate: {args.port} is driven by {master}, not an inverter or buffer")
    swapped = SWAPS[cell.group(1)] + cell.group(2)
    master_at = start + statement.start(1)
    text = text[:master_at] + swapped + text[master_at + len(master):]

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"invert-gate: {instance} driving {args.port} changed from {master} to {swapped}")
    print(f"invert-gate: wrote {args.output}")


if __name__ == "__main__":
    main()
