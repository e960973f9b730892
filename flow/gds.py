import argparse
import os
import sys

import klayout.db as db

METAL_LAYERS = range(67, 73)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cell and memory layouts merged in.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF reader's layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # LEF paths in the technology file count from the DEF's folder, so they are replaced
    # by absolute ones; otherwise the vias go missing with only a warning.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # cell views
    # The abstracts that the LEF gave are emptied and filled again from the layouts. Vias
    # made by the DEF reader keep their shapes.
    abstracts = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            abstracts.add(cell.name)
            cell.clear()
    for path in args.gds:
        layout.read(path)

    missing = sorted(name for name in abstracts
                     if layout.cell(name).is_empty() and layout.cell(name).parent_cells() > 0)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, first {missing[:5]}")

    # Block pins are copied to drawing, or wires that land on them stop short in the decks.
    for layer in METAL_LAYERS:
        pin = layout.find_layer(layer, PIN_DATATYPE)
        if pin is None:
            continue
        drawing = layout.layer(layer, DRAWING_DATATYPE)
        top.shapes(drawing).insert(top.shapes(pin))

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    result.write(args.out)
    print(f"gds: {args.out}, {len(abstracts)} cell views merged")


if __name__ == "__main__":
    main()
