#!/usr/bin/env python3
"""Cell density of the top's band and channels, and its cells by region."""
import argparse
import csv
import re
from collections import defaultdict

import numpy

import layout_files
from layout_files import LayoutError

PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP)")
TAP = re.compile(r"^TAPCELL_")
HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_MASTER = re.compile(r"^HB[1-4]xp67_ASAP7_75t_")


def fail(message):
    layout_files.fail("DENSITY MAP", message)


def regions(plan, hub, strip_centres, strip_width, core):
    """Regions in the order a cell is given to them, each a list of boxes."""
    band = plan["band"]
    west, east = plan["row_x"]
    found = []
    for channel in plan["channels"]:
        found.append((f"channel {channel['name']}", [channel["box"]]))
    for index, centre in enumerate(strip_centres, 1):
        found.append((f"packet stage {index} strip", [(centre - strip_width / 2, band[0],
                                                        centre + strip_width / 2, band[1])]))
    found.append(("hub", [(hub[0], max(hub[1], band[0]), hub[2], min(hub[3], band[1]))]))
    found.append(("band, rest", [(west, band[0], east, band[1])]))
    found.append(("side strips", [(core[0], core[1], west, core[3]), (east, core[1], core[2], core[3])]))
    found.append(("end strips", [(west, core[1], east, plan["slices"]["u_slice4"][1]),
                                 (west, plan["slices"]["u_slice0"][3], east, core[3])]))
    return found


