#!/usr/bin/env python3
# =============================================================================
# nested_pin_case.py  M4 rule markers at SRAM pins nested in partitions
# =============================================================================
"""nested_pin_case.py TOP_GDS TOP_DEF BANK_DEF MACRO_LEF DECK OUT_DIR

Clips the top's GDS around tag macro 2 of u_bank2, writes it once as it is
and once with the macro's M4 supply pins drawn from its LEF, runs the
platform's KLayout deck on both, and prints the M4.W.3 markers of each. A
missing input or a deck that does not finish stops with an error.
"""

import pathlib
import re
import subprocess
import sys

import klayout.db as db

M4 = (40, 0)
MARGIN_UM = 3.0


def placements(def_text, pattern):
    return [(int(x) / 1000, int(y) / 1000) for x, y in re.findall(pattern, def_text)]


def supply_pins(lef_path):
    text = pathlib.Path(lef_path).read_text()
    rects = []
    for net in ("VDD", "VSS"):
        block = re.search(rf"PIN {net}\b(.*?)END {net}", text, re.S)
        if not block:
            sys.exit(f"{lef_path}: no pin {net}")
        rects += [tuple(map(float, found)) for found in re.findall(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", block.group(1))]
    return rects


def run_deck(deck, gds, report):
    text = pathlib.Path(deck).read_text()
    script = re.search(r"<text>(.*)</text>", text, re.S)
    if not script:
        sys.exit(f"{deck}: no deck text")
    body = script.group(1).replace("&lt;", "<").replace("&gt;", ">").replace("&amp;", "&")
    runner = gds.with_suffix(".drc")
    runner.write_text(body + '\nputs "DECK FINISHED"\n')
    result = subprocess.run(["klayout", "-b", "-r", str(runner), "-rd", f"in_gds={gds}",
                             "-rd", f"report_file={report}"], capture_output=True, text=True)
    if "DECK FINISHED" not in result.stdout:
        sys.exit(f"deck did not finish on {gds}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    markers = []
    for item in re.finditer(r"<item>.*?<category>([^<]*)</category>.*?<value>([^<]*)</value>", report.read_text(), re.S):
        if item.group(1).strip("'").startswith("M4.W.3"):
            markers.append(item.group(2))
    return markers


def main(top_gds, top_def, bank_def, macro_lef, deck, out_dir):
    out = pathlib.Path(out_dir).resolve()
    out.mkdir(parents=True, exist_ok=True)
    top_text = pathlib.Path(top_def).read_text()
    bank_x, bank_y = placements(top_text, r"- u_bank2 ttc_bank \+ FIXED \( (\d+) (\d+) \) N")[0]
    bank_text = pathlib.Path(bank_def).read_text()
    tag_x, tag_y = placements(bank_text, r"g_tag\\\[2\\\]\.u_tag\.u_macro fakeram7_64x28 \+ FIXED \( (\d+) (\d+) \) N")[0]
    own = [(bank_x + tag_x + x0, bank_y + tag_y + y0, bank_x + tag_x + x1, bank_y + tag_y + y1)
           for x0, y0, x1, y1 in supply_pins(macro_lef)]
    box = db.DBox(min(p[0] for p in own) - MARGIN_UM, min(p[1] for p in own) - MARGIN_UM,
                  max(p[2] for p in own) + MARGIN_UM, max(p[3] for p in own) + MARGIN_UM)

    # The clip reaches into the tag macros above and below, so every tag
    # macro's pins are drawn.
    pins = [(bank_x + x + x0, bank_y + y + y0, bank_x + x + x1, bank_y + y + y1)
            for x, y in placements(bank_text, r"g_tag\\\[\d\\\]\.u_tag\.u_macro fakeram7_64x28 \+ FIXED \( (\d+) (\d+) \) N")
            for x0, y0, x1, y1 in supply_pins(macro_lef)]

    layout = db.Layout()
    layout.read(top_gds)
    top = layout.top_cell()
    for drawn in (False, True):
        part = db.Layout()
        part.dbu = layout.dbu
        cell = part.create_cell(top.name)
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            region = db.Region(top.begin_shapes_rec_touching(index, box.to_itype(layout.dbu)))
            region &= db.Region(box.to_itype(layout.dbu))
            cell.shapes(part.layer(info.layer, info.datatype)).insert(region)
        if drawn:
            layer = part.layer(*M4)
            for x0, y0, x1, y1 in pins:
                cell.shapes(layer).insert(db.DBox(x0, y0, x1, y1))
        name = "with_pins" if drawn else "as_streamed"
        gds = out / f"{name}.gds"
        part.write(str(gds))
        markers = run_deck(deck, gds, out / f"{name}.lyrdb")
        print(f"CASE {name}: {len(markers)} M4.W.3 markers around tag macro 2 of u_bank2 "
              f"({box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f})")
        for marker in markers[:4]:
            print(f"  {marker}")


if __name__ == "__main__":
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    main(*sys.argv[1:])
