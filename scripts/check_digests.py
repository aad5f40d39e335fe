#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_list(path):
    entries = []
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 2 or len(fields[0]) != 64:
                sys.exit(f"DIGESTS FAIL: {path} line {number} is not 'SHA256 PATH': {text}")
            entries.append((fields[0], fields[1]))
    if not entries:
        sys.exit(f"DIGESTS FAIL: {path} lists no file")
    return entries


def main():
    parser = argparse.ArgumentParser(description="Compare a build's files with a list of SHA-256 digests, or write the list.")
    parser.add_argument("--build", required=True, help="build folder that the listed paths are relative to")
    parser.add_argument("--list", required=True, help="digest list, one 'SHA256 PATH' a line")
    parser.add_argument("--write", nargs="+", metavar="PATH", help="write the list from these files of the build")
    parser.add_argument("--title", default="", help="comment line for a written list")
    args = parser.parse_args()

    if args.write:
        lines = [f"# {args.title}".rstrip(), "# Written by scripts/check_digests.py --write."]
        for path in args.write:
            full = os.path.join(args.build, path)
            if not os.path.isfile(full):
                sys.exit(f"DIGESTS FAIL: {full} is missing")
            lines.append(f"{digest(full)}  {path}")
        with open(args.list, "w", encoding="utf-8") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"wrote {len(args.write)} digests to {args.list}")
        return

    failed = 0
    entries = read_list(args.list)
    for expected, path in entries:
        full = os.path.join(args.build, path)
        if not os.path.isfile(full):
            print(f"FAIL  {path}: missing in {args.build}")
            failed += 1
        elif digest(full) != expected:
            print(f"FAIL  {path}: differs from the listed file")
            failed += 1
        else:
            print(f"PASS  {path}")
    if failed:
        print(f"DIGESTS FAIL: {failed} of {len(entries)} files differ from {args.list}")
        sys.exit(1)
    print(f"DIGESTS PASS: {len(entries)} files equal those of {args.list}")


if __name__ == "__main__":
    main()
