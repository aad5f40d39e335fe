#!/usr/bin/env python3
"""Put the routes of the listed nets from one DEF into another."""
import argparse
import sys


def unescape(name):
    return name.replace("\\", "")


def net_entries(lines):
    """Yield (name, first line, last line + 1) for each entry of the NETS section."""
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            return
        if not inside:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            start = number
            name = unescape(stripped.split()[1])
        if start is not None and stripped.endswith(";"):
            yield name, start, number + 1
            start = None
    if inside:
        raise ValueError("NETS section has no END NETS")


def connections(entry):
    """The pin list of an entry, without its routing."""
    head = []
    for line in entry:
        if "+ ROUTED" in line or "+ FIXED" in line or "+ COVER" in line:
            head.append(line.split("+ ROUTED")[0].split("+ FIXED")[0].split("+ COVER")[0])
            break
        head.append(line)
    text = " ".join(head)
    text = text.split(";")[0]
    for word in ("+ USE SIGNAL", "+ USE CLOCK", "+ USE GROUND", "+ USE POWER"):
        text = text.replace(word, "")
    return " ".join(text.split())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--target", required=True, help="DEF whose entries are replaced")
    parser.add_argument("--routes", required=True, help="DEF that holds the new routes")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets, encoding="utf-8") as handle:
        wanted = {unescape(line.strip()) for line in handle if line.strip()}
    if not wanted:
        sys.exit("splice: the net list is empty")

    with open(args.routes, encoding="utf-8") as handle:
        route_lines = handle.readlines()
    routes = {}
    for name, first, last in net_entries(route_lines):
        if name in wanted:
            routes[name] = route_lines[first:last]
    missing = sorted(wanted - set(routes))
    if missing:
        sys.exit(f"splice: {len(missing)} nets not in the NETS section of {args.routes}: {' '.join(missing[:10])}")

    with open(args.target, encoding="utf-8") as handle:
        target_lines = handle.readlines()
    out = []
    done = set()
    previous = 0
    for name, first, last in net_entries(target_lines):
        if name not in wanted:
            continue
        if connections(target_lines[first:last]) != connections(routes[name]):
            sys.exit(f"splice: net {name} connects other pins in {args.routes} than in {args.target}")
        out.extend(target_lines[previous:first])
        out.extend(routes[name])
        previous = last
        done.add(name)
    out.extend(target_lines[previous:])
    missing = sorted(wanted - done)
    if missing:
        sys.exit(f"splice: {len(missing)} nets not in the NETS section of {args.target}: {' '.join(missing[:10])}")

    with open(args.out, "w", encoding="utf-8") as handle:
        handle.writelines(out)
    print(f"splice: {len(done)} nets routed into {args.out}")


if __name__ == "__main__":
    main()
