#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

parser = argparse.ArgumentParser(description="Static IR drop at the slice's hot spots, both levels added.")
parser.add_argument("--slice-ir", required=True, help="sign-off's ir folder of the slice")
parser.add_argument("--slice-def", required=True, help="the slice's final DEF")
parser.add_argument("--lef-dir", required=True, help="folder of the SRAM LEFs, one MASTER.lef each")
parser.add_argument("--top-ir", required=True, help="sign-off's ir folder of the top")
parser.add_argument("--top-def", required=True, help="the top's final DEF")
parser.add_argument("--slice-lef", required=True, help="the slice abstract that the top was placed with, which holds the slice alone")
parser.add_argument("--supply", type=float, default=0.70, help="V")
parser.add_argument("--scale", type=float, default=1.25, help="power over the power virus")
parser.add_argument("--limit", type=float, default=21.0, help="mV per rail, both levels")
parser.add_argument("--band", type=float, default=10.0, help="um from a node bank's pin edge, and around a copy")
args = parser.parse_args()

RAILS = ("VDD", "VSS")
BANK = "g_bank[{}].u_sram.u_sram"
DECODER = "g_bank[{}].u_step."
CLOCK_BUFFER = re.compile(r"^clk(buf|load|inv)")
TURNED = ("E", "W", "FE", "FW")


def fail(message):
    print(f"IR HOTSPOTS FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(str(error))


def macro_size(lef_path, name):
    text = read_text(lef_path)
    macro = re.search(rf"^MACRO\s+{name}\b(.*?)^END\s+{name}\b", text, re.S | re.M)
    size = macro and re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1))
    if not size:
        fail(f"no SIZE of {name} in {lef_path}")
    return float(size.group(1)), float(size.group(2)), macro.group(1)


def components(def_path):
    """Name, master and placement of each component: lower left corner in um and orientation."""
    text = read_text(def_path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not units or not section:
        fail(f"no UNITS or COMPONENTS section in {def_path}")
    scale = float(units.group(1))
    found = []
    for statement in section.group(1).split(";"):
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        place = placed and (int(placed.group(2)) / scale, int(placed.group(3)) / scale, placed.group(4))
        found.append((fields[1].replace("\\", ""), fields[2], place))
    return found


def placements(found, master, def_path):
    """Placement of each instance of a master."""
    placed = {}
    for name, cell, place in found:
        if cell != master:
            continue
        if not place:
            fail(f"{name} is not placed in {def_path}")
        placed[name] = place
    return placed


def read_voltages(folder, rail):
    """Rows of sign-off's voltage file: instance, x, y and drop in mV."""
    path = os.path.join(folder, f"{rail}.voltage.csv")
    rows = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(str(error))
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"unexpected header in {path}: {header}")
        for number, fields in enumerate(reader, start=2):
            try:
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except (IndexError, ValueError):
                fail(f"unparsed line {number} of {path}: {fields}")
            drop = (args.supply - volts if rail == "VDD" else volts) * 1000.0
            rows.append((fields[0].replace("\\", ""), x, y, drop))
    if not rows:
        fail(f"no rows in {path}")
    return rows


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def union(first, second):
    return (min(first[0], second[0]), min(first[1], second[1]), max(first[2], second[2]), max(first[3], second[3]))


# NODE BANKS
# The slice's SRAM master with 64-bit words, from the masters of its DEF
# that have a LEF in the SRAM folder.
slice_parts = components(args.slice_def)
node_masters = []
for master in sorted({cell for _, cell, _ in slice_parts}):
    lef_path = os.path.join(args.lef_dir, f"{master}.lef")
    if not os.path.exists(lef_path):
        continue
    _, _, body = macro_size(lef_path, master)
    if len(re.findall(r"^\s*PIN\s+wd_in\[\d+\]", body, re.M)) == 64:
        node_masters.append(master)
