#!/usr/bin/env python3
import argparse
import csv
import math
import re
import struct
import sys
import tomllib
import zlib

import numpy as np

parser = argparse.ArgumentParser(description="Picture of the static IR drop of one supply net of the top.")
parser.add_argument("voltage", help="sign-off's per-pin voltage file of the net")
parser.add_argument("--net", default="VDD")
parser.add_argument("--supply", type=float, default=0.70, help="V, for a power net")
parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
parser.add_argument("--lef", required=True, help="the slice abstract that the top was placed with")
parser.add_argument("--macro", default="lpm_slice")
parser.add_argument("--copies", type=int, default=8)
parser.add_argument("--sources", help="bump feed points, to mark the net's bumps")
parser.add_argument("--bump-gap", type=float, default=10.0, help="um, widest gap between feed points of one bump")
parser.add_argument("--max-mv", type=float, help="top of the colour scale, default the worst drop rounded up")
parser.add_argument("--tile", type=float, default=2.0, help="um, about")
parser.add_argument("--width", type=int, default=800, help="pixels, about")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

GROUND_NETS = ("VSS", "GND")
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
TURNED = ("E", "W", "FE", "FW")

EMPTY = (64, 64, 64)
OUTLINE = (255, 255, 255)
BUMP = (0, 0, 0)
BACKGROUND = (24, 24, 24)
TICK = (255, 255, 255)
RAMP = np.array([                # low to high drop
    (30, 60, 200),
    (0, 170, 230),
    (40, 190, 70),
    (245, 215, 0),
    (230, 40, 20),
], dtype=float)


def fail(message):
    print(f"IR MAP FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(str(error))


# SLICE SIZE
lef = read_text(args.lef)
macro = re.search(rf"^MACRO\s+{args.macro}\b(.*?)^END\s+{args.macro}\b", lef, re.S | re.M)
size = macro and re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1))
if not size:
    fail(f"no SIZE of {args.macro} in {args.lef}")
slice_width, slice_height = float(size.group(1)), float(size.group(2))

# DIE AND SLICE PLACEMENT
# The DEF is read only up to the end of its components, because the nets
# that follow make up most of the file.
units = None
die = None
statements = []
try:
    with open(args.def_file) as handle:
        in_components = False
        pending = ""
        for line in handle:
            if in_components:
                if line.startswith("END COMPONENTS"):
                    break
                pending += line
                if ";" in line:
                    statements.append(pending)
                    pending = ""
            elif line.startswith("UNITS "):
                found = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
                units = found and float(found.group(1))
            elif line.startswith("DIEAREA "):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                die = points if len(points) >= 2 else None
            elif line.startswith("COMPONENTS "):
                in_components = True
except OSError as error:
    fail(str(error))
if not units or not die or not statements:
    fail(f"no UNITS, DIEAREA or COMPONENTS section in {args.def_file}")

die_left = min(x for x, _ in die) / units
die_bottom = min(y for _, y in die) / units
die_right = max(x for x, _ in die) / units
die_top = max(y for _, y in die) / units

outlines = []
for statement in statements:
    fields = statement.split()
    if len(fields) < 3 or fields[0] != "-" or fields[2] != args.macro:
        continue
    placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
    if not placed:
        fail(f"{fields[1]} is not placed in {args.def_file}")
    x, y = int(placed.group(2)) / units, int(placed.group(3)) / units
    dx, dy = (slice_height, slice_width) if placed.group(4) in TURNED else (slice_width, slice_height)
    outlines.append((x, y, x + dx, y + dy))
if len(outlines) != args.copies:
    fail(f"{len(outlines)} copies of {args.macro} in {args.def_file}, expected {args.copies}")

