#!/usr/bin/env python3
"""Bank minimum budgets and hold margin from the fast-corner measurements of bank_budgets.tcl.

Reads, for each mode, the flat measurement of the slice with its banks and the hold slack of the bank
alone, and prints the earliest input arrival and the latest output hold requirement of each bus group
against each bank's mean register clock arrival, and how much worse each register endpoint's hold is
in the slice than alone. Exits 1 on a missing or unreadable file, a line it cannot parse, a group
without figures or an unchecked pin.
"""
import argparse
import collections
import statistics
import sys

GROUPS = ("up_in", "dn_in", "dn_out")


def fail(message):
    print(f"bank budgets: FAIL, {message}")
    sys.exit(1)


def read_rows(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines:
        fail(f"{path} is empty")
    rows = []
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        expected = {"reference": 4, "input": 5, "output": 5, "endpoint": 6, "unchecked": 3, "tied": 3}
        if kind not in expected or len(fields) != expected[kind]:
            fail(f"{path}:{number}: cannot parse '{line}'")
        rows.append(fields)
    return rows


def group_of(port):
    for group in GROUPS:
        if port.startswith(group + "_"):
            return group
    fail(f"port {port} is in no bus group")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", nargs="+", required=True, help="MODE=FILE from the flat measurement")
    parser.add_argument("--alone", nargs="+", required=True, help="MODE=FILE from the bank alone")
    parser.add_argument("--bus-mode", default="func", help="the mode that times the bus pins")
    args = parser.parse_args()

    def pairs(items):
        found = {}
        for item in items:
            if "=" not in item:
                fail(f"'{item}' is not MODE=FILE")
            mode, path = item.split("=", 1)
            found[mode] = path
        return found

    flat = pairs(args.flat)
    alone = pairs(args.alone)
    if set(flat) != set(alone):
        fail(f"modes differ: flat {sorted(flat)}, alone {sorted(alone)}")

    print("bank budgets: earliest input arrival and latest output requirement, ps from the bank's mean clock")
    margins = []
    for mode in sorted(flat):
        rows = read_rows(flat[mode])
        unchecked = [row for row in rows if row[0] == "unchecked"]
        if unchecked:
            fail(f"{mode}: {len(unchecked)} bus pins without a timed driver, such as {unchecked[0][2]} of {unchecked[0][1]}")
        references = {row[1]: float(row[2]) for row in rows if row[0] == "reference"}
        if len(references) != 8:
            fail(f"{mode}: {len(references)} bank references, not 8")
        figures = collections.defaultdict(list)
        for row in rows:
            if row[0] in ("input", "output"):
                figures[(group_of(row[2]), row[1])].append((float(row[3]), row[2], row[4]))
        for group in GROUPS if mode == args.bus_mode else ():
            banks = sorted(bank for (name, bank) in figures if name == group)
            if not banks:
                fail(f"{mode}: no figures for {group}")
            for bank in banks:
                values = figures[(group, bank)]
                # inputs: the earliest arrival binds; outputs: the latest requirement, shown as the
                # output budget, where the smallest binds
                value, port, driver = min(values)
                print(f"{mode}\t{group}\t{bank}\t{len(values)} pins\tworst {value:.1f}\t{port}\t{driver}")

        # Hold slack of each register endpoint alone and in each bank of the slice, on paths between
        # registers of one clock, whose slack only the clock tree inside the bank and its pin slew set
        def same_clock(row):
            return row[3] == "register" and row[4] == row[5] and row[4] != "none"

        alone_rows = [row for row in read_rows(alone[mode]) if row[0] == "endpoint"]
        alone_slack = {row[1]: float(row[2]) for row in alone_rows if same_clock(row)}
        in_slice = collections.defaultdict(list)
        for row in rows:
            if row[0] == "endpoint" and same_clock(row):
                in_slice[row[1]].append(float(row[2]))
        if not alone_slack or not in_slice:
            fail(f"{mode}: no register endpoints")
        losses = []
        for endpoint, slack in alone_slack.items():
            if endpoint in in_slice:
                losses.append((slack - min(in_slice[endpoint]), endpoint, slack, min(in_slice[endpoint])))
        if not losses:
            fail(f"{mode}: no endpoint of the bank alone is found in the slice")
        losses.sort()
        worst = losses[-1]
        values = [loss[0] for loss in losses]
        print(f"{mode}\thold loss\t{len(losses)} endpoints\t"
              f"median {statistics.median(values):.1f}\tworst {worst[0]:.1f}\t{worst[1]}\t"
              f"alone {worst[2]:.1f}, in the slice {worst[3]:.1f}")
        margins.append(worst[0])
    print(f"bank budgets: worst hold loss in the slice {max(margins):.1f} ps")


if __name__ == "__main__":
    main()
