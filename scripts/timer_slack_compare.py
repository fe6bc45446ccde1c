#!/usr/bin/env python3
"""Worst slack of each group of the flat slice from two lists of timer_slack.tcl, and the endpoints
whose slack moves most between them."""

import argparse
import re
import sys


def group(start, end):
    """The flat timing's groups: top to bank, bank to top, inside the top, inside the banks, bank to bank."""
    if "/" not in start or "/" not in end:
        return "ports"
    sides = []
    for name in (start, end):
        match = re.match(r"^(u_bank_\d+)/", name)
        sides.append(match.group(1) if match else "top")
    if sides == ["top", "top"]:
        return "inside the top"
    if sides[0] == "top":
        return "top to bank"
    if sides[1] == "top":
        return "bank to top"
    return "inside the banks" if sides[0] == sides[1] else "bank to bank"


def read(path):
    paths = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.rstrip("\n").split("\t")
                if len(words) != 4 or words[0] not in ("max", "min"):
                    sys.exit(f"timer slack: FAIL, {path} line {number} unread: {line.strip()}")
                paths[(words[0], words[3])] = (float(words[1]), words[2])
    except OSError as error:
        sys.exit(f"timer slack: FAIL, cannot read {path}: {error.strerror}")
    if not any(key[0] == "max" for key in paths) or not any(key[0] == "min" for key in paths):
        sys.exit(f"timer slack: FAIL, {path} lacks setup or hold paths")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True, help="the run, as the first column")
    parser.add_argument("--first", required=True)
    parser.add_argument("--second", required=True)
    parser.add_argument("--moves", type=int, default=5, help="endpoints with the largest moves to list")
    options = parser.parse_args()
    first, second = read(options.first), read(options.second)

    for check, label in (("max", "setup"), ("min", "hold")):
        worst = {}
        for which, paths in ((0, first), (1, second)):
            for (kind, end), (slack, start) in paths.items():
                if kind != check:
                    continue
                name = group(start, end)
                entry = worst.setdefault(name, [None, None])
                if entry[which] is None or slack < entry[which][0]:
                    entry[which] = (slack, start, end)
        for name in sorted(worst):
            a, b = worst[name]
            text = [f"{x[0]:.1f}" if x else "none" for x in (a, b)]
            move = f"{b[0] - a[0]:+.1f}" if a and b else "n/a"
            print(f"{options.label}\t{label}\t{name}\t{text[0]}\t{text[1]}\t{move}")
        # Endpoints in both lists, by how far their slack moves
        common = [(second[key][0] - first[key][0], key[1], first[key][0], second[key][0])
                  for key in first if key[0] == check and key in second]
        common.sort()
        for move, end, a, b in common[:options.moves]:
            print(f"{options.label}\t{label}\tmove\t{a:.1f}\t{b:.1f}\t{move:+.1f}\t{end}")
        print(f"{options.label}\t{label}\tendpoints in both\t{len(common)}")


if __name__ == "__main__":
    main()
