#!/usr/bin/env python3
"""Scan chain count and scan flops of a netlist"""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^\s*SDF[HL]x\d+_ASAP7_75t_(?:R|L|SL)\s+(\\\S+|[A-Za-z_][\w$]*)", re.M)
PLAIN_FLOP = re.compile(r"^\s*((?:ASYNC_)?DFF\w*|DHL\w*|DLL\w*)_ASAP7_75t_(?:R|L|SL|SRAM)\s+"
                        r"(\\\S+|[A-Za-z_][\w$]*)", re.M)
SPARE = re.compile(r"^spare_m\d+_")
SYNCHRONIZER = "u_reset_sync_"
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
    scan_names = [name.lstrip("\\") for name in SCAN_FLOP.findall(text)]
    flops = len(scan_names)
    if widths.get("in") is None or widths.get("in") != widths.get("out"):
        fail(f"scan ports not found or unequal in {args.netlist}: {widths}")
    if flops == 0:
        fail(f"no scan flops in {args.netlist}")

    # Exclude spare flops and reset synchronizer stages, which are on no chain, and fail on any other flop
    # or latch that is not a scan flop.
    spare_scan = [name for name in scan_names if SPARE.match(name)]
    if spare_scan:
        fail(f"{len(spare_scan)} spares are scan flops, first: {spare_scan[0]}")
    spares = []
    synchronizers = []
    strays = []
    for master, name in PLAIN_FLOP.findall(text):
        name = name.lstrip("\\")
        if SPARE.match(name):
            spares.append(name)
        elif SYNCHRONIZER in name:
            synchronizers.append(name)
        else:
            strays.append(f"{name} ({master})")
    print(f"check-scan: {len(spares)} spare flops and {len(synchronizers)} reset synchronizer stages found, "
          f"excluded from the chains", file=sys.stderr)
    if strays:
        fail(f"{len(strays)} non-scan flops or latches are neither spares nor reset synchronizer stages, "
             f"first: {strays[0]}")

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
