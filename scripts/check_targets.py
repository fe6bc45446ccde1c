#!/usr/bin/env python3
# Targets beyond the sign-off command

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

SLVT_MAX_PCT = 35.0
UTILIZATION_PCT = (45.0, 60.0)
SKEW_SHARE = 0.05
SKEW_FLOOR_PS = 30.0
CORNERS = ("slow", "fast")
CLOCKS = ("clk", "cfg_clk")

# Release 1.1 clock limits, from Clocking in the design plan
TOP_PORT_MAX_PS = 400.0
BANK_PORT_INSERTION_MAX_PS = 160.0

# Release 1.1 power limit: the slice's power at sign-off, with its eight banks, no higher than release
# 1.0's (*Release 1.0*, section Sign-off excerpts)
SLICE_POWER_MAX_MW = 469.34

rows = []


def record(target, limit, measured, passed):
    state = "PASS" if passed else "FAIL"
    rows.append((target, limit, measured, state))
    print(f"targets: {state} {target}: {measured}")


def unmeasured(target, limit, reason):
    record(target, limit, f"not measured, {reason}", False)


def read_lefs(paths):
    masters = {}
    site = None
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    name = words[1]
                    if words[0] == "MACRO":
                        masters.setdefault(name, {"class": "", "area": 0.0})
                elif words[0] == "CLASS" and name in masters:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and name is not None and len(words) >= 4:
                    width, height = float(words[1]), float(words[3])
                    if name in masters:
                        masters[name]["area"] = width * height
                    elif site is None:
                        site = (width, height)
    return masters, site


def read_def(path, masters, site):
    units = None
    rows_box = None
    counts = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "ROW":
                x, y, count_x, count_y, step_x = (float(words[3]), float(words[4]), int(words[7]), int(words[9]), float(words[11]))
                right = x + max(count_x - 1, 0) * step_x + site[0] * units
                top = y + count_y * site[1] * units
                box = (x, y, right, top)
                rows_box = box if rows_box is None else (min(rows_box[0], x), min(rows_box[1], y), max(rows_box[2], right), max(rows_box[3], top))
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif in_components and words[0] == "-" and len(words) > 2:
                counts[words[2]] = counts.get(words[2], 0) + 1
    if units is None or rows_box is None:
        raise ValueError(f"{path} has no units or rows")
    missing = sorted(name for name in counts if name not in masters)
    if missing:
        raise ValueError(f"{path} uses masters that no LEF gives, such as {', '.join(missing[:3])}")
    core = (rows_box[2] - rows_box[0]) * (rows_box[3] - rows_box[1]) / units / units
    return counts, core


def sort_cells(counts, masters):
    layout = {"logic": 0, "slvt": 0, "cell_area": 0.0, "macro_area": 0.0, "blocks": {}}
    for name, count in counts.items():
        kind = masters[name]["class"]
        area = masters[name]["area"] * count
        if kind.startswith("CORE SPACER"):
            continue
        if kind.startswith("BLOCK"):
            layout["macro_area"] += area
            layout["blocks"][name] = layout["blocks"].get(name, 0) + count
            continue
        layout["cell_area"] += area
        if kind.startswith("CORE WELLTAP"):
            continue
        layout["logic"] += count
        if name.endswith("_SL"):
            layout["slvt"] += count
    return layout


