#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path


def fail(text):
    print(f"CHECK level_power FAIL: {text}")
    sys.exit(1)


def read_report(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def main():
    parser = argparse.ArgumentParser(
        description="Checks that the top's power and IR count every hardened block copy with the power of its own sign-off run.")
    parser.add_argument("top", help="the top's sign-off folder (report.json, power/, ir/)")
    parser.add_argument("--block", help="master name of the hardened block; the block run's own top if not given")
    parser.add_argument("--block-report", required=True, help="report.json of the block's own sign-off run")
    parser.add_argument("--tolerance", type=float, default=0.001, help="relative difference allowed between the totals")
    args = parser.parse_args()

    top_folder = Path(args.top)
    top = read_report(top_folder / "report.json")
    block = read_report(args.block_report)
    if args.block is None:
        args.block = block.get("top")
        if not isinstance(args.block, str) or not args.block:
            fail(f"{args.block_report} names no top")
    if block.get("top") != args.block:
        fail(f"{args.block_report} is a run of {block.get('top')}, not of {args.block}")

    # BLOCK RUN
    block_figures = block.get("figures", {})
    block_mw = block_figures.get("power_mw")
    block_macro_mw = block_figures.get("macro_power_mw")
    if not isinstance(block_mw, (int, float)) or block_mw <= 0:
        fail(f"{args.block_report} has no power_mw")
    if not isinstance(block_macro_mw, (int, float)) or block_macro_mw <= 0:
        fail(f"{args.block_report} counts no SRAM power (macro_power_mw is {block_macro_mw})")
    print(f"{args.block} run: {block_mw:.3f} mW, of which {block_macro_mw:.3f} mW in its SRAMs ({100 * block_macro_mw / block_mw:.0f}%)")

    # TOP POWER
    power = top.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        fail(f"the top's power check did not pass in {top_folder}")
    notes = " ".join(power.get("notes", []))
    counted = re.search(rf"each {re.escape(args.block)} counts with the ([\d.]+) mW of its own run", notes)
    if not counted:
        fail(f"the top's power check does not say that {args.block} counts with its own run's power: {notes}")
    if not math.isclose(float(counted[1]), block_mw, rel_tol=1e-3):
        fail(f"the top counts each {args.block} with {counted[1]} mW, its own run gives {block_mw:.4g} mW")

    rows = list(csv.DictReader(open(top_folder / "power" / "instances.tsv"), delimiter="\t"))
    if not rows:
        fail("power/instances.tsv is empty")
    copies = {row["instance"]: float(row["total_w"]) * 1e3 for row in rows if row["cell"] == args.block}
    if not copies:
        fail(f"no instance of {args.block} in the top")
    own_mw = sum(float(row["total_w"]) * 1e3 for row in rows)
    expected = own_mw + len(copies) * block_mw
    total = top["figures"].get("power_mw")
    print(f"top: {own_mw:.3f} mW in its own cells and the copies' Liberty, {len(copies)} copies of {args.block}")
    print(f"top power {total:.3f} mW, sum of the levels {expected:.3f} mW")
    if not isinstance(total, (int, float)) or not math.isclose(total, expected, rel_tol=args.tolerance):
        fail(f"the top's power {total} mW differs from the sum of the levels, {expected:.4f} mW")

    # IR DISTRIBUTION
    # Each copy's current is drawn at the nodes of its supply pins in the top
    # grid. The voltage file lists them, the current file the wires to them.
    ir = top.get("checks", {}).get("ir")
    if not ir or ir.get("status") != "pass":
        fail(f"the top's ir check did not pass in {top_folder}")
    setting = re.search(r'set ::so::volts "([\d.]+)"', (top_folder / "ir" / "VDD.tcl").read_text())
    if not setting:
        fail("ir/VDD.tcl gives no supply voltage")
    volts = float(setting[1])
    for net in ("VDD", "VSS"):
        nodes = defaultdict(list)
        with open(top_folder / "ir" / f"{net}.voltage.csv") as stream:
            for row in csv.DictReader(stream):
                name = row["Instance"].replace("\\", "")
                if name in copies:
                    nodes[name].append((row["Layer"], float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
        if set(nodes) != set(copies):
            fail(f"{net}: the drop analysis has no nodes for {sorted(set(copies) - set(nodes))}")
        for name in sorted(nodes, key=lambda text: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]):
            found = nodes[name]
            layers = sorted({layer for layer, *_ in found})
            xs = [x for _, x, _, _ in found]
            ys = [y for _, _, y, _ in found]
            drops = [abs(voltage - (volts if net == "VDD" else 0.0)) for *_, voltage in found]
            milliamps = (copies[name] + block_mw) / volts
            print(f"{net} {name}: {milliamps:.2f} mA over {len(found)} nodes on {','.join(layers)}, "
                  f"x {min(xs):.1f} to {max(xs):.1f}, y {min(ys):.1f} to {max(ys):.1f} um, "
                  f"{1e3 * milliamps / len(found):.1f} uA a node, worst drop {1e3 * max(drops):.2f} mV")
    print("CHECK level_power PASS")


if __name__ == "__main__":
    main()
