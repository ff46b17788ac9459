#!/usr/bin/env python3
# =============================================================================
# check_reset_x.py  File list and verdict of the reset check
# =============================================================================

import argparse
import json
import os
import re
import sys

BENCH = "scripts/check_reset_x_tb.sv"
BENCH_TOP = "check_reset_x_tb"

RELEASED = re.compile(r"^reset_x: released rst_n \d+ cycles, cfg_rst_n \d+ cfg_clk cycles$")
UNKNOWN = re.compile(r"^reset_x: unknown (\w+) cycle (\d+)$")
SUMMARY = re.compile(r"^reset_x: summary cycles (\d+) samples (\d+) unknown (\d+) init_done (-?\d+) ready (-?\d+)$")


# -----------------------------------------------------------------------------
# File list
# -----------------------------------------------------------------------------
# The design's RTL in its own order, then the macro and clock gate models
# from sim/, then the bench and any extra files (a failure case).
def file_list(arguments):
    with open(arguments.design) as handle:
        design = json.load(handle)
    models = [path for path in design["bench"]["files"] if path.startswith("sim/")]
    files = design["files"] + models + [BENCH] + arguments.extra
    missing = [path for path in files if not os.path.isfile(path)]
    if not models or missing:
        print(f"FAIL  reset_x  missing inputs: {missing or 'no models in sim/'}", file=sys.stderr)
        return 1
    for path in files:
        print(path)
    return 0


# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
def verdict(arguments):
    try:
        with open(arguments.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL  reset_x  no simulation log: {error}")
        return 1

    problems = []
    unknown = []
    summary = None
    for line in lines:
        if not line.startswith("reset_x:"):
            continue
        if RELEASED.match(line):
            continue
        found = UNKNOWN.match(line)
        if found:
            unknown.append(f"{found.group(1)} from cycle {found.group(2)}")
            continue
        found = SUMMARY.match(line)
        if found and summary is None:
            summary = [int(value) for value in found.groups()]
            continue
        problems.append(f"line not understood: {line}")

    if arguments.status != 0:
        problems.append(f"simulation ended with status {arguments.status}")
    if summary is None:
        problems.append("no summary, so the run did not finish")
    else:
        cycles, samples, count, init_cycle, ready_cycle = summary
        if count or unknown:
            problems.append(f"{count} unknown samples: {', '.join(unknown)}")
        if samples == 0:
            problems.append("no output was sampled")
        if init_cycle < 0:
            problems.append("STATUS never read 3 after the reset")
        if ready_cycle < 0:
            problems.append("fe_req_ready never rose after CONTROL.enable was set")

    if problems:
        for problem in problems:
            print(f"      {problem}")
        print(f"FAIL  reset_x  {len(problems)} problems")
        return 1
    print(f"PASS  reset_x  0 unknown in {samples} samples of 8 control outputs over {cycles} cycles"
          f" (STATUS 3 at cycle {init_cycle}, fe_req_ready at cycle {ready_cycle})")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of the top")
    commands = parser.add_subparsers(dest="command", required=True)

    files = commands.add_parser("files", help="print the simulation file list")
    files.add_argument("--design", default="designs/ttc.json")
    files.add_argument("extra", nargs="*", help="files compiled after the bench")

    judge = commands.add_parser("verdict", help="judge a simulation log")
    judge.add_argument("log")
    judge.add_argument("--status", type=int, required=True, help="exit status of the simulator")

    arguments = parser.parse_args()
    if arguments.command == "files":
        return file_list(arguments)
    return verdict(arguments)


if __name__ == "__main__":
    sys.exit(main())