def check_layouts(args):
    slvt_limit = f"at most {SLVT_MAX_PCT:.0f}% of cells"
    use_limit = f"{UTILIZATION_PCT[0]:.0f} to {UTILIZATION_PCT[1]:.0f}%"
    levels = {}
    try:
        masters, site = read_lefs(args.lef)
        if site is None:
            raise ValueError("no LEF gives the row site")
        for level, path in (("bank", args.bank_def), ("slice", args.slice_def)):
            print(f"targets: reading {path}")
            counts, core = read_def(path, masters, site)
            levels[level] = sort_cells(counts, masters)
            levels[level]["core"] = core
    except (OSError, ValueError, IndexError) as error:
        for target in ("SLVT share, bank", "SLVT share, slice top", "SLVT share, chip"):
            unmeasured(target, slvt_limit, error)
        for target in ("utilization, bank", "utilization, slice"):
            unmeasured(target, use_limit, error)
        return

    bank, top = levels["bank"], levels["slice"]
    copies = top["blocks"].get("pb_bank", 0)
    for target, layout in (("SLVT share, bank", bank), ("SLVT share, slice top", top)):
        share = 100.0 * layout["slvt"] / layout["logic"] if layout["logic"] else 100.0
        record(target, slvt_limit, f"{share:.1f}% ({layout['slvt']:,} of {layout['logic']:,})",
               layout["logic"] > 0 and share <= SLVT_MAX_PCT)

    # Count each bank by its contents
    slvt = top["slvt"] + copies * bank["slvt"]
    logic = top["logic"] + copies * bank["logic"]
    share = 100.0 * slvt / logic if logic else 100.0
    record("SLVT share, chip", slvt_limit, f"{share:.1f}% ({slvt:,} of {logic:,}, {copies} banks)",
           copies > 0 and share <= SLVT_MAX_PCT)

    used = 100.0 * (bank["cell_area"] + bank["macro_area"]) / bank["core"]
    record("utilization, bank", use_limit,
           f"{used:.1f}% ({bank['cell_area']:,.0f} um2 of cells and {bank['macro_area']:,.0f} of SRAMs in {bank['core']:,.0f})",
           UTILIZATION_PCT[0] <= used <= UTILIZATION_PCT[1])

    contents = top["cell_area"] + copies * (bank["cell_area"] + bank["macro_area"])
    used = 100.0 * contents / top["core"]
    record("utilization, slice", use_limit,
           f"{used:.1f}% ({contents:,.0f} um2 with {copies} banks by their contents, in {top['core']:,.0f})",
           copies > 0 and UTILIZATION_PCT[0] <= used <= UTILIZATION_PCT[1])


def check_floorplan(args):
    items = {"bank channels": "channels between banks", "port edges": "slice pins on the south edge",
             "port order": "south-edge pin order"}
    limits = {"bank channels": "at most 10 um", "port edges": "every signal port",
              "port order": "lanes interleaved from the west, then the interface tables"}
    found = {}
    try:
        with open(args.floorplan_log) as handle:
            for line in handle:
                match = re.match(r"^(PASS|FAIL)\s+(bank channels|port edges|port order)\s+(.*)$", line.rstrip())
                if match:
                    found[match.group(2)] = (match.group(1), match.group(3))
    except OSError as error:
        found = {}
        reason = str(error)
    else:
        reason = f"no result in {args.floorplan_log}"
    for item, target in items.items():
        if item not in found:
            unmeasured(target, limits[item], reason)
        else:
            state, value = found[item]
            record(target, limits[item], value, state == "PASS")


