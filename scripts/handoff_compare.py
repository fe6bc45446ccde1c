#!/usr/bin/env python3
"""Compare a level's port timing from its timing view with the same from its netlist and parasitics."""

import argparse
import re
import sys

FIGURES = (
    # column, name, sign that makes a positive difference (view minus netlist) optimistic
    ("setup_slack", "setup slack", 1),
    ("hold_slack", "hold slack", 1),
    ("latest_arrival", "latest output arrival", -1),
    ("earliest_arrival", "earliest output arrival", 1),
)


def read(path):
    """{port: {column: value}} of a port timing table, refusing any line it can't parse."""
    rows, header = {}, None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"port compare: FAIL, cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split("\t")
        if header is None:
            header = words
            if header[:2] != ["port", "direction"] or any(column not in header for column, _, _ in FIGURES):
                sys.exit(f"port compare: FAIL, {path} has no port timing header")
            continue
        if len(words) != len(header):
            sys.exit(f"port compare: FAIL, {path} line {number} has {len(words)} fields, not {len(header)}")
        row = dict(zip(header, words))
        for column, _, _ in FIGURES:
            if row[column] != "none":
                try:
                    row[column] = float(row[column])
                except ValueError:
                    sys.exit(f"port compare: FAIL, {path} line {number}: {column} is {row[column]!r}")
        rows[row["port"]] = row
    if not rows:
        sys.exit(f"port compare: FAIL, {path} lists no port")
    return rows


def group(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="port timing from the netlist and its SPEF")
    parser.add_argument("--view", required=True, help="port timing from the timing view")
    parser.add_argument("--label", required=True)
    parser.add_argument("--optimistic", type=float, required=True, help="ps the view may be optimistic")
    parser.add_argument("--pessimistic", type=float, required=True, help="ps the view may be pessimistic")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    netlist, view = read(options.netlist), read(options.view)

    faults = []
    for port in sorted(set(netlist) - set(view)):
        faults.append(f"{port} is in the netlist but not in the view")
    for port in sorted(set(view) - set(netlist)):
        faults.append(f"{port} is in the view but not in the netlist")

    # Worst figures and differences of each port group
    groups = {}
    compared = 0
    pessimistic = []
    for port in sorted(set(netlist) & set(view)):
        ours, theirs = netlist[port], view[port]
        if ours["direction"] != theirs["direction"]:
            faults.append(f"{port} is an {ours['direction']} in the netlist and an {theirs['direction']} in the view")
            continue
        entry = groups.setdefault(group(port), {"direction": ours["direction"], "ports": 0})
        entry["ports"] += 1
        for column, name, sign in FIGURES:
            a, b = ours[column], theirs[column]
            if (a == "none") != (b == "none"):
                faults.append(f"{port} {name}: {a} in the netlist, {b} in the view")
                continue
            if a == "none":
                continue
            compared += 1
            difference = b - a
            optimism = sign * difference
            worst = entry.get(column)
            # the worst figure: least slack, latest late arrival, earliest early arrival
            if column in ("setup_slack", "hold_slack", "earliest_arrival"):
                figure = min(a, worst[0]) if worst else a
            else:
                figure = max(a, worst[0]) if worst else a
            low, high = entry.get(column + "_diff", (difference, difference))
            entry[column] = (figure,)
            entry[column + "_diff"] = (min(low, difference), max(high, difference))
            if -optimism > options.optimistic:
                pessimistic.append((-optimism, port, name))
            if optimism > options.optimistic:
                faults.append(f"{port} {name}: view {b:.2f} ps against netlist {a:.2f} ps, "
                              f"{optimism:.2f} ps optimistic, limit {options.optimistic:g}")
            elif -optimism > options.pessimistic:
                faults.append(f"{port} {name}: view {b:.2f} ps against netlist {a:.2f} ps, "
                              f"{-optimism:.2f} ps pessimistic, limit {options.pessimistic:g}")

    with open(options.report, "w") as out:
        out.write(f"# {options.label}: port timing of the netlist with its SPEF against the timing view, port budgets zero\n")
        out.write("# figures are the netlist's worst over the group; view - netlist is the range of differences, ps\n")
        out.write("group\tdirection\tports\tsetup_slack\tview-netlist\thold_slack\tview-netlist\t"
                  "latest_arrival\tview-netlist\tearliest_arrival\tview-netlist\n")
        for name in sorted(groups):
            entry = groups[name]
            cells = [name, entry["direction"], str(entry["ports"])]
            for column, _, _ in FIGURES:
                if column in entry:
                    low, high = entry[column + "_diff"]
                    cells += [f"{entry[column][0]:.2f}", f"{low:+.2f} to {high:+.2f}"]
                else:
                    cells += ["none", ""]
            out.write("\t".join(cells) + "\n")
        for fault in faults:
            out.write(f"FAIL\t{fault}\n")

    print(f"port compare: {options.label}, {len(netlist)} ports, {compared} figures compared, "
          f"{len(groups)} port groups, report {options.report}")
    if pessimistic:
        worst = max(pessimistic)
        print(f"port compare: {options.label}, {len(pessimistic)} figures of {len(set(p for _, p, _ in pessimistic))} ports "
              f"more than {options.optimistic:g} ps pessimistic, the most {worst[0]:.2f} ps, {worst[1]} {worst[2]}")
    if faults:
        for fault in faults[:20]:
            print(f"port compare: {options.label}, {fault}")
        if len(faults) > 20:
            print(f"port compare: {options.label}, and {len(faults) - 20} more")
        print(f"port compare: FAIL, {options.label}, {len(faults)} figures outside the tolerance "
              f"(optimistic {options.optimistic:g} ps, pessimistic {options.pessimistic:g} ps)")
        sys.exit(1)
    print(f"port compare: pass, {options.label}, every figure within the tolerance "
          f"(optimistic {options.optimistic:g} ps, pessimistic {options.pessimistic:g} ps)")


if __name__ == "__main__":
    main()
