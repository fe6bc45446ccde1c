#!/usr/bin/env python3
"""Check the bank's minimum budgets, clock pin window and hold margin against the fast-corner
measurements of bank_budgets.tcl.

Reads, for each mode, the flat measurement of the slice with its banks and the hold slack of the bank
alone, and for each corner the flat measurement of the clock pins in mode shift. Reads the budgets
that the bank sets in each mode, from the functional and the shift constraints: the -min input
delays of up_in_* and dn_in_*, the -min output delay of dn_out_* and the hold uncertainty. Reads the
window of the cfg_clk pin against the clk pin from the shift constraints (hold uncertainty between
cfg_clk and clk beyond that of every clock, or a source latency of cfg_clk), and HOLD_SLACK_MARGIN
from the bank's flow configuration. Then checks, in each mode, that

- each input minimum budget is no later than the earliest arrival measured at that group's pins in
  any bank;
- the output minimum budget is no larger than the smallest output budget measured (bank reference
  less the latest hold requirement at the pin's driver) at the dn_out_* pins that another bank
  captures, plus the hold uncertainty: the bank's own check asks for arrival >= reference - budget
  + uncertainty at the pin, while the measured requirement already holds the slice's uncertainty,
  so the bank's check is at least as strict as the slice's when budget <= measured + uncertainty;
- the dn_out_* pins that no bank captures, those of the bottom row, which the top captures and
  repairs for hold on its own side, have no negative hold slack in the slice;

and, at both corners, that

- the bound of the skew between each bank's cfg_clk and clk pins, the early cfg_clk arrival less
  the late clk arrival and the late cfg_clk arrival less the early clk arrival, lies within the
  window;
- that bound also lies WINDOW_MARGIN inside both ends of the window;

and that the hold loss of one-clock register paths, the slack alone less the worst slack of the same
endpoint in the eight banks, is no larger than HOLD_SLACK_MARGIN in each mode.

Prints one line for each check and writes every figure to --json. Exits 1 on any miss, on a missing,
cut or unreadable file, on a line it cannot parse, on a group without figures or an unchecked pin.
"""
import argparse
import collections
import datetime
import fnmatch
import json
import os
import re
import shlex
import statistics
import sys

GROUPS = ("up_in", "dn_in", "dn_out")
MODES = ("func", "shift")
CORNERS = ("FF", "SS")
CLOCK_PINS = ("clk", "cfg_clk")
# The clocks of the slice's and the bank's constraints, and none for an unclocked end
CLOCKS = ("clk", "cfg_clk", "up_bus", "none")
FIELDS = {"search": 2, "reference": 4, "input": 5, "output": 6, "endpoint": 6, "unchecked": 3,
          "tied": 3, "clock": 9, "end": 2}
NUMBERS = {"search": [1], "reference": [2, 3], "input": [3], "output": [3, 5], "endpoint": [2],
           "clock": [3, 4, 5, 6], "end": [1]}
# Keep the skew bound of the clock pins this far inside both ends of their window (Kelantan-PB design
# plan, Clocking)
WINDOW_MARGIN = 20.0


