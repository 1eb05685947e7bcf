#!/usr/bin/env python3
"""Bench run verdict"""

import argparse
import subprocess
import sys
import time


def verdict(name, lines, status):
    # The simulator closes with its own notes after $finish, which begin with "- ".
    bench_lines = [line for line in lines if line.strip() and not line.startswith("- ")]
    failures = [line for line in bench_lines if "BENCH FAIL" in line]
    errors = [line for line in bench_lines if "%Error" in line or "%Fatal" in line or "Assertion failed" in line]
    if failures or errors:
        for line in (failures + errors)[:10]:
            print(f"  {line}")
        return f"FAIL {name}: {len(failures)} BENCH FAIL and {len(errors)} error lines"
    if status is not None and status != 0:
        return f"FAIL {name}: bench exit status {status}"
    if not bench_lines:
        return f"FAIL {name}: empty log"
    if bench_lines[-1].strip() != "BENCH PASS":
        return f"FAIL {name}: last line is '{bench_lines[-1].strip()}', not BENCH PASS"
    return f"PASS {name}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", help="name in the verdict line")
    parser.add_argument("log", help="log of the run, read alone when no command is given")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- and the bench command")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    # judge a log that is already written
    if not command:
        try:
            with open(args.log) as log:
                lines = log.read().splitlines()
        except OSError as error:
            print(f"FAIL {args.name}: {error}")
            sys.exit(1)
        print(f"{args.name}: judging {args.log}")
        result = verdict(args.name, lines, None)
        print(result)
        sys.exit(0 if result.startswith("PASS") else 1)

    # run the bench, echo its progress and keep the log
    print(f"{args.name}: running {' '.join(command)}", flush=True)
    start = time.monotonic()
    lines = []
    with open(args.log, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            log.flush()
            lines.append(line.rstrip("\n"))
            print(line, end="", flush=True)
        status = process.wait()
    elapsed = time.monotonic() - start
    print(f"{args.name}: exit status {status}, wall time {elapsed:.1f} s, log in {args.log}")
    result = verdict(args.name, lines, status)
    print(result)
    sys.exit(0 if result.startswith("PASS") else 1)


if __name__ == "__main__":
    main()
