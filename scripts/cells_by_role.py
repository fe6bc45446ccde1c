#!/usr/bin/env python3
"""Placed cells of the bank and of the slice top by role, from the final layouts, beside the cells of
each level's synthesized netlist, with the chip total of the top and its eight banks.

Each placed cell takes one role, from its master's class and name, the name that the flow gave the
instance and the nets that it drives. A cell that no rule takes, or that two rules claim, fails the
check, and so does a missing or unreadable input. The chip's hold buffers and its cells without taps,
tie cells, fill, decap, macros and spares are held to limits, which a count that cannot be trusted
fails."""

import argparse
import os
import re
import sys

# Release 1.1 limits on the chip, from Clocking in the design plan
CHIP_HOLD_BUFFERS_MAX = 13_000
CHIP_CELLS_MAX = 215_000

# One spare cell cluster, by the kind in each cell's name (spare_cNN_KIND) and its master. The spare
# cell check holds the layouts to this table too.
SPARE_CLUSTER = {
    "inv2_0": "INVx2_ASAP7_75t_L",
    "inv2_1": "INVx2_ASAP7_75t_L",
    "inv4": "INVx4_ASAP7_75t_L",
    "buf4": "BUFx4_ASAP7_75t_L",
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2": "NOR2x1_ASAP7_75t_L",
    "aoi22": "AOI22x1_ASAP7_75t_L",
    "oai22": "OAI22x1_ASAP7_75t_L",
    "xor2": "XOR2x1_ASAP7_75t_L",
    "ao22": "AO22x1_ASAP7_75t_L",
    "dff_0": "DFFHQNx1_ASAP7_75t_L",
    "dff_1": "DFFHQNx1_ASAP7_75t_L",
    "tielo": "TIELOx1_ASAP7_75t_L",
}
SPARE_NAME = re.compile(r"^spare_c(\d{2,})_(\w+)$")

ROLES = ("registers", "logic", "port buffers", "repeaters", "clock tree", "hold buffers",
         "taps and tie cells", "fill", "decap", "macros", "spares")

# How each role is recognized, for the report
HOW = {
    "registers": "flip-flops and latches (masters DFF*, SDF*, DLL*, DHL*, ASYNC_DFF*), scan lockup latches included",
    "logic": "other combinational cells with the synthesized names (_N_, u_*) or the repair's remap* names, "
             "synthesized buffers and inverters included",
    "port buffers": "buffers named input* and output*, which the flow puts at the ports, and port_buffer_*, "
                    "which the slice flow puts back at an input port after placement",
    "repeaters": "buffers and inverters of the repair on signal nets (rebuffer*, load_slew*, max_cap*, max_length*, wire*, "
                 "split*, repeater*) and the scan-enable tree (scan_en_*)",
    "clock tree": "buffers, inverters and clock gates that drive a net of USE CLOCK (clkbuf_*, clkload*, "
                  "clktree_*, the clock ports' *_port_buffer, the trunks' *_trunk_* and the strips' "
                  "*_strip_delay_* buffers, ICG*)",
    "hold buffers": "buffers and delay cells named hold*, which the hold repair inserts",
    "taps and tie cells": "masters of class CORE WELLTAP (TAP_*, PHY_EDGE_ROW_*) and CORE TIEHIGH/TIELOW",
    "fill": "FILLER* masters of class CORE SPACER",
    "decap": "DECAP* masters of class CORE SPACER",
    "macros": "masters of class BLOCK",
    "spares": "instances named spare_cNN_KIND, with NN two or more digits and KIND one of the cluster's "
              f"{len(SPARE_CLUSTER)} kinds ({', '.join(SPARE_CLUSTER)}), whatever their class and before "
              "every other rule, tie cells included; any other spare_* name takes no role",
}

