#!/usr/bin/env python3
# Slow one clock net of a parasitics file

import argparse
import re
import sys

SINK = re.compile(r"^\*I \S+:CLK I \*D (SDF|DFF|ASYNC_DFF)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sinks", type=int, default=10, help="least register clock pins on the net")
    parser.add_argument("--factor", type=float, default=100.0, help="multiple of every resistance of the net")
    parser.add_argument("spef")
    parser.add_argument("out")
    args = parser.parse_args()

    # Scale the resistances of the first net that clocks enough registers
    chosen = None
    current = None
    section = None
    sinks = 0
    names = {}
    with open(args.spef) as source, open(args.out, "w") as target:
        for line in source:
            words = line.split()
            if section is None and len(words) == 2 and re.fullmatch(r"\*[0-9]+", words[0]):
                names[words[0]] = words[1]
            if words[:1] == ["*D_NET"]:
                current = words[1]
                sinks = 0
                section = "*D_NET"
            elif words[:1] in (["*CONN"], ["*CAP"], ["*RES"]):
                section = words[0]
                if section == "*RES" and chosen is None and sinks >= args.sinks:
                    chosen = (current, sinks)
            elif words[:1] == ["*END"]:
                section = "*END"
            elif section == "*CONN" and SINK.match(line):
                sinks += 1
            elif section == "*RES" and chosen is not None and chosen[0] == current and len(words) == 4:
                line = f"{words[0]} {words[1]} {words[2]} {float(words[3]) * args.factor:g}\n"
            target.write(line)
    if chosen is None:
        print(f"slow net: no net clocks {args.sinks} registers in {args.spef}")
        return 1
    print(f"slow net: {names.get(chosen[0], chosen[0])}, {chosen[1]} register clock pins, resistance times {args.factor:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
