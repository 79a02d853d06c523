#!/usr/bin/env python3
# ============================================================================
# def_to_gds.py: stream a routed DEF and its cells to GDS
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the cells' GDS into one GDS.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS of the standard cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells without a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, and a DEF read
    # from elsewhere loses its vias with only a warning. The LEFs are passed
    # as absolute paths instead.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.layout, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"def_to_gds: no cell {args.top} in {args.layout}", file=sys.stderr)
        return 1

    via_count = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA"))
    if via_count == 0:
        print("def_to_gds: the DEF gave no via cells, so the LEFs were not read", file=sys.stderr)
        return 1

    # The LEF views of the cells are dropped and their GDS layouts read over them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name != args.top]
    for name in empty:
        if allowed is not None and allowed.fullmatch(name):
            print(f"def_to_gds: {name} has no layout and stays a black box")
        else:
            print(f"def_to_gds: {name} has no layout", file=sys.stderr)
            errors += 1
    for cell in merged.each_cell():
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"def_to_gds: {cell.name} is not placed in {args.top}", file=sys.stderr)
            errors += 1

    merged.write(args.out)
    instances = sum(1 for _ in merged.cell(args.top).each_inst())
    print(f"def_to_gds: {args.out}, {merged.cells()} cells, {instances} instances in {args.top}, "
          f"{via_count} via cells")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
