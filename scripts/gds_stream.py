"""Stream a routed DEF to GDS with the layouts of its cells and blocks."""

import argparse
import os
import re
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and block LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells and blocks, kit first")
    parser.add_argument("--allow-empty", default="", help="regular expression for cells that may have no layout")
    parser.add_argument("--out", required=True, help="GDS file to write")
    return parser.parse_args()


def read_def(arguments, technology):
    # The LEF paths are made absolute, since relative ones count from the
    # DEF's folder, and a block whose LEF is not found comes in with no size,
    # which puts its mirrored copies one width off.
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False
    # Cells and blocks come in as empty cells, filled from their GDS below.
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(arguments.def_file, options)
    return layout


def fill_cells(layout, files):
    # The first file that holds a cell gives it; later copies of that cell,
    # such as the kit's cells inside a block's GDS, are skipped.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in files:
        layout.read(path, options)


def keep_only(layout, top):
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)


def copy_pins(layout, top):
    # The decks read metal on the drawn datatype alone, so the pin shapes are
    # drawn there too, or wires that end on a pin look short of it.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        shapes = top.shapes(index)
        for shape in shapes.each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
            top.shapes(drawn).insert(shape)
            copied += 1
    return copied


def main():
    arguments = parse_arguments()
    technology = db.Technology()
    technology.load(arguments.tech)
    layout = read_def(arguments, technology)
    top = layout.top_cell()
    fill_cells(layout, arguments.gds)
    keep_only(layout, top)

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    empty = [cell.name for cell in layout.each_cell()
             if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.child_cells() == 0
             and not (allowed and allowed.fullmatch(cell.name))]
    if empty:
        sys.exit(f"gds_stream: no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")

    pins = copy_pins(layout, top)
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)
    instances = sum(1 for _ in top.each_inst())
    cells = sum(1 for _ in layout.each_cell()) - 1
    print(f"{arguments.out}: top {top.name}, {instances} instances, {cells} cells, {pins} pin shapes drawn")


if __name__ == "__main__":
    main()
