#!/usr/bin/env python3
"""Circuit simulation of one cell whose inputs carry one signal: the delay when one of the tied
inputs switches alone, as the cell's timing tables are characterized, against the delay when both
switch together, as they do in the layout. Reads the kit's cell netlist and transistor models where
they lie and writes the deck, with the transistors renamed for the simulator's compiled model, into
the output folder."""

import argparse
import os
import re
import subprocess
import sys

PDK = os.environ.get("ASAP7_PDK", "/opt/pdk/asap7")


def fail(message):
    print(f"joint inputs: FAIL, {message}")
    sys.exit(1)


def cell_netlist(path, cell):
    """The cell's subcircuit and the parasitic subcircuits that it calls, with transistors as N lines."""
    keep, inside, lines = False, False, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == [".subckt"] and len(words) > 1 and (words[1] == cell or words[1].startswith(f"PM_{cell}%")):
                keep = inside = True
            if inside:
                if re.match(r"^M\S+\s", line):
                    # The compiled model takes fins, not a width
                    line = "N" + re.sub(r"\s[Ww]=\S+", "", line)
                lines.append(line)
                if words[:1] == [".ends"]:
                    inside = False
    if not keep:
        fail(f"no subcircuit {cell} in {path}")
    return "".join(lines)


def deck(args, case, edge, slew, load):
    """One transient run: the tied pins ramp together ('joint') or the first is held ('alone')."""
    vdd = args.vdd
    ramp = slew / 0.8  # the tables' slew runs from 10 to 90%
    start = 100e-12
    rise = edge == "rise"
    low, high = (0, vdd) if rise else (vdd, 0)
    wave = f"PWL(0 {low} {start} {low} {start + ramp} {high})"
    lines = [f"* {args.cell}, tied pins {args.tied[0]} and {args.tied[1]}, {case}, input {edge}",
             f".include {os.path.join(PDK, 'models', 'ngspice', args.corner_model)}",
             ".include cell.sp",
             f".temp {args.temp}",
             f"VDD vdd 0 {vdd}",
             f"VSS vss 0 0"]
    for pin, value in args.static:
        lines.append(f"V{pin} {pin.lower()} 0 {vdd if value == '1' else 0}")
    first, second = args.tied
    lines.append(f"V{second} {second.lower()} 0 {wave}")
    if case == "joint":
        lines.append(f"V{first} {first.lower()} 0 {wave}")
    else:
        # One pin of an AND stack, held at 1 so that the other switches the output
        lines.append(f"V{first} {first.lower()} 0 {vdd}")
    pins = " ".join(pin.lower() for pin in args.order)
    lines += [f"X1 vss vdd {pins} {args.cell}",
              f"CL {args.output.lower()} 0 {load}f",
              ".tran 0.1p 600p",
              ".control",
              "run",
              f"meas tran d TRIG v({second.lower()}) VAL={vdd / 2} {'RISE' if rise else 'FALL'}=1 "
              f"TARG v({args.output.lower()}) VAL={vdd / 2} {'RISE' if rise else 'FALL'}=1",
              f"meas tran t1 WHEN v({args.output.lower()})={vdd * (0.1 if rise else 0.9)} {'RISE' if rise else 'FALL'}=1",
              f"meas tran t2 WHEN v({args.output.lower()})={vdd * (0.9 if rise else 0.1)} {'RISE' if rise else 'FALL'}=1",
              "print d t1 t2",
              ".endc",
              ".end"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", default="AO32x1_ASAP7_75t_R")
    parser.add_argument("--netlist", default=os.path.join(PDK, "netlist", "asap7sc7p5t_28_R.sp"))
    parser.add_argument("--order", nargs="+", default=["A3", "A2", "A1", "B1", "B2", "Y"],
                        help="signal pins in the subcircuit's order, after the supplies")
    parser.add_argument("--tied", nargs=2, default=["A2", "A3"])
    parser.add_argument("--static", nargs=2, action="append", metavar=("PIN", "VALUE"),
                        default=None, help="pins held at 0 or 1")
    parser.add_argument("--output", default="Y")
    parser.add_argument("--corner-model", default="7nm_SS.pm")
    parser.add_argument("--vdd", type=float, default=0.63)
    parser.add_argument("--temp", type=float, default=100)
    parser.add_argument("--slews", type=float, nargs="+", default=[45.7], help="input slews in ps, 10 to 90%%")
    parser.add_argument("--loads", type=float, nargs="+", default=[0.58], help="output loads in fF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.static is None:
        args.static = [("A1", "1"), ("B1", "0"), ("B2", "0")]

    for path in (args.netlist, os.path.join(PDK, "models", "ngspice", args.corner_model),
                 os.path.join(PDK, "models", "osdi", "bsimcmg.osdi")):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "cell.sp"), "w") as handle:
        handle.write(cell_netlist(args.netlist, args.cell))
    with open(os.path.join(args.out, ".spiceinit"), "w") as handle:
        handle.write(f"osdi {os.path.join(PDK, 'models', 'osdi', 'bsimcmg.osdi')}\n")

    print(f"joint inputs: {args.cell}, {args.tied[0]} and {args.tied[1]} tied, "
          f"{', '.join(f'{pin}={value}' for pin, value in args.static)}, {args.corner_model}, "
          f"{args.vdd} V, {args.temp:g} C")
    print("edge  slew_ps  load_fF  alone_ps  joint_ps  added_ps  alone_slew  joint_slew")
    for edge in ("rise", "fall"):
        for slew in args.slews:
            for load in args.loads:
                figures = {}
                for case in ("alone", "joint"):
                    name = f"{edge}_{case}_{slew:g}_{load:g}"
                    with open(os.path.join(args.out, f"{name}.sp"), "w") as handle:
                        handle.write(deck(args, case, edge, slew * 1e-12, load))
                    result = subprocess.run(["ngspice", "-b", f"{name}.sp"], cwd=args.out,
                                            capture_output=True, text=True, timeout=300)
                    with open(os.path.join(args.out, f"{name}.log"), "w") as handle:
                        handle.write(result.stdout + result.stderr)
                    values = {}
                    for key in ("d", "t1", "t2"):
                        match = re.search(rf"^{key}\s*=\s*([-+0-9.eE]+)", result.stdout, re.M)
                        if not match:
                            fail(f"no measurement {key} in {name}.log, exit {result.returncode}")
                        values[key] = float(match.group(1))
                    figures[case] = (values["d"] * 1e12, (values["t2"] - values["t1"]) * 1e12)
                alone, joint = figures["alone"], figures["joint"]
                print(f"{edge:5} {slew:8.1f} {load:8.2f} {alone[0]:9.2f} {joint[0]:9.2f} "
                      f"{joint[0] - alone[0]:9.2f} {alone[1]:11.2f} {joint[1]:11.2f}")


if __name__ == "__main__":
    main()
