#!/usr/bin/env python3
"""Placed area of a slice layout by kind of cell, with its utilization."""
import argparse
import re
from collections import Counter

import layout_files
from layout_files import LayoutError

KINDS = [
    ("SRAMs", lambda name, master: master.startswith("fakeram")),
    ("fill and decap", lambda name, master: re.match(r"^(FILLER|FILLERxp5|DECAP)", master)),
    ("taps", lambda name, master: master.startswith("TAPCELL")),
    ("spares", lambda name, master: name.startswith("spare_")),
    ("hold cells", lambda name, master: re.match(r"^hold\d+$", name) or re.match(r"^HB[1-4]xp67_", master)),
    ("port buffers", lambda name, master: re.match(r"^(input\d+|output\d+|port_buffer\d*|scan_out_\d+_buffer)$", name)),
    ("repair buffers", lambda name, master: re.match(r"^(rebuffer|split|load_slew|max_length|wire|fanout|remap)\d+$", name)),
    ("clock tree buffers", lambda name, master: name.startswith("clkbuf_")),
    ("clock gates", lambda name, master: master.startswith("ICG")),
    ("flops with scan", lambda name, master: master.startswith("SDF")),
    ("flops without scan", lambda name, master: re.match(r"^(DFF|DHL|DLL|ASYNC)", master)),
    ("logic", lambda name, master: True),
]


def fail(message):
    layout_files.fail("SLICE AREA", message)


def measure(path, macros, margin):
    layout = layout_files.read_def(path, nets=False)
    counts = Counter()
    areas = Counter()
    masters = {}
    for name, component in layout["components"].items():
        master = component["master"]
        if master not in macros:
            fail(f"no LEF macro {master} for {name} in {path}")
        if component["at"] is None:
            fail(f"{name} is not placed in {path}")
        kind = next(label for label, test in KINDS if test(name, master))
        size = macros[master]["width"] * macros[master]["height"]
        counts[kind] += 1
        areas[kind] += size
        if kind == "repair buffers":
            masters[name] = master
    die = layout["die"]
    core = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
    return counts, areas, core


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_paths", action="append", required=True, metavar="LABEL=FILE")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--margin", type=float, default=1.08, help="die to core, um")
    args = parser.parse_args()
    try:
        macros = layout_files.read_lef(args.lef)
        results = []
        for item in args.def_paths:
            label, _, path = item.partition("=")
            if not path:
                fail(f"--def takes LABEL=FILE, not {item}")
            results.append((label, path) + measure(path, macros, args.margin))
    except LayoutError as error:
        fail(str(error))

    for label, path, *_ in results:
        print(f"{label}: {path}")
    print()
    header = f"{'kind':<20}" + "".join(f" {label + ' cells':>18} {'um2':>9}" for label, *_ in results)
    print(header)
    for kind, _ in KINDS:
        row = f"{kind:<20}"
        for _, _, counts, areas, _ in results:
            row += f" {counts[kind]:>18} {areas[kind]:>9.1f}"
        print(row)
    print()
    for label, path, counts, areas, core in results:
        placed = sum(area for kind, area in areas.items() if kind != "fill and decap")
        without = placed - areas["spares"]
        cells = placed - areas["SRAMs"]
        print(f"{label}: core {core:.1f} um2; standard cells {cells:.1f} um2 with spares and taps, "
              f"SRAMs {areas['SRAMs']:.1f} um2")
        print(f"  cells and SRAMs as placed, without spares: {without:.1f} um2, {100 * without / core:.2f}% of the core")
        print(f"  with spares: {placed:.1f} um2, {100 * placed / core:.2f}%")
        print(f"AREA {label} CORE {core:.1f} PLACED {placed:.1f} WITHOUT_SPARES {without:.1f} "
              f"UTILIZATION {100 * placed / core:.2f} WITHOUT {100 * without / core:.2f}")


if __name__ == "__main__":
    main()
