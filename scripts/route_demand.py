#!/usr/bin/env python3
"""Routing demand of the top's global route guides in the band, hub, channel mouths and channels."""
import argparse
import bisect
import statistics
import sys
from collections import Counter, defaultdict

import numpy

import layout_files
from layout_files import LayoutError

HORIZONTAL_LAYERS = ["M4", "M6"]
VERTICAL_LAYERS = ["M5", "M7"]
USES = (0.50, 0.55, 0.60, 0.65)


def fail(message):
    layout_files.fail("ROUTE DEMAND", message)


# GUIDES FILE

def read_guides(path):
    grid = {}
    layers = {}
    tracks = {}
    straps = []
    guides = defaultdict(list)
    count = 0
    end = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "GUIDE" and len(words) == 7:
                guides[(words[1], words[2])].append(tuple(int(value) for value in words[3:]))
                count += 1
            elif key == "DESIGN" and len(words) == 4:
                grid["dbu"] = int(words[3])
            elif key == "DIE" and len(words) == 5:
                grid["die"] = tuple(int(value) for value in words[1:])
            elif key in ("GCELLX", "GCELLY") and len(words) > 2:
                grid[key] = [int(value) for value in words[1:]]
            elif key == "LAYER" and len(words) == 6:
                layers[words[1]] = {"direction": words[2], "width": int(words[3]), "spacing": int(words[4]),
                                    "pitch": int(words[5])}
            elif key == "TRACKS" and len(words) > 2:
                tracks[words[1]] = numpy.array(sorted(int(value) for value in words[2:]))
            elif key == "STRAP" and len(words) == 7:
                straps.append((words[1], words[2]) + tuple(int(value) for value in words[3:]))
            elif key == "END" and len(words) == 7 and words[1] == "GUIDES":
                end = (int(words[2]), int(words[4]), int(words[6]))
            else:
                fail(f"{path}:{number}: not understood: {line.strip()[:100]}")
    if end is None:
        fail(f"{path} has no END line, so it was cut short")
    if end[0] != count or end[2] != len(straps):
        fail(f"{path} declares {end[0]} guides and {end[2]} straps, {count} and {len(straps)} read")
    for key in ("dbu", "die", "GCELLX", "GCELLY"):
        if key not in grid:
            fail(f"{path} has no {key}")
    for layer in HORIZONTAL_LAYERS + VERTICAL_LAYERS:
        if layer not in layers or layer not in tracks:
            fail(f"{path} has no tracks on {layer}")
    return grid, layers, tracks, straps, guides


# GCELL GRID

class Grid:
    def __init__(self, grid):
        self.dbu = grid["dbu"]
        die = grid["die"]
        self.x = grid["GCELLX"] + ([die[2]] if grid["GCELLX"][-1] < die[2] else [])
        self.y = grid["GCELLY"] + ([die[3]] if grid["GCELLY"][-1] < die[3] else [])
        self.columns = len(self.x) - 1
        self.rows = len(self.y) - 1

    def span(self, edges, low, high):
        """Gcells [first, last) that a gcell-aligned box from low to high covers."""
        first = bisect.bisect_right(edges, low) - 1
        last = bisect.bisect_left(edges, high)
        return max(first, 0), min(last, len(edges) - 1)

    def columns_in(self, x0, x1):
        """Gcell columns whose centre lies between x0 and x1 um."""
        return [i for i in range(self.columns)
                if x0 * self.dbu <= (self.x[i] + self.x[i + 1]) / 2 < x1 * self.dbu]

    def rows_in(self, y0, y1):
        return [j for j in range(self.rows)
                if y0 * self.dbu <= (self.y[j] + self.y[j + 1]) / 2 < y1 * self.dbu]

    def centre_x(self, i):
        return (self.x[i] + self.x[i + 1]) / 2 / self.dbu

    def centre_y(self, j):
        return (self.y[j] + self.y[j + 1]) / 2 / self.dbu


# USAGE

