#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUF|INV|HB)")
MACRO = re.compile(r"^(fakeram|lpm_)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def top_module(text, top):
    match = re.search(rf"^module\s+{re.escape(top)}\b.*?^endmodule", text, re.M | re.S)
    if not match:
        sys.exit(f"module {top} is not in the netlist")
    return match.group()


def main():
    parser = argparse.ArgumentParser(description="Count cells, flip-flops and threshold flavours of a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--slvt-limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    with open(args.netlist, encoding="utf-8") as handle:
        body = top_module(handle.read(), args.top)
    masters = Counter(name for name, _ in INSTANCE.findall(body) if name not in KEYWORDS)
    if not masters:
        sys.exit(f"{args.netlist}: no instance found in {args.top}")

    unknown = [name for name in masters if not (FLAVOUR.search(name) or MACRO.match(name))]
    if unknown:
        sys.exit(f"{args.netlist}: cells of no known library: {', '.join(sorted(unknown)[:5])}")

    cells = sum(count for name, count in masters.items() if not MACRO.match(name) and not PHYSICAL.match(name))
    flops = sum(count for name, count in masters.items() if FLOP.match(name))
    buffers = sum(count for name, count in masters.items() if BUFFER.match(name))
    macros = Counter({name: count for name, count in masters.items() if MACRO.match(name)})
    flavours = Counter()
    for name, count in masters.items():
        found = FLAVOUR.search(name)
        if found and not PHYSICAL.match(name):
            flavours[found.group(1)] += count
    slvt = 100.0 * flavours["SL"] / cells if cells else 0.0

    print(f"{args.top}: {cells} cells, {flops} flip-flops, {buffers} buffers and inverters")
    print(f"{args.top}: flavours LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']} ({slvt:.1f}% SLVT)")
    print(f"{args.top}: macros " + ", ".join(f"{count} {name}" for name, count in sorted(macros.items())))
    if slvt > args.slvt_limit:
        sys.exit(f"{args.top}: SLVT share {slvt:.1f}% is above {args.slvt_limit:.0f}%")


if __name__ == "__main__":
    main()