def fail(message):
    print(f"bank budgets: FAIL, {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_rows(path):
    """Rows of a measurement file, which starts with 'search' and ends with 'end COUNT'."""
    lines = read_text(path).splitlines()
    if not lines:
        fail(f"{path} is empty")
    rows = []
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind not in FIELDS or len(fields) != FIELDS[kind]:
            fail(f"{path}:{number}: cannot parse '{line}'")
        for index in NUMBERS.get(kind, []):
            try:
                value = float(fields[index])
            except ValueError:
                fail(f"{path}:{number}: cannot parse '{line}'")
            if value != value or abs(value) > 1e6:
                fail(f"{path}:{number}: no finite figure in '{line}'")
        if kind == "endpoint" and (fields[3] not in ("port", "register")
                                   or fields[4] not in CLOCKS or fields[5] not in CLOCKS):
            fail(f"{path}:{number}: cannot parse '{line}'")
        if kind == "clock" and fields[2] not in CLOCK_PINS:
            fail(f"{path}:{number}: cannot parse '{line}'")
        rows.append(fields)
    if rows[0][0] != "search":
        fail(f"{path}: does not start with the search bound")
    if rows[-1][0] != "end" or int(float(rows[-1][1])) != len(rows) - 1:
        fail(f"{path}: cut short, no 'end' line with the count of the {len(rows) - 1} lines before it")
    if any(row[0] in ("search", "end") for row in rows[1:-1]):
        fail(f"{path}: 'search' or 'end' inside the file")
    return rows[1:-1], float(rows[0][1])


def sdc_commands(path):
    """Each command of an SDC file with its line number, comments and blank lines dropped."""
    commands = []
    pending, start = "", 0
    for number, line in enumerate(read_text(path).splitlines(), 1):
        stripped = line.strip()
        if not pending and (not stripped or stripped.startswith("#")):
            continue
        if not pending:
            start = number
        if stripped.endswith("\\"):
            pending += stripped[:-1] + " "
            continue
        commands.append((start, pending + stripped))
        pending = ""
    if pending:
        fail(f"{path}:{start}: the file ends inside a command")
    return commands


def split_command(path, number, command):
    """Tokens of an SDC command, with a bracketed [get_ports ...] or [get_clocks ...] kept whole."""
    tokens = []
    rest = command
    while rest.strip():
        rest = rest.lstrip()
        if rest.startswith("["):
            depth, end = 0, None
            for index, char in enumerate(rest):
                depth += {"[": 1, "]": -1}.get(char, 0)
                if depth == 0:
                    end = index
                    break
            if end is None:
                fail(f"{path}:{number}: cannot parse '{command}'")
            tokens.append(rest[:end + 1])
            rest = rest[end + 1:]
        elif rest.startswith("{*}"):
            match = re.match(r"\{\*\}\$(\w+)", rest)
            if not match:
                fail(f"{path}:{number}: cannot parse '{command}'")
            tokens.append(match.group(0))
            rest = rest[match.end():]
        else:
            match = re.match(r"[^\s\[]+", rest)
            tokens.append(match.group(0))
            rest = rest[match.end():]
    return tokens


def object_patterns(path, number, command, token, kind):
    """Patterns of a [get_ports ...] or [get_clocks ...] token."""
    match = re.fullmatch(r"\[" + kind + r"\s+(\{[^{}]*\}|[^\s{}\[\]]+)\]", token)
    if not match:
        fail(f"{path}:{number}: cannot parse '{command}'")
    return match.group(1).strip("{}").split()


def read_budgets(path):
    """Minimum budgets of the bus groups against the core clock, and the hold uncertainty. A port list
    may be given through a variable set to [get_ports ...] earlier in the file."""
    budgets = collections.defaultdict(list)
    uncertainty = []
    core_reference = False
    variables = {}
    for number, command in sdc_commands(path):
        words = command.split()
        if re.fullmatch(r"set\s+core\s+\[at_mean_arrival\s+clk\]", command):
            core_reference = True
        if words[0] == "set" and len(words) > 2 and words[2].startswith("[get_ports"):
            tokens = split_command(path, number, command)
            if len(tokens) != 3 or not re.fullmatch(r"\w+", tokens[1]):
                fail(f"{path}:{number}: cannot parse '{command}'")
            variables[tokens[1]] = object_patterns(path, number, command, tokens[2], "get_ports")
            continue
        if words[0] == "set_clock_uncertainty":
            tokens = split_command(path, number, command)
            if len(tokens) == 7 and tokens[1] in ("-setup", "-hold") and tokens[3] == "-from" and tokens[5] == "-to":
                # between two clocks, which read_window takes as the window of the clock pins
                continue
            if len(tokens) != 4 or tokens[1] not in ("-setup", "-hold") or tokens[3] not in ("[all_clocks]",):
                fail(f"{path}:{number}: cannot parse '{command}'")
            try:
                value = float(tokens[2])
            except ValueError:
                fail(f"{path}:{number}: cannot parse '{command}'")
            if tokens[1] == "-hold":
                uncertainty.append(value)
            continue
        if words[0] not in ("set_input_delay", "set_output_delay"):
            continue
        tokens = split_command(path, number, command)
        clock, edge, value, ports = None, None, None, None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("{*}$"):
                clock = token[4:]
            elif token == "-clock" and index + 1 < len(tokens):
                clock = "clock " + tokens[index + 1]
                index += 1
            elif token in ("-max", "-min") and index + 1 < len(tokens) and edge is None:
                edge = token[1:]
                try:
                    value = float(tokens[index + 1])
                except ValueError:
                    fail(f"{path}:{number}: cannot parse '{command}'")
                index += 1
            elif token == "-add_delay":
                pass
            elif token.startswith("[get_ports") and ports is None:
                ports = object_patterns(path, number, command, token, "get_ports")
            elif token.startswith("$") and token[1:] in variables and ports is None:
                ports = variables[token[1:]]
            else:
                fail(f"{path}:{number}: cannot parse '{command}'")
            index += 1
        if clock is None or edge is None or ports is None:
            fail(f"{path}:{number}: cannot parse '{command}'")
        direction = "input" if words[0] == "set_input_delay" else "output"
        for group in GROUPS:
            sample = f"{group}_x"
            if (direction == "output") != (group == "dn_out"):
                continue
            if edge == "min" and clock == "core" and any(fnmatch.fnmatchcase(sample, pattern) for pattern in ports):
                budgets[group].append((value, number, command))
    if not core_reference:
        fail(f"{path}: no 'set core [at_mean_arrival clk]', from which the budgets count")
    if len(uncertainty) != 1:
        fail(f"{path}: {len(uncertainty)} hold uncertainties on all clocks, not one")
    found = {}
    for group in GROUPS:
        if len(budgets[group]) != 1:
            fail(f"{path}: {len(budgets[group])} minimum budgets of {group}_* on the core clock, not one")
        found[group] = budgets[group][0][0]
    return found, uncertainty[0]


def read_window(path):
    """The window of the cfg_clk pin against the clk pin in mode shift. The shift constraints give it as
    hold uncertainty between the two clocks on top of the hold uncertainty of every clock (cfg_clk to
    clk: how early cfg_clk may come; clk to cfg_clk: how late), or as a source latency window of
    cfg_clk; both forms add up."""
    base = []
    between = {}
    latency = {"early": 0.0, "late": 0.0}
    latency_set = set()
    for number, command in sdc_commands(path):
        words = command.split()
        if words[0] == "set_clock_uncertainty":
            tokens = split_command(path, number, command)
            try:
                value = float(tokens[2])
            except (ValueError, IndexError):
                fail(f"{path}:{number}: cannot parse '{command}'")
            if len(tokens) == 4 and tokens[1] in ("-setup", "-hold") and tokens[3] == "[all_clocks]":
                if tokens[1] == "-hold":
                    base.append(value)
            elif len(tokens) == 7 and tokens[1] in ("-setup", "-hold") and tokens[3] == "-from" and tokens[5] == "-to":
                pair = (object_patterns(path, number, command, tokens[4], "get_clocks"),
                        object_patterns(path, number, command, tokens[6], "get_clocks"))
                if pair not in ((["cfg_clk"], ["clk"]), (["clk"], ["cfg_clk"])):
                    fail(f"{path}:{number}: cannot parse '{command}'")
                if tokens[1] == "-hold":
                    key = f"{pair[0][0]}>{pair[1][0]}"
                    if key in between:
                        fail(f"{path}:{number}: a second hold uncertainty from {pair[0][0]} to {pair[1][0]}")
                    between[key] = value
            else:
                fail(f"{path}:{number}: cannot parse '{command}'")
        elif words[0] == "set_clock_latency":
            tokens = split_command(path, number, command)
            if (len(tokens) != 5 or tokens[1] != "-source" or tokens[2] not in ("-early", "-late")
                    or object_patterns(path, number, command, tokens[4], "get_clocks") != ["cfg_clk"]):
                fail(f"{path}:{number}: cannot parse '{command}'")
            try:
                value = float(tokens[3])
            except ValueError:
                fail(f"{path}:{number}: cannot parse '{command}'")
            if tokens[2][1:] in latency_set:
                fail(f"{path}:{number}: a second {tokens[2]} latency of cfg_clk")
            latency_set.add(tokens[2][1:])
            latency[tokens[2][1:]] = value
    if len(base) != 1:
        fail(f"{path}: {len(base)} hold uncertainties on all clocks, not one")
    if not between and not latency_set:
        fail(f"{path}: sets no window between the clock pins, neither hold uncertainty between cfg_clk and clk "
             "nor a source latency of cfg_clk")
    from_cfg = between.get("cfg_clk>clk", base[0])
    from_clk = between.get("clk>cfg_clk", base[0])
    window = {"early": latency["early"] - (from_cfg - base[0]), "late": latency["late"] + (from_clk - base[0]),
              "base": base[0], "from_cfg_clk": from_cfg, "from_clk": from_clk, "latency": latency}
    if window["early"] > window["late"]:
        fail(f"{path}: the window of cfg_clk ends before it starts")
    return window


def read_margin(path):
    found = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if re.match(r"\s*(export\s+)?HOLD_SLACK_MARGIN\b", line):
            match = re.fullmatch(r"\s*(?:export\s+)?HOLD_SLACK_MARGIN\s*[:?]?=\s*(-?[0-9.]+)\s*", line)
            if not match:
                fail(f"{path}:{number}: cannot parse '{line}'")
            found.append(float(match.group(1)))
    if len(found) != 1:
        fail(f"{path}: {len(found)} settings of HOLD_SLACK_MARGIN, not one")
    return found[0]


def group_of(port):
    for group in GROUPS:
        if port.startswith(group + "_"):
            return group
    fail(f"port {port} is in no bus group")


def pairs(items, what):
    found = {}
    for item in items:
        if "=" not in item:
            fail(f"'{item}' is not {what}=FILE")
        key, path = item.split("=", 1)
        if key in found:
            fail(f"{what} {key} is given twice")
        found[key] = path
    return found


def bus_groups(mode, path, budgets, uncertainty, result, check):
    """Check the minimum budgets of one mode against its flat measurement."""
    rows, _ = read_rows(path)
    # In mode shift every scan flop takes its scan input, so most bus pins reach no timed endpoint in
    # either level, and their budgets bind nothing there. In mode func every bus pin must be timed.
    unchecked = [row for row in rows if row[0] == "unchecked"]
    shift = mode == "shift"
    if unchecked and not shift:
        fail(f"{mode}: {len(unchecked)} bus pins without a timed driver, such as {unchecked[0][2]} of {unchecked[0][1]}")
    if unchecked:
        print(f"{mode}	{len(unchecked)} bus pins reach no timed endpoint, such as {unchecked[0][2]} of {unchecked[0][1]}")
    result.setdefault("untimed", {})[mode] = len(unchecked)
    references = {row[1]: float(row[2]) for row in rows if row[0] == "reference"}
    if len(references) != 8:
        fail(f"{mode}: {len(references)} bank references, not 8")
    banks = sorted(references)

    # A dn_out pin whose driver also drives another bank's dn_in pin is captured in that bank; the
    # others are the bottom row's, which the top captures
    bank_drivers = {row[4] for row in rows if row[0] == "input" and group_of(row[2]) == "dn_in"}
    figures = collections.defaultdict(list)
    top = collections.defaultdict(list)
    tied = collections.defaultdict(int)
    for row in rows:
        if row[0] == "input":
            figures[(group_of(row[2]), row[1])].append((float(row[3]), row[2], row[4]))
        elif row[0] == "output":
            if group_of(row[2]) != "dn_out":
                fail(f"{mode}: output figure of {row[2]} of {row[1]}, which is no dn_out pin")
            if row[4] in bank_drivers:
                figures[("dn_out", row[1])].append((float(row[3]), row[2], row[4]))
            else:
                top[row[1]].append((float(row[5]), float(row[3]), row[2], row[4]))
        elif row[0] == "tied":
            tied[(group_of(row[2]), row[1])] += 1

    groups = {}
    for group in GROUPS:
        per_bank = {}
        for bank in banks:
            values = figures.get((group, bank), [])
            if group == "dn_out" and not values and top.get(bank):
                per_bank[bank] = {"top": len(top[bank])}
                continue
            if not values and not tied[(group, bank)]:
                if shift:
                    per_bank[bank] = {"untimed": True}
                    print(f"{mode}\t{group}\t{bank}\tno pin timed")
                    continue
                fail(f"{mode}: no {group} figures in {bank}")
            if values and tied[(group, bank)]:
                fail(f"{mode}: {group} of {bank} is tied in part")
            if values:
                # inputs: the earliest arrival binds; outputs: the latest requirement, written as the
                # output budget, where the smallest binds
                value, port, driver = min(values)
                per_bank[bank] = {"pins": len(values), "worst": value, "port": port, "driver": driver}
                if group == "dn_out" and top.get(bank):
                    per_bank[bank]["top"] = len(top[bank])
                print(f"{mode}\t{group}\t{bank}\t{len(values)} pins\tworst {value:.1f}\t{port}\t{driver}")
            else:
                per_bank[bank] = {"tied": tied[(group, bank)]}
                print(f"{mode}\t{group}\t{bank}\t{tied[(group, bank)]} pins tied")
        measured = [(entry["worst"], bank) for bank, entry in per_bank.items() if "worst" in entry]
        if not measured:
            what = " captured in another bank" if group == "dn_out" else ""
            fail(f"{mode}: no figures for {group}{what}")
        if shift and len(measured) < 2:
            fail(f"{mode}: {group} is timed in {len(measured)} bank, too few to judge its budget")
        worst_value, worst_bank = min(measured)
        worst = per_bank[worst_bank]
        budget = budgets[group]
        allowed = worst_value + (uncertainty if group == "dn_out" else 0.0)
        guard = allowed - budget
        groups[group] = {"banks": per_bank, "worst": worst_value, "bank": worst_bank, "port": worst["port"],
                         "driver": worst["driver"], "allowed": allowed, "budget": budget, "guard": guard}
        if group == "dn_out":
            text = (f"{mode} {group} minimum budget {budget:g} ps, smallest measured between banks "
                    f"{worst_value:.2f} ps + hold uncertainty {uncertainty:g} ps = {allowed:.2f} ps, guard "
                    f"{guard:.2f} ps ({worst['port']} of {worst_bank} driven by {worst['driver']})")
        else:
            text = (f"{mode} {group} minimum budget {budget:g} ps, earliest arrival {worst_value:.2f} ps, "
                    f"guard {guard:.2f} ps ({worst['port']} of {worst_bank} from {worst['driver']})")
        check(f"budget {group} {mode}", guard >= 0, text)
    result["groups"][mode] = groups

    # The top's capture of the bottom row, which the slice repairs for hold on its own side of the pin
    if not top:
        fail(f"{mode}: every dn_out pin is captured in a bank, none in the top")
    per_bank = {}
    for bank in sorted(top):
        slack, value, port, driver = min(top[bank])
        budget_value, budget_port = min((item[1], item[2]) for item in top[bank])
        per_bank[bank] = {"pins": len(top[bank]), "slack": slack, "port": port, "driver": driver,
                          "worst": budget_value, "worst_port": budget_port}
        print(f"{mode}\tdn_out to the top\t{bank}\t{len(top[bank])} pins\tworst slack {slack:.1f}\t{port}\t"
              f"worst {budget_value:.1f}\t{budget_port}")
    slack_bank = min(per_bank, key=lambda bank: per_bank[bank]["slack"])
    budget_bank = min(per_bank, key=lambda bank: per_bank[bank]["worst"])
    entry = per_bank[slack_bank]
    result["top"][mode] = {"banks": per_bank, "slack": entry["slack"], "bank": slack_bank, "port": entry["port"],
                           "worst": per_bank[budget_bank]["worst"], "worst_bank": budget_bank,
                           "allowed": per_bank[budget_bank]["worst"] + uncertainty}
    check(f"top capture {mode}", entry["slack"] >= 0,
          f"{mode} dn_out captured in the top, worst hold slack in the slice {entry['slack']:.2f} ps at "
          f"{entry['port']} of {slack_bank}, smallest output budget measured {per_bank[budget_bank]['worst']:.2f} ps "
          f"({per_bank[budget_bank]['worst_port']} of {budget_bank}), which the top repairs")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--flat", nargs="+", required=True, help="MODE=FILE from the flat measurement")
    parser.add_argument("--alone", nargs="+", required=True, help="MODE=FILE from the bank alone")
    parser.add_argument("--clocks", nargs="+", required=True, help="CORNER=FILE, flat measurements of the clock pins")
    parser.add_argument("--bank-sdc", required=True, help="the bank's functional constraints")
    parser.add_argument("--shift-sdc", required=True, help="the bank's shift constraints")
    parser.add_argument("--config", required=True, help="the bank's flow configuration")
    parser.add_argument("--json", help="write every figure and check here")
    args = parser.parse_args()

    flat = pairs(args.flat, "MODE")
    alone = pairs(args.alone, "MODE")
    clock_files = pairs(args.clocks, "CORNER")
    if set(clock_files) != set(CORNERS):
        fail(f"clock pins must be measured at {' and '.join(CORNERS)}, not {' and '.join(sorted(clock_files)) or 'none'}")
    if set(flat) != set(MODES) or set(alone) != set(MODES):
        fail(f"modes must be {' and '.join(MODES)}: flat {sorted(flat)}, alone {sorted(alone)}")
    sdc = {"func": args.bank_sdc, "shift": args.shift_sdc}
    budgets, uncertainty = {}, {}
    for mode in MODES:
        budgets[mode], uncertainty[mode] = read_budgets(sdc[mode])
    window = read_window(args.shift_sdc)
    margin = read_margin(args.config)

    result = {"inputs": {"flat": flat, "alone": alone, "clocks": clock_files, "bank_sdc": args.bank_sdc,
                         "shift_sdc": args.shift_sdc, "config": args.config},
              "budgets": budgets, "hold_uncertainty": uncertainty, "window": window, "margin": margin,
              "window_margin": {"margin": WINDOW_MARGIN, "early": window["early"] + WINDOW_MARGIN,
                                "late": window["late"] - WINDOW_MARGIN, "corners": {}},
              "groups": {}, "top": {}, "clocks": {}, "hold": {}, "checks": []}

    def check(name, passed, text):
        result["checks"].append({"name": name, "pass": passed, "text": text})
        print(f"bank budgets: {'PASS' if passed else 'MISS'}, {text}")

    # Bus groups in each mode
    for mode in MODES:
        bus_groups(mode, flat[mode], budgets[mode], uncertainty[mode], result, check)

    # Skew between the clock pins of each bank, at each corner
    for corner in sorted(clock_files):
        rows, _ = read_rows(clock_files[corner])
        pins = {}
        for row in rows:
            if row[0] == "clock":
                if (row[1], row[2]) in pins:
                    fail(f"{corner}: {row[1]}/{row[2]} is measured twice")
                pins[(row[1], row[2])] = [float(value) for value in row[3:7]] + [row[7], row[8]]
        clock_banks = sorted({bank for bank, _ in pins})
        if len(clock_banks) != 8:
            fail(f"{corner}: clock pins of {len(clock_banks)} banks, not 8")
        per_bank = {}
        for bank in clock_banks:
            for pin in CLOCK_PINS:
                if (bank, pin) not in pins:
                    fail(f"{corner}: no arrival at {bank}/{pin}")
            clk = pins[(bank, "clk")]
            cfg = pins[(bank, "cfg_clk")]
            # early cfg_clk against late clk, and late cfg_clk against early clk, each from the point
            # on the pin's net (driver outside or leaf inside) that gives the wider bound
            low = cfg[0] - clk[3]
            high = cfg[3] - clk[0]
            mean = (cfg[2] + cfg[3]) / 2 - (clk[2] + clk[3]) / 2
            per_bank[bank] = {"low": low, "high": high, "mean": mean,
                              "clk": {"driver": clk[0:2], "leaf": clk[2:4], "driver_pin": clk[4], "leaf_pins": clk[5]},
                              "cfg_clk": {"driver": cfg[0:2], "leaf": cfg[2:4], "driver_pin": cfg[4], "leaf_pins": cfg[5]}}
            print(f"{corner}\tclock skew\t{bank}\tmean {mean:.1f}\tbound {low:.1f} to {high:.1f}")
        low = min(per_bank.values(), key=lambda entry: entry["low"])["low"]
        high = max(per_bank.values(), key=lambda entry: entry["high"])["high"]
        low_bank = min(per_bank, key=lambda bank: per_bank[bank]["low"])
        high_bank = max(per_bank, key=lambda bank: per_bank[bank]["high"])
        result["clocks"][corner] = {"banks": per_bank, "low": low, "high": high}
        check(f"clock window {corner}", window["early"] <= low and high <= window["late"],
              f"{corner} cfg_clk against clk at the bank pins {low:.2f} ({low_bank}) to {high:.2f} ps ({high_bank}), "
              f"window {window['early']:g} to {window['late']:g} ps")
        inner = result["window_margin"]
        low_guard = low - inner["early"]
        high_guard = inner["late"] - high
        inner["corners"][corner] = {"low": low, "low_bank": low_bank, "high": high, "high_bank": high_bank,
                                    "low_guard": low_guard, "high_guard": high_guard}
        check(f"clock margin {corner}", low_guard >= 0 and high_guard >= 0,
              f"{corner} clock pins {WINDOW_MARGIN:g} ps inside their window, bound {low:.2f} ({low_bank}) to "
              f"{high:.2f} ps ({high_bank}) within {inner['early']:g} to {inner['late']:g} ps, "
              f"guard {low_guard:.2f} ps early and {high_guard:.2f} ps late")

    # Hold loss of one-clock register paths, bank alone against the same endpoint in the slice
    def same_clock(row):
        return row[3] == "register" and row[4] == row[5] and row[4] != "none"

    for mode in sorted(flat):
        rows, flat_search = read_rows(flat[mode])
        alone_rows, alone_search = read_rows(alone[mode])
        if alone_search < flat_search + max(margin, 0.0):
            fail(f"{mode}: the bank alone is searched to {alone_search:g} ps of slack, which must reach "
                 f"the slice's {flat_search:g} ps plus the margin, so that an endpoint missing alone is a loss")
        alone_all = {}
        for row in alone_rows:
            if row[0] == "endpoint":
                alone_all[row[1]] = row
        alone_slack = {name: float(row[2]) for name, row in alone_all.items() if same_clock(row)}
        in_slice = collections.defaultdict(list)
        for row in rows:
            if row[0] == "endpoint" and same_clock(row):
                in_slice[row[1]].append(float(row[2]))
        if not alone_slack or not in_slice:
            fail(f"{mode}: no register endpoints")
        losses = []
        missing = []
        elsewhere = 0
        for endpoint, slacks in in_slice.items():
            worst = min(slacks)
            if endpoint in alone_slack:
                losses.append((alone_slack[endpoint] - worst, endpoint, alone_slack[endpoint], worst))
            elif endpoint in alone_all:
                # alone, its worst path starts at a port or another clock, which the budgets cover
                elsewhere += 1
            else:
                missing.append((endpoint, worst))
        if not losses:
            fail(f"{mode}: no endpoint of the bank alone is found in the slice")
        losses.sort()
        worst = losses[-1]
        values = [loss[0] for loss in losses]
        entry = {"endpoints": len(losses), "median": statistics.median(values), "worst": worst[0],
                 "endpoint": worst[1], "alone": worst[2], "slice": worst[3], "elsewhere_alone": elsewhere,
                 "missing_alone": len(missing), "only_alone": len(set(alone_slack) - set(in_slice)),
                 "flat_search": flat_search, "alone_search": alone_search}
        result["hold"][mode] = entry
        print(f"{mode}\thold loss\t{len(losses)} endpoints\tmedian {entry['median']:.2f}\tworst {worst[0]:.2f}\t"
              f"{worst[1]}\talone {worst[2]:.2f}, in the slice {worst[3]:.2f}")
        check(f"hold loss {mode}", worst[0] <= margin,
              f"{mode} worst hold loss {worst[0]:.2f} ps at {worst[1]} (alone {worst[2]:.2f}, in the slice "
              f"{worst[3]:.2f}), median {entry['median']:.2f} ps over {len(losses)} endpoints, margin {margin:g} ps")
        if missing:
            endpoint, slack = min(missing, key=lambda item: item[1])
            check(f"hold search {mode}", False,
                  f"{mode} {len(missing)} one-clock endpoints under {flat_search:g} ps in the slice have no slack "
                  f"under {alone_search:g} ps alone, a loss over {alone_search - flat_search:g} ps, such as "
                  f"{endpoint} ({slack:.2f} in the slice)")

    if args.json:
        result["written"] = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
        with open(args.json + ".new", "w") as handle:
            json.dump(result, handle, indent=1, sort_keys=True)
        os.replace(args.json + ".new", args.json)
    misses = [item["name"] for item in result["checks"] if not item["pass"]]
    if misses:
        print(f"bank budgets: FAIL, {len(misses)} of {len(result['checks'])} checks missed: {', '.join(misses)}")
        sys.exit(1)
    print(f"bank budgets: PASS, {len(result['checks'])} checks")


if __name__ == "__main__":
    main()