def usage(grid, guides, layers, classes):
    """Per layer: nets per gcell, and nets crossing each gcell edge in the
    layer's direction (the edge east of a gcell, or north of it). Also the
    same two maps for each net class."""
    used = {layer: numpy.zeros((grid.rows, grid.columns), dtype=numpy.int32) for layer in layers}
    crossed = {layer: numpy.zeros((grid.rows, grid.columns), dtype=numpy.int32) for layer in layers}
    by_class = defaultdict(lambda: numpy.zeros((grid.rows, grid.columns), dtype=numpy.int32))
    crossed_by_class = defaultdict(lambda: numpy.zeros((grid.rows, grid.columns), dtype=numpy.int32))
    unknown = set()
    for (net, layer), boxes in guides.items():
        if layer not in layers:
            continue
        horizontal = layers[layer]["direction"] == "HORIZONTAL"
        spans = []
        for x0, y0, x1, y1 in boxes:
            i0, i1 = grid.span(grid.x, x0, x1)
            j0, j1 = grid.span(grid.y, y0, y1)
            spans.append((i0, i1, j0, j1))
        i_low = min(item[0] for item in spans)
        i_high = max(item[1] for item in spans)
        j_low = min(item[2] for item in spans)
        j_high = max(item[3] for item in spans)
        cover = numpy.zeros((j_high - j_low, i_high - i_low), dtype=bool)
        cross = numpy.zeros_like(cover)
        for i0, i1, j0, j1 in spans:
            cover[j0 - j_low:j1 - j_low, i0 - i_low:i1 - i_low] = True
            if horizontal and i1 - i0 > 1:
                cross[j0 - j_low:j1 - j_low, i0 - i_low:i1 - 1 - i_low] = True
            if not horizontal and j1 - j0 > 1:
                cross[j0 - j_low:j1 - 1 - j_low, i0 - i_low:i1 - i_low] = True
        window = (slice(j_low, j_high), slice(i_low, i_high))
        used[layer][window] += cover
        crossed[layer][window] += cross
        label = classes.get(net)
        if label is None:
            unknown.add(net)
            continue
        by_class[(layer, label)][window] += cover
        crossed_by_class[(layer, label)][window] += cross
    return used, crossed, by_class, crossed_by_class, unknown


def capacity(grid, layer, info, track_list, straps):
    """Free tracks of one layer in every gcell: the layer's preferred
    tracks in the gcell, less those that a strap of the layer blocks, a
    track being blocked where its wire and spacing would touch the strap."""
    horizontal = info["direction"] == "HORIZONTAL"
    cross_edges = numpy.array(grid.y if horizontal else grid.x)
    along_edges = grid.x if horizontal else grid.y
    along_cells = grid.columns if horizontal else grid.rows
    blocked = numpy.zeros((len(track_list), along_cells), dtype=bool)
    reach = info["width"] // 2 + info["spacing"]
    for net, strap_layer, x0, y0, x1, y1 in straps:
        if strap_layer != layer:
            continue
        low, high = (y0, y1) if horizontal else (x0, x1)
        start, stop = (x0, x1) if horizontal else (y0, y1)
        first = numpy.searchsorted(track_list, low - reach, side="right")
        last = numpy.searchsorted(track_list, high + reach, side="left")
        if first >= last:
            continue
        a = bisect.bisect_right(along_edges, start) - 1
        b = bisect.bisect_left(along_edges, stop)
        blocked[first:last, max(a, 0):min(b, along_cells)] = True
    owner = numpy.searchsorted(cross_edges, track_list, side="right") - 1
    cells = len(cross_edges) - 1
    free = numpy.zeros((cells, along_cells), dtype=numpy.int32)
    valid = (owner >= 0) & (owner < cells)
    numpy.add.at(free, owner[valid], (~blocked[valid]).astype(numpy.int32))
    total = numpy.zeros(cells, dtype=numpy.int32)
    numpy.add.at(total, owner[valid], 1)
    if not horizontal:
        free = free.T
    return free, total


# REPORTS

def band_columns(grid, band_rows, x_range, used, crossed, free, bin_width):
    """Per x bin: the gcell column of the bin with the largest demand summed
    over the band's rows, with its busiest row, its crossings and its free
    tracks, for each horizontal layer."""
    columns = grid.columns_in(*x_range)
    rows = numpy.array(band_rows)
    table = []
    start = x_range[0]
    while start < x_range[1] - 1e-6:
        stop = min(start + bin_width, x_range[1])
        members = [i for i in columns if start <= grid.centre_x(i) < stop]
        row = {"x0": start, "x1": stop}
        for layer in HORIZONTAL_LAYERS:
            best = max(members, key=lambda i: (used[layer][rows, i].sum(), -i))
            row[layer] = {
                "column": best,
                "peak": int(used[layer][rows, best].max()),
                "peak_free": int(free[layer][rows, best][used[layer][rows, best].argmax()]),
                "sum": int(used[layer][rows, best].sum()),
                "cut": int(crossed[layer][rows, best].sum()),
                "free": int(free[layer][rows, best].sum()),
            }
        table.append(row)
        start = stop
    return table


