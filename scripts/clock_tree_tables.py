#!/usr/bin/env python3
"""Hold buffer tables from the rows of clock_tree_report.tcl."""

import argparse
import csv
import re
import statistics
import sys

CLASSES = ["scan", "register", "memory", "bank_pin", "port", "crossing", "up_bus", "unconstrained"]
FIGURES = ["slack", "depth", "skew", "need", "rest", "hold_cells", "hold_delay"]


def port_group(name):
    return re.sub(r"\[.*$", "", name)


def spread(values):
    if not values:
        return "-"
    return f"{statistics.median(values):.1f} ({min(values):.1f} to {max(values):.1f})"


def summary(rows, label):
    print(f"hold tables: {label}, {len(rows)} buffers")
    print("class\tbuffers\t" + "\t".join(FIGURES))
    for name in CLASSES:
        members = [row for row in rows if row["class"] == name]
        if not members:
            continue
        columns = [spread([float(row[figure]) for row in members]) for figure in FIGURES]
        print(f"{name}\t{len(members)}\t" + "\t".join(columns))
    unknown = {row["class"] for row in rows} - set(CLASSES)
    if unknown:
        sys.exit(f"hold tables: FAIL, unknown classes {sorted(unknown)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    args = parser.parse_args()

    with open(args.table, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"hold tables: FAIL, no rows in {args.table}")
    for row in rows:
        if row["class"] == "unconstrained":
            for figure in FIGURES:
                row[figure] = "nan"
    timed = [row for row in rows if row["class"] != "unconstrained"]

    summary(timed, "every hold buffer")
    summary([row for row in timed if row["sample"] == "1"], "sample")

    # Port paths by port group and end
    groups = {}
    for row in timed:
        if row["class"] not in ("port", "up_bus"):
            continue
        if "/" not in row["start"]:
            key = "from " + port_group(row["start"])
        else:
            key = "to " + port_group(row["end"])
        groups.setdefault(key, []).append(row)
    print("hold tables: port paths by port group")
    print("group\tbuffers\tskew\tneed")
    for key, members in sorted(groups.items(), key=lambda item: -len(item[1])):
        print(f"{key}\t{len(members)}\t{spread([float(r['skew']) for r in members])}"
              f"\t{spread([float(r['need']) for r in members])}")

    # Crossings by direction
    crossings = {}
    for row in timed:
        if row["class"] == "crossing":
            crossings.setdefault(f"{row['start_clock']} to {row['end_clock']}", []).append(row)
    for key, members in sorted(crossings.items()):
        print(f"hold tables: crossing {key}\t{len(members)}\tskew {spread([float(r['skew']) for r in members])}"
              f"\tneed {spread([float(r['need']) for r in members])}")

    # Buffers whose worst path ends at an output port
    outputs = [row for row in timed if "/" not in row["end"]]
    print(f"hold tables: {len(outputs)} buffers with the worst path ending at an output port"
          + (f", {sorted({port_group(r['end']) for r in outputs})}" if outputs else ""))
    unconstrained = len(rows) - len(timed)
    print(f"hold tables: {unconstrained} buffers without a timed hold path")


if __name__ == "__main__":
    main()
