#!/usr/bin/env python3
# =============================================================================
# compare_manifests.py  Hand-off manifests of two builds compared
# =============================================================================
"""Compares two hand-off manifests file by file and exits 1 on any
difference. A GDS passes on its checksum with the dates zeroed."""

import argparse
import csv
import sys


def load(path):
    with open(path, newline="") as handle:
        rows = [line for line in handle if not line.startswith("#")]
    return {row["file"]: row for row in csv.DictReader(rows)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    first = load(args.first)
    second = load(args.second)
    if not first or not second:
        print("FAIL  a manifest lists no file")
        return 1

    differ = 0
    for name in sorted(set(first) | set(second)):
        one, two = first.get(name), second.get(name)
        if one is None or two is None:
            print(f"FAIL  {name}  listed in one manifest only")
            differ += 1
            continue
        if one["sha256"] == two["sha256"]:
            print(f"same  {name}  {one['bytes']} bytes")
        elif name.endswith(".gds") and one["repeatable_sha256"] \
                and one["repeatable_sha256"] == two["repeatable_sha256"]:
            print(f"same  {name}  {one['bytes']} bytes, with its dates zeroed")
        else:
            print(f"FAIL  {name}  checksums differ")
            differ += 1

    total = len(set(first) | set(second))
    print(f"{total - differ} of {total} files equal")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
