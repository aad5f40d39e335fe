#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

EDGE_ORDER = ["north", "south", "west", "east"]


def read_def(path):
    """Die box and signal pins (name, direction, layer, box in um) of a DEF, and the supply pins' layers."""
    text = open(path, encoding="utf-8", errors="replace").read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = []
    supplies = defaultdict(lambda: defaultdict(int))
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1).lower()
        layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if "+ SPECIAL" in entry:
            for layer, *_ in layers:
                supplies[name][layer] += 1
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if len(layers) != 1 or place is None:
            sys.exit(f"pin_table: pin {name} has {len(layers)} shapes and {'a' if place else 'no'} place; one of each expected")
        layer, *corners = layers[0]
        x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        if orientation != "N":
            sys.exit(f"pin_table: pin {name} is turned {orientation}; only N is read")
        left, bottom, right, top = (x + int(corners[0])) / units, (y + int(corners[1])) / units, \
            (x + int(corners[2])) / units, (y + int(corners[3])) / units
        pins.append((name, direction, layer, (left, bottom, right, top)))
    return die, pins, supplies


def read_lef_layers(path, macro):
    """Layers of each pin of a macro in a LEF."""
    text = open(path, encoding="utf-8", errors="replace").read()
    body = re.search(rf"^MACRO {re.escape(macro)}\b(.*?)^END {re.escape(macro)}\b", text, re.M | re.S)
    if body is None:
        sys.exit(f"pin_table: {path} has no macro {macro}")
    layers = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1[ \t]*$", body.group(1), re.M | re.S):
        layers[pin.group(1)] = sorted(set(re.findall(r"LAYER (\w+)", pin.group(2))))
    return layers


def edge_of(box, die):
    left, bottom, right, top = box
    touching = [edge for edge, hit in (("west", left <= die[0]), ("south", bottom <= die[1]),
                                       ("east", right >= die[2]), ("north", top >= die[3])) if hit]
    if len(touching) != 1:
        return None
    return touching[0]


def bit_ranges(bits):
    bits = sorted(bits)
    ranges = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous + 1:
            previous = bit
            continue
        ranges.append(f"{previous}:{start}" if previous != start else f"{start}")
        if bit is not None:
            start = previous = bit
    return ", ".join(reversed(ranges))


def main():
    parser = argparse.ArgumentParser(description="Writes the pin table of a block, grouped by bus, edge and layer, as reStructuredText.")
    parser.add_argument("--def", dest="def_file", required=True, help="the block's final DEF")
    parser.add_argument("--lef", help="the block's abstract LEF, whose pin layers must agree with the DEF")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    die, pins, supplies = read_def(args.def_file)
    lef_layers = read_lef_layers(args.lef, args.top) if args.lef else None

    # GROUPS
    # One row for each bus on each edge. Where a bus spreads over layers,
    # each layer's pin count is given.
    groups = defaultdict(lambda: {"bits": [], "layers": defaultdict(int), "low": None, "high": None})
    faults = []
    for name, direction, layer, box in pins:
        edge = edge_of(box, die)
        if edge is None:
            faults.append(f"{name} does not touch exactly one die edge")
            continue
        if lef_layers is not None and lef_layers.get(name) != [layer]:
            faults.append(f"{name} on {layer} in the DEF, {lef_layers.get(name)} in the LEF")
        bus = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (bus.group(1), int(bus.group(2))) if bus else (name, None)
        along = (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
        group = groups[(base, direction, edge)]
        group["bits"].append(bit)
        group["layers"][layer] += 1
        group["low"] = along if group["low"] is None else min(group["low"], along)
        group["high"] = along if group["high"] is None else max(group["high"], along)
    if lef_layers is not None:
        signal_names = {name for name, *_ in pins}
        for name in lef_layers:
            if name not in signal_names and name not in supplies:
                faults.append(f"{name} in the LEF only")
    if faults:
        for fault in faults[:20]:
            print(f"pin_table: {fault}", file=sys.stderr)
        sys.exit(f"pin_table: {len(faults)} faults")

    # TABLE
    rows = []
    for (base, direction, edge), group in groups.items():
        bits = group["bits"]
        signal = f"``{base}``" if bits == [None] else f"``{base}[{bit_ranges(bits)}]``"
        layers = group["layers"]
        layer = next(iter(layers)) if len(layers) == 1 else ", ".join(f"{name} ({count})" for name, count in sorted(layers.items()))
        span = f"{group['low']:.1f}" if abs(group["high"] - group["low"]) < 0.05 else f"{group['low']:.1f} to {group['high']:.1f}"
        rows.append((EDGE_ORDER.index(edge), group["low"], signal, direction, edge, layer, span, len(bits)))
    rows.sort()

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for cells in (("Signal", "Direction", "Edge", "Layer", "Position along the edge (um)", "Pins"),
                  *[row[2:] for row in rows]):
        print(f"   * - {cells[0]}")
        for cell in cells[1:]:
            print(f"     - {cell}")
    print()
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"Die {width:.3f} x {height:.3f} um. Positions count from the west end of the north and south edges"
          f" and from the south end of the west and east edges, at the pin's centre.")
    for net, layers in sorted(supplies.items()):
        shapes = ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items()))
        print(f"{net}: {shapes}.")
    print(f"{len(pins)} signal pins in {len(rows)} groups.")


if __name__ == "__main__":
    main()
