#!/usr/bin/env python3
# =============================================================================
# lef_pins.py  Pin groups, supply shapes and feedthrough pairs from LEF
# =============================================================================

import argparse
import re
from collections import Counter, defaultdict

PREFIXES = ("fe_req_", "fe_rsp_", "fe_ack_", "dram_req_", "dram_rsp_",
            "rrb_in_", "rrb_out_", "csr_", "scan_")
EDGE_TOLERANCE = 0.01


def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] == "SIZE" and size is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": None, "rects": []}
        elif words[0] == "USE" and pin:
            pins[pin]["use"] = words[1].rstrip(";")
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin:
            pins[pin]["rects"].append((layer, tuple(float(value) for value in words[1:5])))
        elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
            pin = None
    return size, pins


def group_of(name):
    bus = re.sub(r"\[\d+\]$", "", name)
    for prefix in PREFIXES:
        if bus.startswith(prefix):
            return prefix
    return bus


def edge_of(rect, width, height):
    left, bottom, right, top = rect
    if bottom <= EDGE_TOLERANCE:
        return "south"
    if top >= height - EDGE_TOLERANCE:
        return "north"
    if left <= EDGE_TOLERANCE:
        return "west"
    if right >= width - EDGE_TOLERANCE:
        return "east"
    return "inner"


def centre_x(rect):
    return (rect[0] + rect[2]) / 2


def main():
    parser = argparse.ArgumentParser(description="Pins of a LEF abstract by edge and group")
    parser.add_argument("lef", help="abstract of the level")
    args = parser.parse_args()

    (width, height), pins = read_lef(args.lef)
    print(f"size {width:.2f} x {height:.2f} um")

    # Signal pins by edge, group and layer
    groups = defaultdict(list)
    supplies = Counter()
    for name, pin in pins.items():
        for layer, rect in pin["rects"]:
            if pin["use"] in ("POWER", "GROUND"):
                shape = (round(rect[2] - rect[0], 3), round(rect[3] - rect[1], 3))
                supplies[(name, layer, shape)] += 1
                continue
            edge = edge_of(rect, width, height)
            along = centre_x(rect) if edge in ("north", "south") else (rect[1] + rect[3]) / 2
            groups[(edge, group_of(name), layer)].append((along, name))

    print(f"{'edge':<6} {'group':<10} {'layer':<6} {'pins':>5}  span_um")
    for key in sorted(groups):
        edge, group, layer = key
        shapes = groups[key]
        low = min(along for along, _ in shapes)
        high = max(along for along, _ in shapes)
        span = f"{low:.2f}" if abs(high - low) < 1e-6 else f"{low:.2f} to {high:.2f}"
        print(f"{edge:<6} {group:<10} {layer:<6} {len({name for _, name in shapes}):>5}  {span}")

    # Supply shapes by net, layer and size
    totals = Counter()
    for (name, layer, (shape_x, shape_y)), count in sorted(supplies.items()):
        print(f"supply {name} {layer} {shape_x} x {shape_y} um  {count} shapes")
        totals[name] += count
    for name, count in sorted(totals.items()):
        print(f"supply {name} {count} shapes in all")

    # Feedthrough pins: each input bit over its output bit
    inputs = {name: pin for name, pin in pins.items() if name.startswith("rrb_in_")}
    if inputs:
        offsets = []
        places = []
        for name, pin in inputs.items():
            partner = pins.get(name.replace("rrb_in_", "rrb_out_"))
            place = centre_x(pin["rects"][0][1])
            places.append(place)
            if partner is None:
                offsets.append(None)
            else:
                offsets.append(abs(place - centre_x(partner["rects"][0][1])))
        places.sort()
        gap = min(b - a for a, b in zip(places, places[1:])) if len(places) > 1 else 0.0
        unpaired = sum(1 for offset in offsets if offset is None)
        moved = sum(1 for offset in offsets if offset is not None and offset > 1e-3)
        print(f"feedthrough {len(inputs)} input pins, {unpaired} without output pin, "
              f"{moved} with output pin at another x, closest pair of inputs {gap:.3f} um apart")


if __name__ == "__main__":
    main()
