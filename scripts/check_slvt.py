#!/usr/bin/env python3
import argparse
import re
import sys

import check_netlist

parser = argparse.ArgumentParser(description="Share of SLVT cells at each level of the final netlists.")
parser.add_argument("--netlist", action="append", required=True, metavar="[MODULE=]FILE",
                    help="a level's netlist; its top module unless MODULE names another")
parser.add_argument("--limit", type=float, default=25.0, help="percent")
args = parser.parse_args()

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAPx\d+)_ASAP7_75t_")

levels = []
missing = []
for item in args.netlist:
    name, path = item.split("=", 1) if "=" in item else ("", item)
    try:
        modules = check_netlist.read(path)
        name = name or check_netlist.top_module(modules, path)
    except (OSError, ValueError) as error:
        missing.append(f"cannot read {path}: {error}")
        continue
    if name not in modules:
        missing.append(f"no module {name} in {path}")
        continue
    levels.append((name, path, modules[name]))

# Standard cells only. Fill and tap cells, the SRAMs and the hardened slices
# are left out of both counts.
failures = 0
for name, path, module in levels:
    counts = {"R": 0, "L": 0, "SL": 0}
    other = set()
    for master, instance, pins in module.instances:
        match = FLAVOUR.search(master)
        if match and not PHYSICAL.match(master):
            counts[match.group(1)] += 1
        elif not match:
            other.add(master)
    cells = sum(counts.values())
    if cells == 0:
        print(f"SLVT FAIL: {name} in {path} has no standard cells")
        sys.exit(1)
    share = 100.0 * counts["SL"] / cells
    verdict = "PASS" if share <= args.limit else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} {name}: {counts['SL']} SLVT of {cells} cells, {share:.1f}% (limit {args.limit:.0f}%); "
          f"LVT {counts['L']}, RVT {counts['R']}; not counted: {', '.join(sorted(other)) or 'nothing'}")

for problem in missing:
    print(f"SLVT FAIL: {problem}")
if failures or missing:
    print(f"SLVT FAIL: {failures} levels over {args.limit:.0f}%, {len(missing)} levels not read")
    sys.exit(1)
print(f"SLVT PASS: {len(levels)} levels within {args.limit:.0f}%")
