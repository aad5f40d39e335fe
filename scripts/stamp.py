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


def main():
    parser = argparse.ArgumentParser(
        description="Write a stamp of input checksums; its date moves only when a checksum or a setting changes.")
    parser.add_argument("stamp")
    parser.add_argument("--setting", action="append", default=[], help="a command line or option that the step depends on")
    parser.add_argument("inputs", nargs="*")
    args = parser.parse_intermixed_args()

    lines = [f"setting {text}" for text in args.setting]
    for path in args.inputs:
        if not os.path.isfile(path):
            sys.exit(f"stamp {args.stamp}: input {path} is missing")
        lines.append(f"{digest(path)}  {path}")
    text = "\n".join(lines) + "\n"

    if os.path.isfile(args.stamp):
        with open(args.stamp, encoding="utf-8") as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp + ".new", "w", encoding="utf-8") as handle:
        handle.write(text)
    os.replace(args.stamp + ".new", args.stamp)
    print(f"stamp {args.stamp}: inputs changed")


if __name__ == "__main__":
    main()
