#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

# DEF orientations as KLayout writes the same transformation
ORIENTATIONS = {"N": "r0", "S": "r180", "W": "r90", "E": "r270", "FN": "m90", "FS": "m0", "FW": "m45", "FE": "m135"}


def def_placements(path, block):
    """Lower-left corner in um and orientation of each instance of block in the DEF."""
    units = None
    places = {}
    pattern = re.compile(rf"^\s*-\s+(\S+)\s+{re.escape(block)}\b.*?\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    try:
        handle = open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        sys.exit(f"TOP GDS FAIL: cannot read {path}: {error}")
    with handle:
        for line in handle:
            if units is None:
                found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if found:
                    units = int(found.group(1))
                continue
            found = pattern.match(line)
            if found:
                name, x, y, orientation = found.groups()
                places[name] = (int(x) / units, int(y) / units, orientation)
            elif line.startswith("END COMPONENTS"):
                break
    if units is None:
        sys.exit(f"TOP GDS FAIL: {path} has no UNITS line")
    return places


def main():
    parser = argparse.ArgumentParser(description="Checks that the top's GDS holds every copy of a hardened block, with layout inside.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--copies", type=int, required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF, which places the copies")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"TOP GDS FAIL: cannot read {args.gds}: {error}")
    faults = []

    # HIERARCHY
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        others = [name for name in tops if name != args.top]
        faults.append(f"{len(tops)} top cells, only {args.top} expected; others: {', '.join(others[:4])}"
                      + (" and more" if len(others) > 4 else ""))
    top = layout.cell(args.top)
    block = layout.cell(args.block)
    if top is None or block is None:
        sys.exit(f"TOP GDS FAIL: {args.gds} lacks cell {args.top if top is None else args.block}")

    # A renamed second copy of the block would hold references that the count below misses.
    twins = [cell.name for cell in layout.each_cell() if cell.name != args.block and cell.name.startswith(args.block)]
    if twins:
        faults.append(f"cells named like {args.block}: {', '.join(twins)}")

    # REFERENCES
    for parent in block.each_parent_inst():
        name = layout.cell(parent.parent_cell_index()).name
        if name != args.top:
            faults.append(f"{args.block} placed inside {name}")
    references = [place for place in top.each_inst() if place.cell_index == block.cell_index()]
    count = sum(place.cell_inst.size() for place in references)
    if count != args.copies:
        faults.append(f"{count} references of {args.block} in {args.top}, {args.copies} expected")

    # PLACES
    # Each reference must sit where the DEF places a copy, turned the same
    # way. An empty block has no box to compare, and the content check below
    # fails it.
    expected = def_placements(args.def_file, args.block)
    if len(expected) != args.copies:
        faults.append(f"the DEF places {len(expected)} copies of {args.block}, {args.copies} expected")
    if not block.bbox().empty():
        found = []
        for place in references:
            if place.cell_inst.size() != 1:
                faults.append(f"an array reference of {args.block} at {place.trans}")
                continue
            box = place.dbbox()
            found.append((round(box.left, 3), round(box.bottom, 3), str(place.trans).split()[0]))
        unmatched = []
        for name, (x, y, orientation) in sorted(expected.items()):
            key = (round(x, 3), round(y, 3), ORIENTATIONS.get(orientation, orientation))
            if key in found:
                found.remove(key)
            else:
                unmatched.append(f"{name} at ({x}, {y}) {orientation}")
        if unmatched:
            faults.append(f"no reference where the DEF places {', '.join(unmatched)}")
        if found:
            faults.append(f"references at no place of the DEF: {found}")

    # BLOCK CONTENT
    shapes = sum(block.shapes(index).size() for index in layout.layer_indexes())
    instances = block.child_instances()
    if shapes == 0 or instances == 0:
        faults.append(f"{args.block} holds {shapes} shapes and {instances} instances")

    print(f"{args.gds}: {count} references of {args.block} in {args.top}; {args.block} holds {shapes} shapes, "
          f"{instances} instances, box {block.dbbox()}")
    if faults:
        for fault in faults:
            print(f"TOP GDS FAIL: {fault}")
        sys.exit(1)
    print(f"TOP GDS PASS: {args.copies} copies of {args.block} at the DEF's places, with their layout inside")


if __name__ == "__main__":
    main()
