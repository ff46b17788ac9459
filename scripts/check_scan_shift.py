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

# Top chain 4p + j runs through chain j of partition instance p.
PARTITION_ORDER = {"ttc": ["u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_root"]}

CHAIN_ROW = re.compile(r"^chain (\d+) length (\d+) invert ([01])(?: through (\S+))?$")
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
            through = found.group(4).split(",") if found.group(4) else []
            chains[int(found.group(1))] = (int(found.group(2)), int(found.group(3)), through)
    return chains


def trace(layout, lefs, chains, out, netlist=None, block_tables=()):
    """Chain table of one level into out/chains.txt, or a message on failure"""
    os.makedirs(out, exist_ok=True)
    for stale in ("chains.txt", "trace.log"):
        if os.path.exists(f"{out}/{stale}"):
            os.remove(f"{out}/{stale}")
    environment = dict(os.environ, TTC_DEF=layout, TTC_LEFS=" ".join(lefs),
                       TTC_CHAINS=str(chains), TTC_OUT=out)
    if netlist:
        environment["TTC_NETLIST"] = netlist
    if block_tables:
        environment["TTC_BLOCK_CHAINS"] = " ".join(f"{master} {table}" for master, table in block_tables)
    status = run(["openroad", "-no_init", "-exit", "-threads", "4", TRACER],
                 f"{out}/trace.log", 900, environment)
    with open(f"{out}/trace.log", errors="replace") as handle:
        for line in handle:
            if line.startswith(("FAIL", "      chain")):
                print(line.rstrip())
    if status != 0:
        return f"chain trace of {layout} ended with {status}"
    try:
        table = read_chains(f"{out}/chains.txt")
    except (OSError, ValueError) as error:
        return str(error)
    if sorted(table) != list(range(chains)):
        return f"chain table of {layout} holds chains {sorted(table)}, expected {chains}"
    return None


# -----------------------------------------------------------------------------
# Prepare: trace, netlist, cell models, file list
# -----------------------------------------------------------------------------
def prepare(arguments):
    layout = arguments.def_file or \
        f"build/{arguments.level}/orfs/results/asap7/{arguments.level}/base/3_place.def"
    out = arguments.out or f"build/checks/scan_{arguments.level}"
    lefs = [f"{PLATFORM}/{path}" for path in LEFS] + arguments.lef
    libraries = [f"{PLATFORM}/{path}" for path in LIBERTY]
    blocks = []
    for entry in arguments.block:
        master, _, stem = entry.partition("=")
        blocks.append((master, f"{stem}.def", f"{stem}.v"))
    inputs = [layout] + lefs + libraries + [path for block in blocks for path in block[1:]]
    if arguments.netlist:
        inputs.append(arguments.netlist)
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        return fail(f"missing inputs: {' '.join(missing)}")
    os.makedirs(out, exist_ok=True)
    for stale in ("chains.txt", "netlist.v", "sim.log", "files.f"):
        if os.path.exists(f"{out}/{stale}"):
            os.remove(f"{out}/{stale}")

    # Partition chains, each traced at its own level
    block_tables = []
    for master, block_layout, block_netlist in blocks:
        problem = trace(block_layout, lefs, arguments.block_chains, f"{out}/{master}")
        if problem:
            return fail(problem)
        block_tables.append((master, f"{out}/{master}/chains.txt"))

    # Chains and netlist of the level
    netlist = arguments.netlist or f"{out}/netlist.v"
    problem = trace(layout, lefs, arguments.chains, out,
                    None if arguments.netlist else netlist, block_tables)
    if problem:
        return fail(problem)
    chains = read_chains(f"{out}/chains.txt")

    # Partition chains in the order of the top's ports
    order = PARTITION_ORDER.get(arguments.level, []) if blocks else []
    for chain, (length, invert, through) in sorted(chains.items()):
        index, inner = divmod(chain, arguments.block_chains)
        expected = [f"{order[index]}/{inner}"] if index < len(order) else []
        if through != expected:
            return fail(f"chain {chain} runs through {through or 'no partition'}, "
                        f"expected {expected or 'no partition'}")

    # Cell models from Liberty
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
    script += f" write_verilog -noattr {out}/cells.v"
    status = run(["yosys", "-q", "-p", script], f"{out}/cells.log", 300)
    if status != 0:
        return fail(f"cell models from Liberty ended with {status}")

    # Taps, fill and decaps have no function and no Liberty entry.
    netlists = [block[2] for block in blocks] + [netlist]
    physical = set()
    for path in netlists:
        with open(path) as handle:
            text = handle.read()
        physical |= set(re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s", text, re.M))
    with open(f"{out}/physical.v", "w") as handle:
        for master in sorted(physical):
            handle.write(f"module {master};\nendmodule\n")

    # The top's register port shifts on cfg_clk.
    with open(netlist) as handle:
        configuration_clock = re.search(r"^\s*input\s+cfg_clk\s*;", handle.read(), re.M)

    with open(arguments.design) as handle:
        design = json.load(handle)
    models = sorted({path for path in design["bench"]["files"] if path.startswith("sim/")})
    if not models:
        return fail(f"no macro or clock gate models under sim/ in {arguments.design}")

    with open(f"{out}/files.f", "w") as handle:
        handle.write(f"+define+CHECK_SCAN_LEVEL={arguments.level}\n")
        handle.write(f"+define+CHECK_SCAN_CHAINS={arguments.chains}\n")
        if configuration_clock:
            handle.write("+define+CHECK_SCAN_CFG_CLK\n")
        handle.write(f"+pattern_bits={PATTERN_BITS}\n")
        for chain, (length, invert, through) in sorted(chains.items()):
            handle.write(f"+length{chain}={length}\n+invert{chain}={invert}\n")
        for path in [f"{out}/cells.v", f"{out}/physical.v"] + models + netlists + [BENCH]:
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
    for chain, (length, invert, through) in sorted(chains.items()):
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
    flops = sum(length for length, invert, through in chains.values())
    print(f"PASS  scan_shift  {len(chains)} chains, {flops} flops, every pattern out after its chain length")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift check of a laid-out level")
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("prepare", help="trace the chains and write the simulation inputs")
    setup.add_argument("--level", required=True)
    setup.add_argument("--def", dest="def_file", help="placed and stitched DEF")
    setup.add_argument("--netlist", help="netlist of the DEF to simulate, else one written from it")
    setup.add_argument("--chains", type=int, default=4)
    setup.add_argument("--block", action="append", default=[], metavar="MASTER=STEM",
                       help="partition whose STEM.def is traced and STEM.v simulated in place")
    setup.add_argument("--block-chains", type=int, default=4, help="chains of each partition")
    setup.add_argument("--lef", action="append", default=[], help="LEF of a partition")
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
