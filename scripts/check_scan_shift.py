#!/usr/bin/env python3
# =============================================================================
# check_scan_shift.py  Inputs and verdict of the scan shift check
# =============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = f"{FLOW_HOME}/platforms/asap7"
BENCH = "scripts/check_scan_shift_tb.sv"
TRACER = "scripts/check_scan_shift.tcl"
PATTERN_BITS = 96

LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram7_64x256.lef",
    "lef/fakeram7_64x28.lef",
    "lef/fakeram7_64x21.lef",
]

# Slow-corner libraries of the three flavours, as synthesis reads them.
LIBERTY = [
    f"lib/NLDM/asap7sc7p5t_{group}_{flavour}_SS_nldm_{date}.{suffix}"
    for flavour in ("RVT", "LVT", "SLVT")
    for group, date, suffix in (
        ("AO", "211120", "lib.gz"),
        ("INVBUF", "220122", "lib.gz"),
        ("OA", "211120", "lib.gz"),
        ("SEQ", "220123", "lib"),
        ("SIMPLE", "211120", "lib.gz"),
    )
]

CHAIN_ROW = re.compile(r"^chain (\d+) length (\d+) invert ([01])$")
RESULT = re.compile(r"^scan_shift: chain (\d+) length (\d+) invert ([01]) first_known (-?\d+) "
                    r"compared (\d+) mismatches (\d+) unknown (\d+)$")
DONE = re.compile(r"^scan_shift: done cycles (\d+)$")


def fail(message):
    print(f"FAIL  scan_shift  {message}")
    return 1


def run(command, log, limit, environment=None):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit,
                                  env=environment).returncode
        except subprocess.TimeoutExpired:
            return "time-out"


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            found = CHAIN_ROW.match(line.strip())
            if not found:
                raise ValueError(f"chain table line not understood: {line.strip()}")
            chains[int(found.group(1))] = (int(found.group(2)), int(found.group(3)))
    return chains