def region_areas(order, slices, core, step=(0.108, 0.135)):
    """Area of each region off the slices, a point going to the first
    region that holds it, measured on a fine raster."""
    xs = numpy.arange(core[0] + step[0] / 2, core[2], step[0])
    ys = numpy.arange(core[1] + step[1] / 2, core[3], step[1])
    x, y = numpy.meshgrid(xs, ys)
    open_area = numpy.ones(x.shape, dtype=bool)
    for s in slices:
        open_area &= ~((x >= s[0]) & (x < s[2]) & (y >= s[1]) & (y < s[3]))
    areas = {}
    for name, boxes in order:
        inside = numpy.zeros(x.shape, dtype=bool)
        for b in boxes:
            inside |= (x >= b[0]) & (x < b[2]) & (y >= b[1]) & (y < b[3])
        inside &= open_area
        areas[name] = float(inside.sum()) * step[0] * step[1]
        open_area &= ~inside
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--bin", nargs=2, type=float, default=(10.0, 5.0), metavar=("X", "Y"), help="um")
    parser.add_argument("--hub", nargs=4, type=float, default=(195.0, 175.0, 225.0, 225.0),
                        metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--strips", nargs=2, type=float, default=(103.1, 309.3), metavar=("STAGE1", "STAGE2"),
                        help="centres of the packet bus's stage strips, um")
    parser.add_argument("--strip-width", type=float, default=8.0)
    parser.add_argument("--margin", type=float, default=1.08, help="die to core, um")
    parser.add_argument("--csv", help="write every bin of the band map here")
    args = parser.parse_args()

    try:
        macros = layout_files.read_lef(args.lef)
        layout = layout_files.read_def(args.def_path, nets=False)
        plan = layout_files.floorplan(layout, macros)
    except LayoutError as error:
        fail(str(error))
    die = layout["die"]
    core = (die[0] + args.margin, die[1] + args.margin, die[2] - args.margin, die[3] - args.margin)
    band = plan["band"]
    slices = list(plan["slices"].values())
    order = regions(plan, args.hub, args.strips, args.strip_width, core)

    # CELLS
    cells = []
    for name, component in layout["components"].items():
        master = component["master"]
        if layout_files.is_slice(master) or PHYSICAL.match(master):
            continue
        if master not in macros:
            fail(f"no LEF macro {master} for {name}")
        try:
            box = layout_files.footprint(layout, macros, name)
        except LayoutError as error:
            fail(str(error))
        kind = "tap" if TAP.match(master) else "cell"
        cells.append({
            "name": name, "master": master, "box": box, "area": (box[2] - box[0]) * (box[3] - box[1]),
            "hold": bool(HOLD_NAME.match(name) or DELAY_MASTER.match(master)),
            "inserted": bool(HOLD_NAME.match(name)),
            "slvt": master.endswith("_SL"), "tap": kind == "tap",
            "spare": name.startswith("spare_"),
        })
    if not cells:
        fail(f"no placed standard cells in {args.def_path}")

    # REGIONS
    tally = {name: defaultdict(float) for name, _ in order}
    free_area = region_areas(order, slices, core)
    for cell in cells:
        x = (cell["box"][0] + cell["box"][2]) / 2
        y = (cell["box"][1] + cell["box"][3]) / 2
        for name, boxes in order:
            if any(b[0] <= x < b[2] and b[1] <= y < b[3] for b in boxes):
                break
        else:
            fail(f"{cell['name']} at ({x:.2f}, {y:.2f}) lies in no region")
        entry = tally[name]
        entry["count"] += 1
        entry["area"] += cell["area"]
        for flag in ("hold", "slvt", "tap", "spare"):
            if cell[flag]:
                entry[f"{flag} count"] += 1
                entry[f"{flag} area"] += cell["area"]
        if cell["inserted"]:
            entry["inserted count"] += 1

    print(f"{len(cells)} standard cells and taps in {args.def_path}, fill and decap left out")
    print()
    print("CELLS BY REGION: count and area of all cells, then hold cells (inserted and delay-cell resizes), "
          "SLVT cells, taps and spares; density is cell area over the region's area off the slices")
    print(f"{'region':<22} {'free um2':>9} {'cells':>6} {'um2':>8} {'density':>7} | {'hold':>5} {'um2':>6} |"
          f" {'SLVT':>5} {'um2':>6} | {'taps':>4} {'um2':>5} | {'spare':>5} {'um2':>5}")
    totals = defaultdict(float)
    for name, _ in order:
        entry = tally[name]
        for key, value in entry.items():
            totals[key] += value
        density = 100.0 * entry["area"] / free_area[name] if free_area[name] > 0 else float("nan")
        print(f"{name:<22} {free_area[name]:>9.1f} {int(entry['count']):>6} {entry['area']:>8.1f} {density:>6.1f}% |"
              f" {int(entry['hold count']):>5} {entry['hold area']:>6.1f} |"
              f" {int(entry['slvt count']):>5} {entry['slvt area']:>6.1f} |"
              f" {int(entry['tap count']):>4} {entry['tap area']:>5.1f} |"
              f" {int(entry['spare count']):>5} {entry['spare area']:>5.1f}")
        print(f"REGION {name.replace(' ', '_').replace(',', '')} CELLS {int(entry['count'])} AREA {entry['area']:.1f} "
              f"HOLD {int(entry['hold count'])} INSERTED {int(entry['inserted count'])} SLVT {int(entry['slvt count'])}")
    print(f"{'total':<22} {'':>9} {int(totals['count']):>6} {totals['area']:>8.1f} {'':>7} |"
          f" {int(totals['hold count']):>5} {totals['hold area']:>6.1f} |"
          f" {int(totals['slvt count']):>5} {totals['slvt area']:>6.1f} |"
          f" {int(totals['tap count']):>4} {totals['tap area']:>5.1f} |"
          f" {int(totals['spare count']):>5} {totals['spare area']:>5.1f}")
    if int(totals["count"]) != len(cells):
        fail(f"{int(totals['count'])} cells in the regions, {len(cells)} read")

    # BAND MAP
    bin_x, bin_y = args.bin
    west, east = core[0], core[2]
    # The last column and row take the remainder, so no sliver bin is left.
    columns = max(int((east - west) // bin_x), 1)
    rows = max(int((band[1] - band[0]) // bin_y), 1)
    area = [[0.0] * columns for _ in range(rows)]
    for cell in cells:
        x = (cell["box"][0] + cell["box"][2]) / 2
        y = (cell["box"][1] + cell["box"][3]) / 2
        if band[0] <= y < band[1] and west <= x < east:
            area[min(int((y - band[0]) // bin_y), rows - 1)][min(int((x - west) // bin_x), columns - 1)] += cell["area"]
    print()
    print(f"BAND MAP: cell area over bin area in percent, {bin_x:g} x {bin_y:g} um bins, north at the top;"
          f" rows start at y {band[0]:.2f} um, columns at x {west:.2f} um")
    print("      " + "".join(f"{west + index * bin_x:<5.0f}" if index % 2 == 0 else "     " for index in range(columns)))
    records = []
    for row in reversed(range(rows)):
        y0 = band[0] + row * bin_y
        y1 = band[1] if row == rows - 1 else y0 + bin_y
        text = f"{y0:5.1f} "
        for column in range(columns):
            x0 = west + column * bin_x
            x1 = east if column == columns - 1 else x0 + bin_x
            box_area = (x1 - x0) * (y1 - y0)
            share = 100.0 * area[row][column] / box_area
            text += f"{share:>4.0f} "
            records.append((x0, y0, x1, y1, area[row][column], share))
        print(text)
    busiest = max(records, key=lambda record: record[5])
    print(f"BUSIEST BIN x {busiest[0]:.1f}-{busiest[2]:.1f} y {busiest[1]:.1f}-{busiest[3]:.1f} "
          f"AREA {busiest[4]:.1f} DENSITY {busiest[5]:.1f}")

    # CHANNEL PROFILES
    print()
    print(f"CHANNEL MAP: cell area over channel area in percent per {bin_y:g} um of height, from the band outward")
    for channel in plan["channels"]:
        x0, y0, x1, y1 = channel["box"]
        steps = int((y1 - y0) // bin_y + (1 if (y1 - y0) % bin_y > 1e-6 else 0))
        bins = [0.0] * steps
        for cell in cells:
            x = (cell["box"][0] + cell["box"][2]) / 2
            y = (cell["box"][1] + cell["box"][3]) / 2
            if x0 <= x < x1 and y0 <= y < y1:
                bins[int((y - y0) // bin_y)] += cell["area"]
        if channel["row"] == "north":
            shares = [100.0 * bins[step] / ((x1 - x0) * (min(y0 + (step + 1) * bin_y, y1) - y0 - step * bin_y))
                      for step in range(steps)]
        else:
            shares = [100.0 * bins[step] / ((x1 - x0) * (min(y0 + (step + 1) * bin_y, y1) - y0 - step * bin_y))
                      for step in reversed(range(steps))]
        print(f"{channel['name']:<10} " + " ".join(f"{share:.0f}" for share in shares))

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["x0_um", "y0_um", "x1_um", "y1_um", "cell_area_um2", "density_percent"])
            for record in records:
                writer.writerow([f"{value:.3f}" for value in record])


if __name__ == "__main__":
    main()
