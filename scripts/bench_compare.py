#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The simulator's own report lines start with "- " and the sign-off probe's
# with "SIGNOFF "; every other line that a run prints is the bench's and is
# compared as it stands.
NOISE = re.compile(r"^(- |SIGNOFF )")
RUN_LOG = re.compile(r"^run\.(.+)\.log$")


def fail(text):
    print(f"BENCH COMPARE FAIL: {text}")
    sys.exit(1)


def check_lines(path):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return [line.rstrip() for line in text.splitlines() if line.strip() and not NOISE.match(line)]


def runs_of(folder):
    logs = {}
    for path in sorted(Path(folder).glob("run.*.log")):
        match = RUN_LOG.match(path.name)
        if match:
            logs[match[1]] = path
    if not logs:
        fail(f"no run logs in {folder}")
    return logs


def read_reference(path):
    reference = {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read the reference {path}: {error}")
    for number, line in enumerate(text.splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t", 2)
        if len(fields) != 3:
            fail(f"{path} line {number}: not CONFIG, RUN and LINE separated by tabs")
        reference.setdefault(fields[0], {}).setdefault(fields[1], []).append(fields[2])
    if not reference:
        fail(f"{path} holds no check line")
    return reference


def write_reference(path, source, benches):
    lines = [f"# Bench check lines of {source}, written by scripts/bench_compare.py --write from each run's log.",
             "# Generated file: write it again with the script rather than edit it.",
             "# configuration, run and check line, separated by tabs"]
    for config, folder in benches:
        for run, log in runs_of(folder).items():
            lines += [f"{config}\t{run}\t{line}" for line in check_lines(log)]
    Path(path).write_text("\n".join(lines) + "\n")
    print(f"bench compare: {len(lines) - 3} check lines of {len(benches)} configurations written to {path}")


def compare_run(config, run, expected, log):
    seen = check_lines(log)
    faults = []
    for index in range(max(len(expected), len(seen))):
        want = expected[index] if index < len(expected) else "(no line)"
        got = seen[index] if index < len(seen) else "(no line)"
        if want != got:
            faults.append(f"{config} {run} check line {index + 1}: expected '{want}', got '{got}'")
    return len(seen), faults


def main():
    parser = argparse.ArgumentParser(description="Compares the check lines of bench runs with a reference taken from a release.")
    parser.add_argument("reference", help="reference file; written with --write")
    parser.add_argument("--bench", nargs=2, action="append", default=[], metavar=("CONFIG", "FOLDER"),
                        help="every run log (run.NAME.log) in FOLDER against the reference's runs of CONFIG")
    parser.add_argument("--run", nargs=3, action="append", default=[], metavar=("CONFIG", "RUN", "LOG"),
                        help="one run's log against the reference's run of that name")
    parser.add_argument("--write", action="store_true", help="write the reference from the --bench folders instead")
    parser.add_argument("--source", default="a release", help="what the reference was taken from, for its header")
    parser.add_argument("--new", action="append", default=[], metavar="RUN",
                        help="a run added since the reference, listed and not compared; any other run without a reference fails")
    args = parser.parse_args()

    if not args.bench and not args.run:
        fail("name at least one --bench folder or --run log")

    if args.write:
        if args.run:
            fail("--write takes whole --bench folders only")
        write_reference(args.reference, args.source, args.bench)
        return

    reference = read_reference(args.reference)
    pairs = []
    new_runs = []
    for config, folder in args.bench:
        if config not in reference:
            fail(f"the reference has no configuration {config}")
        logs = runs_of(folder)
        for run in sorted(set(reference[config]) | set(logs)):
            if run not in logs:
                fail(f"{config}: run {run} of the reference has no log in {folder}")
            if run not in reference[config]:
                if run not in args.new:
                    fail(f"{config}: run {run} in {folder} has no reference")
                new_runs.append((config, run))
                continue
            pairs.append((config, run, logs[run]))
    for config, run, log in args.run:
        if run not in reference.get(config, {}):
            fail(f"the reference has no run {run} of {config}")
        pairs.append((config, run, log))

    # RUNS
    faults = []
    compared = 0
    for config, run, log in pairs:
        count, run_faults = compare_run(config, run, reference[config][run], log)
        compared += count
        faults += run_faults
        print(f"bench compare: {config} {run}: {count} check lines, {len(run_faults)} differ")

    for config, run in new_runs:
        print(f"bench compare: {config} {run}: added since the reference, not compared")

    for fault in faults[:40]:
        print(fault)
    if faults:
        fail(f"{len(faults)} of {compared} check lines in {len(pairs)} runs differ from the reference")
    print(f"BENCH COMPARE PASS: {compared} check lines of {len(pairs)} runs equal to the reference")


if __name__ == "__main__":
    main()