def box_summary(grid, box, used, crossed, free, by_class, crossed_by_class, layers, classes_present):
    """Demand of every layer inside a box: for a horizontal layer the
    busiest column's nets summed over the box's rows (tracks across the
    box's height), for a vertical one the busiest row's nets summed over its
    columns (tracks across its width), with the busiest gcell, and the
    classes' share of the busiest line."""
    x0, y0, x1, y1 = box
    columns = grid.columns_in(x0, x1)
    rows = grid.rows_in(y0, y1)
    if not columns or not rows:
        raise LayoutError(f"the box {box} holds no gcell")
    window = numpy.ix_(rows, columns)
    result = {}
    for layer in layers:
        horizontal = layer in HORIZONTAL_LAYERS
        axis = 0 if horizontal else 1
        lines = used[layer][window].sum(axis=axis)
        cuts = crossed[layer][window].sum(axis=axis)
        room = free[layer][window].sum(axis=axis)
        busiest = int(lines.argmax())
        entry = {
            "lines": len(lines),
            "max": int(lines.max()),
            "median": float(statistics.median(lines.tolist())),
            "free": int(room[busiest]),
            "cut_max": int(cuts.max()),
            "peak": int(used[layer][window].max()),
            "peak_free": int(free[layer][window].flatten()[used[layer][window].argmax()]),
            "classes": {},
            "cut_classes": {},
        }
        for label in classes_present:
            if (layer, label) in by_class:
                part = by_class[(layer, label)][window].sum(axis=axis)
                entry["classes"][label] = int(part[busiest])
                cut = crossed_by_class[(layer, label)][window].sum(axis=axis)
                entry["cut_classes"][label] = int(cut[int(cuts.argmax())])
        result[layer] = entry
    return result


def nets_in_box(guides, box, dbu, layers):
    x0, y0, x1, y1 = (value * dbu for value in box)
    found = defaultdict(set)
    for (net, layer), boxes in guides.items():
        if layer not in layers:
            continue
        for bx0, by0, bx1, by1 in boxes:
            if bx0 < x1 and bx1 > x0 and by0 < y1 and by1 > y0:
                found[layer].add(net)
                break
    return found


