"""Draw a placed or routed DEF of dhz as a PNG: standard cells, clock tree cells, macros, pins and the outline."""

import os
import sys

import re

import klayout.db as db
import klayout.lay as lay

MACROS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]

# fill and frame colors of the picture's layers
STYLE = {"die": (None, 0x000000), "cells": (0x8fb3e8, 0x8fb3e8), "macros": (0x9a9a9a, 0x404040),
         "clock": (0xe07000, 0xe07000), "pins": (0xd02020, 0xd02020), "marked": (0x00a040, 0x006020)}

# Marked cells are drawn 10 um larger on every side, so that single gates show at the picture's scale
MARK_MARGIN = 10.0

# Fill cells cover the whole core once routed, so they are left out
FILL = re.compile(r"sg13g2_(fill|decap)_")
CLOCK_MASTER = re.compile(r"sg13g2_\w*lgcp")
CLOCK_NAME = re.compile(r"^(clkbuf_|.*_leaf$|.*_gate_balance|eco_skew_|.*clk_macro)")


def lef_sizes():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    srams = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    sizes = {}
    for path in [os.path.join(platform, "sg13g2_stdcell.lef")] + [os.path.join(srams, name + ".lef") for name in MACROS]:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read(source):
    """Die, placed components and pin rectangles of a DEF, in microns."""
    text = open(source).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    placed = [(name, master, float(x) / units, float(y) / units, orient) for name, master, x, y, orient in
              re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", components, re.M)]
    pins = []
    for body in re.findall(r"^\s*- \S+ \+ NET .*?;", re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1), re.M | re.S):
        rect = re.search(r"LAYER \S+ \( (\S+) (\S+) \) \( (\S+) (\S+) \)", body)
        where = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", body)
        if rect and where and "USE POWER" not in body and "USE GROUND" not in body:
            x, y = (float(value) / units for value in where.groups())
            pins.append((x, y))
    return die, placed, pins


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit("usage: layout_png.py DESIGN.def OUT.png [MARKED_CELLS.txt]")
    source, target = sys.argv[1], sys.argv[2]
    marked = set()
    if len(sys.argv) == 4:
        marked = {line.strip() for line in open(sys.argv[3]) if line.strip() and not line.startswith("#")}
    die, placed, pins = read(source)
    sizes = lef_sizes()

    # Draw each instance as a plain box on its kind's layer
    picture = db.Layout()
    picture.dbu = 0.001
    cell = picture.create_cell("dhz")
    layers = {name: picture.layer(index + 1, 0) for index, name in enumerate(STYLE)}
    counts = {"cells": 0, "clock": 0, "macros": 0, "marked": 0}
    for name, master, x, y, orient in placed:
        if name.replace("\\", "") in marked:
            width, height = sizes[master]
            box = db.DBox(x - MARK_MARGIN, y - MARK_MARGIN, x + width + MARK_MARGIN, y + height + MARK_MARGIN)
            cell.shapes(layers["marked"]).insert(box)
            counts["marked"] += 1
            continue
        if master not in sizes or FILL.match(master):
            continue
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        kind = "macros" if master.startswith("RM_IHPSG13_") else "cells"
        if CLOCK_MASTER.match(master) or CLOCK_NAME.match(name.replace("\\", "")):
            kind = "clock"
        cell.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))
        counts[kind] += 1
    if counts["cells"] == 0 or counts["macros"] == 0:
        raise SystemExit(f"layout_png: {source} has {counts['cells']} cells and {counts['macros']} macros")
    if counts["marked"] != len(marked):
        raise SystemExit(f"layout_png: {counts['marked']} of the {len(marked)} marked cells found in {source}")
    cell.shapes(layers["die"]).insert(db.DBox(*die))
    for x, y in pins:
        cell.shapes(layers["pins"]).insert(db.DBox(x - 3, y - 3, x + 3, y + 3))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(picture, False)
    view.max_hier()
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        name = list(STYLE)[node.source_layer - 1]
        fill, frame = STYLE[name]
        node.dither_pattern = 1 if fill is None else 0
        node.fill_color = fill or 0xffffff
        node.frame_color = frame
        node.width = 2 if name == "die" else 1
        iterator.next()
    view.zoom_fit()
    view.save_image(target, 1600, 1160)
    print(f"layout_png: {counts['cells']} cells, {counts['clock']} clock tree cells, {counts['macros']} macros and "
          f"{counts['marked']} marked cells drawn into {target}")


if __name__ == "__main__":
    main()