def read_clock(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 3 or words[0] not in CLOCKS:
                continue
            clock, kind = words[0], words[1]
            entry = figures.setdefault(clock, {"banks": {}})
            if kind == "port":
                entry["port"] = float(words[2])
            elif kind == "registers" and len(words) >= 5:
                entry["count"] = int(words[2])
                entry["mean"] = float(words[4])
            elif kind == "port_registers" and len(words) >= 11:
                entry["ports"] = int(words[2])
                entry["min"], entry["max"], entry["worst"] = float(words[4]), float(words[6]), float(words[8])
                entry["worst_pin"] = words[10]
            elif kind == "port_registers_mean" and len(words) >= 5:
                entry["mean_ports"] = int(words[2])
                entry["port_mean"] = float(words[4])
            elif kind == "port_registers_late" and len(words) >= 5:
                entry["late_ports"] = int(words[2])
                entry["late"] = float(words[4])
            elif kind == "bank":
                entry["banks"][words[2]] = float(words[3]) if len(words) >= 4 else None
            elif kind == "bank_registers" and len(words) >= 6:
                entry.setdefault("bank_means", {})[words[2]] = float(words[5])
            elif kind == "insertion" and len(words) >= 6:
                entry.setdefault("insertions", {})[words[2]] = float(words[5])
    return figures


def skew_limit(period):
    return max(SKEW_SHARE * period, SKEW_FLOOR_PS)


def check_clocks(args, periods):
    figures = {}
    for level in ("pb_bank", "pb_slice", "flat"):
        for corner in CORNERS:
            path = os.path.join(args.clock_dir, f"{level}_{corner}.txt")
            try:
                figures[level, corner] = read_clock(path)
            except (OSError, ValueError, IndexError) as error:
                figures[level, corner] = {"error": f"{path}: {error}"}

    # Port registers at each level, against the mean of the level's registers
    for level in ("pb_bank", "pb_slice"):
        for corner in CORNERS:
            for clock in CLOCKS:
                limit_ps = skew_limit(periods[clock])
                target = f"{clock} port registers, {level}, {corner}"
                limit = f"within {limit_ps:.1f} ps of the mean"
                entry = figures[level, corner].get(clock, {})
                if "worst" not in entry or "mean" not in entry:
                    unmeasured(target, limit, figures[level, corner].get("error", "no arrivals in the clock report"))
                    continue
                record(target, limit,
                       f"{entry['worst']:.1f} ps off a mean insertion of {entry['mean']:.1f} ps "
                       f"({entry['ports']:,} of {entry['count']:,} registers)",
                       entry["worst"] <= limit_ps)

    # Mean arrival at the top's clk port registers, midway between early and late as sign-off takes its
    # clock latency, with the late mean that the clock tree stage balances beside it
    target = "clk port registers, pb_slice, slow, mean"
    limit = f"at most {TOP_PORT_MAX_PS:.0f} ps"
    entry = figures["pb_slice", "slow"].get("clk", {})
    if "port_mean" not in entry or "late" not in entry:
        unmeasured(target, limit, figures["pb_slice", "slow"].get("error", "no port register means in the clock report"))
    else:
        record(target, limit, f"{entry['port_mean']:.1f} ps mean of {entry['mean_ports']:,} registers "
               f"({entry['late']:.1f} ps late)", entry["mean_ports"] > 0 and entry["port_mean"] <= TOP_PORT_MAX_PS)

    # Bank registers of every copy against the top's, by the slice's arrival at the pin and the bank's
    # insertion behind it, timed alone with the edge that the slice gives that bank's pin
    for clock in CLOCKS:
        for corner in CORNERS:
            limit_ps = skew_limit(periods[clock])
            target = f"{clock} top to bank registers, {corner}, pin and insertion"
            limit = f"within {limit_ps:.1f} ps"
            top = figures["pb_slice", corner].get(clock, {})
            bank = figures["pb_bank", corner].get(clock, {})
            if "mean" not in top or "port" not in bank or not top.get("banks"):
                unmeasured(target, limit, "no arrivals at both levels")
                continue
            if None in top["banks"].values():
                unmeasured(target, limit, "no arrival at " + ", ".join(name for name, pin in top["banks"].items() if pin is None))
                continue
            insertions = bank.get("insertions", {})
            missing = sorted(set(top["banks"]) - set(insertions))
            if missing:
                unmeasured(target, limit, "no bank insertion with the edge of " + ", ".join(missing))
                continue
            offsets = {name: pin + insertions[name] - bank["port"] - top["mean"] for name, pin in top["banks"].items()}
            worst = max(offsets, key=lambda name: abs(offsets[name]))
            pins = sorted(top["banks"].values())
            behind = sorted(insertions[name] - bank["port"] for name in top["banks"])
            record(target, limit,
                   f"{worst} {offsets[worst]:+.1f} ps ({len(offsets)} banks: pins at {pins[0]:.1f} to {pins[-1]:.1f}, "
                   f"bank insertion {behind[0]:.1f} to {behind[-1]:.1f}, top mean {top['mean']:.1f})",
                   len(offsets) > 0 and abs(offsets[worst]) <= limit_ps)

    # The same from the flat slice, where each bank's wires are read under its instance
    for clock in CLOCKS:
        for corner in CORNERS:
            limit_ps = skew_limit(periods[clock])
            target = f"{clock} top to bank registers, {corner}, flat"
            limit = f"within {limit_ps:.1f} ps"
            flat = figures["flat", corner].get(clock, {})
            if "mean" not in flat or not flat.get("bank_means"):
                unmeasured(target, limit, figures["flat", corner].get("error", "no arrivals at the banks' registers"))
                continue
            unreached = sorted(set(flat["banks"]) - set(flat["bank_means"]))
            if unreached:
                unmeasured(target, limit, "no arrivals at the registers of " + ", ".join(unreached))
                continue
            offsets = {name: mean - flat["mean"] for name, mean in flat["bank_means"].items()}
            worst = max(offsets, key=lambda name: abs(offsets[name]))
            record(target, limit,
                   f"{worst} {offsets[worst]:+.1f} ps ({len(offsets)} banks from {min(offsets.values()):+.1f} to "
                   f"{max(offsets.values()):+.1f}, top mean {flat['mean']:.1f})",
                   abs(offsets[worst]) <= limit_ps)


def check_insertion(args):
    target = "clk port registers, pb_bank, slow view, behind the pin"
    limit = f"at most {BANK_PORT_INSERTION_MAX_PS:.0f} ps"
    means = {}
    try:
        with open(args.bank_insertion) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if len(words) != 3 or words[0] not in CLOCKS:
                    raise ValueError(f"unread line '{line.strip()}'")
                means[words[0]] = (float(words[1]), int(words[2]))
    except (OSError, ValueError) as error:
        unmeasured(target, limit, f"{args.bank_insertion}: {error}")
        return
    if "clk" not in means:
        unmeasured(target, limit, f"no clk insertion in {args.bank_insertion}")
        return
    mean, count = means["clk"]
    record(target, limit, f"{mean:.1f} ps mean of {count:,} registers",
           count > 0 and mean <= BANK_PORT_INSERTION_MAX_PS)


def check_latency(args, goals):
    limit_cycles = goals.get("bench_read_latency_max_cycles")
    target = "read latency, flat netlist"
    limit = f"at most {limit_cycles} cycles, equal for every bank"
    if limit_cycles is None or goals.get("bench_read_latency_spread_cycles") != 0:
        unmeasured(target, limit, "no latency goal in the limits")
        return
    if not os.path.isfile(args.latency_log):
        unmeasured(target, limit, f"no simulation log {args.latency_log}")
        return

    # Refuse a log from before the slice layout, which cannot come from its netlist
    if os.path.isfile(args.slice_def) and os.path.getmtime(args.latency_log) < os.path.getmtime(args.slice_def):
        unmeasured(target, limit, f"{args.latency_log} is older than {args.slice_def}")
        return
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "latency_check.py")
    result = subprocess.run([sys.executable, script, "--limit", str(int(limit_cycles)), args.latency_log],
                            capture_output=True, text=True)
    lines = result.stdout.strip().splitlines()
    for line in lines:
        print(f"  {line}")
    verdict = lines[-1] if lines else f"no output, exit {result.returncode}"
    failures = [line for line in lines if ": FAIL" in line]
    measured = verdict.split(", ", 1)[-1] if result.returncode == 0 else "; ".join(failures[:3]) or verdict
    record(target, limit, measured, result.returncode == 0)