SEQUENTIAL = re.compile(r"^(ASYNC_DFF|DFF|SDF|DLL|DHL|DLH)")
BUFFERS = re.compile(r"^(BUF|INV|HB[0-9]|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SYNTHESIZED = re.compile(r"^(_\d+_|u_.*)$")
ACTIVE = [role for role in ROLES if role not in ("fill", "decap", "macros", "taps and tie cells", "spares")]
ACTIVE_NAME = "cells without taps, tie cells, fill, decap, macros and spares"
WITH_SPARES_NAME = "cells without taps, tie cells, fill, decap and macros, spares included"
LIMITS = (("hold buffers, chip", CHIP_HOLD_BUFFERS_MAX),
          (f"{ACTIVE_NAME}, chip", CHIP_CELLS_MAX))


class Bad(Exception):
    pass


def read_lefs(paths):
    """Class, size in microns and signal pins of every master."""
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise Bad(f"cannot read {path}: {error.strerror}")
        name = pin = None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name, pin = words[1], None
                    masters[name] = {"class": "", "outputs": set(), "inputs": set(), "size": None}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;").strip()
                elif words[0] == "SIZE" and pin is None and len(words) >= 4 and words[2] == "BY":
                    try:
                        masters[name]["size"] = (float(words[1]), float(words[3].rstrip(";")))
                    except ValueError:
                        raise Bad(f"{path}: unread size of {name}: {line.strip()}")
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1].upper().startswith("OUTPUT"):
                    masters[name]["outputs"].add(pin)
                elif words[0] == "DIRECTION" and pin is not None and words[1].upper().startswith("INPUT"):
                    masters[name]["inputs"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = pin = None
    if not masters:
        raise Bad("no masters in the LEF files")
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path, masters):
    """Components {instance: master} and the instances that drive a clock net."""
    components = {}
    clock_drivers = set()
    section = None
    net = None
    try:
        handle = open(path)
    except OSError as error:
        raise Bad(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                if len(words) < 3:
                    raise Bad(f"{path}: unread component line: {line.strip()}")
                components[unescape(words[1])] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    net = {"pins": [], "clock": False, "open": True}
                if net is None:
                    continue
                # Connections come before the first '+'; routing points after it are no pins
                for index, word in enumerate(words):
                    if word == "+":
                        net["open"] = False
                        if words[index + 1:index + 3] == ["USE", "CLOCK"]:
                            net["clock"] = True
                    elif net["open"] and word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                        net["pins"].append((unescape(words[index + 1]), words[index + 2]))
                if words[-1] == ";":
                    if net["clock"]:
                        for instance, pin in net["pins"]:
                            master = components.get(instance)
                            if master in masters and pin in masters[master]["outputs"]:
                                clock_drivers.add(instance)
                    net = None
    if not components:
        raise Bad(f"{path} has no components")
    unknown = sorted({master for master in components.values() if master not in masters})
    if unknown:
        raise Bad(f"{path} uses masters that no LEF gives, such as {', '.join(unknown[:3])}")
    return components, clock_drivers


def role_of(instance, master, kind, clock_driver):
    """The one role of a placed cell, or None where no rule takes it."""
    if instance.startswith("spare_"):
        match = SPARE_NAME.match(instance)
        return "spares" if match and match.group(2) in SPARE_CLUSTER else None
    if kind.startswith("BLOCK"):
        return "macros"
    if kind.startswith("CORE SPACER"):
        return "decap" if master.startswith("DECAP") else "fill" if master.startswith("FILLER") else None
    if kind.startswith("CORE WELLTAP") or kind.startswith("CORE TIEHIGH") or kind.startswith("CORE TIELOW"):
        return "taps and tie cells"
    if kind != "CORE":
        return None
    if SEQUENTIAL.match(master):
        return "registers"
    if CLOCK_GATE.match(master):
        return "clock tree" if clock_driver else None
    if BUFFERS.match(master):
        named_clock = (re.match(r"^(clkbuf_|clkload|clktree_)", instance)
                       or re.match(r"^(clk|cfg_clk)_(port_buffer$|trunk_|strip_delay_\d+$)", instance))
        if clock_driver:
            # A buffer on a clock net that carries another role's name is a fault of the flow or of the rules
            return "clock tree" if named_clock or SYNTHESIZED.match(instance) else None
        if named_clock:
            return None
        if instance.startswith("hold"):
            return "hold buffers"
        if re.match(r"^(input|output)\d+$", instance) or re.match(r"^port_buffer_\d+$", instance):
            return "port buffers"
        if re.match(r"^(rebuffer|load_slew|max_cap|max_length|wire|split|repeater)\d+$", instance) or \
                re.match(r"^scan_en_(root|trunk_\d+|leaf_\d+)$", instance):
            return "repeaters"
        if SYNTHESIZED.match(instance) or re.match(r"^remap\d+$", instance):
            return "logic"
        return None
    if clock_driver:
        return None
    if SYNTHESIZED.match(instance) or re.match(r"^remap\d+$", instance):
        return "logic"
    return None


def classify(path, masters):
    components, clock_drivers = read_def(path, masters)
    counts = dict.fromkeys(ROLES, 0)
    macros = {}
    spares = dict.fromkeys(SPARE_CLUSTER, 0)
    unclassified = []
    for instance, master in components.items():
        kind = masters[master]["class"]
        role = role_of(instance, master, kind, instance in clock_drivers)
        if role is None:
            unclassified.append(f"{instance} ({master}, {kind or 'no class'}"
                                f"{', drives a clock net' if instance in clock_drivers else ''})")
            continue
        counts[role] += 1
        if role == "macros":
            macros[master] = macros.get(master, 0) + 1
        elif role == "spares":
            spares[SPARE_NAME.match(instance).group(2)] += 1
    return counts, macros, spares, unclassified, len(components)


def read_synth(path, masters):
    """Cells of a synthesized netlist by role: registers, logic, clock gates (clock tree), tie cells, macros."""
    counts = dict.fromkeys(ROLES, 0)
    try:
        handle = open(path)
    except OSError as error:
        raise Bad(f"cannot read {path}: {error.strerror}")
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    found = 0
    with handle:
        for line in handle:
            match = instance.match(line)
            if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                continue
            master = match.group(1)
            if master not in masters:
                raise Bad(f"{path}: the cell {match.group(2)} has the master {master}, which no LEF gives")
            found += 1
            kind = masters[master]["class"]
            if kind.startswith("BLOCK"):
                counts["macros"] += 1
            elif kind.startswith("CORE TIE"):
                counts["taps and tie cells"] += 1
            elif SEQUENTIAL.match(master):
                counts["registers"] += 1
            elif CLOCK_GATE.match(master):
                counts["clock tree"] += 1
            elif kind == "CORE":
                counts["logic"] += 1
            else:
                raise Bad(f"{path}: the cell {match.group(2)} has the master {master} of class '{kind}'")
    if not found:
        raise Bad(f"{path} has no cells")
    return counts


def check_limits(figures, reason=None):
    """The chip's figures against their limits, each not measured where a reason is given."""
    failed = False
    for (target, limit), value in zip(LIMITS, figures or (None, None)):
        if reason is not None:
            print(f"cells: FAIL {target}: not measured, {reason} (at most {limit:,})")
            failed = True
            continue
        passed = value <= limit
        failed = failed or not passed
        print(f"cells: {'PASS' if passed else 'FAIL'} {target}: {value:,} (at most {limit:,})")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--bank-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--bank-synth", required=True)
    parser.add_argument("--slice-synth", required=True)
    parser.add_argument("--run", required=True, help="what made the layouts, for the table's caption")
    parser.add_argument("--markdown", required=True)
    options = parser.parse_args()

    try:
        masters = read_lefs(options.lef)
        print(f"cells: reading {options.bank_def}", flush=True)
        bank, bank_macros, bank_spares, bank_bad, bank_total = classify(options.bank_def, masters)
        print(f"cells: reading {options.slice_def}", flush=True)
        top, top_macros, top_spares, top_bad, top_total = classify(options.slice_def, masters)
        bank_synth = read_synth(options.bank_synth, masters)
        top_synth = read_synth(options.slice_synth, masters)
    except Bad as error:
        print(f"cells: FAIL, {error}")
        check_limits(None, str(error))
        return 1

    failed = False
    reason = None
    for level, bad in (("pb_bank", bank_bad), ("pb_slice", top_bad)):
        if bad:
            failed = True
            print(f"cells: FAIL, {len(bad)} placed cells of {level} take no role, such as {'; '.join(bad[:5])}")
            reason = reason or f"{len(bad)} placed cells of {level} take no role"
    copies = top_macros.get("pb_bank", 0)
    if copies != 8:
        failed = True
        print(f"cells: FAIL, the slice places {copies} banks, not 8")
        reason = f"the slice places {copies} banks, not 8"

    # The slice top leaves its banks out of its macros; the chip counts each bank by its cells
    top = dict(top)
    top["macros"] -= copies
    top_synth = dict(top_synth)
    top_synth["macros"] -= copies
    chip = {role: top[role] + copies * bank[role] for role in ROLES}
    chip_synth = {role: top_synth[role] + copies * bank_synth[role] for role in ROLES}
    for level, counts, total in (("pb_bank", bank, bank_total), ("pb_slice top", top, top_total - copies)):
        if sum(counts.values()) != total and not failed:
            failed = True
            print(f"cells: FAIL, {level} counts {sum(counts.values())} of {total} cells")
            reason = reason or f"{level} counts {sum(counts.values())} of {total} cells"

    header = ["role", "pb_bank placed", "pb_bank synthesized", "slice top placed", "slice top synthesized",
              f"chip placed (top + {copies} x bank)", f"chip synthesized"]
    rows = []
    for role in ROLES:
        rows.append([role, bank[role], bank_synth[role], top[role], top_synth[role], chip[role], chip_synth[role]])
    rows.append([ACTIVE_NAME] +
                [sum(column[role] for role in ACTIVE) for column in (bank, bank_synth, top, top_synth, chip, chip_synth)])
    rows.append([WITH_SPARES_NAME] +
                [sum(column[role] for role in ACTIVE + ["spares"])
                 for column in (bank, bank_synth, top, top_synth, chip, chip_synth)])
    rows.append(["all instances"] +
                [sum(column.values()) for column in (bank, bank_synth, top, top_synth, chip, chip_synth)])

    def number(value):
        return f"{value:,}"

    widths = [max(len(str(row[0])) for row in rows + [header])] + [max(len(header[i]), 10) for i in range(1, 7)]
    print()
    print("  ".join(text.ljust(widths[i]) for i, text in enumerate(header)).rstrip())
    for row in rows:
        print("  ".join([row[0].ljust(widths[0])] + [number(value).rjust(widths[i + 1]) for i, value in enumerate(row[1:])]))
    print(f"cells: macros of the bank: {', '.join(f'{count} {name}' for name, count in sorted(bank_macros.items()))}")

    # Spares by kind
    spare_header = ["spare kind", "master", "pb_bank placed", "slice top placed", f"chip placed (top + {copies} x bank)"]
    spare_rows = [[kind, master, bank_spares[kind], top_spares[kind], top_spares[kind] + copies * bank_spares[kind]]
                  for kind, master in SPARE_CLUSTER.items()]
    spare_rows.append(["all spares", "", bank["spares"], top["spares"], chip["spares"]])
    spare_widths = [max(len(str(row[column])) for row in spare_rows + [spare_header]) for column in range(2)]
    spare_widths += [max(len(text), 10) for text in spare_header[2:]]
    print()
    print("  ".join(text.ljust(spare_widths[i]) for i, text in enumerate(spare_header)).rstrip())
    for row in spare_rows:
        print("  ".join([row[0].ljust(spare_widths[0]), row[1].ljust(spare_widths[1])] +
                        [number(value).rjust(spare_widths[i + 2]) for i, value in enumerate(row[2:])]))

    # The Markdown table, generated
    lines = [f"<!-- Generated by scripts/cells_by_role.py (make targets); do not edit. -->",
             "",
             f"Placed cells by role on {options.run}. Synthesized counts are those of each level's "
             f"synthesized netlist, where buffers and inverters count as logic and clock gates as clock tree.",
             "",
             "| " + " | ".join(header) + " |",
             "|" + "|".join(["---"] + ["---:"] * 6) + "|"]
    for row in rows:
        lines.append("| " + " | ".join([row[0]] + [number(value) for value in row[1:]]) + " |")
    lines += ["", "| " + " | ".join(spare_header) + " |", "|---|---|" + "---:|" * 3]
    for row in spare_rows:
        lines.append("| " + " | ".join(row[:2] + [number(value) for value in row[2:]]) + " |")
    lines += ["", "| role | how it is recognized |", "|---|---|"]
    lines += [f"| {role} | {HOW[role]} |" for role in ROLES]
    os.makedirs(os.path.dirname(os.path.abspath(options.markdown)), exist_ok=True)
    with open(options.markdown, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"cells: table written to {options.markdown}")

    # Check the chip against its limits
    print()
    if check_limits((chip["hold buffers"], sum(chip[role] for role in ACTIVE)), reason):
        failed = True
    if reason is None:
        print(f"cells: {WITH_SPARES_NAME}, chip: {sum(chip[role] for role in ACTIVE + ['spares']):,} (no limit)")
    if failed:
        print("cells: FAIL")
        return 1
    print("cells: pass, every placed cell has one role and the chip is within its limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
