#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description="Write run-time copies of the kit's cell models, one per threshold flavour.")
parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
parser.add_argument("--out", required=True)
parser.add_argument("--flavours", default="R L SL")
args = parser.parse_args()

kit = pathlib.Path(args.kit)
sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v"))
if len(sources) < 5:
    sys.exit(f"cell models: found {len(sources)} model files in {kit}, expected the five groups")
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# The kit ships RVT models only. The other flavours differ in timing alone,
# so each copy renames the modules and keeps the function.
module_name = re.compile(r"\b(module\s+\w+)_ASAP7_75t_R\b")
written = []
for flavour in args.flavours.split():
    for source in sources:
        text = source.read_text()
        copy, count = module_name.subn(rf"\1_ASAP7_75t_{flavour}", text)
        if count == 0:
            sys.exit(f"cell models: no cell module in {source}")
        target = out / source.name.replace("_RVT_", f"_{flavour}_")
        target.write_text(copy)
        written.append(target)

    # Physical cells carry no logic.
    physical = [f"TAPCELL_ASAP7_75t_{flavour}", f"FILLERxp5_ASAP7_75t_{flavour}", f"FILLER_ASAP7_75t_{flavour}"]
    physical += [f"DECAPx{size}_ASAP7_75t_{flavour}" for size in (1, 2, 4, 6, 10)]
    target = out / f"physical_{flavour}.v"
    target.write_text("".join(f"module {name};\nendmodule\n" for name in physical))
    written.append(target)

(out / "cells.f").write_text("".join(f"{path.resolve()}\n" for path in written))
print(f"cell models: {len(written)} files in {out}")
