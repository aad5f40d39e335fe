#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


def signature(cell):
    """Shape count and box of each layer, to tell whether two cells of one name hold the same layout."""
    layout = cell.layout()
    found = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if not shapes.is_empty():
            info = layout.get_info(index)
            found[(info.layer, info.datatype)] = (shapes.size(), str(cell.bbox_per_layer(index)))
    return found, cell.child_instances()


def merge_block(layout, path):
    """Copies a block's GDS under the macro cell of its name. Cells that the
    layout already holds, such as kit cells and vias, are kept and must
    equal the block's."""
    block = db.Layout()
    block.read(path)
    if abs(block.dbu - layout.dbu) > 1e-9:
        sys.exit(f"merge_gds: {path} has a database unit of {block.dbu} um, the DEF {layout.dbu} um")
    tops = list(block.top_cells())
    if len(tops) != 1:
        sys.exit(f"merge_gds: {path} has {len(tops)} top cells, one expected")
    top = tops[0]
    macro = layout.cell(top.name)
    if macro is None:
        sys.exit(f"merge_gds: {path} holds {top.name}, which the DEF does not place")
    if not macro.is_empty():
        sys.exit(f"merge_gds: {top.name} already has layout before {path} is merged")

    mapped = {}
    differ = []
    for cell_index in [top.cell_index(), *top.called_cells()]:
        cell = block.cell(cell_index)
        target = layout.cell(cell.name)
        if target is not None and not target.is_empty() and cell_index != top.cell_index():
            if not cell.is_empty() and signature(cell) != signature(target):
                differ.append(cell.name)
            mapped[cell_index] = (target, False)
        else:
            mapped[cell_index] = (target or layout.create_cell(cell.name), True)
    if differ:
        for name in differ:
            print(f"merge_gds: cell {name} of {path} differs from the one already merged")
        sys.exit(1)

    for cell_index, (target, fill) in mapped.items():
        if not fill:
            continue
        cell = block.cell(cell_index)
        for index in block.layer_indexes():
            shapes = cell.shapes(index)
            if not shapes.is_empty():
                target.shapes(layout.layer(block.get_info(index))).insert(shapes)
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapped[instance.cell_index][0].cell_index()
            target.insert(array)
    print(f"merge_gds: {top.name} from {path}, {sum(fill for _, fill in mapped.values())} of {len(mapped)} cells copied")


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS and merges in the cells' own layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="layout of the cells")
    parser.add_argument("--block-gds", action="append", default=[],
                        help="GDS of a hardened block, whose top cell fills the macro of the same name")
    parser.add_argument("--allow-empty", default="", help="cells that may stay without layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    # The reader takes relative LEF paths from the DEF's folder.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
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
    for path in args.block_gds:
        merge_block(layout, path)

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
