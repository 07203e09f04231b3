"""Draw a window of a routed DEF with held and changed wires apart, cell outlines, pins and routing faults as a PNG."""

import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

MACROS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]

# fill and frame colours, in drawing order
STYLE = {"cells": (None, 0x808080), "held Metal1": (0xb0c8f0, 0x6080c0), "held Metal2": (0x90b090, 0x407040),
         "pins": (0x4060d0, 0x203080), "Via1": (0x202020, 0x202020), "changed Metal1": (0xf0b070, 0xc06000),
         "changed Metal2": (0xf08080, 0xc02020), "faults": (None, 0xff00ff)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="source", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--violations", required=True)
    parser.add_argument("--window", required=True, help="x1 y1 x2 y2 in um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    window = db.DBox(*(float(value) for value in arguments.window.split()))
    with open(arguments.changed) as listing:
        changed = set(listing.read().split())

    # Read the DEF with the kit's LEFs, each wire tagged with its net
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    srams = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = [os.path.join(platform, "sg13g2_tech.lef"),
                                       os.path.join(platform, "sg13g2_stdcell.lef")] + \
        [os.path.join(srams, name + ".lef") for name in MACROS]
    options.lefdef_config.net_property_name = "net"
    options.lefdef_config.produce_lef_pins = True
    options.lefdef_config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(arguments.source, options)
    top = layout.top_cell()
    area = window.to_itype(layout.dbu)

    picture = db.Layout()
    picture.dbu = layout.dbu
    cell = picture.create_cell("held")
    layers = {name: picture.layer(index + 1, 0) for index, name in enumerate(STYLE)}

    # Split the routed wires by net
    named = {layout.get_info(index).name: index for index in layout.layer_indexes()}
    for name in ("Metal1", "Metal2", "Via1", "Metal1.PIN"):
        if name not in named:
            raise SystemExit(f"held_picture: no layer {name} in {arguments.source}")
    counts = {name: 0 for name in STYLE}
    changed_shapes = {name: db.Region() for name in ("Metal1", "Metal2")}
    for name in ("Metal1", "Metal2"):
        for shape in top.shapes(named[name]).each_overlapping(area):
            kind = "changed" if shape.property("net") in changed else "held"
            cell.shapes(layers[f"{kind} {name}"]).insert(shape.polygon)
            counts[f"{kind} {name}"] += 1
            if kind == "changed":
                changed_shapes[name].insert(shape.polygon)

    # Vias carry no net, so a via's pads take the colour of the changed wire that they touch, else of a held one
    for instance in top.each_overlapping_inst(area):
        master = instance.cell.name
        if master.startswith("VIA_"):
            touching = any(not changed_shapes[name].interacting(db.Region(
                instance.cell.bbox_per_layer(named[name]).transformed(instance.trans))).is_empty()
                for name in ("Metal1", "Metal2"))
            for name in ("Metal1", "Metal2"):
                for pad in instance.cell.shapes(named[name]).each():
                    kind = f"{'changed' if touching else 'held'} {name}"
                    cell.shapes(layers[kind]).insert(pad.polygon.transformed(instance.trans))
            for cut in instance.cell.shapes(named["Via1"]).each():
                cell.shapes(layers["Via1"]).insert(cut.polygon.transformed(instance.trans))
                counts["Via1"] += 1
            continue

        # Outline and Metal1 pins of each cell in the window, fill left out
        if re.match(r"sg13g2_(fill|decap)_", master):
            continue
        cell.shapes(layers["cells"]).insert(instance.bbox())
        counts["cells"] += 1
        for pin in instance.cell.shapes(named["Metal1.PIN"]).each():
            cell.shapes(layers["pins"]).insert(pin.polygon.transformed(instance.trans))
            counts["pins"] += 1

    # Routing faults, drawn 0.1 um larger
    text = open(arguments.violations).read()
    for box in re.findall(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text):
        fault = db.DBox(*(float(value) for value in box)).enlarged(0.1, 0.1)
        if fault.overlaps(window):
            cell.shapes(layers["faults"]).insert(fault.to_itype(layout.dbu))
            counts["faults"] += 1
    if not counts["cells"] or not counts["held Metal2"]:
        raise SystemExit(f"held_picture: nothing to draw in {arguments.window}: {counts}")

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
        node.width = 3 if name == "faults" else 1
        iterator.next()
    view.zoom_box(window)
    view.save_image(arguments.out, 1600, round(1600 * window.height() / window.width()))
    print("held_picture: " + ", ".join(f"{count} {name}" for name, count in counts.items()) + f" into {arguments.out}")


if __name__ == "__main__":
    main()
