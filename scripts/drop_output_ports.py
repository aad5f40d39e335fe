#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Copy a structural netlist with some output ports of its top turned into plain wires.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    with open(args.source, encoding="utf-8") as handle:
        text = handle.read()
    module = re.search(rf"^module\s+{re.escape(args.top)}\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not module:
        sys.exit(f"{args.source}: no module {args.top} with a port list")
    end = text.find("endmodule", module.end())
    body = text[module.end():end]

    names = [name.strip() for name in module.group(1).split(",")]
    for port in args.ports:
        if port not in names:
            sys.exit(f"{args.source}: {port} is no port of {args.top}")
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
        body, count = declaration.subn(rf"\1wire\2{port};", body)
        if count != 1:
            sys.exit(f"{args.source}: {port} is not declared once as an output")
        names.remove(port)

    header = f"module {args.top}(" + ",\n    ".join(names) + ");"
    with open(args.target, "w", encoding="utf-8") as handle:
        handle.write(text[:module.start()] + header + body + text[end:])


if __name__ == "__main__":
    main()
