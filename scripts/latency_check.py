#!/usr/bin/env python3
# Read latency of every bank from a testbench log

import argparse
import re
import sys

BENCH = re.compile(r"^cycle \d+: bank (\d+) read latency (\d+) cycles$")
MONITOR = re.compile(r"^latency monitor: bank (\d+) read latency (\d+) cycles$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--banks", type=int, default=8)
    parser.add_argument("--limit", type=int, default=15)
    parser.add_argument("log")
    args = parser.parse_args()

    bench = {}
    monitor = {}
    verdict = None
    try:
        with open(args.log) as handle:
            for line in handle:
                line = line.strip()
                for pattern, figures in ((BENCH, bench), (MONITOR, monitor)):
                    match = pattern.match(line)
                    if match:
                        figures.setdefault(int(match.group(1)), []).append(int(match.group(2)))
                if line in ("BENCH PASS", "BENCH FAIL"):
                    verdict = line
    except OSError as error:
        print(f"latency: FAIL, {error}")
        return 1

    # Each bank once in the testbench's figures and in the monitor's, the two equal
    failures = 0
    latencies = []
    for bank in range(args.banks):
        seen = (bench.get(bank, []), monitor.get(bank, []))
        if len(seen[0]) != 1 or len(seen[1]) != 1:
            print(f"bank {bank}: FAIL, {len(seen[0])} testbench and {len(seen[1])} monitor figures, one of each expected")
            failures += 1
            continue
        if seen[0][0] != seen[1][0]:
            print(f"bank {bank}: FAIL, testbench {seen[0][0]} and monitor {seen[1][0]} cycles differ")
            failures += 1
            continue
        latency = seen[0][0]
        latencies.append(latency)
        state = "PASS" if latency <= args.limit else "FAIL"
        failures += state == "FAIL"
        print(f"bank {bank}: {state}, read latency {latency} cycles (at most {args.limit})")

    # Equal for every bank, and the run itself passed
    if latencies and len(set(latencies)) > 1:
        print(f"banks: FAIL, latencies differ ({min(latencies)} to {max(latencies)} cycles)")
        failures += 1
    if verdict != "BENCH PASS":
        print(f"testbench: FAIL, {verdict or 'no verdict line'}")
        failures += 1
    if failures == 0:
        print(f"latency: PASS, {latencies[0]} cycles for all {args.banks} banks")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