def check_power(args):
    """The slice's power at sign-off, with each bank counted by its own sign-off, from the slice's report."""
    target = "power, pb_slice, at sign-off"
    limit = f"at most {SLICE_POWER_MAX_MW:.2f} mW"
    try:
        with open(args.slice_report) as handle:
            report = json.load(handle)
        power = report["checks"]["power"]
        status = power["status"]
        value = power["figures"]["power_mw"]["value"]
        notes = power.get("notes", [])
    except (OSError, ValueError, KeyError, TypeError) as error:
        unmeasured(target, limit, f"{args.slice_report}: no power figure ({error.__class__.__name__}: {error})")
        return
    if status != "pass":
        unmeasured(target, limit, f"the power check of {args.slice_report} did not pass ({status})")
        return
    banks = [note for note in notes if re.match(r"each pb_bank counts with the [0-9.]+ mW of its own run$", note)]
    if not banks:
        unmeasured(target, limit, f"{args.slice_report} counts no bank power, so it holds the top alone")
        return
    if not isinstance(value, (int, float)):
        unmeasured(target, limit, f"{args.slice_report}: power '{value}' is not a number")
        return
    bank_mw = re.search(r"([0-9.]+) mW", banks[0]).group(1)
    record(target, limit, f"{value:.2f} mW at the typical corner on the workload, each bank at {bank_mw} mW",
           value <= SLICE_POWER_MAX_MW)


def slug(target):
    return "targets-" + re.sub(r"[^a-z0-9]+", "-", target.lower()).strip("-")


