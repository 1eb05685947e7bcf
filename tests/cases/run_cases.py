#!/usr/bin/env python3
"""Each check against good and faulty inputs"""

import argparse
import glob
import os
import shlex
import subprocess
import sys

# release 1.1's layout and the abstract that the views target writes from it
RELEASE_DEF = os.path.abspath("build/backend/results/asap7/fex/eco/6_final.def")
RELEASE_LEF = os.path.abspath("build/backend/views/work/fex.lef")
RELEASE_TECH_LEF = os.path.abspath((glob.glob("build/fex/platform/asap7/lef/*_tech_*.lef")
                                    or ["build/fex/platform/asap7/lef/tech.lef"])[0])
RELEASE_KNOWN_OUTSIDE = "south:M1,V1,M2,V2,M3,V3,M4,V4,M5:0.023 south:M9:0.009"

# settings that are values, not files in the folder of the generated inputs
VALUE_SETTINGS = ("ABSTRACT_KNOWN_OUTSIDE",)

# name, target, settings, expected outcome, text the log must hold
CASES = [
    ("rules_good", "check-rules", {"RULES_LAYOUT": "rules_good.def"}, "pass", "PASS check-rules"),
    ("rules_trunk", "check-rules", {"RULES_LAYOUT": "rules_trunk.def"}, "fail", "FAIL trunk"),
    ("rules_gated", "check-rules", {"RULES_LAYOUT": "rules_gated.def"}, "fail", "clknet_gate: M4 wire"),
    ("rules_track", "check-rules", {"RULES_LAYOUT": "rules_track.def"}, "fail", "FAIL track"),
    ("rules_padding", "check-rules", {"RULES_LAYOUT": "rules_padding.def"}, "fail", "FAIL padding"),
    ("rules_missing", "check-rules", {"RULES_LAYOUT": "missing.def"}, "fail", "layout not found"),
    ("utilization_good", "check-utilization", {"UTILIZATION_LAYOUT": "utilization_good.def"}, "pass",
     "PASS check-utilization"),
    ("utilization_dense", "check-utilization", {"UTILIZATION_LAYOUT": "utilization_dense.def"}, "fail",
     "FAIL check-utilization"),
    ("clock_good", "check-clock", {"CLOCK_LAYOUT": "clock_good.def", "CLOCK_SDC": "clock.sdc"}, "pass",
     "PASS check-clock: FF"),
    ("clock_skewed", "check-clock", {"CLOCK_LAYOUT": "clock_skewed.def", "CLOCK_SDC": "clock.sdc"}, "fail",
     "FAIL skew"),
    ("slvt_good", "check-slvt", {"SLVT_DESIGN": "slvt_good.v"}, "pass", "PASS check-slvt"),
    ("slvt_bad", "check-slvt", {"SLVT_DESIGN": "slvt_bad.v"}, "fail", "FAIL check-slvt"),
    ("scan_good", "check-scan", {"SCAN_NETLIST": "scan_good.v", "SCAN_CHAIN_TABLE": "scan_chains.txt"},
     "pass", "PASS check-scan"),
    ("scan_broken", "check-scan", {"SCAN_NETLIST": "scan_broken.v", "SCAN_CHAIN_TABLE": "scan_chains.txt"},
     "fail", "FAIL chain 1"),
    ("scan_stray", "check-scan", {"SCAN_NETLIST": "scan_stray.v", "SCAN_CHAIN_TABLE": "scan_chains.txt"},
     "fail", "neither spares nor reset synchronizer stages, first: u_stray_reg"),
    ("abstract_good", "check-abstract", {"ABSTRACT_LEF": "abstract_good.lef", "ABSTRACT_DEF": "abstract_layout.def",
                                         "ABSTRACT_TECH_LEF": "abstract_tech.lef"}, "pass", "PASS check-abstract"),
    ("abstract_track", "check-abstract", {"ABSTRACT_LEF": "abstract_track.lef", "ABSTRACT_DEF": "abstract_layout.def",
                                          "ABSTRACT_TECH_LEF": "abstract_tech.lef"}, "fail", "FAIL track"),
    ("abstract_south", "check-abstract", {"ABSTRACT_LEF": "abstract_south.lef", "ABSTRACT_DEF": "abstract_layout.def",
                                          "ABSTRACT_TECH_LEF": "abstract_tech.lef"}, "fail", "FAIL side"),
    ("abstract_stubs", "check-abstract", {"ABSTRACT_LEF": "abstract_stubs.lef", "ABSTRACT_DEF": "abstract_layout.def",
                                          "ABSTRACT_TECH_LEF": "abstract_tech.lef"}, "fail", "FAIL supply"),
    ("abstract_open", "check-abstract", {"ABSTRACT_LEF": "abstract_open.lef", "ABSTRACT_DEF": "abstract_layout.def",
                                         "ABSTRACT_TECH_LEF": "abstract_tech.lef"}, "fail", "FAIL cover"),
    ("abstract_polygon", "check-abstract", {"ABSTRACT_LEF": "abstract_polygon.lef",
                                            "ABSTRACT_DEF": "abstract_layout.def",
                                            "ABSTRACT_TECH_LEF": "abstract_tech.lef"}, "fail", "unexpected statement"),
    ("abstract_missing", "check-abstract", {"ABSTRACT_LEF": "missing.lef", "ABSTRACT_DEF": "abstract_layout.def",
                                            "ABSTRACT_TECH_LEF": "abstract_tech.lef"}, "fail", "No such file"),
    ("outline_layout", "check-abstract", {"ABSTRACT_LEF": "abstract_good.lef", "ABSTRACT_DEF": "outline_south.def",
                                          "ABSTRACT_TECH_LEF": "abstract_tech.lef"}, "fail", "FAIL outline"),
    ("outline_abstract", "check-abstract", {"ABSTRACT_LEF": "outline_south.lef", "ABSTRACT_DEF": "abstract_layout.def",
                                            "ABSTRACT_TECH_LEF": "abstract_tech.lef"}, "fail", "FAIL outline"),
    ("outline_known", "check-abstract", {"ABSTRACT_LEF": "abstract_good.lef", "ABSTRACT_DEF": "outline_south.def",
                                         "ABSTRACT_TECH_LEF": "abstract_tech.lef",
                                         "ABSTRACT_KNOWN_OUTSIDE": "south:M5:0.01"}, "pass", "known, listed"),
    ("outline_beyond", "check-abstract", {"ABSTRACT_LEF": "abstract_good.lef", "ABSTRACT_DEF": "outline_south.def",
                                          "ABSTRACT_TECH_LEF": "abstract_tech.lef",
                                          "ABSTRACT_KNOWN_OUTSIDE": "south:M5:0.005"}, "fail", "FAIL outline"),
    ("outline_stale", "check-abstract", {"ABSTRACT_LEF": "abstract_good.lef", "ABSTRACT_DEF": "abstract_layout.def",
                                         "ABSTRACT_TECH_LEF": "abstract_tech.lef",
                                         "ABSTRACT_KNOWN_OUTSIDE": "south:M5:0.01"}, "fail", "FAIL known"),
    ("outline_cut", "check-abstract", {"ABSTRACT_LEF": "abstract_good.lef", "ABSTRACT_DEF": "outline_cut.def",
                                       "ABSTRACT_TECH_LEF": "abstract_tech.lef"}, "fail", "no END DESIGN"),
    ("release_outline", "check-abstract", {"ABSTRACT_LEF": RELEASE_LEF, "ABSTRACT_DEF": RELEASE_DEF,
                                           "ABSTRACT_TECH_LEF": RELEASE_TECH_LEF}, "fail", "FAIL outline"),
    ("release_known", "check-abstract", {"ABSTRACT_LEF": RELEASE_LEF, "ABSTRACT_DEF": RELEASE_DEF,
                                         "ABSTRACT_TECH_LEF": RELEASE_TECH_LEF,
                                         "ABSTRACT_KNOWN_OUTSIDE": RELEASE_KNOWN_OUTSIDE}, "pass", "known, listed"),
    ("sdc_plain", "check-plain-sdc", {"PLAIN_SDC": "sdc_plain.sdc"}, "pass", "PASS check-plain-sdc"),
    ("sdc_helper", "check-plain-sdc", {"PLAIN_SDC": "sdc_helper.sdc"}, "fail", 'invalid command name "source"'),
    ("sdc_library", "check-plain-sdc", {"PLAIN_SDC": "sdc_library.sdc"}, "fail", "set_driving_cell names a library"),
    ("late_record", "check-latency", {"CHECK_RTL_DIR": "rtl_late_record"}, "fail", "latency_cycles 8"),
    ("unknown_tlast", "check-reset-x", {"CHECK_RTL_DIR": "rtl_unknown_tlast"}, "fail", "FAIL exp_tlast"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder of the generated inputs")
    parser.add_argument("--make", default="make -f mk/checks.mk")
    parser.add_argument("--only", nargs="*", help="names of the cases to run")
    args = parser.parse_args()

    # generate the inputs
    folder = args.folder
    steps = [
        [sys.executable, "tests/cases/layout_toys.py", folder],
        [sys.executable, "tests/cases/netlist_toys.py", folder],
        [sys.executable, "tests/cases/view_toys.py", folder],
        [sys.executable, "tests/cases/outline_toys.py", folder],
        [sys.executable, "tests/cases/rtl_cases.py", "late_record", os.path.join(folder, "rtl_late_record")],
        [sys.executable, "tests/cases/rtl_cases.py", "unknown_tlast", os.path.join(folder, "rtl_unknown_tlast")],
    ]
    for step in steps:
        if subprocess.run(step).returncode != 0:
            print(f"FAIL check-cases: {' '.join(step)}")
            sys.exit(1)

    # run each case in its own folder and compare the outcome
    wrong = 0
    for name, target, settings, expected, text in CASES:
        if args.only and name not in args.only:
            continue
        run_folder = os.path.join(folder, "run", name)
        os.makedirs(run_folder, exist_ok=True)
        command = shlex.split(args.make) + ["-s", target, f"CHECKS_DIR={run_folder}"]
        command += [f"{key}={value if key in VALUE_SETTINGS else os.path.join(folder, value)}"
                    for key, value in settings.items()]
        print(f"check-cases: {name}: {' '.join(command)}", flush=True)
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(os.path.join(run_folder, "make.log"), "w") as handle:
            handle.write(result.stdout)
        outcome = "pass" if result.returncode == 0 else "fail"
        if outcome == expected and text in result.stdout:
            print(f"PASS case {name}: {target} {outcome}ed as expected, '{text}'")
        else:
            wrong += 1
            print(f"FAIL case {name}: {target} {outcome}ed, expected {expected} with '{text}', "
                  f"log in {run_folder}/make.log")

    # sum up
    if wrong:
        print(f"FAIL check-cases: {wrong} cases wrong")
        sys.exit(1)
    print("PASS check-cases")


if __name__ == "__main__":
    main()
