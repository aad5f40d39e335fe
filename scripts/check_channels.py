#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Channels between the slice copies in the top's placed DEF.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", required=True, help="the slice abstract that the top was placed with")
parser.add_argument("--macro", help="the slice's master; the one macro of the LEF if not given")
parser.add_argument("--copies", type=int, default=8)
parser.add_argument("--rows", type=int, default=2)
parser.add_argument("--limit", type=float, default=12.0, help="widest channel, um")
args = parser.parse_args()


def fail(message):
    print(f"CHANNELS FAIL: {message}")
    sys.exit(1)


try:
    lef = open(args.lef).read()
    design = open(args.def_file).read()
except OSError as error:
    fail(str(error))

if args.macro is None:
    names = re.findall(r"^MACRO\s+(\S+)", lef, re.M)
    if len(names) != 1:
        fail(f"{args.lef} holds {len(names)} macros ({', '.join(names) or 'none'}): name the slice with --macro")
    args.macro = names[0]
macro = re.search(rf"^MACRO\s+{re.escape(args.macro)}\b(.*?)^END\s+{re.escape(args.macro)}\b", lef, re.S | re.M)
size = macro and re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1))
if not size:
    fail(f"no SIZE of {args.macro} in {args.lef}")
width, height = float(size.group(1)), float(size.group(2))

units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", design, re.M)
components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", design, re.S | re.M)
if not units or not components:
    fail(f"no UNITS or COMPONENTS section in {args.def_file}")
scale = float(units.group(1))

# Each copy's outline; a turn by 90 degrees swaps width and height.
outlines = []
for statement in components.group(1).split(";"):
    fields = statement.split()
    if len(fields) < 3 or fields[0] != "-" or fields[2] != args.macro:
        continue
    placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
    if not placed:
        fail(f"{fields[1]} is not placed")
    x, y = int(placed.group(2)) / scale, int(placed.group(3)) / scale
    turned = placed.group(4) in ("E", "W", "FE", "FW")
    dx, dy = (height, width) if turned else (width, height)
    outlines.append((fields[1], x, y, x + dx, y + dy))
if len(outlines) != args.copies:
    fail(f"{len(outlines)} copies of {args.macro} in {args.def_file}, expected {args.copies}")

# ROWS
# Copies whose outlines share a vertical span form a row; the channels are
# the gaps between neighbours in a row.
rows = []
for outline in sorted(outlines, key=lambda item: item[2]):
    for row in rows:
        if outline[2] < row[0][4] and outline[4] > row[0][2]:
            row.append(outline)
            break
    else:
        rows.append([outline])
if len(rows) != args.rows:
    fail(f"the copies stand in {len(rows)} rows, expected {args.rows}")

failures = 0
for row in rows:
    row.sort(key=lambda item: item[1])
    for left, right in zip(row, row[1:]):
        gap = right[1] - left[3]
        verdict = "PASS" if 0.0 <= gap <= args.limit + 1e-6 else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} channel {left[0]} to {right[0]}: {gap:.3f} um (limit {args.limit:.0f})")

if failures:
    fail(f"{failures} channels overlap or are wider than {args.limit:.0f} um in {args.def_file}")
print(f"CHANNELS PASS: {sum(len(row) - 1 for row in rows)} channels within {args.limit:.0f} um in {args.def_file}")
