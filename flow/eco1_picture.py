#!/usr/bin/env python3
"""Pictures of the ECO layout: the whole die, and each group of the cells that the ECO added,
drawn over the layout with a frame round every added cell."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

MARK_LAYER = (255, 0)
OUTLINE_LAYER = (235, 4)
WIRE_LAYER = (69, 20)
GROUP_UM = 150.0


def def_instances(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", components, re.M):
        places[name] = (master, int(x) / units, int(y) / units)
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--whole", required=True)
    parser.add_argument("--detail", required=True)
    arguments = parser.parse_args()

    after = def_instances(arguments.def_file)
    before = def_instances(arguments.start_def)
    added = sorted(name for name, (master, _, _) in after.items()
                   if name not in before and "__fill" not in master and "__tap" not in master)
    if not added:
        raise SystemExit("eco picture: no added cell")

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    mark = layout.layer(*MARK_LAYER)
    dbu = layout.dbu
    for name in added:
        master, x, y = after[name]
        cell = layout.cell(master)
        width = cell.dbbox().width() if cell else 2.76
        box = db.DBox(x - 0.5, y - 0.5, x + width + 0.5, y + 3.22)
        top.shapes(mark).insert(db.Box(box.to_itype(dbu)))

    # the added cells fall into groups around the registers that they serve
    groups = []
    for name in added:
        _, x, y = after[name]
        for group in groups:
            if abs(group[0] - x) < GROUP_UM and abs(group[1] - y) < GROUP_UM:
                group[2].append((x, y))
                break
        else:
            groups.append([x, y, [(x, y)]])

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(arguments.gds, True)
    view.show_layout(layout, False)
    view.max_hier()
    # only the cell outlines, the met2 wiring and the marks, so that the added cells stand out
    for layer in view.each_layer():
        source = (layer.source_layer, layer.source_datatype)
        if source == MARK_LAYER:
            layer.fill_color = 0xff0000
            layer.frame_color = 0xff0000
            layer.width = 3
            layer.dither_pattern = 1
        elif source == OUTLINE_LAYER:
            layer.frame_color = 0x909090
            layer.fill_color = 0xe8e8e8
            layer.dither_pattern = 1
        elif source == WIRE_LAYER:
            layer.frame_color = 0xa0b8e0
            layer.fill_color = 0xa0b8e0
            layer.dither_pattern = 1
        else:
            layer.visible = False
    view.zoom_fit()
    view.save_image(arguments.whole, 960, 640)

    left = min(x for group in groups for x, _ in group[2]) - 40
    right = max(x for group in groups for x, _ in group[2]) + 40
    bottom = min(y for group in groups for _, y in group[2]) - 40
    top_edge = max(y for group in groups for _, y in group[2]) + 40
    view.zoom_box(db.DBox(left, bottom, right, top_edge))
    view.save_image(arguments.detail, 960, 640)
    print(f"eco picture: {len(added)} added cells in {len(groups)} groups")


if __name__ == "__main__":
    main()
