#!/usr/bin/env python3
"""Power by class of cell, from the per-instance table of the sign-off power check."""

import argparse
import csv
import re
import sys

CLASSES = ["clock network", "registers", "hold buffers", "logic", "memories", "banks", "fill and taps"]


def cell_class(instance, cell):
    if re.match(r"(TAPCELL|FILLER|DECAP)", cell):
        return "fill and taps"
    if cell == "pb_bank":
        return "banks"
    if cell.startswith(("fakeram", "fakeregfile")):
        return "memories"
    if re.match(r"hold\d+$", instance):
        return "hold buffers"
    if (instance.startswith(("clkbuf_", "clkload")) or re.match(r"u_bank_\d+_(cfg_)?clk_delay_", instance)
            or cell.startswith("ICG")):
        return "clock network"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "registers"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="instances.tsv of the power check")
    args = parser.parse_args()

    totals = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in CLASSES}
    with open(args.instances, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                figures = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            except ValueError:
                sys.exit(f"power split: FAIL, unreadable row {row}")
            entry = totals[cell_class(row["instance"], row["cell"])]
            entry[0] += 1
            for index, value in enumerate(figures):
                entry[index + 1] += value
    whole = sum(entry[4] for entry in totals.values())
    if whole <= 0:
        sys.exit(f"power split: FAIL, no power in {args.instances}")

    print("class\tinstances\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tshare")
    for name in CLASSES:
        count, internal, switching, leakage, total = totals[name]
        if count == 0:
            continue
        print(f"{name}\t{count}\t{internal * 1e3:.3f}\t{switching * 1e3:.3f}\t{leakage * 1e3:.4f}"
              f"\t{total * 1e3:.3f}\t{100 * total / whole:.1f}%")
    print(f"total\t{sum(e[0] for e in totals.values())}\t\t\t\t{whole * 1e3:.3f}\t100.0%")


if __name__ == "__main__":
    main()
