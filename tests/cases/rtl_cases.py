#!/usr/bin/env python3
"""Faulty copies of the RTL for the simulation checks"""

import argparse
import glob
import os
import re
import shutil
import sys

LATE_RECORD = """  // two extra register stages ahead of the macro
  logic [1:0] enable_late;
  logic [1:0] write_late;
  logic [7:0] address_late [2];
  logic [255:0] write_data_late [2];

  always_ff @(posedge clk) begin
    enable_late <= {enable_late[0], enable};
    write_late <= {write_late[0], write};
    address_late[0] <= address;
    address_late[1] <= address_late[0];
    write_data_late[0] <= write_data;
    write_data_late[1] <= write_data_late[0];
  end

"""

# Each case: file, then (pattern, replacement) pairs that must each match once.
CASES = {
    # The record write leaves two cycles late, so the update takes eight cycles.
    "late_record": ("sram_record.sv", [
        (r"(\n\s*fakeram7_256x256 u_macro \()", "\n" + LATE_RECORD.rstrip("\n") + r"\1"),
        (r"\.ce_in\s*\(enable\)", ".ce_in   (enable_late[1])"),
        (r"\.we_in\s*\(write\)", ".we_in   (write_late[1])"),
        (r"\.addr_in\s*\(address\)", ".addr_in (address_late[1])"),
        (r"\.wd_in\s*\(write_data\)", ".wd_in   (write_data_late[1])"),
    ]),
    # exp_tlast comes from the prefetch register, which no idle cycle loads.
    "unknown_tlast": ("export_stream.sv", [
        (r"assign exp_tlast = out_last_q;", "assign exp_tlast = next_last_q;"),
    ]),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("folder", help="where the faulty copy of rtl/ goes")
    parser.add_argument("--rtl", default="rtl")
    args = parser.parse_args()

    # copy the sources
    if os.path.isdir(args.folder):
        shutil.rmtree(args.folder)
    os.makedirs(args.folder)
    for path in glob.glob(os.path.join(args.rtl, "*.sv")):
        shutil.copy(path, args.folder)

    # apply the edits
    name, edits = CASES[args.case]
    path = os.path.join(args.folder, name)
    text = open(path).read()
    for pattern, replacement in edits:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            print(f"rtl_cases: FAIL {args.case}: '{pattern}' matched {count} times in {name}")
            sys.exit(1)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"rtl_cases: {args.case} written to {args.folder}")


if __name__ == "__main__":
    main()
