#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts merged in."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the kit's .lyt, read in place")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The LEF paths in the .lyt count from the DEF's folder, so they are replaced
    # by absolute ones. Otherwise the signal vias are lost with a warning only.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top_index = layout.cell(args.top).cell_index()

    # Cell views from LEF are cleared and filled again from the kit's GDS.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    result = db.Layout()
    result.dbu = layout.dbu
    top = result.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in result.each_cell():
        if cell.is_empty() and not (allowed and allowed.match(cell.name)):
            print(f"gds: cell {cell.name} has no layout")
            errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds: orphan cell {cell.name}")
            errors += 1

    result.write(args.out)
    print(f"gds: {args.out}, {sum(1 for _ in result.each_cell())} cells, {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
