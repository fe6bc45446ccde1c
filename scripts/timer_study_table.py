#!/usr/bin/env python3
"""Worst slack by group of the flat slice in the open timer and in the router's timer with tied
inputs timed one by one (joint0) and together (joint1), and the worst setup and hold slack of each
level alone both ways, from the files that make timer-agreement writes."""

import argparse
import os
import sys

CORNERS = ("SS", "FF")
MODES = ("func", "shift")


def fail(message):
    print(f"timer study: FAIL, {message}")
    sys.exit(1)


def read_flat(path):
    """Worst slack of each check and group of a flat timing report, the banks taken together."""
    worst = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.rstrip("\n").split("\t")
                if len(words) < 5:
                    fail(f"{path}: unread line {line.strip()}")
                group = words[3]
                if group.startswith("inside u_bank"):
                    group = "inside banks"
                elif group.endswith("to other banks"):
                    group = "bank to bank"
                if words[4] == "none":
                    fail(f"{path}: no path in {words[3]}")
                key = (words[2], group)
                worst[key] = min(worst.get(key, float("inf")), float(words[4]))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not worst:
        fail(f"{path} is empty")
    return worst


def read_slack(path):
    worst = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split("\t")
                if len(words) != 4 or words[0] not in ("max", "min"):
                    fail(f"{path}: unread line {line.strip()}")
                worst[words[0]] = min(worst.get(words[0], float("inf")), float(words[1]))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if set(worst) != {"max", "min"}:
        fail(f"{path} lacks setup or hold paths")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--flat-reference", required=True, help="the flat timing's folder, as the open timer wrote it")
    options = parser.parse_args()

    print("flat slice, worst slack in ps: open timer, router one by one, router together, together less open")
    for corner in CORNERS:
        for mode in MODES:
            reference = read_flat(os.path.join(options.flat_reference, f"{mode}.{corner}.txt"))
            apart = read_flat(os.path.join(options.dir, f"flat_{mode}_{corner}_joint0.txt"))
            together = read_flat(os.path.join(options.dir, f"flat_{mode}_{corner}_joint1.txt"))
            for key in sorted(reference):
                if key not in apart or key not in together:
                    fail(f"{mode} {corner}: no {key[0]} {key[1]} in the router's reports")
                print(f"{mode}\t{corner}\t{'setup' if key[0] == 'setup' else 'hold'}\t{key[1]}\t{reference[key]:.1f}\t"
                      f"{apart[key]:.1f}\t{together[key]:.1f}\t{together[key] - reference[key]:+.1f}")
    print("levels alone, worst slack in ps: router one by one, router together, difference")
    for level in ("pb_bank", "pb_slice"):
        for corner in CORNERS:
            for mode in MODES:
                apart = read_slack(os.path.join(options.dir, f"slack_{level}_{mode}_{corner}_joint0.txt"))
                together = read_slack(os.path.join(options.dir, f"slack_{level}_{mode}_{corner}_joint1.txt"))
                for check, label in (("max", "setup"), ("min", "hold")):
                    print(f"{level}\t{mode}\t{corner}\t{label}\t{apart[check]:.1f}\t{together[check]:.1f}\t"
                          f"{together[check] - apart[check]:+.1f}")
    print("timer study: written")


if __name__ == "__main__":
    main()