# -----------------------------------------------------------------------------
# Prepare: trace, netlist, cell models, file list
# -----------------------------------------------------------------------------
def prepare(arguments):
    layout = arguments.def_file or \
        f"build/{arguments.level}/orfs/results/asap7/{arguments.level}/base/3_place.def"
    out = arguments.out or f"build/checks/scan_{arguments.level}"
    lefs = [f"{PLATFORM}/{path}" for path in LEFS]
    libraries = [f"{PLATFORM}/{path}" for path in LIBERTY]
    missing = [path for path in [layout] + lefs + libraries if not os.path.isfile(path)]
    if missing:
        return fail(f"missing inputs: {' '.join(missing)}")
    os.makedirs(out, exist_ok=True)
    for stale in ("chains.txt", "netlist.v", "sim.log"):
        if os.path.exists(f"{out}/{stale}"):
            os.remove(f"{out}/{stale}")

    # Chains and netlist
    environment = dict(os.environ, TTC_DEF=layout, TTC_LEFS=" ".join(lefs),
                       TTC_CHAINS=str(arguments.chains), TTC_OUT=out)
    status = run(["openroad", "-no_init", "-exit", "-threads", "4", TRACER],
                 f"{out}/trace.log", 900, environment)
    with open(f"{out}/trace.log", errors="replace") as handle:
        for line in handle:
            if line.startswith(("FAIL", "      chain")):
                print(line.rstrip())
    if status != 0:
        return fail(f"chain trace of {layout} ended with {status}")
    try:
        chains = read_chains(f"{out}/chains.txt")
    except (OSError, ValueError) as error:
        return fail(str(error))
    if sorted(chains) != list(range(arguments.chains)):
        return fail(f"chain table holds chains {sorted(chains)}, expected {arguments.chains}")

    # Cell models from Liberty
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
    script += f" write_verilog -noattr {out}/cells.v"
    status = run(["yosys", "-q", "-p", script], f"{out}/cells.log", 300)
    if status != 0:
        return fail(f"cell models from Liberty ended with {status}")

    # Taps, fill and decaps have no function and no Liberty entry.
    with open(f"{out}/netlist.v") as handle:
        netlist = handle.read()
    physical = sorted(set(re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s", netlist, re.M)))
    with open(f"{out}/physical.v", "w") as handle:
        for master in physical:
            handle.write(f"module {master};\nendmodule\n")

    with open(arguments.design) as handle:
        design = json.load(handle)
    models = sorted({path for path in design["bench"]["files"] if path.startswith("sim/")})
    if not models:
        return fail(f"no macro or clock gate models under sim/ in {arguments.design}")

    with open(f"{out}/files.f", "w") as handle:
        handle.write(f"+define+CHECK_SCAN_LEVEL={arguments.level}\n")
        handle.write(f"+define+CHECK_SCAN_CHAINS={arguments.chains}\n")
        handle.write(f"+pattern_bits={PATTERN_BITS}\n")
        for chain, (length, invert) in sorted(chains.items()):
            handle.write(f"+length{chain}={length}\n+invert{chain}={invert}\n")
        for path in [f"{out}/cells.v", f"{out}/physical.v"] + models + [f"{out}/netlist.v", BENCH]:
            handle.write(f"{path}\n")
    return 0


# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
def verdict(arguments):
    out = arguments.out
    try:
        chains = read_chains(f"{out}/chains.txt")
        with open(f"{out}/sim.log", errors="replace") as handle:
            lines = handle.read().splitlines()
    except (OSError, ValueError) as error:
        return fail(str(error))

    problems = []
    results = {}
    done = False
    for line in lines:
        if not line.startswith("scan_shift:"):
            continue
        found = RESULT.match(line)
        if found:
            values = [int(value) for value in found.groups()]
            results[values[0]] = values[1:]
            continue
        if DONE.match(line):
            done = True
            continue
        problems.append(f"line not understood: {line}")

    if arguments.status != 0:
        problems.append(f"simulation ended with status {arguments.status}")
    if not done:
        problems.append("no closing line, so the run did not finish")
    for chain, (length, invert) in sorted(chains.items()):
        if chain not in results:
            problems.append(f"chain {chain}: no result")
            continue
        got_length, got_invert, first_known, compared, mismatches, unknown = results[chain]
        label = f"chain {chain}: {length} flops"
        if (got_length, got_invert) != (length, invert):
            problems.append(f"{label}: bench ran length {got_length} invert {got_invert}")
        elif first_known < 0 or compared < PATTERN_BITS or mismatches or unknown:
            problems.append(f"{label}: {mismatches} wrong and {unknown} unknown of {compared} bits")
        elif first_known != length:
            problems.append(f"{label}: first known output after {first_known} cycles")
        else:
            print(f"      {label}, {'inverting' if invert else 'not inverting'},"
                  f" {compared} bits out after {length} cycles")

    if problems:
        for problem in problems:
            print(f"      {problem}")
        return fail(f"{len(problems)} problems in {len(chains)} chains")
    flops = sum(length for length, invert in chains.values())
    print(f"PASS  scan_shift  {len(chains)} chains, {flops} flops, every pattern out after its chain length")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift check of a placed partition")
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("prepare", help="trace the chains and write the simulation inputs")
    setup.add_argument("--level", required=True)
    setup.add_argument("--def", dest="def_file", help="placed and stitched DEF")
    setup.add_argument("--chains", type=int, default=4)
    setup.add_argument("--design", help="design description with the sim/ models")
    setup.add_argument("--out")

    judge = commands.add_parser("verdict", help="judge the simulation log")
    judge.add_argument("out")
    judge.add_argument("--status", type=int, required=True, help="exit status of the simulator")

    arguments = parser.parse_args()
    if arguments.command == "prepare":
        arguments.design = arguments.design or f"designs/{arguments.level}.json"
        return prepare(arguments)
    return verdict(arguments)


if __name__ == "__main__":
    sys.exit(main())