# PIN VOLTAGES
names, xs, ys, volts = [], [], [], []
try:
    with open(args.voltage, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            fail(f"{args.voltage} is empty")
        if header != HEADER:
            fail(f"{args.voltage} has the header {header}, expected {HEADER}")
        for row in reader:
            if len(row) != len(HEADER):
                fail(f"line {reader.line_num} of {args.voltage} has {len(row)} fields: {','.join(row)}")
            try:
                x, y, volt = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                fail(f"line {reader.line_num} of {args.voltage} does not parse: {','.join(row)}")
            if not all(map(math.isfinite, (x, y, volt))):
                fail(f"line {reader.line_num} of {args.voltage} is not finite: {','.join(row)}")
            names.append(f"{row[0]}/{row[1]}")
            xs.append(x)
            ys.append(y)
            volts.append(volt)
except OSError as error:
    fail(str(error))
except csv.Error as error:
    fail(f"{args.voltage}: {error}")
if not volts:
    fail(f"{args.voltage} holds no pins")

xs, ys, volts = np.array(xs), np.array(ys), np.array(volts)
ground = args.net.upper() in GROUND_NETS
drops = (volts if ground else args.supply - volts) * 1000.0
inside = (xs >= die_left) & (xs <= die_right) & (ys >= die_bottom) & (ys <= die_top)
if not inside.any():
    fail(f"none of the {len(volts)} pins of {args.net} in {args.voltage} lies inside the die of {args.def_file}")

# TILES
# Every tile is square and drawn by a whole number of pixels, so the tile is
# adjusted to fit a whole number of columns across the die.
die_width = die_right - die_left
die_height = die_top - die_bottom
columns = max(1, round(die_width / args.tile))
tile = die_width / columns
pixels = max(1, round(args.width / columns))
rows = math.ceil(die_height / tile - 1e-9)
scale = pixels / tile

column = np.minimum(((xs[inside] - die_left) / tile).astype(int), columns - 1)
row = np.minimum(((die_top - ys[inside]) / tile).astype(int), rows - 1)
worst = np.full((rows, columns), -np.inf)
np.maximum.at(worst, (row, column), drops[inside])

worst_index = int(np.flatnonzero(inside)[np.argmax(drops[inside])])
worst_mv = float(drops[worst_index])
max_mv = args.max_mv if args.max_mv is not None else max(1.0, float(math.ceil(worst_mv - 1e-9)))
if max_mv <= 0:
    fail(f"--max-mv must be above 0, not {max_mv}")


def colours(values):
    fraction = np.clip(values / max_mv, 0.0, 1.0) * (len(RAMP) - 1)
    anchors = np.arange(len(RAMP))
    return np.stack([np.interp(fraction, anchors, RAMP[:, channel]) for channel in range(3)], axis=-1).round().astype(np.uint8)


# LABEL FONT
# Digits and the unit in a 5 x 7 grid, drawn at twice the size.
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    " ": ["00000"] * 7,
}
FONT_SCALE = 2
GLYPH_WIDTH = 6 * FONT_SCALE
GLYPH_HEIGHT = 7 * FONT_SCALE


def text_width(text):
    return len(text) * GLYPH_WIDTH - FONT_SCALE


def draw_text(target, text, left, top, colour):
    for index, character in enumerate(text):
        if character not in GLYPHS:
            fail(f"no glyph for {character!r} in the scale's label {text!r}")
        mask = np.array([[bit == "1" for bit in line] for line in GLYPHS[character]])
        mask = mask.repeat(FONT_SCALE, axis=0).repeat(FONT_SCALE, axis=1)
        x0 = left + index * GLYPH_WIDTH
        region = target[top:top + mask.shape[0], x0:x0 + mask.shape[1]]
        region[mask[:region.shape[0], :region.shape[1]]] = colour


# MAP
map_height = rows * pixels
image_width = columns * pixels
gap = 8
bar_height = 20
tick_height = 6
label_height = GLYPH_HEIGHT + 4
image = np.empty((map_height + gap + bar_height + tick_height + label_height + gap, image_width, 3), dtype=np.uint8)
image[:] = BACKGROUND

filled = np.isfinite(worst)
tiles = np.empty((rows, columns, 3), dtype=np.uint8)
tiles[:] = EMPTY
tiles[filled] = colours(worst[filled])
image[:map_height] = tiles.repeat(pixels, axis=0).repeat(pixels, axis=1)


def pixel(x, y):
    return int(round((x - die_left) * scale)), int(round((die_top - y) * scale))


def clip(value, limit):
    return min(max(value, 0), limit - 1)


# SLICE OUTLINES
for left, bottom, right, top in outlines:
    x0, y0 = pixel(left, top)
    x1, y1 = pixel(right, bottom)
    x0, x1 = clip(x0, image_width), clip(x1, image_width)
    y0, y1 = clip(y0, map_height), clip(y1, map_height)
    image[y0, x0:x1 + 1] = OUTLINE
    image[y1, x0:x1 + 1] = OUTLINE
    image[y0:y1 + 1, x0] = OUTLINE
    image[y0:y1 + 1, x1] = OUTLINE

