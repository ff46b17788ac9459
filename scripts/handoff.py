#!/usr/bin/env python3
# =============================================================================
# handoff.py  Hand-off views, budget sets and manifest of every level
# =============================================================================
"""handoff.py --build DIR --record FILE [--run LEVEL=RUN ...] [--views DIR]

Collects the routed layout, netlist, parasitics, LEF, Liberty and
constraints of ttc_bank, ttc_root and ttc into DIR/handoff/LEVEL/, writes
the port budget set of every level from the constraints as the timer read
them, copies the rebudget record and writes the manifest. With --views the
text views, budget sets and manifest are copied into the committed folder.
Any missing input fails the run.
"""

import argparse
import csv
import hashlib
import os
import re
import shutil
import struct
import subprocess
import sys

LEVELS = ["ttc_bank", "ttc_root", "ttc"]
PARTITIONS = ["ttc_bank", "ttc_root"]
CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift"]
BANK_COPIES = 4

# The writer's own mark, which names the tool
WRITER_MARK = "generated-by:"


class HandoffError(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise HandoffError(f"missing or empty: {path}")
    return path


# -----------------------------------------------------------------------------
# Text views
# -----------------------------------------------------------------------------
# The writer's own first line names the tool, so it is replaced by a line
# that names the project's script.
def copy_text(source, target, header, comment):
    with open(need(source)) as handle:
        lines = handle.read().splitlines(keepends=True)
    if lines and WRITER_MARK in lines[0]:
        lines = lines[1:]
    if comment == "/*":
        first = f"/* {header} */\n"
    else:
        first = f"{comment} {header}\n"
    text = first + "".join(lines)
    if WRITER_MARK in text:
        raise HandoffError(f"{source} still carries a writer's mark after its first line")
    with open(target, "w") as handle:
        handle.write(text)


# -----------------------------------------------------------------------------
# Budget sets
# -----------------------------------------------------------------------------
DELAY = re.compile(
    r"^set_(input|output)_delay\s+(-?[0-9.]+)\s+(.*)\[get_ports \{([^}]*)\}\]\s*$")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def bit_ranges(bits):
    bits = sorted(bits)
    ranges = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous + 1:
            previous = bit
            continue
        ranges.append(f"{previous}:{start}" if previous != start else f"{start}")
        if bit is not None:
            start = previous = bit
    return ",".join(reversed(ranges))


def read_delays(path):
    """Port delays of one resolved constraint file, by port and clock."""
    delays = {}
    with open(need(path)) as handle:
        for line in handle:
            match = DELAY.match(line.strip())
            if not match:
                continue
            direction, value, options, port = match.groups()
            clock = CLOCK.search(options)
            clock = clock.group(1) if clock else "-"
            kinds = [kind for kind in ("max", "min") if f"-{kind}" in options.split()]
            entry = delays.setdefault((port, direction, clock), {})
            for kind in kinds or ["max", "min"]:
                entry[kind] = float(value)
    if not delays:
        raise HandoffError(f"no port delays in {path}")
    return delays


def budget_rows(mode_files):
    """One row for each port bus, direction and clock with equal budgets."""
    modes = {mode: read_delays(path) for mode, path in mode_files.items()}
    keys = sorted(set().union(*[set(delays) for delays in modes.values()]))
    groups = {}
    for port, direction, clock in keys:
        values = []
        for mode in MODES:
            entry = modes[mode].get((port, direction, clock), {})
            for kind in ("max", "min"):
                figure = entry.get(kind)
                values.append("" if figure is None else f"{figure:.1f}")
        match = BIT.match(port)
        base, bit = (match.group(1), int(match.group(2))) if match else (port, None)
        groups.setdefault((base, direction, clock, tuple(values)), []).append(bit)
    rows = []
    for (base, direction, clock, values), bits in sorted(groups.items()):
        if bits == [None]:
            name = base
        else:
            name = f"{base}[{bit_ranges([bit for bit in bits if bit is not None])}]"
        rows.append([name, direction, len(bits), clock, *values])
    return rows


def write_budgets(level, mode_files, target):
    rows = budget_rows(mode_files)
    with open(target, "w", newline="") as handle:
        handle.write(f"# {level} port budgets in ps, written by scripts/handoff.py "
                     "from the constraints of each mode as read by flow/common/constraints.tcl\n")
        writer = csv.writer(handle, lineterminator="\n")
        header = ["port", "direction", "bits", "clock"]
        header += [f"{mode}_{kind}" for mode in MODES for kind in ("max", "min")]
        writer.writerow(header)
        writer.writerows(rows)


# -----------------------------------------------------------------------------
# Merged layout
# -----------------------------------------------------------------------------
def check_merged_gds(path):
    """The top's GDS holds the partitions' layouts, not empty cells."""
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(need(path))
    top = layout.cell("ttc")
    if top is None:
        raise HandoffError(f"{path} has no cell ttc")
    counts = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + instance.size()
    expected = {"ttc_bank": BANK_COPIES, "ttc_root": 1}
    for name, copies in expected.items():
        cell = layout.cell(name)
        if cell is None or counts.get(name, 0) != copies:
            raise HandoffError(f"{path}: {counts.get(name, 0)} placements of {name}, not {copies}")
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        if shapes == 0:
            raise HandoffError(f"{path}: cell {name} is empty, so the partition's layout was not merged")
    return {name: counts[name] for name in expected}


# -----------------------------------------------------------------------------
# Checksums
# -----------------------------------------------------------------------------
# A second checksum leaves out what changes from run to run, the dates of a
# GDS library and of each of its cells.
GDS_DATED = {0x0102, 0x0502}


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_content_checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    view = memoryview(data)
    position = 0
    start = 0
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HH", data, position)
        if length < 4:
            break
        if record in GDS_DATED:
            digest.update(view[start:position + 4])
            digest.update(bytes(length - 4))
            start = position + length
        position += length
    digest.update(view[start:])
    return digest.hexdigest()


REPEAT = {
    ".gds": (gds_content_checksum, "dates of the library and its cells differ from run to run; "
             "second checksum with them zeroed"),
}


# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------
def commit_of(checkout):
    head = subprocess.run(["git", "-C", checkout, "rev-parse", "--short=7", "HEAD"],
                          capture_output=True, text=True)
    if head.returncode != 0:
        return "unknown"
    changed = subprocess.run(["git", "-C", checkout, "status", "--porcelain", "--untracked-files=no",
                              "--", ".", ":!views"], capture_output=True, text=True)
    return head.stdout.strip() + ("+changes" if changed.stdout.strip() else "")


def write_manifest(out, entries, commit, layout_commit, target):
    with open(target, "w", newline="") as handle:
        handle.write("# Hand-off manifest, written by scripts/handoff.py (make handoff)\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["file", "bytes", "sha256", "repeatable_sha256", "source", "commit",
                         "layout_commit", "run", "note"])
        for name, source, run in entries:
            path = os.path.join(out, name)
            whole = checksum(path)
            extension = os.path.splitext(name)[1]
            repeatable, note = "", ""
            if extension in REPEAT:
                function, note = REPEAT[extension]
                repeatable = function(path)
            built = layout_commit if run else ""
            # Sources inside the checkout are named from its root, so that
            # the manifest of every clone reads alike.
            shown = " ".join(os.path.relpath(part) if os.path.isabs(part) else part for part in source.split())
            writer.writerow([name, os.path.getsize(path), whole, repeatable, shown, commit, built, run, note])


# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------
def collect(level, build, top_work, out):
    results = os.path.join(top_work if level == "ttc" else os.path.join(build, level, "orfs"),
                           "results", "asap7", level, "base")
    views = os.path.join(build, level, "views")
    resolved = os.path.join(build, level, "handoff")
    target = os.path.join(out, level)
    os.makedirs(target, exist_ok=True)
    entries = []

    def add(name, source):
        entries.append((f"{level}/{name}", source))

    # Layout, netlist and parasitics
    for extension in ("gds", "v", "spef"):
        source = os.path.join(results, f"6_final.{extension}")
        shutil.copyfile(need(source), os.path.join(target, f"{level}.{extension}"))
        add(f"{level}.{extension}", source)

    # Bump sites of the top's grid
    if level == "ttc":
        copy_text(os.path.join(results, "ttc_bumps.txt"), os.path.join(target, "ttc_bumps.txt"),
                  "ttc_bumps.txt  bump sites (net, layer, x and y in um), written by "
                  "flow/ttc/pdn.tcl (make handoff)", "#")
        add("ttc_bumps.txt", os.path.join(results, "ttc_bumps.txt"))

    # Abstract and timing views
    copy_text(os.path.join(views, f"{level}.lef"), os.path.join(target, f"{level}.lef"),
              f"{level}.lef  abstract of the routed layout, written by flow/common/views.tcl (make handoff)", "#")
    add(f"{level}.lef", os.path.join(views, f"{level}.lef"))
    for corner in CORNERS:
        name = f"{level}_{corner}.lib"
        copy_text(os.path.join(views, name), os.path.join(target, name),
                  f"{name}  timing model of the routed layout at the {corner} corner, "
                  "written by flow/common/views.tcl (make handoff)", "/*")
        add(name, os.path.join(views, name))

    # Constraints and budgets
    mode_files = {}
    for mode in MODES:
        name = f"{level}.{mode}.sdc"
        copy_text(os.path.join("constraints", name), os.path.join(target, name),
                  f"{name}  copied from constraints/ by scripts/handoff.py (make handoff)", "#")
        add(name, os.path.join("constraints", name))
        mode_files[mode] = os.path.join(resolved, name)
    write_budgets(level, mode_files, os.path.join(target, f"{level}.budgets.csv"))
    add(f"{level}.budgets.csv", " ".join(mode_files.values()))
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build")
    parser.add_argument("--top-work", default=None)
    parser.add_argument("--record", required=True)
    parser.add_argument("--run", action="append", default=[])
    parser.add_argument("--layout-commit", default="not given")
    parser.add_argument("--views", default=None)
    args = parser.parse_args()

    build = args.build
    top_work = args.top_work or os.path.join(build, "ttc", "orfs")
    out = os.path.join(build, "handoff")
    runs = dict(item.split("=", 1) for item in args.run)
    record = os.path.basename(args.record)
    record_found = os.path.isfile(args.record)
    try:
        shutil.rmtree(out, ignore_errors=True)
        os.makedirs(out)

        entries = []
        for level in LEVELS:
            for name, source in collect(level, build, top_work, out):
                entries.append((name, source, runs.get(level, "")))
        placements = check_merged_gds(os.path.join(out, "ttc", "ttc.gds"))
        print("handoff: ttc.gds holds " +
              ", ".join(f"{count} x {name}" for name, count in placements.items()))

        # A missing record is listed and fails the hand-off at the end, so
        # that the views themselves can still be read.
        if record_found:
            shutil.copyfile(args.record, os.path.join(out, record))
            entries.append((record, args.record, ""))

        commit = commit_of(".")
        write_manifest(out, entries, commit, args.layout_commit, os.path.join(out, "manifest.csv"))
        if not record_found:
            with open(os.path.join(out, "manifest.csv"), "a") as handle:
                handle.write(f"{record},,,,{args.record},{commit},,,missing: the hand-off is not complete\n")
        print(f"handoff: {len(entries)} files in {out}, commit {commit}")

        if args.views:
            publish(out, args.views, args.record if record_found else None, record)
    except HandoffError as error:
        print(f"handoff: FAIL {error}", file=sys.stderr)
        return 1
    if not record_found:
        print(f"handoff: FAIL the rebudget record {args.record} is missing", file=sys.stderr)
        return 1
    return 0


# -----------------------------------------------------------------------------
# Committed views
# -----------------------------------------------------------------------------
def publish(out, views, record, record_name):
    for level in LEVELS:
        target = os.path.join(views, level)
        os.makedirs(target, exist_ok=True)
        names = [f"{level}.lef", f"{level}.budgets.csv"]
        names += [f"{level}_{corner}.lib" for corner in CORNERS]
        names += [f"{level}.{mode}.sdc" for mode in MODES]
        if level == "ttc":
            names.append("ttc_bumps.txt")
        for name in names:
            shutil.copyfile(os.path.join(out, level, name), os.path.join(target, name))
    shutil.copyfile(os.path.join(out, "manifest.csv"), os.path.join(views, "manifest.csv"))
    link = os.path.join(views, record_name)
    if os.path.lexists(link):
        os.remove(link)
    if record:
        os.symlink(os.path.relpath(record, views), link)
    print(f"handoff: text views copied into {views}")


if __name__ == "__main__":
    sys.exit(main())
