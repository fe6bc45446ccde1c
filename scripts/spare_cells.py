#!/usr/bin/env python3
"""Spare cells of one level. No make target runs this check while release 1.2 is not made; make targets
ran it on both levels at d16ef7a (Spare cells in the plan)."""

import argparse
import json
import os
import sys

# Leave no compiled copy of the imported rules in the scripts folder
sys.dont_write_bytecode = True

# The cluster's cells are kept in SPARE_CLUSTER beside the rules of the roles, which count the spares
# by the same table
import cells_by_role as roles
from cells_by_role import Bad, SPARE_CLUSTER, SPARE_NAME

# Largest distance from a register or logic cell to every cell of its nearest complete cluster
REACH_UM = 25.0
SERVED_ROLES = ("registers", "logic")
TIE_KIND = "tielo"
LIST_COLUMNS = ["instance", "master", "x", "y", "orient", "cluster"]
PLACEMENTS = ("PLACED", "FIXED", "COVER")
TURNED = ("E", "W", "FE", "FW")
CHECKS = ("kinds", "coverage", "ties", "unmoved")


def read_layout(path):
    """Units, the placement of every component, and the nets that touch a spare cell or carry a spare name."""
    units = None
    places = {}
    nets = {}
    section = None
    statement = []
    net = None
    declared = {}
    counted = {"COMPONENTS": 0, "NETS": 0}
    try:
        handle = open(path)
    except OSError as error:
        raise Bad(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS") and len(words) == 3 and words[1].isdigit():
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if statement or net is not None:
                    raise Bad(f"{path}: a statement of {section} has no end")
                if counted[section] != declared[section]:
                    raise Bad(f"{path} declares {declared[section]} {section} but holds {counted[section]}")
                section = None
                continue
            if words[0] == "-":
                counted[section] += 1

            # Gather each component up to its semicolon
            if section == "COMPONENTS":
                statement += words
                if statement[-1] == ";":
                    name, place = read_component(path, statement)
                    places[name] = place
                    statement = []
                continue

            # Take the connections of each net before its first '+'; routing follows it
            if words[0] == "-" and net is None:
                net = {"name": roles.unescape(words[1]), "pins": [], "open": True}
                words = words[2:]
            if net is None:
                raise Bad(f"{path}: unread line in NETS: {line.strip()}")
            if net["open"]:
                index = 0
                while index < len(words):
                    if words[index] == "+":
                        net["open"] = False
                        break
                    if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                        net["pins"].append((roles.unescape(words[index + 1]), words[index + 2]))
                        index += 4
                        continue
                    if words[index] != ";":
                        raise Bad(f"{path}: unread connection of net {net['name']}: {line.strip()}")
                    index += 1
            if words and words[-1] == ";":
                if net["name"].startswith("spare_") or any(pin[0].startswith("spare_") for pin in net["pins"]):
                    nets[net["name"]] = net["pins"]
                net = None
    if units is None:
        raise Bad(f"{path} gives no distance units")
    if section is not None or set(declared) != set(counted):
        raise Bad(f"{path} ends without both its COMPONENTS and NETS sections")
    if not places:
        raise Bad(f"{path} has no components")
    return units, places, nets


def read_component(path, words):
    """One component statement as (name, {master, status, x, y, orient})."""
    if words[0] != "-" or len(words) < 4:
        raise Bad(f"{path}: unread component: {' '.join(words)}")
    place = {"master": words[2], "status": "UNPLACED", "x": None, "y": None, "orient": None}
    for index, word in enumerate(words):
        if word in PLACEMENTS and words[index - 1] == "+":
            try:
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise ValueError
                place.update(status=word, x=int(words[index + 2]), y=int(words[index + 3]), orient=words[index + 5])
            except (IndexError, ValueError):
                raise Bad(f"{path}: unread placement of {words[1]}: {' '.join(words)}")
    return roles.unescape(words[1]), place


def read_list(path):
    """The flow's list of placed spare cells as {instance: {master, x, y, orient, cluster}}."""
    try:
        handle = open(path)
    except OSError as error:
        raise Bad(f"cannot read {path}: {error.strerror}")
    cells = {}
    header = False
    count = None
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if not line.strip() or (line.startswith("#") and not header):
                continue
            where = f"{path} line {number}"
            if count is not None:
                raise Bad(f"{where}: a line after the end line")
            if not header:
                if fields != LIST_COLUMNS:
                    raise Bad(f"{where}: the columns are not {' '.join(LIST_COLUMNS)}")
                header = True
            elif fields[0] == "end" and len(fields) == 2:
                try:
                    count = int(fields[1])
                except ValueError:
                    raise Bad(f"{where}: unread end line")
            elif len(fields) == len(LIST_COLUMNS):
                instance, master, x, y, orient, cluster = fields
                if instance in cells:
                    raise Bad(f"{where}: {instance} is listed twice")
                try:
                    cells[instance] = {"master": master, "x": int(x), "y": int(y), "orient": orient,
                                       "cluster": int(cluster)}
                except ValueError:
                    raise Bad(f"{where}: unread cell line")
            else:
                raise Bad(f"{where}: unread line")
    if not header:
        raise Bad(f"{path} has no column line")
    if count is None:
        raise Bad(f"{path} has no end line, so it may be cut")
    if count != len(cells):
        raise Bad(f"{path} ends with a count of {count} but lists {len(cells)} cells")
    if not cells:
        raise Bad(f"{path} lists no cells")
    return cells


def centre(place, size, units):
    """Centre of a placed cell in DEF units, from its origin and its master's size as placed."""
    width, height = size
    if place["orient"] in TURNED:
        width, height = height, width
    return place["x"] + width * units / 2, place["y"] + height * units / 2


def check_kinds(spares):
    """Spare cells by kind and master, their clusters as {number: {kind: instance}} and the complete ones."""
    problems = []
    clusters = {}
    prefixes = {}
    counts = {kind: {} for kind in SPARE_CLUSTER}
    misfits = set()
    for instance, master in sorted(spares.items()):
        match = SPARE_NAME.match(instance)
        if not match or match.group(2) not in SPARE_CLUSTER:
            problems.append(f"{instance} ({master}) follows no kind of the cluster")
            continue
        number, kind = int(match.group(1)), match.group(2)
        if prefixes.setdefault(number, f"spare_c{match.group(1)}") != f"spare_c{match.group(1)}":
            problems.append(f"{instance} repeats the number of {prefixes[number]}")
            continue
        counts[kind][master] = counts[kind].get(master, 0) + 1
        clusters.setdefault(number, {})[kind] = instance
        if master != SPARE_CLUSTER[kind]:
            problems.append(f"{instance} is a {master}, not a {SPARE_CLUSTER[kind]}")
            misfits.add(number)
    complete = sorted(number for number, cells in clusters.items()
                      if len(cells) == len(SPARE_CLUSTER) and number not in misfits)
    for number in sorted(set(clusters) - set(complete)):
        missing = [kind for kind in SPARE_CLUSTER if kind not in clusters[number]]
        if missing:
            problems.append(f"cluster {number} lacks {', '.join(missing)}")
    return counts, clusters, prefixes, complete, problems


def plural(count, noun):
    return f"{count:,} {noun}{'' if count == 1 else 's'}"


def check_coverage(targets, clusters, complete, places, masters, units):
    """Distance from each served cell to the farthest cell of its best cluster, with the worst cell."""
    reach = REACH_UM * units

    # Manhattan distance is the larger of the distances along x + y and x - y, so each cluster's
    # farthest cell from any point follows from four extremes
    bounds = {}
    for number in complete:
        sums, differences = [], []
        for instance in clusters[number].values():
            x, y = centre(places[instance], masters[places[instance]["master"]]["size"], units)
            sums.append(x + y)
            differences.append(x - y)
        bounds[number] = (min(sums), max(sums), min(differences), max(differences))

    worst = (-1.0, None, None)
    beyond = []
    sole = dict.fromkeys(complete, 0)
    for instance, (x, y) in targets.items():
        total, difference = x + y, x - y
        best, best_number, within = None, None, []
        for number, (sum_low, sum_high, difference_low, difference_high) in bounds.items():
            distance = max(total - sum_low, sum_high - total, difference - difference_low, difference_high - difference)
            if best is None or distance < best:
                best, best_number = distance, number
            if distance <= reach:
                within.append(number)
        if len(within) == 1:
            sole[within[0]] += 1
        if best > reach:
            beyond.append((best, instance, best_number))
        if best > worst[0]:
            worst = (best, instance, best_number)
    beyond.sort(reverse=True)
    return worst, beyond, sole


def check_ties(clusters, prefixes, spares, nets, masters):
    """Inputs on their cluster's tie net and outputs unloaded, as (inputs, outputs, problems)."""
    pin_nets = {}
    for name, pins in nets.items():
        for pin in pins:
            pin_nets.setdefault(pin, []).append(name)
    problems = []
    inputs = outputs = 0
    for number, cells in sorted(clusters.items()):
        tie_net = f"{prefixes[number]}_lo"
        allowed = set()
        tie = cells.get(TIE_KIND)
        if tie is None:
            problems.append(f"cluster {number} has no tie cell")
        else:
            drivers = {(tie, pin) for pin in masters[spares[tie]]["outputs"]}
            allowed |= drivers
            if not drivers & set(nets.get(tie_net, [])):
                problems.append(f"{tie_net} is not driven by {tie}")
        for kind, instance in sorted(cells.items()):
            if kind == TIE_KIND:
                continue
            master = masters[spares[instance]]
            for pin in sorted(master["inputs"]):
                inputs += 1
                allowed.add((instance, pin))
                on = pin_nets.get((instance, pin), [])
                if on != [tie_net]:
                    problems.append(f"{instance} {pin} is on {', '.join(on) if on else 'no net'}, not {tie_net}")
            for pin in sorted(master["outputs"]):
                outputs += 1
                for name in pin_nets.get((instance, pin), []):
                    others = [other for other in nets[name] if other != (instance, pin)]
                    if others:
                        problems.append(f"{instance} {pin} drives {name} with {plural(len(others), 'other pin')}, "
                                        f"such as {' '.join(others[0])}")
        strangers = [pin for pin in nets.get(tie_net, []) if pin not in allowed]
        if strangers:
            problems.append(f"{tie_net} holds {plural(len(strangers), 'pin')} besides its tie cell and spare inputs, "
                            f"such as {' '.join(strangers[0])}")
    return inputs, outputs, problems


def check_unmoved(listed, spares, places):
    """Listed cells against the final layout, and spare cells that the list lacks."""
    problems = []
    for instance, cell in sorted(listed.items()):
        place = places.get(instance)
        if place is None:
            problems.append(f"{instance} is not in the layout")
            continue
        match = SPARE_NAME.match(instance)
        if match and int(match.group(1)) != cell["cluster"]:
            problems.append(f"{instance} is listed in cluster {cell['cluster']}")
        if place["status"] != "FIXED":
            problems.append(f"{instance} is {place['status']}, not FIXED")
        if place["master"] != cell["master"]:
            problems.append(f"{instance} is a {place['master']}, listed as {cell['master']}")
        if (place["x"], place["y"], place["orient"]) != (cell["x"], cell["y"], cell["orient"]):
            problems.append(f"{instance} is at ( {place['x']} {place['y']} ) {place['orient']}, "
                            f"listed at ( {cell['x']} {cell['y']} ) {cell['orient']}")
    for instance in sorted(set(spares) - set(listed)):
        status = places[instance]["status"]
        problems.append(f"{instance} is not listed{'' if status == 'FIXED' else f' and is {status}'}")
    return problems


def apply_pending(path, level, results, prefix):
    """Rows keyed spares-LEVEL-CHECK leave a failing check of that level open. A row whose check passes, or
    that names no check, fails."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        results["pending list"] = "FAIL"
        print(f"{prefix} FAIL pending list: cannot read {path}: {error.strerror}")
        return
    stem = "spares-" + level.replace("_", "-") + "-"
    keys = sorted({line.split()[0] for line in lines if line.strip() and line.split()[0].startswith(stem)})
    for key in keys:
        check = key[len(stem):]
        if check not in CHECKS:
            results[f"pending row {key}"] = "FAIL"
            print(f"{prefix} FAIL pending row {key}: no check named {check}")
        elif results.get(check) == "PASS":
            results[f"pending row {key}"] = "FAIL"
            print(f"{prefix} FAIL pending row {key}: {check} passes, so the row must go")
        else:
            results[check] = "OPEN"
            print(f"{prefix} OPEN {check}: listed as {key} in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--spares", required=True, help="the flow's list of placed spare cells")
    parser.add_argument("--json", help="figures for the tables")
    parser.add_argument("--pending", help="the pending list, whose spares-LEVEL-CHECK rows leave failing checks open")
    options = parser.parse_args()
    prefix = f"spare cells: {options.level}"
    results = {}
    figures = {"level": options.level, "layout": options.layout, "list": options.spares, "reach_um": REACH_UM}

    def report(check, passed, text):
        results[check] = "PASS" if passed else "FAIL"
        print(f"{prefix} {results[check]} {check}: {text}", flush=True)

    def finish():
        if options.pending:
            apply_pending(options.pending, options.level, results, prefix)
        figures["checks"] = results
        if options.json:
            os.makedirs(os.path.dirname(os.path.abspath(options.json)), exist_ok=True)
            with open(options.json, "w") as handle:
                json.dump(figures, handle, indent=2)
                handle.write("\n")
        failed = [check for check in CHECKS if results.get(check) not in ("PASS", "OPEN")]
        failed += [key for key, state in results.items() if key not in CHECKS and state != "PASS"]
        if failed:
            print(f"{prefix} FAIL, {', '.join(failed)}")
            return 1
        opened = [check for check in CHECKS if results.get(check) == "OPEN"]
        if opened:
            print(f"{prefix} pass, with {', '.join(opened)} open as the pending list says")
            return 0
        print(f"{prefix} pass, every check")
        return 0

    # Read the layout
    try:
        print(f"{prefix} reading {len(options.lef)} LEF files", flush=True)
        masters = roles.read_lefs(options.lef)
        print(f"{prefix} reading {options.layout}", flush=True)
        components, clock_drivers = roles.read_def(options.layout, masters)
        units, places, nets = read_layout(options.layout)
    except Bad as error:
        print(f"{prefix} FAIL, {error}")
        for check in CHECKS:
            report(check, False, f"not measured, {error}")
        return finish()
    missing = sorted(set(components) ^ set(places))
    if missing:
        print(f"{prefix} FAIL, the two reads of the layout differ, such as {missing[0]}")
        for check in CHECKS:
            report(check, False, "not measured, the two reads of the layout differ")
        return finish()
    unsized = sorted({master for master in components.values() if masters[master]["size"] is None})
    if unsized:
        print(f"{prefix} FAIL, masters without a size, such as {unsized[0]}")
        for check in CHECKS:
            report(check, False, f"not measured, no size for {unsized[0]}")
        return finish()

    # Spares by kind and cluster
    spares = {instance: master for instance, master in components.items() if instance.startswith("spare_")}
    counts, clusters, prefixes, complete, problems = check_kinds(spares)
    figures["spare_cells"] = len(spares)
    figures["kinds"] = {kind: {"master": master, "count": counts[kind].get(master, 0),
                               "other_masters": {other: count for other, count in counts[kind].items() if other != master}}
                        for kind, master in SPARE_CLUSTER.items()}
    figures["clusters"] = {"found": len(clusters), "complete": len(complete),
                           "incomplete": sorted(set(clusters) - set(complete))}
    print(f"{prefix} kinds: " + ", ".join(
        f"{kind} " + " + ".join(f"{count} {master}" for master, count in sorted(counts[kind].items()) or [(SPARE_CLUSTER[kind], 0)])
        for kind in SPARE_CLUSTER))
    if not spares:
        report("kinds", False, "no spare cells in the layout")
    elif problems:
        report("kinds", False, f"{plural(len(problems), 'problem')} in {len(spares)} spare cells and {len(clusters)} clusters "
                               f"({len(complete)} complete), such as {'; '.join(problems[:5])}")
    else:
        report("kinds", True, f"{len(spares)} spare cells in {len(clusters)} clusters, every one complete "
                              f"({len(SPARE_CLUSTER)} cells each)")

    # Coverage of registers and logic
    targets = {}
    unplaced = []
    served = dict.fromkeys(SERVED_ROLES, 0)
    for instance, master in components.items():
        role = roles.role_of(instance, master, masters[master]["class"], instance in clock_drivers)
        if role not in SERVED_ROLES:
            continue
        served[role] += 1
        if places[instance]["x"] is None:
            unplaced.append(instance)
        else:
            targets[instance] = centre(places[instance], masters[master]["size"], units)
    figures["cells_checked"] = len(targets)
    figures["served"] = served
    figures["ratio"] = round(len(spares) / len(targets), 5) if targets else None
    print(f"{prefix} coverage of {served['registers']:,} registers and {served['logic']:,} logic cells "
          f"by {len(complete)} complete clusters", flush=True)
    if not targets:
        report("coverage", False, "no register or logic cells to serve")
    elif not complete:
        report("coverage", False, f"no complete cluster for {len(targets):,} cells")
    else:
        worst, beyond, sole = check_coverage(targets, clusters, complete, places, masters, units)
        distance = worst[0] / units
        figures["worst"] = {"cell": worst[1], "distance_um": round(distance, 3), "cluster": worst[2]}
        figures["sole_cells"] = {str(number): count for number, count in sole.items()}
        text = (f"{len(targets):,} cells checked, worst {worst[1]} at {distance:.2f} um from the farthest cell "
                f"of cluster {worst[2]} (at most {REACH_UM:g} um)")
        if unplaced:
            report("coverage", False, f"{plural(len(unplaced), 'cell')} unplaced, such as {unplaced[0]}; {text}")
        elif beyond:
            report("coverage", False, f"{plural(len(beyond), 'cell')} beyond {REACH_UM:g} um of every complete cluster; {text}")
        else:
            report("coverage", True, text)

    # Tie nets and open outputs
    inputs, outputs, problems = check_ties(clusters, prefixes, spares, nets, masters)
    if not clusters:
        report("ties", False, "no spare clusters to check")
    elif problems:
        report("ties", False, f"{plural(len(problems), 'problem')}, such as {'; '.join(problems[:5])}")
    else:
        report("ties", True, f"{inputs} inputs on their clusters' tie nets, {outputs} outputs unloaded")

    # The flow's list against the final layout
    try:
        print(f"{prefix} reading {options.spares}", flush=True)
        listed = read_list(options.spares)
    except Bad as error:
        report("unmoved", False, f"not measured, {error}")
        return finish()
    problems = check_unmoved(listed, spares, places)
    if problems:
        report("unmoved", False, f"{plural(len(problems), 'problem')} in {len(listed)} listed cells, "
                                 f"such as {'; '.join(problems[:5])}")
    else:
        report("unmoved", True, f"{len(listed)} listed cells FIXED in place with their masters, and no other spare cells")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
