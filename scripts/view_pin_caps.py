#!/usr/bin/env python3
"""Worst input pin capacitance of each bus group in a bank timing view (Liberty), in fF."""
import re
import sys


def main():
    if len(sys.argv) != 2:
        print("usage: view_pin_caps.py VIEW.lib")
        sys.exit(1)
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        print(f"view pin caps: FAIL, cannot read {sys.argv[1]}: {error}")
        sys.exit(1)
    worst = {}
    count = 0
    for match in re.finditer(r'pin\("((up_in|dn_in)_[^"]*)"\)\s*\{(.*?)\n    \}', text, re.S):
        cap = re.search(r"\n\s*capacitance : ([0-9.]+);", match.group(3))
        if not cap:
            print(f"view pin caps: FAIL, no capacitance on {match.group(1)}")
            sys.exit(1)
        count += 1
        group = match.group(2)
        if float(cap.group(1)) > worst.get(group, (0.0, ""))[0]:
            worst[group] = (float(cap.group(1)), match.group(1))
    if set(worst) != {"up_in", "dn_in"}:
        print(f"view pin caps: FAIL, found only {sorted(worst)} among {count} pins")
        sys.exit(1)
    for group, (cap, pin) in sorted(worst.items()):
        print(f"view pin caps: {group} worst {cap:.2f} fF on {pin}")


if __name__ == "__main__":
    main()