if len(node_masters) != 1:
    fail(f"{len(node_masters)} SRAM masters with 64-bit words in {args.slice_def} ({', '.join(node_masters) or 'none'}), "
         f"with LEFs in {args.lef_dir}")
node_master = node_masters[0]
node_lef = os.path.join(args.lef_dir, f"{node_master}.lef")

# The LEF puts every pin on one edge. Its side after the placement's
# orientation is the bank's pin edge, which faces the decoders.
bank_width, bank_height, bank_lef = macro_size(node_lef, node_master)
pin_x = []
for pin, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", bank_lef, re.S | re.M):
    if re.search(r"\bUSE\s+(POWER|GROUND)\b", body):
        continue
    for x0, x1 in re.findall(r"\bRECT\s+([\d.]+)\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s*;", body):
        pin_x.append((float(x0) + float(x1)) / 2.0)
if not pin_x:
    fail(f"no signal pin shapes in {node_lef}")
pins_west = max(pin_x) < bank_width / 2.0
banks = placements(slice_parts, node_master, args.slice_def)

spots = {}
for index in range(4):
    name = BANK.format(index)
    if name not in banks:
        fail(f"no node bank {name} of {node_master} in {args.slice_def}")
    x, y, orient = banks[name]
    if orient in TURNED:
        fail(f"{name} is turned ({orient}), which the hot-spot frame does not cover")
    mirrored = orient in ("FN", "S")
    west = pins_west != mirrored
    edge = x if west else x + bank_width
    band = (edge - args.band, y, edge, y + bank_height) if west else (edge, y, edge + args.band, y + bank_height)
    outline = (x, y, x + bank_width, y + bank_height)
    spots[f"bank {index}"] = {"instance": name, "box": band, "area": union(band, outline)}

# SLICE DROPS
# A bank's spot is the macro and every cell within the band along its pin
# edge. A decoder's spot is the outline of the middle 90% of its registers
# in each direction, so that a few registers placed far off do not stretch
# it over the slice. Clock buffers count where they stand in either.
slice_drop = {}
for rail in RAILS:
    rows = read_voltages(args.slice_ir, rail)
    for index in range(4):
        bank = spots[f"bank {index}"]
        members = [row for row in rows if row[0] == bank["instance"] or inside(bank["box"], row[1], row[2])]
        decoder_rows = [row for row in rows if row[0].startswith(DECODER.format(index))]
        if not decoder_rows:
            fail(f"no register of decoder {index} in the slice's {rail} figures")
        xs = sorted(row[1] for row in decoder_rows)
        ys = sorted(row[2] for row in decoder_rows)
        low, high = int(0.05 * (len(xs) - 1)), int(0.95 * (len(xs) - 1))
        box = (xs[low], ys[low], xs[high], ys[high])
        spots[f"decoder {index}"] = {"area": box}
        spots[f"clock buffers {index}"] = {"area": union(box, bank["area"])}
        decoder = [row for row in rows if inside(box, row[1], row[2])]
        clocks = [row for row in members + decoder if CLOCK_BUFFER.match(row[0])]
        if not any(row[0] == bank["instance"] for row in members):
            fail(f"no {rail} figure of {bank['instance']}")
        if not clocks:
            print(f"slice clock buffers {index}  {rail}: no clock buffer stands in bank {index}'s or decoder {index}'s spot")
        for spot, group in ((f"bank {index}", members), (f"decoder {index}", decoder), (f"clock buffers {index}", clocks)):
            if not group and spot.startswith("clock"):
                continue
            if not group:
                fail(f"no {rail} figure in the hot spot {spot}")
            worst = max(group, key=lambda row: row[3])
            slice_drop[spot, rail] = (worst[3], worst[0], len(group))

for (spot, rail), (drop, where, count) in sorted(slice_drop.items()):
    print(f"slice {spot:16s} {rail}: {drop:6.2f} mV at {where} ({count} nodes), scaled {drop * args.scale:6.2f} mV")

