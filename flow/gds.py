#!/usr/bin/env python3
"""Galax-HARQ GDS merge"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the layout with the kit's layer map, the LEFs given by full path
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")
    print(f"gds: read {args.def_file}, {top.child_instances()} instances")

    # Empty the abstracts of the cells, keeping the vias, so the kit's layouts fill them
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)
        print(f"gds: merged {gds}")

    # Keep the top cell and what it places, and nothing else
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    # Stop on a cell that has no layout, unless it is a black box
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for cell in merged.each_cell():
        if cell.is_empty() and cell.cell_index() != merged_top.cell_index():
            if allowed and allowed.fullmatch(cell.name):
                print(f"gds: {cell.name} is a black box, left empty")
            else:
                missing.append(cell.name)
    orphans = [cell.name for cell in merged.each_cell() if cell.name != args.top and cell.parent_cells() == 0]
    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout, such as {missing[:5]}")
    if orphans:
        sys.exit(f"gds: {len(orphans)} cells are placed nowhere, such as {orphans[:5]}")

    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    merged.write(args.out, save_options)
    print(f"gds: wrote {args.out}, {merged.cells()} cells")


if __name__ == "__main__":
    main()
