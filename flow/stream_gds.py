#!/usr/bin/env python3

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may have no GDS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the LEFs are given with their full paths, because the technology file names them
    # relative to the DEF and a DEF in another folder then loses its vias with only a warning
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"stream_gds: no cell {args.top} in {args.def_file}")
        return 1
    vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA"))
    if vias == 0:
        print("stream_gds: the DEF gave no via cells")
        return 1

    # cell views from the kit
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    final = db.Layout()
    final.dbu = layout.dbu
    final_top = final.create_cell(args.top)
    final_top.copy_tree(top)

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in final.each_cell():
        if cell.is_empty():
            if allowed and allowed.match(cell.name):
                print(f"stream_gds: {cell.name} has no GDS and stays empty")
            else:
                print(f"stream_gds: ERROR {cell.name} has no GDS")
                errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"stream_gds: ERROR orphan cell {cell.name}")
            errors += 1

    final.write(args.out)
    print(f"stream_gds: {args.out} with {final.cells()} cells and {vias} via cells")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
