#!/usr/bin/env python3
# Scan shift result against the traced chains

import argparse
import json
import sys

MIN_COMPARED = 64


def read_stream(path, chains):
    inputs = [[] for _ in range(chains)]
    outputs = [[] for _ in range(chains)]
    with open(path) as handle:
        for number, line in enumerate(handle):
            fields = line.split()
            if len(fields) != 3 or int(fields[0]) != number or len(fields[1]) != chains or len(fields[2]) != chains:
                raise ValueError(f"{path}: line {number + 1} unreadable: {line.strip()}")
            for chain in range(chains):
                inputs[chain].append(fields[1][chains - 1 - chain])
                outputs[chain].append(fields[2][chains - 1 - chain].lower())
    return inputs, outputs


def measure(inputs, outputs):
    """Find the delay and polarity at which the output repeats the input, as (delay, inverting) or None"""
    cycles = len(inputs)
    for delay in range(1, cycles - MIN_COMPARED + 1):
        first = outputs[delay]
        if first not in "01":
            continue
        inverting = first != inputs[0]
        if all(outputs[cycle] in "01" and (outputs[cycle] != inputs[cycle - delay]) == inverting
               for cycle in range(delay, cycles)):
            return delay, inverting
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("chain_table")
    parser.add_argument("stream")
    args = parser.parse_args()

    with open(args.chain_table) as handle:
        traced = {result["chain"]: result for result in json.load(handle)["chains"]}
    try:
        inputs, outputs = read_stream(args.stream, args.chains)
    except (OSError, ValueError) as error:
        print(f"{args.case}: FAIL, {error}")
        return 1
    cycles = len(inputs[0]) if inputs else 0

    failures = 0
    for chain in range(args.chains):
        label = f"{args.case} chain {chain}:"
        if chain not in traced:
            print(f"{label} FAIL, not traced")
            failures += 1
            continue
        expected = (traced[chain]["flops"], traced[chain]["inverting"])
        polarity = "inverting" if expected[1] else "not inverting"
        if expected[0] + MIN_COMPARED > cycles:
            print(f"{label} FAIL, {cycles} cycles cannot show a chain of {expected[0]} flops")
            failures += 1
            continue
        found = measure(inputs[chain], outputs[chain])
        if found is None:
            unknown = sum(1 for value in outputs[chain][expected[0]:] if value not in "01")
            print(f"{label} FAIL, traced {expected[0]} flops {polarity}, but the output repeats the input "
                  f"at no delay ({unknown} unknown bits after {expected[0]} cycles)")
            failures += 1
        elif found != expected:
            print(f"{label} FAIL, traced {expected[0]} flops {polarity}, simulated {found[0]} cycles "
                  f"{'inverting' if found[1] else 'not inverting'}")
            failures += 1
        else:
            print(f"{label} PASS, {found[0]} cycles {polarity}, as traced, "
                  f"{cycles - found[0]} bits compared")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
