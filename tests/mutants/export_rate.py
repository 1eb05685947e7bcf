#!/usr/bin/env python3
"""Export rate mutants"""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

REPO = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPO / "scripts"))
from bench_run import verdict  # noqa: E402

PATCHES = [
    "ahb_reset_bench",
    "ahb_reset_rtl",
    "sweep_export_bench",
    "sweep_export_rtl",
    "export_rate_bench",
    "export_rate_rtl",
]
TARGET = "rtl/export_queue.sv"
RUN = ["+test=stalls", "+period_ns=1.111"]
RUN_SECONDS = 120
BUILD_SECONDS = 900

HEAD_FIRST = "assign head_first = summary_valid_q && beat_ready && stored_q != '0;"
HOLD = "gather_valid_q <= take || (gather_valid_q && head_first);"
WRITE = "assign gather_write = gather_valid_q && !gather_bypass && !head_first;"

MUTANTS = [
    ("summary_valid_q stuck at 0", HEAD_FIRST,
     "assign head_first = 1'b0 && beat_ready && stored_q != '0;"),
    ("summary_valid_q stuck at 1", HEAD_FIRST,
     "assign head_first = 1'b1 && beat_ready && stored_q != '0;"),
    ("summary_valid_q inverted", HEAD_FIRST,
     "assign head_first = !summary_valid_q && beat_ready && stored_q != '0;"),
    ("beat_ready stuck at 0", HEAD_FIRST,
     "assign head_first = summary_valid_q && 1'b0 && stored_q != '0;"),
    ("beat_ready stuck at 1", HEAD_FIRST,
     "assign head_first = summary_valid_q && 1'b1 && stored_q != '0;"),
    ("beat_ready inverted", HEAD_FIRST,
     "assign head_first = summary_valid_q && !beat_ready && stored_q != '0;"),
    ("stored_q != 0 stuck at 0", HEAD_FIRST,
     "assign head_first = summary_valid_q && beat_ready && 1'b0;"),
    ("stored_q != 0 stuck at 1", HEAD_FIRST,
     "assign head_first = summary_valid_q && beat_ready && 1'b1;"),
    ("stored_q != 0 inverted", HEAD_FIRST,
     "assign head_first = summary_valid_q && beat_ready && stored_q == '0;"),
    ("gather hold stuck at 0", HOLD, "gather_valid_q <= take || 1'b0;"),
    ("gather hold stuck at 1", HOLD, "gather_valid_q <= take || 1'b1;"),
    ("gather_write without !head_first", WRITE,
     "assign gather_write = gather_valid_q && !gather_bypass;"),
]


class StepError(Exception):
    pass


def run(command, cwd=None, log=None, timeout=None):
    with open(log, "w") if log else subprocess.DEVNULL as output:
        result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode


def load_mutants(path):
    if path is None:
        return MUTANTS
    try:
        entries = json.loads(pathlib.Path(path).read_text())
        return [(str(name), str(pattern), str(replacement)) for name, pattern, replacement in entries]
    except (OSError, ValueError, TypeError) as error:
        raise StepError(f"cannot read the mutant list {path}: {error}")


def patched_copy(folder):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for part in ["design.json", "rtl", "tb", "model"]:
        source = REPO / part
        if not source.exists():
            raise StepError(f"missing {source}")
        if source.is_dir():
            shutil.copytree(source, folder / part)
        else:
            shutil.copy(source, folder / part)
    for name in PATCHES:
        patch = REPO / "eco" / f"{name}.patch"
        if not patch.exists():
            raise StepError(f"missing {patch}")
        if run(["patch", "-s", "-d", str(folder), "-p1", "-i", str(patch)], log=folder / f"{name}.patch.log") != 0:
            raise StepError(f"{patch.name} does not apply, see {folder / name}.patch.log")


def mutate(text, pattern, replacement, name):
    count = text.count(pattern)
    if count != 1:
        raise StepError(f"mutant '{name}': pattern matches {count} times in {TARGET}, not once: {pattern}")
    return text.replace(pattern, replacement)


