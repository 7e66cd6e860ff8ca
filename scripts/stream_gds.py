#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the cell and SRAM layouts merged in."""

import argparse
import sys

import klayout.db as db

VIA_LAYERS = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66}
BOUNDARY_LAYER, BOUNDARY_DATATYPE = 189, 4


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's .lyt")
    parser.add_argument("--map", required=True, help="the platform's layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--notch", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="the notch, in um, which the boundary leaves out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The .lyt lists no LEF of its own and would look for them beside the DEF,
    # so every LEF is given by its full path.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.map_file = args.map
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = True

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # Cells from the LEFs are emptied and filled again from the GDS files.
    # Vias that the DEF reader made are kept.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    # Some of the kit's SRAM layouts carry cells that are empty in the kit's
    # own GDS. Those are recorded so that they are not taken for lost cells.
    empty_in_kit = set()
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        empty_in_kit.update(cell.name for cell in source.each_cell() if cell.is_empty())
        layout.read(path)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    # The DEF reader draws the die's bounding box as the boundary. It becomes
    # the L, so that the notch holds no shape of the block on any layer.
    boundary = result.find_layer(BOUNDARY_LAYER, BOUNDARY_DATATYPE)
    if boundary is None or result.top_cell().shapes(boundary).is_empty():
        sys.exit(f"{args.def_file}: no boundary on {BOUNDARY_LAYER}/{BOUNDARY_DATATYPE}")
    shapes = result.top_cell().shapes(boundary)
    outline = db.Region(shapes) - db.Region(db.DBox(*args.notch).to_itype(result.dbu))
    shapes.clear()
    shapes.insert(outline)

    errors = []
    for cell in result.each_cell():
        if cell.name != args.top and cell.is_empty():
            if cell.name in empty_in_kit:
                print(f"cell {cell.name} is empty in the kit's layout")
            else:
                errors.append(f"cell {cell.name} has no layout")
        if cell.name != args.top and cell.parent_cells() == 0:
            errors.append(f"cell {cell.name} is not placed")

    # Signal vias come from the DEF. Without its LEFs the reader drops them
    # with a warning only, so the count is checked here.
    vias = {}
    for name, number in VIA_LAYERS.items():
        index = result.find_layer(number, 0)
        count = 0
        if index is not None:
            shapes = result.top_cell().begin_shapes_rec(index)
            while not shapes.at_end():
                count += 1
                shapes.next()
        vias[name] = count
        if count == 0:
            errors.append(f"no {name} shapes in the GDS")
    print("vias: " + ", ".join(f"{name} {count}" for name, count in vias.items()))

    if errors:
        for error in errors:
            print(f"error: {error}", file=sys.stderr)
        sys.exit(1)
    result.write(args.out)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