# A row that keeps a target open gives the best figure measured for it as "best FIGURE UNIT", and a
# measurement gives its figure first
BEST = re.compile(r"\bbest (-?[0-9][0-9,]*(?:\.[0-9]+)?) (ps|mW|um|%)(?![A-Za-z])")
FIGURE = re.compile(r"^(-?[0-9][0-9,]*(?:\.[0-9]+)?) ?(ps|mW|um|%)(?![A-Za-z])")


def number(text):
    return float(text.replace(",", ""))


def worse_than_listed(row_text, limit, measured):
    """None where the measured figure is no worse than the row's best figure, else the reason."""
    best = BEST.search(row_text)
    if not best:
        return "the row gives no best figure"
    found = FIGURE.match(measured)
    if not found:
        return f"no figure measured to hold against the listed best {best.group(1)} {best.group(2)}"
    if found.group(2) != best.group(2):
        return f"measured in {found.group(2)}, listed in {best.group(2)}"
    value, listed = number(found.group(1)), number(best.group(1))
    if limit.startswith("at most"):
        worse = value > listed
    elif limit.startswith("at least"):
        worse = value < listed
    else:
        return f"no direction in the limit '{limit}' to hold the listed best against"
    if worse:
        return f"{found.group(1)} {found.group(2)} is worse than the listed best {best.group(1)} {best.group(2)}"
    return None


def apply_pending(path):
    """Rows of the pending list keyed targets-SLUG leave a failing target open while it measures no worse
    than the best figure that the row gives. A row whose target passes or is missing fails, as sign-off
    treats its own rows, and so does a row whose target measures worse than its best figure."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        record("pending list", "readable", f"cannot read {path}: {error.strerror}", False)
        return
    texts = {}
    for line in lines:
        if line.strip() and line.split()[0].startswith("targets-"):
            key = line.split()[0]
            texts[key] = line[len(key):].strip()
    by_slug = {slug(row[0]): index for index, row in enumerate(rows)}
    for key in sorted(texts):
        if key not in by_slug:
            record(f"pending row {key}", "names a target", "no target of that name", False)
            continue
        index = by_slug[key]
        target, limit, measured, state = rows[index]
        if state == "PASS":
            record(f"pending row {key}", "a target that fails", f"{target} passes, so the row must go", False)
            continue
        reason = worse_than_listed(texts[key], limit, measured)
        if reason:
            record(f"pending row {key}", "no worse than its best figure", reason, False)
        else:
            rows[index] = (target, limit, measured, "OPEN")
            print(f"targets: OPEN {target}: listed as {key} in {path}")


def read_limits(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    periods = {}
    for clock in limits["timing"]["clock"]:
        if clock["name"] in CLOCKS and "func" in clock.get("modes", ["func"]):
            periods[clock["name"]] = 1000.0 * clock["period_ns"]
    goals = {}
    for goal in limits.get("goal", []):
        goals[goal["figure"]] = goal.get("max", goal.get("min"))
    return periods, goals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limits", required=True)
    parser.add_argument("--bank-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--floorplan-log", required=True)
    parser.add_argument("--clock-dir", required=True)
    parser.add_argument("--bank-insertion", required=True)
    parser.add_argument("--latency-log", required=True)
    parser.add_argument("--slice-report", required=True, help="report.json of the slice's full sign-off")
    parser.add_argument("--pending",
                        help="the pending list, whose targets-* rows leave failing targets open at their best figures")
    args = parser.parse_args()

    periods, goals = read_limits(args.limits)
    if set(periods) != set(CLOCKS):
        print(f"targets: FAIL, the limits give periods for {sorted(periods)}, not {list(CLOCKS)}")
        return 1
    check_layouts(args)
    check_floorplan(args)
    check_clocks(args, periods)
    check_insertion(args)
    check_latency(args, goals)
    check_power(args)
    if args.pending:
        apply_pending(args.pending)

    # Print the table
    widths = [max(len(row[column]) for row in rows + [("target", "limit", "measured", "result")]) for column in range(4)]
    print()
    for row in [("target", "limit", "measured", "result")] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    failed = sum(row[3] == "FAIL" for row in rows)
    opened = sum(row[3] == "OPEN" for row in rows)
    print(f"targets: {len(rows) - failed - opened} passed, {opened} open, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
