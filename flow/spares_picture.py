#!/usr/bin/env python3
"""Picture of the spare cell pool: a frame round each group of spare cells and the bins that
place them, over the cell outlines and the met2 wiring of the layout."""

import argparse
import re
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

GROUP_LAYER = (255, 0)
BIN_LAYER = (255, 1)
OUTLINE_LAYER = (235, 4)
WIRE_LAYER = (69, 20)
ROW_HEIGHT = 2.72
FRAME_UM = 24.0


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", components, re.M):
        places[name] = (master, int(x) / units, int(y) / units)
    rows = [(int(x) / units, int(y) / units, int(count) * int(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    core = (min(x for x, _, _ in rows), min(y for _, y, _ in rows),
            max(x + width for x, _, width in rows), max(y for _, y, _ in rows) + ROW_HEIGHT)
    return places, core


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, help="the spare pool's settings, for the bin size")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    size = float(re.search(r"^set spare_bin (\S+)", open(arguments.settings).read(), re.M).group(1))
    places, core = read_def(arguments.def_file)
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    dbu = layout.dbu

    # group frames, at least FRAME_UM across so that they show at the scale of the die
    groups = defaultdict(list)
    for name, (master, x, y) in places.items():
        match = re.match(r"spare_(x\d+y\d+)_", name)
        if match:
            cell = layout.cell(master)
            groups[match.group(1)].append(db.DBox(x, y, x + (cell.dbbox().width() if cell else 2.76), y + ROW_HEIGHT))
    if not groups:
        raise SystemExit("spares picture: no spare cell in the DEF")
    mark = layout.layer(*GROUP_LAYER)
    for key, boxes in groups.items():
        box = db.DBox()
        for cell_box in boxes:
            box += cell_box
        center = box.center()
        box += db.DBox(center.x - FRAME_UM / 2, center.y - FRAME_UM / 2, center.x + FRAME_UM / 2, center.y + FRAME_UM / 2)
        top.shapes(mark).insert(db.Box(box.to_itype(dbu)))
        top.shapes(mark).insert(db.Text(key, db.Trans(db.DVector(box.right + 4, box.top).to_itype(dbu))))

    # bins
    grid = layout.layer(*BIN_LAYER)
    x0, y0, x1, y1 = core
    x = x0
    while x <= x1:
        top.shapes(grid).insert(db.Box(db.DBox(x - 0.5, y0, x + 0.5, y1).to_itype(dbu)))
        x += size
    y = y0
    while y <= y1:
        top.shapes(grid).insert(db.Box(db.DBox(x0, y - 0.5, x1, y + 0.5).to_itype(dbu)))
        y += size

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("default-text-size", "6")
    view.show_layout(layout, False)
    view.max_hier()
    # only the cell outlines and the met2 wiring, faint, under the frames and the bins
    for layer in view.each_layer():
        source = (layer.source_layer, layer.source_datatype)
        if source == GROUP_LAYER:
            layer.fill_color = 0xe00000
            layer.frame_color = 0xe00000
            layer.width = 3
            layer.dither_pattern = 1
        elif source == BIN_LAYER:
            layer.fill_color = 0x3070d0
            layer.frame_color = 0x3070d0
            layer.dither_pattern = 0
        elif source == OUTLINE_LAYER:
            layer.frame_color = 0xc8c8c8
            layer.fill_color = 0xf0f0f0
            layer.dither_pattern = 1
        elif source == WIRE_LAYER:
            layer.frame_color = 0xdde4f0
            layer.fill_color = 0xdde4f0
            layer.dither_pattern = 1
        else:
            layer.visible = False
    view.zoom_fit()
    view.save_image(arguments.out, 1920, 1300)
    print(f"spares picture: {len(groups)} groups, {sum(len(boxes) for boxes in groups.values())} cells")


if __name__ == "__main__":
    main()
