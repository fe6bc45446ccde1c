#!/usr/bin/env python3
"""Cells of a routed netlist with two or more inputs on one net, by master. The timing tables of a
cell are characterized with one input switching, so such cells are where timers that time tied
inputs apart and together differ."""

import collections
import re
import sys

OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: tied_inputs.py NETLIST...")
    status = 0
    for path in sys.argv[1:]:
        try:
            text = open(path).read()
        except OSError as error:
            print(f"tied inputs: FAIL, cannot read {path}: {error.strerror}")
            status = 1
            continue
        cells = 0
        tied = collections.Counter()
        for match in re.finditer(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
            master, _, body = match.groups()
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            cells += 1
            nets = collections.Counter(net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)
                                       if pin not in OUTPUTS and net.strip())
            if any(count > 1 for count in nets.values()):
                tied[master] += 1
        if cells == 0:
            print(f"tied inputs: FAIL, no cells in {path}")
            status = 1
            continue
        common = ", ".join(f"{count} {master}" for master, count in tied.most_common(4))
        print(f"tied inputs: {path}: {sum(tied.values())} of {cells} cells, most {common}")
    return status


if __name__ == "__main__":
    sys.exit(main())
