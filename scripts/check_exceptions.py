#!/usr/bin/env python3
"""Exception endpoint counts against the specification"""

import argparse
import re
import sys

ROW = re.compile(r"^(func|shift)\s+(\d+)\s+(set_\w+)\s+([\d,]+)\s")


def read_specification(path):
    stated = {}
    with open(path) as handle:
        for line in handle:
            match = ROW.match(line)
            if match:
                mode, number, command, count = match.groups()
                stated[(mode, int(number))] = (command, int(count.replace(",", "")))
    return stated


def read_counts(paths):
    counted = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "mode" or len(fields) != 4:
                    continue
                counted[(fields[0], int(fields[1]))] = (fields[2], int(fields[3]))
    return counted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("specification")
    parser.add_argument("counts", nargs="+", help="tables written by count_exceptions.tcl")
    args = parser.parse_args()

    stated = read_specification(args.specification)
    counted = read_counts(args.counts)
    print(f"check-exceptions: {len(stated)} exceptions stated in {args.specification}, {len(counted)} counted")
    if not stated or not counted:
        print("FAIL check-exceptions: nothing to compare")
        return 1

    # Compare every exception found in either place
    misses = 0
    for key in sorted(set(stated) | set(counted)):
        mode, number = key
        if key not in stated:
            print(f"check-exceptions: {mode} line {number} {counted[key][0]}: {counted[key][1]} endpoints, "
                  "not stated")
            misses += 1
        elif key not in counted:
            print(f"check-exceptions: {mode} line {number} {stated[key][0]}: stated, but not in the constraints")
            misses += 1
        elif stated[key] != counted[key]:
            print(f"check-exceptions: {mode} line {number}: stated {stated[key][0]} on {stated[key][1]}, "
                  f"counted {counted[key][0]} on {counted[key][1]}")
            misses += 1
        else:
            print(f"check-exceptions: {mode} line {number} {stated[key][0]}: {stated[key][1]} endpoints, as stated")

    total = sum(count for _, count in counted.values())
    print(f"check-exceptions: {total} endpoints summed over {len(counted)} exceptions")
    if misses:
        print(f"FAIL check-exceptions: {misses} exceptions differ from the specification")
        return 1
    print("PASS check-exceptions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
