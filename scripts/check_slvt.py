#!/usr/bin/env python3
# =============================================================================
# check_slvt.py  SLVT share of the standard cells of a level
# =============================================================================

import argparse
import re
import sys
from collections import Counter

LIMIT_PCT = 35.0

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATION = re.compile(r"^(input|output|inout|wire|reg|tri|supply0|supply1|assign|parameter|localparam)\b")
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*\)\s*)?(\\\S+|[A-Za-z_][\w$]*(\s*\[\d+\])?)\s*\(", re.S)


class ParseError(Exception):
    pass


# -----------------------------------------------------------------------------
# Placed DEF
# -----------------------------------------------------------------------------
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"(^|\s)#[^\n]*", r"\1", text)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise ParseError("no COMPONENTS section")
    declared = int(section.group(1))
    masters = Counter()
    for number, statement in enumerate(section.group(2).split(";")):
        statement = statement.strip()
        if not statement:
            continue
        fields = statement.split()
        if fields[0] != "-" or len(fields) < 3:
            raise ParseError(f"component statement {number + 1} not understood: {statement[:80]}")
        masters[fields[2]] += 1
    found = sum(masters.values())
    if found != declared:
        raise ParseError(f"COMPONENTS declares {declared} but holds {found}")
    return masters


# -----------------------------------------------------------------------------
# Gate-level Verilog
# -----------------------------------------------------------------------------
def read_modules(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        # Escaped names end at white space and may hold ';', so they are
        # replaced before the body is split into statements.
        body = re.sub(r"\\\S+", "ESCAPED", body)
        statements = body.split(";")
        instances = Counter()
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement or DECLARATION.match(statement):
                continue
            found = INSTANCE.match(statement)
            if not found:
                raise ParseError(f"module {name}: statement not understood: {statement[:80]}")
            instances[found.group(1)] += 1
        modules[name] = instances
    if not modules:
        raise ParseError("no module found")
    return modules


def flatten(modules, top):
    masters = Counter()

    def visit(name, count, path):
        if name in path:
            raise ParseError(f"module {name} instantiates itself")
        for master, number in modules[name].items():
            if master in modules:
                visit(master, count * number, path + [name])
            else:
                masters[master] += count * number

    visit(top, 1, [])
    return masters


def read_netlist(path, top):
    modules = read_modules(path)
    if top is None:
        used = {master for instances in modules.values() for master in instances}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise ParseError(f"top module not clear among {roots[:5]}; give --top")
        top = roots[0]
    if top not in modules:
        raise ParseError(f"top module {top} not in the netlist")
    return flatten(modules, top)


# -----------------------------------------------------------------------------
# Share
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of a netlist or placed DEF")
    parser.add_argument("layout", help="gate-level Verilog (.v) or placed DEF (.def)")
    parser.add_argument("--top", help="top module of a netlist")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share in percent")
    arguments = parser.parse_args()

    try:
        if arguments.layout.endswith(".def"):
            masters = read_def(arguments.layout)
        elif arguments.layout.endswith(".v"):
            masters = read_netlist(arguments.layout, arguments.top)
        else:
            raise ParseError("input is neither .v nor .def")
    except (OSError, ParseError) as error:
        print(f"FAIL  slvt  {arguments.layout}: {error}")
        return 1

    flavours = Counter()
    physical = 0
    blocks = Counter()
    for master, count in masters.items():
        flavour = STANDARD_CELL.search(master)
        if not flavour:
            blocks[master] += count
        elif PHYSICAL_ONLY.match(master):
            physical += count
        else:
            flavours[flavour.group(1)] += count

    cells = sum(flavours.values())
    if cells == 0:
        print(f"FAIL  slvt  {arguments.layout}: no standard cells")
        return 1

    share = 100.0 * flavours["SL"] / cells
    for flavour in ("R", "L", "SL"):
        print(f"      {flavour:<3} {flavours[flavour]:>8}  {100.0 * flavours[flavour] / cells:5.1f}%")
    print(f"      taps and fill {physical}, macros and partitions {sum(blocks.values())}"
          f" ({', '.join(sorted(blocks)) or 'none'})")

    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"{verdict}  slvt  {share:.1f}% of {cells} standard cells (limit {arguments.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
