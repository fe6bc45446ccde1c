#!/usr/bin/env python3
# Cell models for every threshold

import argparse
import re
import sys

THRESHOLDS = ("R", "L", "SL")
BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b[^\n]*\n", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("models", nargs="+", help="the kit's RVT model files")
    args = parser.parse_args()

    # Collect modules and primitives, each once
    modules = {}
    primitives = {}
    for path in args.models:
        with open(path) as handle:
            text = handle.read()
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            table = modules if kind == "module" else primitives
            table.setdefault(name, match.group(0))
    cells = [name for name in modules if name.endswith("_ASAP7_75t_R")]
    if not cells:
        sys.exit("cell models: no cells found")

    # Write the primitives, then each cell once for each threshold. The kit's models name the RVT
    # cells only, and the LVT and SLVT cells have the same function.
    with open(args.out, "w") as out:
        out.write("// Cell models for the RVT, LVT and SLVT cells, written by scripts/cell_models.py\n")
        out.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            out.write(text)
        for threshold in THRESHOLDS:
            out.write("`celldefine\n")
            for name in cells:
                renamed = name[:-1] + threshold
                out.write(re.sub(r"\b%s\b" % re.escape(name), renamed, modules[name], count=1))
            out.write("`endcelldefine\n")
    print(f"cell models: {len(cells)} cells, {len(primitives)} primitives, thresholds {' '.join(THRESHOLDS)}")


if __name__ == "__main__":
    main()
