#!/usr/bin/env python3
"""Picture of release 1.5's metal-only ECO: the used spares framed in red and the new wiring of
the touched nets in blue, over the cell outlines of the layout."""

import argparse
import json
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, __import__("os").path.dirname(__file__))
from def_text import Def, split_net  # noqa: E402

SPARE_LAYER = (255, 0)
WIRE_LAYER = (254, 0)
OUTLINE_LAYER = (235, 4)
WIDTHS = {"met1": 0.14, "met2": 0.14, "met3": 0.3, "met4": 0.3}
MARGIN_UM = 30.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    used = {cell["spare"] for cell in plan["cells"]}
    touched = set(open(args.touched).read().split())
    design = Def(args.def_file)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(design.lines[:40])).group(1))

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    spare_layer = layout.layer(*SPARE_LAYER)
    wire_layer = layout.layer(*WIRE_LAYER)

    # outlines of every placed cell near the used spares, for the picture's background
    components = []
    for name, first, last in design.statements("COMPONENTS"):
        text = design.statement_text(first, last)
        match = re.search(r"\( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            components.append((name, text.split()[2], int(match.group(1)) / units, int(match.group(2)) / units,
                               match.group(3)))

    places = []
    for name, first, last in design.statements("COMPONENTS"):
        if name not in used:
            continue
        text = design.statement_text(first, last)
        match = re.search(r"\( (-?\d+) (-?\d+) \)", text)
        master = layout.cell(text.split()[2])
        x, y = int(match.group(1)) / units, int(match.group(2)) / units
        width = master.dbbox().width() if master else 2.76
        top.shapes(spare_layer).insert(db.DBox(x - 0.3, y - 0.3, x + width + 0.3, y + 3.02).to_itype(dbu))
        places.append((x, y))
    if len(places) != len(used):
        raise SystemExit(f"eco2 picture: {len(used) - len(places)} used spares not in the DEF")

    segments = 0
    for name, first, last in design.statements("NETS"):
        if name.replace("\\", "") not in touched:
            continue
        _, _, _, elements = split_net(design.statement_text(first, last))
        for element in elements:
            layer = element.split()[0]
            points = re.findall(r"\( (\S+) (\S+) \)", element)
            if layer not in WIDTHS or len(points) < 2 or "RECT" in element:
                continue
            half = WIDTHS[layer] / 2
            x = y = None
            path = []
            for px, py in points:
                x = x if px == "*" else int(px) / units
                y = y if py == "*" else int(py) / units
                path.append((x, y))
            for (x0, y0), (x1, y1) in zip(path, path[1:]):
                box = db.DBox(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
                top.shapes(wire_layer).insert(box.to_itype(dbu))
                segments += 1

    outline_layer = layout.layer(*OUTLINE_LAYER)
    window = db.DBox(min(x for x, _ in places) - 3 * MARGIN_UM, min(y for _, y in places) - MARGIN_UM,
                     max(x for x, _ in places) + 3 * MARGIN_UM, max(y for _, y in places) + MARGIN_UM)
    for name, master_name, x, y, orient in components:
        master = layout.cell(master_name)
        if master is None or not window.contains(db.DPoint(x, y)) or "__fill" in master_name:
            continue
        box = master.dbbox()
        top.shapes(outline_layer).insert(db.DBox(x, y, x + box.width(), y + box.height()).to_itype(dbu))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, True)
    view.max_hier()
    for layer in view.each_layer():
        source = (layer.source_layer, layer.source_datatype)
        if source == SPARE_LAYER:
            layer.fill_color = 0xff0000
            layer.frame_color = 0xff0000
            layer.width = 3
            layer.dither_pattern = 1
        elif source == WIRE_LAYER:
            layer.fill_color = 0x1040d0
            layer.frame_color = 0x1040d0
            layer.dither_pattern = 0
        elif source == OUTLINE_LAYER:
            layer.frame_color = 0xb0b0b0
            layer.fill_color = 0xf0f0f0
            layer.dither_pattern = 1
        else:
            layer.visible = False
    left = min(x for x, _ in places) - MARGIN_UM
    right = max(x for x, _ in places) + MARGIN_UM
    bottom = min(y for _, y in places) - MARGIN_UM
    top_edge = max(y for _, y in places) + MARGIN_UM
    middle = (left + right) / 2
    half_width = (top_edge - bottom) / 2.5
    view.zoom_box(db.DBox(middle - half_width, bottom, middle + half_width, top_edge))
    view.save_image(args.out, 640, 960)
    print(f"eco2 picture: {len(places)} used spares, {segments} wire segments of {len(touched)} touched nets")


if __name__ == "__main__":
    main()