def wire_cuts(layout, band, columns_x, layers):
    """Detailed-routed nets crossing each vertical line x in the band, per layer."""
    dbu = layout["dbu"]
    low, high = band[0] * dbu, band[1] * dbu
    lines = sorted(columns_x)
    counts = {layer: [set() for _ in lines] for layer in layers}
    for name, net in layout["nets"].items():
        for layer, x0, y0, x1, y1 in net.get("wires", []):
            if layer not in counts or y0 != y1 or not low <= y0 < high:
                continue
            a, b = sorted((x0, x1))
            first = bisect.bisect_left(lines, a / dbu)
            last = bisect.bisect_right(lines, b / dbu)
            for index in range(first, last):
                counts[layer][index].add(name)
    return {layer: {x: len(counts[layer][index]) for index, x in enumerate(lines)} for layer in layers}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the same database")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--bin", type=float, default=5.0, help="x bin of the band table, um")
    parser.add_argument("--hub", nargs=4, type=float, default=(195.0, 175.0, 225.0, 225.0),
                        metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--mouth", type=float, default=10.0, help="depth of a channel mouth into the band, um")
    args = parser.parse_args()

    try:
        macros = layout_files.read_lef(args.lef)
        layout = layout_files.read_def(args.def_path, wires=True)
        plan = layout_files.floorplan(layout, macros)
        classes, rules = layout_files.net_classes(layout, macros)
    except LayoutError as error:
        fail(str(error))
    raw, layers, tracks, straps, guides = read_guides(args.guides)
    grid = Grid(raw)
    dbu = grid.dbu
    if dbu != layout["dbu"]:
        fail(f"the guides have {dbu} units to the um, the DEF {layout['dbu']}")
    wanted = {layer: layers[layer] for layer in HORIZONTAL_LAYERS + VERTICAL_LAYERS}
    for layer, info in wanted.items():
        expected = "HORIZONTAL" if layer in HORIZONTAL_LAYERS else "VERTICAL"
        if info["direction"] != expected:
            fail(f"{layer} is {info['direction']}, {expected} expected")
    for layer in ("M5", "M6"):
        if not any(strap[1] == layer for strap in straps):
            fail(f"no {layer} straps in {args.guides}")

    used, crossed, by_class, crossed_by_class, unknown = usage(grid, guides, wanted, classes)
    if unknown:
        fail(f"{len(unknown)} guided nets are not in {args.def_path}: {', '.join(sorted(unknown)[:5])}")
    free = {}
    for layer, info in wanted.items():
        free[layer], _ = capacity(grid, layer, info, tracks[layer], straps)

    band = plan["band"]
    band_rows = grid.rows_in(*band)
    band_height = (grid.y[band_rows[-1] + 1] - grid.y[band_rows[0]]) / dbu
    x_range = (layout["die"][0] + 1.08, layout["die"][2] - 1.08)
    print(f"guides of {len(set(net for net, _ in guides))} nets, {grid.columns} x {grid.rows} gcells of "
          f"{(grid.x[1] - grid.x[0]) / dbu:.3f} um")
    print(f"band y {band[0]:.3f} to {band[1]:.3f} um: {len(band_rows)} gcell rows, {band_height:.3f} um")

    # NET CLASSES
    print()
    print("net classes (rule that set them)")
    tally = Counter(classes.values())
    rule_tally = Counter(rules.values())
    for label in layout_files.CLASSES:
        if tally[label]:
            print(f"  {label:<16} {tally[label]:>6}")
    print("  rules: " + ", ".join(f"{rule} {count}" for rule, count in rule_tally.most_common()))
    classes_present = [label for label in layout_files.CLASSES if tally[label]]

    # FREE TRACKS
    print()
    print("free tracks per gcell in the band, less straps (min, median, max)")
    for layer in HORIZONTAL_LAYERS + VERTICAL_LAYERS:
        values = free[layer][numpy.ix_(band_rows, grid.columns_in(*x_range))]
        print(f"  {layer}: {values.min()} {int(numpy.median(values))} {values.max()}")

    # BAND BY COLUMN
    table = band_columns(grid, band_rows, x_range, used, crossed, free, args.bin)
    print()
    print(f"BAND COLUMNS: per {args.bin:g} um bin, the gcell column of most demand on each layer; "
          "peak = nets in its busiest gcell row (free tracks there), sum = nets summed over the band's rows, "
          "cut = nets crossing its east edge, free = free tracks over the band's height")
    print(f"{'x um':>13} | {'M4 peak':>9} {'sum':>5} {'cut':>5} {'free':>5} {'use':>5} |"
          f" {'M6 peak':>9} {'sum':>5} {'cut':>5} {'free':>5} {'use':>5}")
    for row in table:
        text = f"{row['x0']:6.1f}-{row['x1']:6.1f} |"
        for layer in HORIZONTAL_LAYERS:
            entry = row[layer]
            share = 100.0 * entry["sum"] / entry["free"] if entry["free"] else float("nan")
            text += (f" {entry['peak']:>3} ({entry['peak_free']:>3}) {entry['sum']:>5} {entry['cut']:>5}"
                     f" {entry['free']:>5} {share:>4.0f}% |")
        print(text)

    # BUSIEST COLUMN
    columns = grid.columns_in(*x_range)
    rows = numpy.array(band_rows)
    sums = {layer: used[layer][rows][:, columns].sum(axis=0) for layer in HORIZONTAL_LAYERS}
    print()
    print("busiest band columns")
    summary = {}
    for label, weights in (("M4", {"M4": 1}), ("M6", {"M6": 1}), ("M4+M6", {"M4": 1, "M6": 1})):
        total = sum(sums[layer] * weight for layer, weight in weights.items())
        position = int(total.argmax())
        column = columns[position]
        demand = int(total[position])
        room = sum(int(free[layer][rows, column].sum()) for layer in weights)
        cut = sum(int(crossed[layer][rows, column].sum()) for layer in weights)
        density = room / band_height
        heights = [demand / (use * density) for use in USES]
        summary[label] = (grid.centre_x(column), demand, cut, room)
        print(f"  {label:<6} x {grid.centre_x(column):7.2f} um: {demand} tracks used over the band "
              f"({cut} crossing), {room} free tracks in {band_height:.2f} um ({density:.2f} per um, "
              f"{100.0 * demand / room:.1f}% used); band height at "
              + ", ".join(f"{100 * use:.0f}%: {height:.1f} um" for use, height in zip(USES, heights)))
        print(f"BUSIEST {label} x {grid.centre_x(column):.2f} DEMAND {demand} CUT {cut} FREE {room} "
              + " ".join(f"H{100 * use:.0f} {height:.1f}" for use, height in zip(USES, heights)))

    # BUSIEST COLUMN BY CLASS
    print()
    print("busiest M4+M6 column by class (tracks used over the band)")
    column = columns[int((sums["M4"] + sums["M6"]).argmax())]
    for label in classes_present:
        parts = [int(by_class[(layer, label)][rows, column].sum()) if (layer, label) in by_class else 0
                 for layer in HORIZONTAL_LAYERS]
        if sum(parts):
            print(f"  {label:<16} M4 {parts[0]:>5}  M6 {parts[1]:>5}")

    # CROSS-CHECK WITH DETAILED WIRES
    print()
    print("cross-check: nets whose detailed M4 or M6 wires cross the busiest columns' east edges")
    edges = {}
    for label, (x, demand, cut, room) in summary.items():
        index = min(range(grid.columns), key=lambda i: abs(grid.centre_x(i) - x))
        edges[label] = grid.x[index + 1] / dbu
    counts = wire_cuts(layout, band, set(edges.values()), HORIZONTAL_LAYERS)
    for label, x in edges.items():
        layers_here = ["M4", "M6"] if label == "M4+M6" else [label]
        wires = sum(counts[layer][x] for layer in layers_here)
        print(f"  {label:<6} x {x:7.2f} um: {wires} routed nets cross, the guides {summary[label][2]}")
        print(f"WIRES {label} x {x:.2f} ROUTED {wires} GUIDED {summary[label][2]}")

    # HUB, MOUTHS AND CHANNELS
    boxes = [("hub", tuple(args.hub))]
    for channel in plan["channels"]:
        cx0, cy0, cx1, cy1 = channel["box"]
        if channel["row"] == "north":
            boxes.append((f"mouth {channel['name']}", (cx0, band[1] - args.mouth, cx1, band[1])))
        else:
            boxes.append((f"mouth {channel['name']}", (cx0, band[0], cx1, band[0] + args.mouth)))
    for channel in plan["channels"]:
        boxes.append((f"channel {channel['name']}", channel["box"]))

    print()
    print("REGIONS: horizontal layers give the busiest column's nets summed over the region's height, "
          "vertical layers the busiest row's nets summed over its width; max (free), median, crossings, "
          "busiest gcell (free)")
    details = []
    for name, box in boxes:
        try:
            result = box_summary(grid, box, used, crossed, free, by_class, crossed_by_class,
                                 HORIZONTAL_LAYERS + VERTICAL_LAYERS, classes_present)
        except LayoutError as error:
            fail(str(error))
        nets = nets_in_box(guides, box, dbu, HORIZONTAL_LAYERS + VERTICAL_LAYERS)
        print(f"{name} x {box[0]:.2f}-{box[2]:.2f} y {box[1]:.2f}-{box[3]:.2f}")
        for layer in HORIZONTAL_LAYERS + VERTICAL_LAYERS:
            entry = result[layer]
            print(f"  {layer}: {entry['max']:>4} ({entry['free']:>4} free) median {entry['median']:>6.1f}"
                  f" crossing {entry['cut_max']:>4}  gcell {entry['peak']:>3} ({entry['peak_free']:>3})"
                  f"  {len(nets[layer]):>5} nets")
            print(f"REGION {name.replace(' ', '_')} {layer} MAX {entry['max']} FREE {entry['free']} "
                  f"CUT {entry['cut_max']} NETS {len(nets[layer])}")
        details.append((name, result, nets))

    print()
    print("REGION CLASSES: share of the busiest line's tracks (horizontal M4+M6 column, vertical M5+M7 row)")
    header = f"{'region':<18}" + "".join(f" {label[:10]:>10}" for label in classes_present)
    print(header + "      H      V")
    for name, result, nets in details:
        horizontal = Counter()
        vertical = Counter()
        for layer in HORIZONTAL_LAYERS:
            horizontal.update(result[layer]["classes"])
        for layer in VERTICAL_LAYERS:
            vertical.update(result[layer]["classes"])
        print(f"{name:<18}" + "".join(f" {horizontal[label]:>4}/{vertical[label]:<5}" for label in classes_present)
              + f" {sum(horizontal.values()):>6} {sum(vertical.values()):>6}")

    print()
    print("REGION NETS: distinct nets with a guide in the region, by class")
    print(f"{'region':<18}" + "".join(f" {label[:10]:>10}" for label in classes_present) + "  total")
    for name, result, nets in details:
        every = set().union(*nets.values())
        tally = Counter(classes[net] for net in every)
        print(f"{name:<18}" + "".join(f" {tally[label]:>10}" for label in classes_present) + f"  {len(every):>5}")


if __name__ == "__main__":
    try:
        main()
    except LayoutError as error:
        fail(str(error))