def build(folder):
    design = json.loads((folder / "design.json").read_text())
    sources = sorted(str(path) for path in (folder / "model" / "sram").glob("*.sv"))
    sources.append(str(folder / "tb" / "cells" / "ICGx1_ASAP7_75t_L.sv"))
    sources += [str(folder / name) for name in design["files"]]
    sources += [str(folder / name) for name in design["bench"]["files"]]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-j", "4",
               "--top-module", design["bench"]["top"], "-Mdir", str(folder / "obj")] + sources
    log = folder / "build.log"
    try:
        status = run(command, log=log, timeout=BUILD_SECONDS)
    except subprocess.TimeoutExpired:
        raise StepError(f"build in {folder} took over {BUILD_SECONDS} s")
    binary = folder / "obj" / f"V{design['bench']['top']}"
    if status != 0 or not binary.exists():
        raise StepError(f"build failed in {folder}, see {log}")
    return binary


def bench(binary, folder):
    log = folder / "stalls.log"
    try:
        run([str(binary)] + RUN, cwd=folder, log=log, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        return "hung", f"no end within {RUN_SECONDS} s"
    lines = log.read_text(errors="replace").splitlines()
    result = verdict("stalls", lines, None)
    if result.startswith("PASS"):
        return "passed", result
    failures = [line for line in lines if "BENCH FAIL" in line or "CHECK FAILED" in line]
    return "failed", failures[0] if failures else result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work", help="folder for the copies and builds")
    parser.add_argument("--mutants", help="JSON list of [name, pattern, replacement] in place of the built-in list")
    args = parser.parse_args()
    work = pathlib.Path(args.work).resolve()

    try:
        mutants = load_mutants(args.mutants)
        if not mutants:
            raise StepError("the mutant list is empty")

        # make the patched copy and check every pattern before any build
        print(f"patched copy in {work / 'clean'}", flush=True)
        patched_copy(work / "clean")
        original = (work / "clean" / TARGET).read_text()
        for name, pattern, replacement in mutants:
            mutate(original, pattern, replacement, name)
        print(f"{len(mutants)} mutants, each pattern found once in {TARGET}", flush=True)

        # run the unmutated design first, which must pass
        print("building the unmutated copy", flush=True)
        outcome, detail = bench(build(work / "clean"), work / "clean")
        print(f"unmutated: stalls {outcome} ({detail})", flush=True)
        if outcome != "passed":
            raise StepError("the unmutated copy does not pass the stalls run")

        # build and run each mutant
        results = []
        for index, (name, pattern, replacement) in enumerate(mutants, 1):
            folder = work / f"mutant_{index:02d}"
            print(f"[{index}/{len(mutants)}] {name}: building", flush=True)
            if folder.exists():
                shutil.rmtree(folder)
            shutil.copytree(work / "clean", folder, ignore=shutil.ignore_patterns("obj", "*.log"))
            (folder / TARGET).write_text(mutate(original, pattern, replacement, name))
            outcome, detail = bench(build(folder), folder)
            verdict_word = "survived" if outcome == "passed" else "killed"
            print(f"[{index}/{len(mutants)}] {name}: {verdict_word}, stalls {outcome} ({detail})", flush=True)
            results.append((name, verdict_word, outcome))
    except StepError as error:
        print(f"FAIL export_rate mutants: {error}")
        sys.exit(1)

    # report the table
    print()
    print(f"{'mutant':40} {'result':9} stalls run")
    for name, verdict_word, outcome in results:
        print(f"{name:40} {verdict_word:9} {outcome}")
    survivors = [name for name, verdict_word, _ in results if verdict_word == "survived"]
    if survivors:
        print(f"FAIL export_rate mutants: {len(survivors)} of {len(results)} survived")
        sys.exit(1)
    print(f"PASS export_rate mutants: {len(results)} of {len(results)} killed")


if __name__ == "__main__":
    main()
