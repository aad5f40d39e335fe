#!/usr/bin/env python3
"""Map of the global router's congestion markers.

Reads a congestion report of the router (one marker per gcell edge over
capacity: its type, its nets, its capacity and usage, and its box) and
prints every marker with its place, then a coarse map of the die with the
number of markers in each tile, and the markers inside a window (by default
the top's table hub).
Any line of the report that is not understood stops the script.
"""

import argparse
import re
import sys

TYPE = re.compile(r"^violation type: (Horizontal|Vertical) congestion$")
SOURCES = re.compile(r"^\s+srcs:( net:\S+)*\s*$")
COMMENT = re.compile(r"^\s+comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
BOX = re.compile(r"^\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer \S*$")


def fail(message):
    print(f"CONGESTION MAP ERROR: {message}")
    sys.exit(1)


def read_report(path):
    markers = []
    current = None
    try:
        lines = open(path, encoding="utf-8").read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if match := TYPE.match(line):
            if current is not None:
                fail(f"{path}:{number}: a marker without its box")
            current = {"type": match.group(1)[0], "nets": 0}
        elif current is None:
            fail(f"{path}:{number}: a line outside a marker: {line.strip()}")
        elif SOURCES.match(line):
            current["nets"] = line.count(" net:")
        elif match := COMMENT.match(line):
            current["capacity"], current["usage"], current["over"] = map(int, match.groups())
        elif match := BOX.match(line):
            if "capacity" not in current:
                fail(f"{path}:{number}: a marker without its capacity")
            x0, y0, x1, y1 = map(float, match.groups())
            current["x"], current["y"] = (x0 + x1) / 2, (y0 + y1) / 2
            markers.append(current)
            current = None
        else:
            fail(f"{path}:{number}: not understood: {line.strip()}")
    if current is not None:
        fail(f"{path}: the last marker has no box")
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="um")
    parser.add_argument("--tile", type=float, default=20.0, help="tile of the coarse map, um")
    parser.add_argument("--window", nargs=4, type=float, default=(195.0, 175.0, 225.0, 225.0),
                        metavar=("X0", "Y0", "X1", "Y1"), help="the window to list, um")
    args = parser.parse_args()

    markers = read_report(args.report)
    print(f"{len(markers)} congestion markers in {args.report}")
    print(f"{'edge':<5} {'x um':>8} {'y um':>8} {'capacity':>8} {'usage':>6} {'nets':>5}")
    for marker in sorted(markers, key=lambda m: (m["x"], m["y"])):
        print(f"{marker['type']:<5} {marker['x']:>8.1f} {marker['y']:>8.1f} {marker['capacity']:>8}"
              f" {marker['usage']:>6} {marker['nets']:>5}")

    columns = int(-(-args.die[0] // args.tile))
    rows = int(-(-args.die[1] // args.tile))
    counts = [[0] * columns for _ in range(rows)]
    for marker in markers:
        column = min(int(marker["x"] // args.tile), columns - 1)
        row = min(int(marker["y"] // args.tile), rows - 1)
        counts[row][column] += 1
    print()
    print(f"markers per {args.tile:g} um tile, north at the top ('.' for none)")
    for row in reversed(range(rows)):
        cells = "".join(f"{count:>2}" if count else " ." for count in counts[row])
        print(f"{row * args.tile:>5.0f} {cells}")
    print("      " + "".join(f"{column * args.tile:<10.0f}" for column in range(0, columns, 5)))

    x0, y0, x1, y1 = args.window
    inside = [m for m in markers if x0 <= m["x"] <= x1 and y0 <= m["y"] <= y1]
    print()
    print(f"{len(inside)} markers in the window x {x0:g} to {x1:g} um, y {y0:g} to {y1:g} um")
    print(f"MARKERS {len(markers)} WINDOW {len(inside)}")


if __name__ == "__main__":
    main()
