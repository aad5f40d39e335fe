#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS and merges in the cells' own layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="layout of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may stay without layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # The cells read from LEF hold only abstracts: empty them, so the GDS fills
    # them by name. Vias that the DEF reader made stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for cell in streamed.each_cell():
        if cell.name != args.top and cell.is_empty():
            if allowed is not None and allowed.fullmatch(cell.name):
                print(f"merge_gds: {cell.name} has no layout and stays a black box")
            else:
                empty.append(cell.name)
    orphans = [cell.name for cell in streamed.each_cell() if cell.name != args.top and cell.parent_cells() == 0]
    if empty or orphans:
        for name in empty:
            print(f"merge_gds: cell {name} is in no GDS file")
        for name in orphans:
            print(f"merge_gds: cell {name} is placed nowhere")
        sys.exit(1)

    # No time stamps, so that the same DEF always streams to the same file.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    streamed.write(args.out, save)
    print(f"merge_gds: wrote {args.out}, {sum(1 for _ in streamed.each_cell())} cells")


if __name__ == "__main__":
    main()
