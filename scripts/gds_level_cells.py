#!/usr/bin/env python3
# =============================================================================
# gds_level_cells.py  Level prefix on a partition's own via cells
# =============================================================================
"""Renames the via cells that a partition's GDS defines for itself (VIA_*)
to LEVEL_VIA_*. The top's GDS merge joins cells of one name, and the bank and
the root define some power-grid vias of the same name with different metal
enclosures, so the root's vias took the bank's larger M6 pads in the top."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("level")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.level)
    if top is None:
        print(f"gds_level_cells: {args.gds} has no cell {args.level}")
        return 1

    prefix = f"{args.level}_"
    renamed = 0
    for cell in list(layout.each_cell()):
        if cell.name.startswith("VIA_"):
            target = prefix + cell.name
            if layout.cell(target) is not None:
                print(f"gds_level_cells: {target} already exists")
                return 1
            cell.name = target
            renamed += 1
        elif cell.name.startswith(prefix + "VIA_"):
            print(f"gds_level_cells: {args.gds} already carries the prefix")
            return 1

    if renamed == 0:
        print(f"gds_level_cells: {args.gds} defines no via cell")
        return 1

    written = args.gds + ".tmp.gds"
    layout.write(written)
    os.replace(written, args.gds)
    print(f"gds_level_cells: {renamed} via cells of {args.level} renamed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
