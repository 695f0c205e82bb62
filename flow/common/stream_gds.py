import argparse
import re
import sys

import klayout.db as db


def read_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def same_shapes(layout, first, second):
    if first.bbox() != second.bbox():
        return False
    for layer in layout.layer_indexes():
        if first.shapes(layer).size() != second.shapes(layer).size():
            return False
    return first.child_instances() == second.child_instances()


def main():
    arguments = read_arguments()

    # CELL LAYOUTS
    cell_layouts = []
    for path in arguments.gds:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)

    # DEF WITH THE PLATFORM'S LAYER MAP
    # LEF paths are given in full, since the technology file's own paths are
    # taken from the DEF's folder and a miss loses the vias with a warning only.
    # Every macro is taken from the cell layouts, never drawn from its LEF, so a
    # cell without a layout comes out empty and is caught below.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.macro_layouts = cell_layouts
    config.macro_resolution_mode = 2
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_blockages = False
    config.produce_obstructions = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"the DEF has no cell {arguments.top}")

    # CELLS TAKEN TWICE
    # A hardened block's GDS brings its own copies of the standard cells, which
    # the reader renames (INVx1_ASAP7_75t_R$1). Each copy must match the
    # platform's cell, and its instances are moved onto that cell.
    merged = 0
    for cell in list(layout.each_cell()):
        match = re.fullmatch(r"(.+)\$[0-9]+", cell.name)
        original = layout.cell(match.group(1)) if match else None
        if original is None:
            continue
        if not same_shapes(layout, cell, original):
            sys.exit(f"cell {cell.name} differs from {original.name}")
        for parent_index in list(cell.each_parent_cell()):
            parent = layout.cell(parent_index)
            for instance in list(parent.each_inst()):
                if instance.cell_index == cell.cell_index():
                    instance.cell_index = original.cell_index()
        cell.delete()
        merged += 1
    if merged:
        print(f"merged {merged} copies of cells into the platform's cells")

    # EMPTY CELLS
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() or cell.bbox().empty():
            if allowed is None or not allowed.fullmatch(cell.name):
                empty.append(cell.name)
            else:
                print(f"cell {cell.name} has no layout and stays empty")
    if empty:
        sys.exit(f"{len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")

    # No time stamps, so that the same layout always streams to the same bytes, and a sign-off
    # verdict on a GDS holds for a rebuild that changed nothing in it.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(arguments.out, save)
    instances = sum(1 for _ in top.each_inst())
    print(f"wrote {arguments.out}: {instances} instances of {len(list(top.each_child_cell()))} cells")


if __name__ == "__main__":
    main()
