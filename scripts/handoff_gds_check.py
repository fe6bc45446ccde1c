#!/usr/bin/env python3
"""Read-back of a hand-off GDS: its top cell, its outline against the abstract's, and the blocks merged in."""

import argparse
import re
import sys

import klayout.db as db


def lef_size(path, macro):
    """Width and height of a macro in a LEF, in um."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"gds check: FAIL, cannot read {path}: {error.strerror}")
    match = re.search(rf"^MACRO\s+{re.escape(macro)}\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M)
    if not match:
        sys.exit(f"gds check: FAIL, {path} gives no size of {macro}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True, help="the level's abstract")
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("CELL", "LEF", "COUNT"),
                        help="a block merged in, its abstract and its instance count")
    options = parser.parse_args()
    layout = db.Layout()
    try:
        layout.read(options.gds)
    except Exception as error:  # klayout raises its own RuntimeError for any unreadable stream
        sys.exit(f"gds check: FAIL, cannot read {options.gds}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [options.top]:
        sys.exit(f"gds check: FAIL, {options.gds} has the top cells {tops}, not {options.top} alone")
    top = layout.cell(options.top)

    def check_outline(cell, lef):
        width, height = lef_size(lef, cell.name)
        box = cell.dbbox()
        # The layout must fill the abstract's outline and stay inside it, to one database unit
        grid = layout.dbu
        if (abs(box.left) > grid or abs(box.bottom) > grid
                or abs(box.right - width) > grid or abs(box.top - height) > grid):
            sys.exit(f"gds check: FAIL, {cell.name} spans {box} um, and its abstract 0,0 to {width},{height} um")
        shapes = sum(1 for layer in layout.layer_indexes() if not cell.begin_shapes_rec(layer).at_end())
        if not shapes:
            sys.exit(f"gds check: FAIL, {cell.name} holds no shape")
        return box

    box = check_outline(top, options.lef)
    print(f"gds check: {options.top} spans {box} um, {layout.cells()} cells")
    for name, lef, count in options.block:
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"gds check: FAIL, {options.gds} has no cell {name}")
        own = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        if own == 0:
            sys.exit(f"gds check: FAIL, the block {name} is an empty cell: its layout was not merged in")
        instances = sum(1 for instance in top.each_inst() if instance.cell.name == name for _ in range(instance.size()))
        if instances != int(count):
            sys.exit(f"gds check: FAIL, {options.top} places {instances} {name}, not {count}")
        block = check_outline(cell, lef)
        print(f"gds check: {name} merged in with {own} shapes of its own, {instances} instances, spans {block} um")
    print(f"gds check: pass, {options.gds}")


if __name__ == "__main__":
    main()