# BUMPS
# Each bump lands on several straps, so its feed points are grouped by
# distance and the group's centre is marked.
bumps = []
if args.sources:
    try:
        with open(args.sources, "rb") as handle:
            sources = tomllib.load(handle)
    except OSError as error:
        fail(str(error))
    except tomllib.TOMLDecodeError as error:
        fail(f"{args.sources}: {error}")
    points = sources.get("power", {}).get("sources", {}).get(args.net)
    if not points:
        fail(f"no feed points of {args.net} in {args.sources}")
    try:
        feed = np.array([(float(point[1]), float(point[2])) for point in points])
    except (TypeError, ValueError, IndexError):
        fail(f"feed points of {args.net} in {args.sources} are not [layer, x, y]")

    group = np.arange(len(feed))
    near = np.hypot(*(feed[:, None, :] - feed[None, :, :]).transpose(2, 0, 1)) <= args.bump_gap
    changed = True
    while changed:
        merged = np.where(near, group[None, :], len(feed)).min(axis=1)
        changed = not np.array_equal(merged, group)
        group = merged[merged]
    for label in np.unique(group):
        bumps.append(feed[group == label].mean(axis=0))

    half = max(2, pixels - 1)
    for x, y in bumps:
        px, py = pixel(x, y)
        if not (0 <= px < image_width and 0 <= py < map_height):
            fail(f"a bump of {args.net} at ({x:.3f}, {y:.3f}) lies outside the die")
        image[clip(py - half, map_height):clip(py + half, map_height) + 1,
              clip(px - half, image_width):clip(px + half, image_width) + 1] = BUMP

# COLOUR BAR
bar_top = map_height + gap
ramp = colours(np.linspace(0.0, max_mv, image_width))
image[bar_top:bar_top + bar_height] = ramp[None, :, :]

# Ticks are labelled in mV, as many as fit side by side, and the unit stands
# after the last label.
label_top = bar_top + bar_height + tick_height + 2
unit = " mV"
steps = [base * scale for scale in (0.1, 1, 10, 100, 1000) for base in (1, 2, 5)]
for step in steps:
    marks = np.arange(0.0, max_mv + 1e-9, step)
    texts = [f"{mark:g}" for mark in marks]
    spacing = step / max_mv * (image_width - 1)
    widest = max(text_width(text) for text in texts)
    last_room = text_width(texts[-1] + unit) + widest // 2 + GLYPH_WIDTH
    if len(marks) <= 20 and spacing >= max(widest + 2 * GLYPH_WIDTH, last_room):
        break
else:
    fail(f"no tick step fits a scale of {max_mv:g} mV on {image_width} px")
for mark, text in zip(marks, texts):
    tick = clip(int(round(mark / max_mv * (image_width - 1))), image_width)
    image[bar_top + bar_height:bar_top + bar_height + tick_height, tick] = TICK
    label = text + unit if mark == marks[-1] else text
    left = tick - text_width(text) // 2
    left = min(max(left, 0), image_width - text_width(label))
    draw_text(image, label, left, label_top, TICK)

# PNG
raw = b"".join(b"\x00" + line.tobytes() for line in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


png = (b"\x89PNG\r\n\x1a\n"
       + chunk(b"IHDR", struct.pack(">IIBBBBB", image_width, image.shape[0], 8, 2, 0, 0, 0))
       + chunk(b"IDAT", zlib.compress(raw, 9))
       + chunk(b"IEND", b""))
try:
    with open(args.output, "wb") as handle:
        handle.write(png)
except OSError as error:
    fail(str(error))

# SUMMARY
outside = int((~inside).sum())
clipped = int((worst[filled] > max_mv).sum())
print(f"{args.net} drop map: {args.output}, {image_width} x {image.shape[0]} px")
print(f"scale: 0 to {max_mv:g} mV, ticks labelled every {step:g} mV, empty tiles dark grey")
print(f"worst drop: {worst_mv:.3f} mV at {names[worst_index]} ({xs[worst_index]:.3f}, {ys[worst_index]:.3f}) um")
print(f"tile: {tile:.3f} um square, {columns} x {rows} tiles of {pixels} px, {int(filled.sum())} with pins")
print(f"pins: {int(inside.sum())} inside the die, {outside} outside")
if args.sources:
    print(f"bumps: {len(bumps)} of {args.net} marked")
if clipped:
    print(f"above the scale: {clipped} tiles drawn in the top colour")
