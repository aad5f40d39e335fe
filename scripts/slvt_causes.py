#!/usr/bin/env python3
"""SLVT cells by the step that made them and by the setup slack at their outputs."""
import argparse
import re
from collections import Counter, defaultdict

import layout_files
from layout_files import LayoutError

ROLES = [
    (re.compile(r"^clkbuf_"), "clock tree buffers"),
    (re.compile(r"^hold\d+$"), "hold repair cells"),
    (re.compile(r"^(input\d+|output\d+|port_buffer\d*|scan_out_\d+_buffer)$"), "port buffers"),
    (re.compile(r"^(rebuffer|split|load_slew|max_length|wire|fanout)\d+$"), "repair buffers"),
    (re.compile(r"^spare_"), "spares"),
]
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
UNIT = re.compile(r"^(u_[a-z_]+?)(\d*)\.")
SLACK_BINS = [(float("-inf"), 0.0), (0.0, 25.0), (25.0, 50.0), (50.0, 100.0), (100.0, 200.0),
              (200.0, float("inf"))]


def fail(message):
    layout_files.fail("SLVT CAUSES", message)


def read_slack(path):
    cells = defaultdict(dict)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 5:
            fail(f"{path}:{number}: not understood: {line[:100]}")
        name, master, pin, setup, hold = words
        try:
            cells[name]["master"] = master
            cells[name].setdefault("setup", []).append(float(setup))
            cells[name].setdefault("hold", []).append(float(hold))
        except ValueError:
            fail(f"{path}:{number}: slack is not a number: {line[:100]}")
    if not cells:
        fail(f"no cells in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slack", required=True, help="table of scripts/cell_slack.tcl")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--period", type=float, required=True, help="core_clk period, ps")
    parser.add_argument("--critical", type=float, default=50.0, help="setup slack counted as critical, ps")
    args = parser.parse_args()
    cells = read_slack(args.slack)
    try:
        layout = layout_files.read_def(args.def_path)
    except LayoutError as error:
        fail(str(error))
    clock_cells = set()
    for net in layout["nets"].values():
        if net["use"] == "CLOCK":
            clock_cells.update(inst for inst, pin in net["pins"] if inst != "PIN")

    in_layout = {name for name, component in layout["components"].items()
                 if component["master"].endswith("_SL") and not PHYSICAL.match(component["master"])}
    if in_layout != set(cells):
        fail(f"{len(in_layout)} SLVT cells in {args.def_path}, {len(cells)} in {args.slack}")

    table = Counter()
    slack_table = Counter()
    units = Counter()
    masters = Counter()
    for name, cell in cells.items():
        role = next((label for pattern, label in ROLES if pattern.match(name)), None)
        if role is None and name in clock_cells:
            role = "clock tree buffers"
        if role is None:
            role = "logic"
        worst = min(cell["setup"])
        if worst != worst or abs(worst) > 1e20:
            slack_bin = "untimed"
        else:
            slack_bin = next(f"{low:g} to {high:g}" for low, high in SLACK_BINS if low <= worst < high)
        table[role] += 1
        slack_table[(role, slack_bin)] += 1
        if role == "logic":
            match = UNIT.match(name)
            units[(match.group(1) + ("*" if match.group(2) else "")) if match else "(synthesis names)"] += 1
            masters[re.sub(r"_ASAP7_75t_SL$", "", cell["master"])] += 1
        if role == "logic" and worst < args.critical:
            table["logic, setup-critical"] += 1

    bins = [f"{low:g} to {high:g}" for low, high in SLACK_BINS] + ["untimed"]
    print(f"{len(cells)} SLVT cells, worst setup slack at their outputs, core_clk {args.period:g} ps")
    print()
    print(f"{'made by':<20} {'cells':>6} " + " ".join(f"{label:>12}" for label in bins))
    for role in ("logic", "repair buffers", "port buffers", "hold repair cells", "clock tree buffers", "spares"):
        print(f"{role:<20} {table[role]:>6} " + " ".join(f"{slack_table[(role, label)]:>12}" for label in bins))
        print(f"SLVT {role.replace(' ', '_')} {table[role]}")
    print(f"{'total':<20} {sum(table[role] for role in table if role != 'logic, setup-critical'):>6}")
    print(f"logic cells with setup slack under {args.critical:g} ps: {table['logic, setup-critical']}")
    print()
    print("logic cells by unit in their name")
    for unit, count in units.most_common():
        print(f"  {unit:<22} {count:>5}")
    print("logic cells by master")
    for master, count in masters.most_common(12):
        print(f"  {master:<22} {count:>5}")


if __name__ == "__main__":
    main()
