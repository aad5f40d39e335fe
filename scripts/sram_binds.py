#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

import check_netlist

parser = argparse.ArgumentParser(description="Bind the MBIST bench's access tally into every SRAM macro of the netlists.")
parser.add_argument("--netlist", action="append", required=True, help="netlist file; the top's first")
parser.add_argument("--model", action="append", default=[], help="simulation model of an SRAM macro")
parser.add_argument("--out", required=True, help="bind file written for the bench")
args = parser.parse_args()

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
TALLY_PINS = ("clk", "ce_in", "we_in", "addr_in", "wd_in")

# A bank's kind follows from its word: trie nodes, lookup results and map
# descriptors.
KINDS = {64: "node", 32: "result", 28: "descriptor"}


def fail(message):
    print(f"SRAM BINDS FAIL: {message}")
    sys.exit(1)


modules = {}
top = None
for path in args.netlist:
    try:
        found = check_netlist.read(path)
        top = top or check_netlist.top_module(found, path)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    for name, module in found.items():
        if name in modules:
            fail(f"module {name} is defined twice")
        modules[name] = module

models = {}
for path in args.model:
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    for name in re.findall(r"^\s*module\s+(\w+)", text, re.M):
        models[name] = path

# MACROS
# Every instance whose master is neither a module of the netlists nor a
# standard cell.
masters = {}
for module in modules.values():
    for master, instance, pins in module.instances:
        if master in modules or STANDARD_CELL.search(master):
            continue
        missing = [pin for pin in TALLY_PINS if pin not in pins]
        if missing:
            fail(f"{module.name}/{instance} of {master} has no pin {', '.join(missing)}")
        width = len(pins["wd_in"])
        if masters.setdefault(master, width) != width:
            fail(f"{master} is connected with {masters[master]} and {width} data bits")
if not masters:
    fail(f"no SRAM macro in {', '.join(args.netlist)}")
for master, width in sorted(masters.items()):
    if width not in KINDS:
        fail(f"{master} has {width}-bit words, which no bank kind has")
    if master not in models:
        fail(f"no simulation model of {master} among {', '.join(args.model) or 'no models'}")


def copies(name):
    """SRAM instances below a module, by master."""
    counts = Counter()
    for master, _, _ in modules[name].instances:
        if master in modules:
            counts.update(copies(master))
        elif master in masters:
            counts[master] += 1
    return counts


flat = copies(top)

# BINDS
with open(args.out, "w") as out:
    out.write(f"// Written by scripts/sram_binds.py from {' '.join(args.netlist)}.\n")
    for master, width in sorted(masters.items()):
        out.write(f'bind {master} sram_tally #(.KIND("{KINDS[width]}"), .WORDS(WORD_DEPTH), .ADDR_WIDTH(ADDR_WIDTH), '
                  f".BITS(BITS)) u_tally (\n")
        out.write("  .clk (clk), .ce_in (ce_in), .we_in (we_in), .addr_in (addr_in), .wd_in (wd_in));\n")

listing = ", ".join(f"{flat[master]} {master} ({KINDS[width]})" for master, width in sorted(masters.items()))
print(f"SRAM macros of {top}: {sum(flat.values())} in all, {listing}")
