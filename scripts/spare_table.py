#!/usr/bin/env python3
"""Lists the spare cells of final DEFs by region and type as an RST table."""

import argparse
import re
import sys

TYPES = ["inv", "buf", "nand2", "nor2", "aoi21", "oai21", "xor2", "dff", "tiehi", "tielo"]
SPARE = re.compile(r"^spare_(?P<region>\w+?)_(?P<island>\d+)_(?P<type>[a-z0-9]+)_(?P<index>\d+)$")


def read_spares(path):
    """Returns {region: {"islands": set, type: count}}, the masters by type and the design name."""
    regions = {}
    masters = {}
    design = None
    in_components = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) > 1:
                design = words[1]
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components and words[0] == "-" and len(words) > 2:
                match = SPARE.match(words[1])
                if not match:
                    continue
                kind = match["type"]
                if kind not in TYPES:
                    sys.exit(f"{path}: spare {words[1]} has an unknown type {kind}")
                region = regions.setdefault(match["region"], {"islands": set()})
                region["islands"].add(int(match["island"]))
                region[kind] = region.get(kind, 0) + 1
                masters.setdefault(kind, set()).add(words[2])
    if design is None or not in_components:
        sys.exit(f"{path}: no DESIGN or COMPONENTS section")
    if not regions:
        sys.exit(f"{path}: no spare cells")
    return design, regions, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", action="append", required=True, help="final DEF of a level")
    args = parser.parse_args()

    rows = []
    all_masters = {}
    for path in args.defs:
        design, regions, masters = read_spares(path)
        for kind, names in masters.items():
            all_masters.setdefault(kind, set()).update(names)
        totals = [0] * len(TYPES)
        for name in sorted(regions):
            counts = [regions[name].get(kind, 0) for kind in TYPES]
            totals = [a + b for a, b in zip(totals, counts)]
            rows.append([f"``{design}``", f"``{name}``", str(len(regions[name]["islands"]))]
                        + [str(count) for count in counts] + [str(sum(counts))])
        islands = sum(len(region["islands"]) for region in regions.values())
        rows.append([f"``{design}``", "all", str(islands)] + [str(count) for count in totals] + [str(sum(totals))])

    header = ["Level", "Region", "Islands"] + [
        f"{kind} ({', '.join(sorted(m.split('_')[0] for m in all_masters.get(kind, [])))})" for kind in TYPES] + ["Cells"]
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")


if __name__ == "__main__":
    main()
