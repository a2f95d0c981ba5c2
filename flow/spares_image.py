#!/usr/bin/env python3
"""Picture of a layout's cells from its DEF, with the spare islands in colour (used spares apart)."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    print(f"spares_image: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--used", nargs="*", default=[], help="spares that a revision uses")
    args = parser.parse_args()

    sizes = {}
    for path in args.lef:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(("die", "cells", "macros", "spares", "used"), 1)}
    units = None
    inside = False
    counts = {"cells": 0, "macros": 0, "spares": 0, "used": 0}
    used = set(args.used)
    for line in open(args.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            top.shapes(layers["die"]).insert(db.Box(numbers[0], numbers[1], numbers[2], numbers[3]))
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if master.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            if master not in sizes:
                fail(f"no LEF size for {master}")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = int(x), int(y)
            box = db.Box(x0, y0, x0 + round(width * units), y0 + round(height * units))
            if master.startswith("fakeram"):
                kind = "macros"
            elif name.startswith("spare_i"):
                kind = "used" if name in used else "spares"
            else:
                kind = "cells"
            if kind in ("spares", "used"):
                box = box.enlarged(1500, 1500)
            top.shapes(layers[kind]).insert(box)
            counts[kind] += 1
    if units is None or counts["spares"] + counts["used"] == 0:
        fail(f"no units or no spare cell in {args.def_file}")

    view = lay.LayoutView()
    view.show_layout(layout, False)
    colours = {"die": 0x808080, "cells": 0x505050, "macros": 0xb0d080, "spares": 0xff3030, "used": 0x30a0ff}
    for kind, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = colours[kind]
        properties.frame_color = colours[kind]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.image, 1600, 800)
    print(f"spares_image: {counts['cells']} cells, {counts['macros']} SRAMs, {counts['spares']} free spares, {counts['used']} used spares")
    return 0


if __name__ == "__main__":
    sys.exit(main())
