#!/usr/bin/env python3
# Bus measurements from the routed layouts

import argparse
import hashlib
import json
import os
import re
import sys
import time
from collections import Counter, defaultdict


class LayoutError(Exception):
    pass


def log(message):
    print(f"bus_measure: {message}", flush=True)


def plain(name):
    return name.replace("\\", "")


def group_name(name):
    # Drop bit indices and the register suffix that synthesis appends
    name = re.sub(r"\$.*$", "", plain(name))
    return re.sub(r"(\[\d+\])+$", "", name)


# Library pins
def read_lef(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise LayoutError(f"library file {path} is missing")
        macro = None
        pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"pins": {}, "size": None, "class": None}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": "INPUT", "use": "SIGNAL", "rect": None, "layer": None}
                    macro["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "LAYER" and pin is not None:
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None and pin["rect"] is None:
                    pin["rect"] = tuple(float(value) for value in words[1:5])
                    pin["layer"] = layer
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                    pin = None
    return macros


class Net:
    __slots__ = ("name", "terms", "layers", "segments")

    def __init__(self, name):
        self.name = name
        self.terms = []
        self.layers = Counter()
        self.segments = []

    def length(self):
        return sum(self.layers.values())


class Layout:
    def __init__(self, path, label):
        if not os.path.isfile(path):
            raise LayoutError(f"{label} layout {path} is missing")
        self.path = path
        self.label = label
        self.design = None
        self.units = 1000
        self.die = None
        self.insts = {}
        self.ports = {}
        self.nets = {}
        self.term_net = {}
        self.tracks = defaultdict(list)
        self.via_layers = {}
        self.read()

    def read(self):
        started = time.time()
        section = None
        statement = []
        with open(self.path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "DESIGN":
                        self.design = words[1]
                    elif words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        self.die = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
                    elif words[0] == "TRACKS":
                        self.tracks[(words[words.index("LAYER") + 1], words[1])].append(
                            (int(words[2]), int(words[4]), int(words[6])))
                    elif words[0] in ("VIAS", "COMPONENTS", "PINS", "NETS"):
                        section = words[0]
                    elif words[0] in ("SPECIALNETS", "BLOCKAGES", "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS"):
                        section = "skip"
                    continue
                if words[0] == "END" and len(words) > 1 and (words[1] == section or section == "skip"):
                    section = None
                    statement = []
                    continue
                if section == "skip":
                    continue
                statement.extend(words)
                if section == "NETS":
                    if words[-1] == ";" or statement[-1] == ";":
                        self.read_net(statement)
                        statement = []
                elif statement[-1] == ";" or statement[-1].endswith(";"):
                    if statement[0] == "-":
                        getattr(self, "read_" + section.lower())(statement)
                    statement = []
        for (layer, axis), lists in list(self.tracks.items()):
            self.tracks[(layer, axis)] = sorted(set(lists))
        if not self.nets:
            raise LayoutError(f"{self.label} layout {self.path} holds no nets")
        log(f"read {self.label} layout {self.design}: {len(self.insts)} instances, {len(self.ports)} ports, "
            f"{len(self.nets)} nets in {time.time() - started:.0f} s")

    def read_vias(self, words):
        name = words[1]
        layers = []
        if "LAYERS" in words:
            index = words.index("LAYERS")
            layers = [words[index + 1], words[index + 3]]
        else:
            for index, word in enumerate(words):
                if word == "RECT" and words[index + 1] not in layers and words[index + 1].startswith("M"):
                    layers.append(words[index + 1])
        self.via_layers[name] = layers

    def read_components(self, words):
        name, master = words[1], words[2]
        x = y = 0
        orient = "N"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
        self.insts[name] = (master, x, y, orient)

    def read_pins(self, words):
        name = words[1]
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
        x = y = None
        layer = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and x is None:
                x, y = int(words[index + 2]), int(words[index + 3])
            elif word == "LAYER" and layer is None:
                layer = words[index + 1]
        self.ports[name] = (direction, x, y, layer)

    def read_net(self, words):
        net = Net(words[1])
        self.nets[net.name] = net
        index = 2
        count = len(words)
        while index < count and words[index] == "(":
            term = (words[index + 1], words[index + 2])
            net.terms.append(term)
            self.term_net[term] = net.name
            index += 4
        routing = False
        while index < count:
            word = words[index]
            if word == "+":
                routing = words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
                index += 2
                if routing:
                    index = self.read_wire(net, words, index)
                continue
            index += 1

    def read_wire(self, net, words, index):
        count = len(words)
        layer = words[index]
        index += 1
        last = None
        while index < count:
            word = words[index]
            if word in (";", "+"):
                return index
            if word == "NEW":
                layer = words[index + 1]
                last = None
                index += 2
                continue
            if word == "(":
                end = words.index(")", index)
                if last is None and "*" in words[index + 1:index + 3]:
                    raise LayoutError(f"{self.label}: net {net.name} starts a wire with '*'")
                x = last[0] if words[index + 1] == "*" else int(words[index + 1])
                y = last[1] if words[index + 2] == "*" else int(words[index + 2])
                if last is not None:
                    length = abs(x - last[0]) + abs(y - last[1])
                    net.layers[layer] += length
                    net.segments.append((layer, last[0], last[1], x, y))
                last = (x, y)
                index = end + 1
                continue
            if word == "RECT":
                index = words.index(")", index) + 1
                continue
            if word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
                continue
            if word in ("TAPER", "VIRTUAL"):
                if word == "VIRTUAL":
                    last = None
                index += 1
                continue
            # A via: the wire goes on from the via's other layer
            layers = self.via_layers.get(word)
            if layers is None:
                digits = re.match(r"[Vv][Ii][Aa](\d)(\d)", word)
                if not digits:
                    raise LayoutError(f"{self.label}: net {net.name} uses via {word}, whose layers are unknown")
                layers = [f"M{digits.group(1)}", f"M{digits.group(2)}"]
            if layer in layers:
                layer = layers[1] if layer == layers[0] else layers[0]
            index += 1
        return index

    def um(self, value):
        return value / self.units


# Net tracing through repeaters
class Level:
    def __init__(self, layout, library):
        self.layout = layout
        self.library = library
        missing = sorted({master for master, *_ in layout.insts.values() if master not in library})
        if missing:
            raise LayoutError(f"{layout.label} layout uses masters with no library view: {', '.join(missing[:5])}")

    def direction(self, term):
        inst, pin = term
        if inst == "PIN":
            port = self.layout.ports.get(pin)
            if port is None:
                raise LayoutError(f"{self.layout.label}: port {pin} is missing")
            # A design input drives its net
            return "OUTPUT" if port[0] == "INPUT" else "INPUT"
        master = self.layout.insts[inst][0]
        macro_pin = self.library[master]["pins"].get(plain(pin))
        if macro_pin is None:
            raise LayoutError(f"{self.layout.label}: {master} has no pin {pin}")
        return macro_pin["direction"]

    def net_of(self, term):
        name = self.layout.term_net.get(term)
        if name is None:
            raise LayoutError(f"{self.layout.label}: {fmt(term)} is connected to no net")
        return self.layout.nets[name]

    def driver(self, net):
        drivers = [term for term in net.terms if self.direction(term) == "OUTPUT"]
        if len(drivers) > 1:
            raise LayoutError(f"{self.layout.label}: net {net.name} has {len(drivers)} drivers")
        return drivers[0] if drivers else None

    def master(self, inst):
        return self.layout.insts[inst][0]

    def is_repeater(self, inst):
        if inst == "PIN":
            return False
        master = self.master(inst)
        if not re.match(r"(BUF|HB\d|INV|CKINVDC)", master):
            return False
        signals = {name: pin["direction"] for name, pin in self.library[master]["pins"].items()
                   if pin["use"] not in ("POWER", "GROUND")}
        return signals == {"A": "INPUT", "Y": "OUTPUT"}

    def is_register(self, inst):
        # Macros count as registers, since every bus ends at one
        if inst == "PIN":
            return False
        macro = self.library[self.master(inst)]
        return "CLK" in macro["pins"] or (macro["class"] or "").startswith("BLOCK")

    def pins(self, inst, direction):
        macro = self.library[self.master(inst)]
        return [name for name, pin in macro["pins"].items()
                if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND", "CLOCK") and name != "CLK"]

    def point(self, term, blocks=None):
        inst, pin = term
        if inst == "PIN":
            port = self.layout.ports[pin]
            return (port[1], port[2])
        master, x, y, orient = self.layout.insts[inst]
        if blocks and master in blocks:
            if orient != "N":
                raise LayoutError(f"{self.layout.label}: {inst} is placed {orient}, and only N is handled")
            local = blocks[master].get(pin)
            if local is None:
                raise LayoutError(f"{self.layout.label}: {master} has no pin {pin} in its layout")
            return (x + local[0], y + local[1])
        return (x, y)

    def backward(self, term):
        repeaters = []
        nets = []
        current = term
        while True:
            net = self.net_of(current)
            nets.append(net.name)
            source = self.driver(net)
            if source is not None and self.is_repeater(source[0]):
                repeaters.append(source[0])
                current = (source[0], "A")
                if len(repeaters) > 200:
                    raise LayoutError(f"{self.layout.label}: repeater loop behind {fmt(term)}")
                continue
            return {"source": source, "repeaters": repeaters, "nets": nets}

    def forward(self, term):
        found = []
        pending = [(term, [], [])]
        while pending:
            current, repeaters, nets = pending.pop()
            net = self.net_of(current)
            for load in net.terms:
                if load == current or self.direction(load) == "OUTPUT":
                    continue
                if self.is_repeater(load[0]):
                    pending.append(((load[0], "Y"), repeaters + [load[0]], nets + [net.name]))
                else:
                    found.append({"end": load, "repeaters": repeaters, "nets": nets + [net.name]})
        return found

    def registers_after(self, terms, depth):
        registers = set()
        frontier = list(terms)
        seen = set()
        for _ in range(depth):
            following = []
            for term in frontier:
                inst = term[0]
                if inst == "PIN" or self.is_register(inst):
                    registers.add(term)
                    continue
                for pin in self.pins(inst, "OUTPUT"):
                    output = (inst, pin)
                    if output in seen or output not in self.layout.term_net:
                        continue
                    seen.add(output)
                    net = self.net_of(output)
                    following.extend(load for load in net.terms if load != output and self.direction(load) == "INPUT")
            frontier = following
            if not frontier:
                break
        return registers

    def registers_before(self, terms, depth):
        registers = set()
        nets = set()
        frontier = list(terms)
        seen = set()
        for _ in range(depth):
            preceding = []
            for term in frontier:
                if term in seen or term not in self.layout.term_net:
                    continue
                seen.add(term)
                net = self.net_of(term)
                nets.add(net.name)
                source = self.driver(net)
                if source is None:
                    continue
                if source[0] == "PIN" or self.is_register(source[0]):
                    registers.add(source)
                    continue
                preceding.extend((source[0], pin) for pin in self.pins(source[0], "INPUT"))
            frontier = preceding
            if not frontier:
                break
        return registers, nets


def fmt(term):
    inst, pin = term
    return plain(pin) if inst == "PIN" else f"{plain(inst)}/{plain(pin)}"


# Segment figures
class Segment:
    def __init__(self, level, name, kind):
        self.level = level
        self.name = name
        self.kind = kind
        self.bits = 0
        self.nets = set()
        self.repeaters = set()
        self.bit_repeaters = []
        self.bit_wire = []
        self.reach = []
        self.unexpected = []
        self.ties = 0
        self.ends = Counter()
        self.paths = {}
        self.points = {}

    def add_path(self, nets, repeaters, start, end, blocks, key):
        layout = self.level.layout
        self.paths[key] = (sum(layout.nets[net].length() for net in nets), len(repeaters))
        self.bits += 1
        self.nets.update(nets)
        self.repeaters.update(repeaters)
        self.bit_repeaters.append(len(repeaters))
        self.bit_wire.append(sum(layout.nets[net].length() for net in nets))
        first = self.level.point(start, blocks)
        last = self.level.point(end, blocks)
        self.points[key] = (first, last)
        self.reach.append(abs(first[0] - last[0]) + abs(first[1] - last[1]))

    def summary(self):
        layout = self.level.layout
        layers = Counter()
        longest = (0, None)
        for name in sorted(self.nets):
            net = layout.nets[name]
            layers.update(net.layers)
            if net.length() > longest[0]:
                longest = (net.length(), plain(name))
        types = Counter(re.sub(r"_ASAP7.*$", "", self.level.master(inst)) for inst in self.repeaters)
        origins = Counter(origin(inst) for inst in self.repeaters)
        points = [self.level.point((inst, "A")) for inst in self.repeaters] or [(0, 0)]
        if self.bits == 0:
            raise LayoutError(f"{layout.label}: segment '{self.name}' traced no bits")
        return {
            "name": self.name,
            "kind": self.kind,
            "level": layout.label,
            "bits": self.bits,
            "nets": len(self.nets),
            "repeaters": len(self.repeaters),
            "repeater_types": dict(sorted(types.items())),
            "repeater_origins": dict(sorted(origins.items(), key=lambda item: (-item[1], item[0]))),
            "repeater_x_um": [round(layout.um(min(point[0] for point in points)), 1), round(layout.um(max(point[0] for point in points)), 1)],
            "repeater_y_um": [round(layout.um(min(point[1] for point in points)), 1), round(layout.um(max(point[1] for point in points)), 1)],
            "repeaters_per_bit_max": max(self.bit_repeaters),
            "repeaters_per_bit_mean": round(sum(self.bit_repeaters) / self.bits, 2),
            "wire_um": {layer: round(layout.um(value), 1) for layer, value in sorted(layers.items())},
            "wire_total_um": round(layout.um(sum(layers.values())), 1),
            "longest_net": {"name": longest[1], "um": round(layout.um(longest[0]), 1)},
            "bit_wire_max_um": round(layout.um(max(self.bit_wire)), 1),
            "bit_wire_mean_um": round(layout.um(sum(self.bit_wire) / self.bits), 1),
            "reach_max_um": round(layout.um(max(self.reach)), 1),
            "reach_mean_um": round(layout.um(sum(self.reach) / self.bits), 1),
            "unexpected": len(self.unexpected),
            "unexpected_examples": self.unexpected[:4],
            "ties": self.ties,
            "ends": dict(self.ends.most_common(8)),
        }


def origin(inst):
    # The flow names each inserted cell after the repair that made it
    name = plain(inst)
    if name.startswith("_"):
        return "synthesis"
    for prefix, step in (("hold", "hold"), ("rebuffer", "timing"), ("load_slew", "slew"), ("max_length", "length"),
                         ("max_cap", "capacitance"), ("input", "port"), ("output", "port"), ("split", "timing"),
                         ("wire", "slew"), ("clkbuf", "clock")):
        if name.startswith(prefix):
            return step
    return "other"


def stations(level, terms, pattern, blocks=None):
    groups = defaultdict(list)
    for term in terms:
        inst = term[0]
        if inst == "PIN" or not re.match(pattern, plain(inst)):
            continue
        groups[group_name(inst)].append(level.point(term, blocks))
    found = []
    for name, points in sorted(groups.items()):
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        um = level.layout.um
        found.append({
            "group": name,
            "count": len(points),
            "x": [round(um(min(xs)), 1), round(um(max(xs)), 1)],
            "y": [round(um(min(ys)), 1), round(um(max(ys)), 1)],
            "centre": [round(um(sum(xs) / len(xs)), 1), round(um(sum(ys) / len(ys)), 1)],
        })
    return found


def bus_bits(layout, prefix):
    bits = sorted(name[len(prefix):] for name in layout.ports if name.startswith(prefix))
    if not bits:
        raise LayoutError(f"bank layout has no ports named {prefix}*")
    loose = [prefix + bit for bit in bits if ("PIN", prefix + bit) not in layout.term_net]
    if len(loose) == len(bits):
        raise LayoutError(f"bank layout has no nets on the {len(bits)} ports {prefix}*")
    if loose:
        raise LayoutError(f"bank layout has no net on {len(loose)} of the ports {prefix}*, such as {loose[0]}")
    return bits


def trace_backward(level, segment, sinks, expect, blocks=None):
    for sink, expected, key in sinks:
        path = level.backward(sink)
        source = path["source"]
        if source is not None and source[0] != "PIN" and re.match(r"TIE(HI|LO)", level.master(source[0])):
            segment.ties += 1
            continue
        if source is None:
            segment.unexpected.append(f"{fmt(sink)} has no driver")
            continue
        segment.add_path(path["nets"], path["repeaters"], source, sink, blocks, key)
        segment.ends[group_name(source[0]) if source[0] != "PIN" else "port " + group_name(source[1])] += 1
        if expected is not None and not expect(source, expected):
            segment.unexpected.append(f"{fmt(sink)} is driven by {fmt(source)}, not {expected}")


def same_term(source, expected):
    return source == expected


def matches(source, pattern):
    return source[0] != "PIN" and re.match(pattern, plain(source[0])) is not None


def trace_forward(level, segment, sources, skip=(), blocks=None):
    ends = set()
    for source, key in sources:
        paths = level.forward(source)
        if not paths:
            segment.unexpected.append(f"{fmt(source)} drives nothing")
            continue
        nets = set()
        repeaters = set()
        for path in paths:
            nets.update(path["nets"])
            repeaters.update(path["repeaters"])
            ends.add(path["end"])
        kept = [path for path in paths if path["end"] not in skip]
        if not kept:
            kept = paths
        worst = max(kept, key=lambda path: sum(level.layout.nets[net].length() for net in path["nets"]))
        segment.add_path(worst["nets"], worst["repeaters"], source, worst["end"], blocks, key)
        segment.nets.update(nets)
        segment.repeaters.update(repeaters)
        for path in kept:
            segment.ends[group_name(path["end"][0]) if path["end"][0] != "PIN" else "port " + group_name(path["end"][1])] += 1
    return ends


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Measure the long buses of the routed slice and bank")
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--bank-def", required=True)
    parser.add_argument("--bank-lef", required=True)
    parser.add_argument("--cell-lef", action="append", default=[])
    parser.add_argument("--run", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Library views
    for path in (args.slice_def, args.bank_def, args.bank_lef, *args.cell_lef):
        if not os.path.isfile(path):
            raise LayoutError(f"input {path} is missing")
    if not args.cell_lef:
        raise LayoutError("no cell library given (--cell-lef)")
    library = read_lef(args.cell_lef)
    bank_view = read_lef([args.bank_lef])
    if "pb_bank" not in bank_view:
        raise LayoutError(f"{args.bank_lef} holds no pb_bank view")
    log(f"read {len(library)} library cells and the bank view")

    # Bank layout and its bus pins
    bank_layout = Layout(args.bank_def, "bank")
    if bank_layout.design != "pb_bank":
        raise LayoutError(f"bank layout {args.bank_def} is of {bank_layout.design}, not pb_bank")
    up_bits = bus_bits(bank_layout, "up_in_")
    down_bits = bus_bits(bank_layout, "dn_in_")
    for prefix in ("up_out_", "dn_out_", "cfg_in_", "cfg_out_", "scan_in", "scan_out"):
        bus_bits(bank_layout, prefix)
    log(f"bank pins: up bus {len(up_bits)} bits, down bus {len(down_bits)} bits, all with nets")

    # Slice layout
    slice_layout = Layout(args.slice_def, "slice")
    if slice_layout.design != "pb_slice":
        raise LayoutError(f"slice layout {args.slice_def} is of {slice_layout.design}, not pb_slice")
    bank = Level(bank_layout, library)
    top_library = dict(library)
    top_library["pb_bank"] = bank_view["pb_bank"]
    top = Level(slice_layout, top_library)

    # Check the bank view against the bank layout
    die = bank_layout.die
    size = bank_view["pb_bank"]["size"]
    if abs(bank_layout.um(die[2] - die[0]) - size[0]) > 0.001 or abs(bank_layout.um(die[3] - die[1]) - size[1]) > 0.001:
        raise LayoutError(f"bank view {size} and bank layout {die} differ in size")
    bank_pins = {}
    moved = []
    for name, (direction, x, y, layer) in bank_layout.ports.items():
        bank_pins[name] = (x, y)
        view = bank_view["pb_bank"]["pins"].get(name)
        if view is None or view["rect"] is None:
            moved.append(name)
            continue
        centre = ((view["rect"][0] + view["rect"][2]) / 2 * 1000, (view["rect"][1] + view["rect"][3]) / 2 * 1000)
        if abs(centre[0] - x) > 1 or abs(centre[1] - y) > 1:
            moved.append(name)
    if moved:
        raise LayoutError(f"{len(moved)} bank pins differ between the bank view and the bank layout, such as {moved[0]}")
    blocks = {"pb_bank": bank_pins}
    log(f"bank view matches the bank layout on all {len(bank_pins)} pins")

    # Bank placement in the slice
    banks = {}
    for index in range(8):
        inst = f"u_bank_{index}"
        if inst not in slice_layout.insts:
            raise LayoutError(f"slice layout has no {inst}")
        master, x, y, orient = slice_layout.insts[inst]
        banks[index] = {"x": x, "y": y, "orient": orient}
    width = die[2] - die[0]
    height = die[3] - die[1]
    strip_top = min(bank["y"] for bank in banks.values())
    west_edge = max(banks[index]["x"] for index in range(4)) + width
    east_edge = min(banks[index]["x"] for index in range(4, 8))
    middle = (west_edge + east_edge) // 2
    um = slice_layout.um

    result = {
        "inputs": {
            "run": args.run,
            "slice_def": args.slice_def,
            "bank_def": args.bank_def,
            "bank_lef": args.bank_lef,
            "slice_sha256": digest(args.slice_def)[:12],
            "bank_sha256": digest(args.bank_def)[:12],
        },
        "floorplan": {
            "slice_um": [um(slice_layout.die[2]), um(slice_layout.die[3])],
            "bank_um": [um(width), um(height)],
            "strip_um": um(strip_top),
            "column_channel_um": um(east_edge - west_edge),
            "row_channel_um": um(banks[1]["y"] - banks[0]["y"] - height),
            "banks": {f"u_bank_{index}": [um(bank["x"]), um(bank["y"]), bank["orient"]] for index, bank in banks.items()},
        },
        "buses": {},
    }

    # Feedthrough pins of the bank
    pin_pairs = []
    for bits, south, north in ((up_bits, "up_in_", "up_out_"), (down_bits, "dn_out_", "dn_in_")):
        offsets = []
        for bit in bits:
            if north + bit not in bank_pins or south + bit not in bank_pins:
                raise LayoutError(f"bank has {south}{bit} without {north}{bit}")
            offsets.append(abs(bank_pins[north + bit][0] - bank_pins[south + bit][0]))
        layers = Counter(bank_layout.ports[south + bit][3] for bit in bits) + Counter(bank_layout.ports[north + bit][3] for bit in bits)
        south_y = {bank_pins[south + bit][1] for bit in bits}
        north_y = {bank_pins[north + bit][1] for bit in bits}
        xs = [bank_pins[south + bit][0] for bit in bits]
        pin_pairs.append({
            "bus": south.split("_")[0],
            "bits": len(bits),
            "equal_x": sum(1 for offset in offsets if offset == 0),
            "largest_offset_um": um(max(offsets)),
            "layers": dict(layers),
            "south_edge": max(south_y) <= 1000,
            "north_edge": min(north_y) >= height - 1000,
            "x_um": [um(min(xs)), um(max(xs))],
        })
    result["feedthrough_pins"] = pin_pairs

    # Bank segments, once for the master
    log("tracing the bank's feedthrough, capture and station paths")
    bank_segments = {}
    up_feed = Segment(bank, "up bus, south pin to north pin", "feedthrough")
    trace_backward(bank, up_feed, [(("PIN", "up_out_" + bit), ("PIN", "up_in_" + bit), bit) for bit in up_bits], same_term)
    bank_segments["up_feedthrough"] = up_feed.summary()

    up_tree = Segment(bank, "up bus, south pin to the command register and the north pin", "capture")
    ends = trace_forward(bank, up_tree, [(("PIN", "up_in_" + bit), bit) for bit in up_bits],
                         skip={("PIN", "up_out_" + bit) for bit in up_bits})
    captured = bank.registers_after([end for end in ends if end[0] != "PIN"], 6)
    bank_segments["up_capture"] = up_tree.summary()
    up_bank_stations = stations(bank, captured, r"u_command\.")
    if not up_bank_stations:
        raise LayoutError("bank: the up bus reaches no command register")

    down_entry = Segment(bank, "down bus, north pin to the station register", "entry")
    ends = trace_forward(bank, down_entry, [(("PIN", "dn_in_" + bit), bit) for bit in down_bits])
    station_terms = bank.registers_after(ends, 6)
    bank_segments["down_entry"] = down_entry.summary()
    down_bank_stations = stations(bank, station_terms, r"u_station\.dn_out_")
    if not down_bank_stations:
        raise LayoutError("bank: the down bus reaches no station register")

    down_exit = Segment(bank, "down bus, station register to the south pin", "exit")
    trace_backward(bank, down_exit, [(("PIN", "dn_out_" + bit), r"u_station\.dn_out_", bit) for bit in down_bits], matches)
    bank_segments["down_exit"] = down_exit.summary()

    ring_in = ["cfg_in_valid"] + [f"cfg_in_data[{index}]" for index in range(8)]
    ring_out = ["cfg_out_valid"] + [f"cfg_out_data[{index}]" for index in range(8)]
    ring_entry = Segment(bank, "ring, south pin to the bank node", "entry")
    ends = trace_forward(bank, ring_entry, [(("PIN", name), index) for index, name in enumerate(ring_in)])
    ring_nodes = stations(bank, bank.registers_after(ends, 6), r"u_node\.u_ring\.")
    bank_segments["ring_entry"] = ring_entry.summary()
    ring_exit = Segment(bank, "ring, bank node to the north pin", "exit")
    trace_backward(bank, ring_exit, [(("PIN", name), r"u_node\.u_ring\.", index) for index, name in enumerate(ring_out)], matches)
    bank_segments["ring_exit"] = ring_exit.summary()

    scan_in = [f"scan_in[{index}]" for index in range(8)]
    scan_out = [f"scan_out[{index}]" for index in range(8)]
    scan_entry = Segment(bank, "scan, south pin to the first register", "entry")
    trace_forward(bank, scan_entry, [(("PIN", name), index) for index, name in enumerate(scan_in)])
    bank_segments["scan_entry"] = scan_entry.summary()
    scan_exit = Segment(bank, "scan, last register to the north pin", "exit")
    trace_backward(bank, scan_exit, [(("PIN", name), None, index) for index, name in enumerate(scan_out)], matches)
    bank_segments["scan_exit"] = scan_exit.summary()
    result["bank_segments"] = bank_segments

    def placed(found, index):
        # Bank stations in slice coordinates
        moved = []
        for station in found:
            moved.append(dict(station, x=[round(value + um(banks[index]["x"]), 1) for value in station["x"]],
                              y=[round(value + um(banks[index]["y"]), 1) for value in station["y"]],
                              centre=[round(station["centre"][0] + um(banks[index]["x"]), 1),
                                      round(station["centre"][1] + um(banks[index]["y"]), 1)]))
        return moved

    def route(name, parts, start, end):
        # Longest bit over a chain of segments, each bit following its own path
        keys = set(parts[0].paths)
        for part in parts[1:]:
            keys &= set(part.paths)
        if not keys:
            raise LayoutError(f"route {name}: no bit is traced through all its segments")
        wire = {key: sum(part.paths[key][0] for part in parts) for key in keys}
        repeaters = {key: sum(part.paths[key][1] for part in parts) for key in keys}
        worst = max(keys, key=lambda key: wire[key])
        reach = abs(start[0] - end[0]) + abs(start[1] - end[1])
        return {"name": name, "bits": len(keys), "reach_um": round(reach, 1),
                "wire_max_um": round(um(wire[worst]), 1),
                "wire_mean_um": round(um(sum(wire.values()) / len(keys)), 1),
                "repeaters_max": max(repeaters.values()), "levels": [part.level.layout.label for part in parts]}

    def centre(found, pattern=None):
        chosen = [station for station in found if pattern is None or re.search(pattern, station["group"])]
        count = sum(station["count"] for station in chosen)
        return (sum(station["centre"][0] * station["count"] for station in chosen) / count,
                sum(station["centre"][1] * station["count"] for station in chosen) / count)

    # Up and down bus of each column
    class_nets = defaultdict(set)
    for column in range(2):
        rows = [4 * column + row for row in range(4)]
        launch = rf"u_column_bus\.g_column\[{column}\]\.bus_"
        log(f"tracing the up bus of column {column}")
        segments = []
        strip = Segment(top, f"launch register to u_bank_{rows[0]}", "strip")
        trace_backward(top, strip, [((f"u_bank_{rows[0]}", "up_in_" + bit), launch, bit) for bit in up_bits], matches, blocks)
        class_nets["up"].update(strip.nets)
        segments.append(strip.summary())
        launch_terms = {(inst, "QN") for inst in slice_layout.insts if re.match(launch, plain(inst))}
        if not launch_terms:
            raise LayoutError(f"slice: no launch register of column {column}")
        hops = []
        for row in range(3):
            hop = Segment(top, f"u_bank_{rows[row]} to u_bank_{rows[row + 1]}", "channel")
            trace_backward(top, hop, [((f"u_bank_{rows[row + 1]}", "up_in_" + bit), (f"u_bank_{rows[row]}", "up_out_" + bit), bit)
                                      for bit in up_bits], same_term, blocks)
            hops.append(hop)
            segments.append(hop.summary())
        loose = 0
        for bit in up_bits:
            name = slice_layout.term_net.get((f"u_bank_{rows[3]}", "up_out_" + bit))
            if name and (len(slice_layout.nets[name].terms) > 1 or slice_layout.nets[name].length()):
                loose += 1
        top_stations = stations(top, launch_terms, launch)
        bank_stations = {f"u_bank_{index}": placed(up_bank_stations, index) for index in rows}
        start = centre(top_stations)
        routes = []
        for row in range(4):
            parts = [strip]
            for below in range(row):
                parts += [up_feed, hops[below]]
            parts.append(up_tree)
            routes.append(route(f"launch register to the command register of u_bank_{rows[row]}", parts, start,
                                centre(bank_stations[f"u_bank_{rows[row]}"])))
        result["buses"][f"up_{column}"] = {
            "title": f"up bus, column {column}",
            "bits": len(up_bits),
            "banks": [f"u_bank_{index}" for index in rows],
            "through": [f"u_bank_{index}" for index in rows[:3]],
            "ends_in": f"u_bank_{rows[3]}",
            "top_stations": top_stations,
            "bank_stations": bank_stations,
            "segments": segments,
            "bank_segments": ["up_capture"],
            "routes": routes,
            "north_pins_connected": loose,
        }

        log(f"tracing the down bus of column {column}")
        segments = []
        hops = {}
        for row in (2, 1, 0):
            hop = Segment(top, f"u_bank_{rows[row + 1]} to u_bank_{rows[row]}", "channel")
            trace_backward(top, hop, [((f"u_bank_{rows[row]}", "dn_in_" + bit), (f"u_bank_{rows[row + 1]}", "dn_out_" + bit), bit)
                                      for bit in down_bits], same_term, blocks)
            hops[row] = hop
            segments.append(hop.summary())
        tie_count = 0
        for bit in down_bits:
            path = top.backward((f"u_bank_{rows[3]}", "dn_in_" + bit))
            if path["source"] is not None and path["source"][0] != "PIN" and re.match(r"TIE(HI|LO)", top.master(path["source"][0])):
                tie_count += 1
        strip = Segment(top, f"u_bank_{rows[0]} to the strip", "strip")
        ends = trace_forward(top, strip, [((f"u_bank_{rows[0]}", "dn_out_" + bit), bit) for bit in down_bits], blocks=blocks)
        class_nets["down"].update(strip.nets)
        segments.append(strip.summary())
        receivers = top.registers_after(ends, 8)
        top_stations = stations(top, receivers, r"u_(egress|read_sequencer|allocator)\.")
        if not top_stations:
            raise LayoutError(f"slice: the down bus of column {column} reaches no register in the strip")
        bank_stations = {f"u_bank_{index}": placed(down_bank_stations, index) for index in rows}
        routes = []
        for row in (3, 2, 1):
            routes.append(route(f"station of u_bank_{rows[row]} to the station of u_bank_{rows[row - 1]}",
                                [down_exit, hops[row - 1], down_entry],
                                centre(bank_stations[f"u_bank_{rows[row]}"]), centre(bank_stations[f"u_bank_{rows[row - 1]}"])))
        routes.append(route(f"station of u_bank_{rows[0]} to the egress register", [down_exit, strip],
                            centre(bank_stations[f"u_bank_{rows[0]}"]), centre(top_stations, r"u_egress\.rd_data")))
        result["buses"][f"down_{column}"] = {
            "title": f"down bus, column {column}",
            "bits": len(down_bits),
            "banks": [f"u_bank_{index}" for index in rows],
            "through": [f"u_bank_{index}" for index in rows[:3]],
            "tied_at_top": tie_count,
            "top_stations": top_stations,
            "bank_stations": bank_stations,
            "segments": segments,
            "bank_segments": ["down_entry", "down_exit"],
            "routes": routes,
        }

    # Write lanes from the ingress to both launch registers
    log("tracing the write lanes into the launch registers")
    lane_sinks = [(inst, "D") for inst in slice_layout.insts if re.match(r"u_column_bus\.g_column\[\d\]\.bus_wr_data", plain(inst))]
    if not lane_sinks:
        raise LayoutError("slice: no launch register of the write data")
    lane_sources, lane_nets = top.registers_before(lane_sinks, 8)
    class_nets["write"] = lane_nets
    egress_sinks = [(inst, "D") for inst in slice_layout.insts if re.match(r"u_egress\.rd_data", plain(inst))]
    if not egress_sinks:
        raise LayoutError("slice: no egress output register")
    egress_sources, egress_nets = top.registers_before(egress_sinks, 8)
    class_nets["read"] = egress_nets - class_nets["down"]

    # Tracks across the middle of the strip
    log("counting the wires across the middle of the strip")
    crossing = defaultdict(set)
    crossing_nets = defaultdict(set)
    for net in slice_layout.nets.values():
        for layer, x1, y1, x2, y2 in net.segments:
            if y1 == y2 and y1 < strip_top and min(x1, x2) < middle < max(x1, x2):
                crossing[layer].add(y1)
                crossing_nets[layer].add(net.name)
    layers = {}
    for layer in sorted(crossing):
        available = 0
        for first, count, step in slice_layout.tracks.get((layer, "Y"), []):
            available += sum(1 for index in range(count) if first + index * step < strip_top)
        kinds = Counter()
        for name in crossing_nets[layer]:
            for kind in ("up", "down", "write", "read"):
                if name in class_nets[kind]:
                    kinds[kind] += 1
                    break
            else:
                kinds["other"] += 1
        layers[layer] = {"used": len(crossing[layer]), "tracks": available, "nets": dict(kinds)}
    if not layers:
        raise LayoutError("slice: no wire crosses the middle of the strip")
    lanes = {"write": {"registers": len(lane_sinks), "sources": len(lane_sources), "nets": len(lane_nets)},
             "read": {"registers": len(egress_sinks), "sources": len(egress_sources), "nets": len(egress_nets)}}
    result["crossing"] = {"x_um": um(middle), "strip_um": um(strip_top), "layers": layers, "lanes": lanes,
                          "write_sources": stations(top, lane_sources, r"u_"),
                          "read_sources": stations(top, egress_sources, r"u_", blocks)}

    # Configuration ring
    log("tracing the configuration ring")
    segments = []
    entry = Segment(top, "cfg_in ports to the top node", "entry")
    ends = trace_forward(top, entry, [(("PIN", name), index) for index, name in enumerate(ring_in)])
    top_node = stations(top, top.registers_after(ends, 6), r"u_top_node\.u_ring\.")
    if not top_node:
        raise LayoutError("slice: the ring reaches no register of the top node")
    segments.append(entry.summary())
    first = Segment(top, "top node to u_bank_0", "strip")
    trace_backward(top, first, [(("u_bank_0", name), r"u_top_node\.", index) for index, name in enumerate(ring_in)], matches, blocks)
    segments.append(first.summary())
    hops = []
    for index in range(7):
        kind = "return" if index == 3 else "channel"
        name = f"u_bank_{index} to u_bank_{index + 1}" + (", back to the strip" if kind == "return" else "")
        hop = Segment(top, name, kind)
        trace_backward(top, hop, [((f"u_bank_{index + 1}", inner), (f"u_bank_{index}", outer), bit)
                                  for bit, (inner, outer) in enumerate(zip(ring_in, ring_out))], same_term, blocks)
        hops.append(hop)
        segments.append(hop.summary())
    last = Segment(top, "u_bank_7 to the cfg_out ports", "return")
    trace_backward(top, last, [(("PIN", name), ("u_bank_7", name), index) for index, name in enumerate(ring_out)], same_term, blocks)
    segments.append(last.summary())
    bank_nodes = {f"u_bank_{index}": placed(ring_nodes, index) for index in range(8)}
    routes = [route("top node to the node of u_bank_0", [first, ring_entry], centre(top_node, "cfg_out"),
                    centre(bank_nodes["u_bank_0"], "cfg_out"))]
    for index in range(7):
        routes.append(route(f"node of u_bank_{index} to the node of u_bank_{index + 1}", [ring_exit, hops[index], ring_entry],
                            centre(bank_nodes[f"u_bank_{index}"], "cfg_out"), centre(bank_nodes[f"u_bank_{index + 1}"], "cfg_out")))
    ports = [slice_layout.ports[name][1:3] for name in ring_out]
    routes.append(route("node of u_bank_7 to the cfg_out ports", [ring_exit, last], centre(bank_nodes["u_bank_7"], "cfg_out"),
                        (um(sum(port[0] for port in ports) / len(ports)), um(sum(port[1] for port in ports) / len(ports)))))
    result["buses"]["ring"] = {
        "title": "configuration ring",
        "bits": len(ring_in),
        "banks": [f"u_bank_{index}" for index in range(8)],
        "through": [f"u_bank_{index}" for index in range(8)],
        "top_stations": top_node,
        "bank_stations": bank_nodes,
        "segments": segments,
        "bank_segments": ["ring_entry", "ring_exit"],
        "routes": routes,
    }

    # Scan chains through each column and back
    for column in range(2):
        log(f"tracing the scan chains of column {column}")
        rows = [4 * column + row for row in range(4)]
        segments = []
        entry = Segment(top, f"scan_in ports to u_bank_{rows[0]}", "strip")
        trace_backward(top, entry, [((f"u_bank_{rows[0]}", name), ("PIN", f"scan_in[{8 * column + index}]"), index)
                                    for index, name in enumerate(scan_in)], same_term, blocks)
        segments.append(entry.summary())
        for row in range(3):
            hop = Segment(top, f"u_bank_{rows[row]} to u_bank_{rows[row + 1]}", "channel")
            trace_backward(top, hop, [((f"u_bank_{rows[row + 1]}", inner), (f"u_bank_{rows[row]}", outer), index)
                                      for index, (inner, outer) in enumerate(zip(scan_in, scan_out))], same_term, blocks)
            segments.append(hop.summary())
        back = Segment(top, f"u_bank_{rows[3]} to the top segment", "return")
        trace_forward(top, back, [((f"u_bank_{rows[3]}", f"scan_out[{index}]"), index) for index in range(8)], (), blocks)
        segments.append(back.summary())
        leave = Segment(top, "top segment to the scan_out ports", "strip")
        trace_backward(top, leave, [(("PIN", f"scan_out[{8 * column + index}]"), r"scan_lockup_", index)
                                    for index in range(8)], matches, blocks)
        segments.append(leave.summary())
        ports = [slice_layout.ports[f"scan_out[{8 * column + index}]"][1:3] for index in range(8)]
        latches = [(um(banks[rows[3]]["x"] + x), um(banks[rows[3]]["y"] + y)) for (x, y), _ in scan_exit.points.values()]
        routes = [route(f"last latch of u_bank_{rows[3]} back to the strip", [scan_exit, back],
                        (sum(point[0] for point in latches) / len(latches), sum(point[1] for point in latches) / len(latches)),
                        (um(sum(port[0] for port in ports) / 8), um(sum(port[1] for port in ports) / 8)))]
        result["buses"][f"scan_{column}"] = {
            "title": f"scan chains, column {column}",
            "bits": 8,
            "banks": [f"u_bank_{index}" for index in rows],
            "through": [f"u_bank_{index}" for index in rows],
            "top_stations": [],
            "bank_stations": {},
            "segments": segments,
            "bank_segments": ["scan_entry", "scan_exit"],
            "routes": routes,
        }

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        json.dump(result, out, indent=1, sort_keys=True)
    log(f"wrote {args.out}")


if __name__ == "__main__":
    try:
        main()
    except LayoutError as error:
        print(f"bus_measure: error: {error}", file=sys.stderr)
        sys.exit(1)