# TOP DROPS
missing = [rail for rail in RAILS if not os.path.exists(os.path.join(args.top_ir, f"{rail}.voltage.csv"))]
if missing:
    worst = max(drop for drop, _, _ in slice_drop.values()) * args.scale
    fail(f"the top's IR figures are missing ({', '.join(missing)} in {args.top_ir}), so the two levels cannot be "
         f"added; the slice alone gives up to {worst:.2f} mV of the {args.limit:.0f} mV per rail")

slice_masters = re.findall(r"^MACRO\s+(\S+)", read_text(args.slice_lef), re.M)
if len(slice_masters) != 1:
    fail(f"{args.slice_lef} holds {len(slice_masters)} macros, not the slice alone")
slice_master = slice_masters[0]
slice_width, slice_height, _ = macro_size(args.slice_lef, slice_master)
copies = placements(components(args.top_def), slice_master, args.top_def)
if len(copies) != 8:
    fail(f"{len(copies)} copies of {slice_master} in {args.top_def}, expected 8")


def to_top(box, x, y, orient):
    """A box in the slice's frame, placed at x, y with the orientation."""
    x0, y0, x1, y1 = box
    if orient in ("FN", "S"):
        x0, x1 = slice_width - x1, slice_width - x0
    if orient in ("FS", "S"):
        y0, y1 = slice_height - y1, slice_height - y0
    return (x + x0, y + y0, x + x1, y + y1)


failures = 0
worst_spot = {}
for rail in RAILS:
    rows = read_voltages(args.top_ir, rail)
    for copy, (x, y, orient) in sorted(copies.items()):
        if orient in TURNED:
            fail(f"{copy} is turned ({orient}), which the hot-spot frame does not cover")
        own = [row for row in rows if row[0] == copy]
        if not own:
            fail(f"no {rail} figure of {copy} in the top's IR")
        # Sign-off gives a copy one node, at its centre, so the top's grid at
        # the copy's ends counts through the top's own cells around it.
        ring = (x - args.band, y - args.band, x + slice_width + args.band, y + slice_height + args.band)
        around = [row for row in rows if row[0] != copy and inside(ring, row[1], row[2])]
        for (spot, spot_rail), (drop, where, _) in sorted(slice_drop.items()):
            if spot_rail != rail:
                continue
            box = to_top(spots[spot]["area"], x, y, orient)
            above = [row for row in own if inside(box, row[1], row[2])]
            node = max(row[3] for row in (above or own))
            edge = max((row[3] for row in around), default=0.0)
            if edge > node:
                top, source = edge, "top cells within 10 um of the copy"
            else:
                top, source = node, "above the spot" if above else "worst node of the copy"
            total = args.scale * (drop + top)
            verdict = "PASS" if total <= args.limit else "FAIL"
            failures += verdict == "FAIL"
            if (copy, rail) not in worst_spot or total > worst_spot[copy, rail][0]:
                worst_spot[copy, rail] = (total, spot, drop, top)
            print(f"{verdict} {copy} {spot:16s} {rail}: {args.scale} x ({drop:.2f} slice + {top:.2f} top, {source}) "
                  f"= {total:.2f} mV (limit {args.limit:.0f})")

print()
print(f"Worst hot spot of each copy at {args.scale} times the power (mV)")
print(f"{'copy':9s} {'rail':4s} {'spot':16s} {'slice':>6s} {'top':>6s} {'total':>6s}")
for (copy, rail), (total, spot, drop, top) in sorted(worst_spot.items()):
    print(f"{copy:9s} {rail:4s} {spot:16s} {drop:6.2f} {top:6.2f} {total:6.2f}")
print()

if failures:
    fail(f"{failures} hot spots over {args.limit:.0f} mV")
print(f"IR HOTSPOTS PASS: every hot spot of the 8 copies within {args.limit:.0f} mV per rail at {args.scale} times the power")
