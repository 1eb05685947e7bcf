#!/usr/bin/env python3
"""Scan chain count and scan flops of a netlist"""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^\s*SDF[HL]x\d+_ASAP7_75t_(R|L|SL)\s", re.M)
PORT = re.compile(r"\b(input|output)\s*(?:wire\s*)?\[(\d+):(\d+)\]\s*scan_(in|out)\b")


def fail(text):
    print(f"FAIL check-scan: {text}", file=sys.stderr)
    sys.exit(1)


def chain_lengths(path):
    """Flops of each chain from the stitch table: chain, clock, flops, head, tail."""
    lengths = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"no chain table: {error}")
    for line in lines:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) < 3 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"unparsed line in {path}: {line}")
        lengths[int(fields[0])] = int(fields[2])
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--table", required=True, help="chain table that the stitch wrote")
    parser.add_argument("--lengths", required=True, help="expected lengths for the testbench, in hex")
    args = parser.parse_args()

    # find the scan ports and flops
    try:
        text = open(args.netlist).read()
    except OSError as error:
        fail(error)
    widths = {}
    for _, high, low, name in PORT.findall(text):
        widths[name] = abs(int(high) - int(low)) + 1
    flops = len(SCAN_FLOP.findall(text))
    if widths.get("in") is None or widths.get("in") != widths.get("out"):
        fail(f"scan ports not found or unequal in {args.netlist}: {widths}")
    if flops == 0:
        fail(f"no scan flops in {args.netlist}")

    # write the lengths the stitch gave each chain
    lengths = chain_lengths(args.table)
    if sorted(lengths) != list(range(widths["in"])):
        fail(f"{args.table} lists chains {sorted(lengths)}, the netlist has {widths['in']}")
    with open(args.lengths, "w") as handle:
        handle.write("".join(f"{lengths[chain]:x}\n" for chain in range(widths["in"])))

    # print the testbench parameters
    print(f"check-scan: {widths['in']} chains, {flops} scan flops in {args.netlist}", file=sys.stderr)
    print(f"-GCHAINS={widths['in']} -GFLOPS={flops}")


if __name__ == "__main__":
    main()
