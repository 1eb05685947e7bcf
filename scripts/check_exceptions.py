#!/usr/bin/env python3
"""Exception endpoint counts against the specification"""

import argparse
import re
import sys

ROW = re.compile(r"^(func|shift)\s+(\d+)\s+(set_\w+)\s+([\d,]+)\s")
ADORNMENT = re.compile(r"^([=\-~^\"'`#*+.:_])\1+\s*$")


def find_headings(lines):
    headings = []
    styles = []
    for index in range(1, len(lines)):
        title = lines[index - 1].rstrip()
        match = ADORNMENT.match(lines[index])
        if not match or not title.strip() or ADORNMENT.match(title):
            continue
        if len(lines[index].rstrip()) < len(title):
            continue
        overlined = index >= 2 and lines[index - 2].rstrip() == lines[index].rstrip()
        style = (match.group(1), overlined)
        if style not in styles:
            styles.append(style)
        start = index - 2 if overlined else index - 1
        headings.append((start, title.strip(), styles.index(style)))
    return headings


def section_lines(lines, title):
    headings = find_headings(lines)
    found = [heading for heading in headings if heading[1] == title]
    if len(found) != 1:
        return None
    start, _, level = found[0]
    end = len(lines)
    for other_start, _, other_level in headings:
        if other_start > start and other_level <= level:
            end = other_start
            break
    return lines[start:end]


def read_specification(path, section):
    with open(path) as handle:
        lines = handle.read().split("\n")
    if section is not None:
        lines = section_lines(lines, section)
        if lines is None:
            return None
    stated = {}
    for line in lines:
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
    parser.add_argument("--section", metavar="TITLE", help="read the table only under this heading")
    args = parser.parse_args()

    # Read the stated counts
    place = args.specification if args.section is None else f"section {args.section} of {args.specification}"
    stated = read_specification(args.specification, args.section)
    if stated is None:
        print(f"FAIL check-exceptions: no single section titled '{args.section}' in {args.specification}")
        return 1
    if not stated:
        print(f"FAIL check-exceptions: no table rows in {place}")
        return 1
    counted = read_counts(args.counts)
    print(f"check-exceptions: {len(stated)} exceptions stated in {place}, {len(counted)} counted")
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
