#!/usr/bin/env python3
# Bus plan page from the bus measurements

import argparse
import json
import os
import re
import sys
import textwrap

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

STEPS = {
    "synthesis": "synthesis",
    "port": "port buffers",
    "timing": "timing repair",
    "slew": "slew repair",
    "length": "wire length repair",
    "capacitance": "capacitance repair",
    "hold": "hold repair",
    "clock": "clock tree",
    "other": "other",
}


def number(value, digits=1):
    if isinstance(value, int):
        return f"{value:,}"
    return f"{value:,.{digits}f}"


def wrap(text):
    # Fill prose paragraphs, leaving titles, comments and tables as they are
    blocks = []
    for block in text.split("\n\n"):
        lines = block.split("\n")
        prose = all(line and not line[0].isspace() for line in lines) and not block.startswith("..") and \
            not any(re.fullmatch(r"([=~-])\1+", line) for line in lines)
        blocks.append(textwrap.fill(" ".join(lines), width=79, break_on_hyphens=False) if prose else block)
    return "\n\n".join(blocks)


def table(rows, header):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            text = str(cell) if cell not in (None, "") else ""
            lines.append(f"   {'*' if index == 0 else ' '} - {text}".rstrip())
    return "\n".join(lines) + "\n"


def types_text(segment):
    if not segment["repeaters"]:
        return "none"
    return ", ".join(f"{count} {name}" for name, count in segment["repeater_types"].items())


def origins_text(segment):
    if not segment["repeaters"]:
        return ""
    origins = sorted(segment["repeater_origins"].items(), key=lambda item: (-item[1], item[0]))
    return ", ".join(f"{count} {STEPS.get(name, name)}" for name, count in origins)


def layer_rows(segments, copies=None):
    rows = []
    for segment in segments:
        wire = segment["wire_um"]
        name = segment["name"]
        if copies:
            name = f"{name} (each bank)"
        rows.append([name] + [number(wire.get(layer, 0.0)) for layer in LAYERS] + [number(segment["wire_total_um"])])
    return rows


def segment_rows(segments):
    rows = []
    for segment in segments:
        rows.append([
            segment["name"],
            "bank" if segment["level"] == "bank" else "slice",
            number(segment["bits"]),
            number(segment["repeaters"]),
            f"{segment['repeaters_per_bit_max']} ({segment['repeaters_per_bit_mean']:.1f})",
            types_text(segment),
            origins_text(segment),
        ])
    return rows


def longest_rows(segments):
    rows = []
    for segment in segments:
        rows.append([
            segment["name"],
            f"``{segment['longest_net']['name']}``, {number(segment['longest_net']['um'])}",
            number(segment["bit_wire_max_um"]),
            number(segment["reach_max_um"]),
        ])
    return rows


def route_rows(routes):
    return [[route["name"], number(route["reach_um"]), number(route["wire_max_um"]), number(route["wire_mean_um"]),
             number(route["repeaters_max"])] for route in routes]


def station_rows(stations, level):
    rows = []
    for station in stations:
        rows.append([f"``{station['group']}``", level, number(station["count"]),
                     f"{number(station['x'][0])} to {number(station['x'][1])}",
                     f"{number(station['y'][0])} to {number(station['y'][1])}"])
    return rows


def totals(bus, bank_segments):
    # Slice segments once, bank segments once for each bank of the bus
    copies = len(bus["banks"])
    wire = {layer: 0.0 for layer in LAYERS}
    repeaters = 0
    for segment in bus["segments"]:
        repeaters += segment["repeaters"]
        for layer, value in segment["wire_um"].items():
            wire[layer] = wire.get(layer, 0.0) + value
    for key in bus["bank_segments"]:
        segment = bank_segments[key]
        repeaters += copies * segment["repeaters"]
        for layer, value in segment["wire_um"].items():
            wire[layer] = wire.get(layer, 0.0) + copies * value
    return repeaters, wire


def main():
    parser = argparse.ArgumentParser(description="Write the bus plan page from the bus measurements")
    parser.add_argument("measurements")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not os.path.isfile(args.measurements):
        print(f"bus_plan_doc: error: measurements {args.measurements} are missing", file=sys.stderr)
        return 1
    with open(args.measurements) as data:
        figures = json.load(data)
    for key in ("up_0", "up_1", "down_0", "down_1", "ring", "scan_0", "scan_1"):
        if key not in figures["buses"] or not figures["buses"][key]["segments"]:
            print(f"bus_plan_doc: error: the measurements hold no bus {key}", file=sys.stderr)
            return 1

    inputs = figures["inputs"]
    plan = figures["floorplan"]
    buses = figures["buses"]
    bank_segments = figures["bank_segments"]
    crossing = figures["crossing"]
    out = []

    # Title and design
    out.append(f""".. Generated by scripts/bus_plan_doc.py from the measurements of scripts/bus_measure.py
.. (make bus-plan). Edit the generator, not this page.

Kelantan-PB bus plan
====================

The slice moves its data between the top strip and its eight banks on long
buses. Each column has an up bus, which carries writes, reads and link
commands from its launch registers in the strip to the command registers of
its four banks, and a down bus, which carries read data, link
returns and offers from the station registers of the banks back to the strip.
The configuration ring and the scan chains climb both columns and return to
the south edge, and the write and read lanes cross between the columns in the
top strip. This page gives, for each of these buses, its stations, its
repeaters, its wire on each metal layer and the banks that it passes through.

Every figure on this page is measured from the routed layouts of the slice and
the bank named below. You get a fresh copy with ``make bus-plan`` after a new
route and its sign-off, or from other layouts given on the command line. The buses and their timing are specified in *Kelantan-PB design plan*,
sections Buses between top and banks and Floorplan, and in *Bank port
budgets*.

Layouts measured
----------------

""")
    out.append(table([
        ["run", inputs["run"] or "not named"],
        ["slice layout, SHA-256", f"``{inputs['slice_sha256']}``"],
        ["bank layout, SHA-256", f"``{inputs['bank_sha256']}``"],
        ["slice outline", f"{number(plan['slice_um'][0], 2)} x {number(plan['slice_um'][1], 2)} um"],
        ["bank outline", f"{number(plan['bank_um'][0], 3)} x {number(plan['bank_um'][1], 3)} um"],
        ["top strip", f"{number(plan['strip_um'], 1)} um high"],
        ["channel between the columns", f"{number(plan['column_channel_um'], 2)} um"],
        ["channel between the rows", f"{number(plan['row_channel_um'], 2)} um"],
    ], ["item", "value"]))

    # Method
    out.append("""
How the figures are taken
-------------------------

The slice layout holds the banks as blocks, and the bank layout holds one bank.
Each bit of a bus is followed from pin to pin or register through buffers and
inverters, and the trace stops at any other cell. A segment is the part of a
bus in one layout between two such ends. A bank segment is measured once and
holds for every instance, since one bank master is placed eight times. The
bank view that the slice was routed with must match the bank layout pin for
pin, or the measurement stops.

A route joins the segments of each bit from one station to the next, in both
layouts, and the tables give the bit with the most wire. Its straight distance
runs between the centres of the two station groups. Wire is the routed centre
line of every net of the segment, vias excluded, and a net that also feeds
another load counts whole. Repeaters are every buffer and inverter on the
traced nets, hold buffers included, and their origin is the step of the flow
that inserted them.

""")

    # Summary
    rows = []
    for key in ("up_0", "up_1", "down_0", "down_1", "ring", "scan_0", "scan_1"):
        bus = buses[key]
        repeaters, wire = totals(bus, bank_segments)
        longest = max(bus["routes"], key=lambda route: route["wire_max_um"])
        rows.append([bus["title"], number(bus["bits"]), ", ".join(f"``{bank}``" for bank in bus["through"]),
                     number(repeaters), number(sum(wire.values()) / 1000, 2), number(longest["wire_max_um"]),
                     number(max(route["repeaters_max"] for route in bus["routes"]))])
    out.append("""Summary
-------

Repeaters and wire count the slice's segments once and each bank segment once
for every bank of the bus, since the wires are there in every instance.

""")
    out.append(table(rows, ["bus", "bits", "passes through", "repeaters", "wire (mm)", "longest route (um)",
                            "most repeaters on a route"]))

    # Feedthrough
    rows = []
    for pins in figures["feedthrough_pins"]:
        name = "up" if pins["bus"] == "up" else "down"
        rows.append([f"{name} bus", number(pins["bits"]), f"{pins['equal_x']} of {pins['bits']}",
                     number(pins["largest_offset_um"], 3), ", ".join(sorted(pins["layers"])),
                     f"{number(pins['x_um'][0])} to {number(pins['x_um'][1])}",
                     "yes" if pins["south_edge"] and pins["north_edge"] else "no"])
    out.append("""
Bank feedthrough
----------------

Every bank passes both buses of its column from one edge to the other. The up
bus enters at the south pins and leaves, unregistered, at the north pins. The
down bus enters at the north pins and leaves at the south pins after the
bank's station register. A pin of the south edge and its twin on the north
edge must stand at the same x, so the pins of one bank meet those of the bank
above across the channel.

""")
    out.append(table(rows, ["bus", "bits", "pairs at equal x", "largest offset (um)", "pin layers",
                            "x span (um)", "on the south and north edges"]))
    feed = [bank_segments[key] for key in ("up_feedthrough", "up_capture", "down_entry", "down_exit")]
    out.append("""
The bank segments of both buses are given below. The second row is the whole
tree that the up bus drives in the bank, the feedthrough and the branches to
the command register together.

""")
    out.append(table(segment_rows(feed), ["segment", "layout", "bits", "repeaters", "per bit, most (mean)",
                                          "cell types", "origin"]))
    out.append("\n")
    out.append(table(layer_rows(feed), ["segment (um)"] + LAYERS + ["total"]))

    # Up buses
    out.append("""
Up buses
--------

The launch registers in the strip drive the up bus of their column into the
south pins of the row 0 bank. The bus climbs the column through the
feedthroughs of rows 0 to 2, and the command register of every row takes the
fields addressed to that row. The launch register is therefore the only
station that the bus passes, and the whole route to row 3 must fit in one
cycle.

""")
    for column in range(2):
        bus = buses[f"up_{column}"]
        first = bus["banks"][0]
        stations = station_rows(bus["top_stations"], "slice") + \
            station_rows(bus["bank_stations"][first], f"``{first}``")
        out.append(f"Up bus of column {column}\n~~~~~~~~~~~~~~~~~~~\n\n")
        out.append(f"The stations of the up bus of column {column} are listed below, with the command register of "
                   f"``{first}``. The command registers of the rows above sit at the same x, one row pitch higher "
                   f"for each row.\n\n")
        out.append(table(stations, ["station", "layout", "registers", "x (um)", "y (um)"]))
        out.append("\n")
        out.append(table(segment_rows(bus["segments"]), ["segment", "layout", "bits", "repeaters",
                                                          "per bit, most (mean)", "cell types", "origin"]))
        out.append("\n")
        out.append(table(layer_rows(bus["segments"]), ["segment (um)"] + LAYERS + ["total"]))
        out.append("\n")
        out.append(table(route_rows(bus["routes"]), ["route", "straight (um)", "routed, longest bit (um)",
                                                      "routed, mean (um)", "repeaters, most"]))
        if bus["north_pins_connected"]:
            out.append(f"\nThe north pins of ``{bus['ends_in']}`` should be left open, but "
                       f"{bus['north_pins_connected']} of them are connected.\n")
        out.append("\n")
    reach = max(route["wire_max_um"] for column in range(2) for route in buses[f"up_{column}"]["routes"])
    straight = max(route["reach_um"] for column in range(2) for route in buses[f"up_{column}"]["routes"])
    stages = max(route["repeaters_max"] for column in range(2) for route in buses[f"up_{column}"]["routes"])
    spans = []
    for column in range(2):
        data = [station for station in buses[f"up_{column}"]["top_stations"] if station["group"].endswith("bus_wr_data")]
        if data:
            spans.append(f"column {column} from x = {number(data[0]['x'][0])} to {number(data[0]['x'][1])} um")
    strip_longest = max(buses[f"up_{column}"]["segments"][0]["bit_wire_max_um"] for column in range(2))
    out.append(f"""The plan put the command register of row 3 about 470 um from the launch
register, reached through one repeater stage in each bank (*Kelantan-PB design
plan*, section Up-bus reach). In the routed slice the two are up to
{number(straight)} um apart. The longest bit runs {number(reach)} um of wire,
of which up to {number(strip_longest)} um lie in the strip, and a bit passes up
to {stages} repeaters on its way. The write data launch registers stand in {" and ".join(spans)},
while each column is {number(plan['bank_um'][0])} um wide. Sign-off times this
route, so these figures explain its margin rather than decide it.

""")

    # Down buses
    out.append("""Down buses
----------

The station register of each bank merges its own read data, link return and
offer into the down bus and drives it out of its south pins. The bank below
takes the bus at its north pins into its own station, so the bus is
registered once in every row and each route covers one bank and one channel.
The row 0 station drives the strip, where the egress output register, the
link return registers of the read sequencer and the allocator's message
registers take the bus.

""")
    for column in range(2):
        bus = buses[f"down_{column}"]
        first = bus["banks"][0]
        stations = station_rows(bus["top_stations"], "slice") + \
            station_rows(bus["bank_stations"][first], f"``{first}``")
        out.append(f"Down bus of column {column}\n~~~~~~~~~~~~~~~~~~~~~\n\n")
        out.append(f"The north pins of ``{bus['banks'][-1]}`` are tied low in the slice "
                   f"({bus['tied_at_top']} of {bus['bits']} bits). The stations of the rows above "
                   f"``{first}`` sit at the same x, one row pitch higher for each row.\n\n")
        out.append(table(stations, ["station", "layout", "registers", "x (um)", "y (um)"]))
        out.append("\n")
        out.append(table(segment_rows(bus["segments"]), ["segment", "layout", "bits", "repeaters",
                                                          "per bit, most (mean)", "cell types", "origin"]))
        out.append("\n")
        out.append(table(layer_rows(bus["segments"]), ["segment (um)"] + LAYERS + ["total"]))
        out.append("\n")
        out.append(table(route_rows(bus["routes"]), ["route", "straight (um)", "routed, longest bit (um)",
                                                      "routed, mean (um)", "repeaters, most"]))
        out.append("\n")
        held = [segment for segment in bus["segments"]
                if segment["kind"] == "channel" and segment["repeater_origins"].get("hold")]
        clean = [segment["name"] for segment in bus["segments"]
                 if segment["kind"] == "channel" and not segment["repeater_origins"].get("hold")]
        for segment in held:
            out.append(f"Hold repair placed {segment['repeater_origins']['hold']} buffers in the channel of the "
                       f"segment {segment['name']} (y from {number(segment['repeater_y_um'][0])} to "
                       f"{number(segment['repeater_y_um'][1])} um).")
            if clean:
                out.append(f" The channels {' and '.join(clean)} have none, and every hop has about the same "
                           f"wire, so these buffers most likely answer a difference in clock arrival between the "
                           f"two banks.")
            out.append("\n\n")

    # Crossing
    rows = []
    used = 0
    available = 0
    for layer, figures_layer in crossing["layers"].items():
        nets = figures_layer["nets"]
        rows.append([layer, number(figures_layer["tracks"]), number(figures_layer["used"]),
                     f"{100 * figures_layer['used'] / figures_layer['tracks']:.0f}%" if figures_layer["tracks"] else "",
                     number(nets.get("up", 0)), number(nets.get("down", 0)), number(nets.get("write", 0)),
                     number(nets.get("read", 0)), number(nets.get("other", 0))])
        if layer in ("M4", "M6"):
            used += figures_layer["used"]
            available += figures_layer["tracks"]
    lanes = crossing["lanes"]
    out.append(f"""Crossing in the top strip
-------------------------

The slice's pins put the write and read lanes side by side across the whole
south edge, while each column's launch register needs every write lane and
each read lane takes data from both columns. Half of the lanes therefore cross
the middle of the strip. The table counts the horizontal wires that cross the
line x = {number(crossing['x_um'])} um, the middle of the channel between the
columns, below the strip's top edge at {number(crossing['strip_um'])} um. A
track counts once however many wires share it, and the nets are sorted by
the path that they belong to.

""")
    out.append(table(rows, ["layer", "tracks in the strip", "tracks used", "share", "up bus nets", "down bus nets",
                            "write lane nets", "read lane nets", "other nets"]))
    out.append(f"""
The write lanes are the nets from the ingress registers to the
{number(lanes['write']['registers'])} write data launch registers of both
columns ({number(lanes['write']['nets'])} nets), and the read lanes are the
nets from the down buses to the {number(lanes['read']['registers'])} egress
output registers that the down bus segments do not already hold. M4 and M6
together use {number(used)} of their {number(available)} tracks
({100 * used / available:.0f}%) across the middle, where the plan estimated
about 52% (*Kelantan-PB design plan*, section Slice outline).

""")

    # Ring
    bus = buses["ring"]
    ring_feed = [bank_segments["ring_entry"], bank_segments["ring_exit"]]
    out.append("""Configuration ring
------------------

The ring runs on the 8 ns ``cfg_clk`` from the ``cfg_in`` ports through the
top node and up column 0, then back down to the south edge of column 1, up
through its banks and back down to the ``cfg_out`` ports. Every node is a
station, and each route joins one node to the next. The two returns are the
long routes of the ring. They run over the banks, which block M1 to M6, so
{m7:.0f}% of their wire is on M7 and their repeaters stand in the channels and
the strip.

""".format(m7=100 * sum(segment["wire_um"].get("M7", 0.0) for segment in bus["segments"] if segment["kind"] == "return")
           / sum(segment["wire_total_um"] for segment in bus["segments"] if segment["kind"] == "return")))
    out.append(table(station_rows(bus["top_stations"], "slice") +
                     station_rows(bus["bank_stations"]["u_bank_0"], "``u_bank_0``"),
                     ["station", "layout", "registers", "x (um)", "y (um)"]))
    out.append("\n")
    out.append(table(segment_rows(bus["segments"] + ring_feed), ["segment", "layout", "bits", "repeaters",
                                                                  "per bit, most (mean)", "cell types", "origin"]))
    out.append("\n")
    out.append(table(layer_rows(bus["segments"] + ring_feed), ["segment (um)"] + LAYERS + ["total"]))
    out.append("\n")
    out.append(table(route_rows(bus["routes"]), ["route", "straight (um)", "routed, longest bit (um)",
                                                  "routed, mean (um)", "repeaters, most"]))

    # Scan
    out.append("""
Scan chains
-----------

Each column carries eight chains. A chain enters the row 0 bank at its south
pins straight from its ``scan_in`` port, passes every bank of the column and
returns from the north pins of row 3 to its segment of top registers in the
strip, whose last lock-up latch drives the ``scan_out`` port on the south edge.
The return starts at the bank's last lock-up latch and is timed on the 10 ns
shift clock. Its straight distance is taken to the ``scan_out`` ports, which
lie below the top segment.

""")
    scan_feed = [bank_segments["scan_entry"], bank_segments["scan_exit"]]
    segments = buses["scan_0"]["segments"] + buses["scan_1"]["segments"] + scan_feed
    out.append(table(segment_rows(segments), ["segment", "layout", "bits", "repeaters", "per bit, most (mean)",
                                              "cell types", "origin"]))
    out.append("\n")
    out.append(table(layer_rows(segments), ["segment (um)"] + LAYERS + ["total"]))
    out.append("\n")
    out.append(table(route_rows(buses["scan_0"]["routes"] + buses["scan_1"]["routes"]),
                     ["route", "straight (um)", "routed, longest bit (um)", "routed, mean (um)", "repeaters, most"]))

    # Longest nets
    every = []
    for key in ("up_0", "up_1", "down_0", "down_1", "ring", "scan_0", "scan_1"):
        every += buses[key]["segments"]
    every += feed + ring_feed + scan_feed
    out.append("""
Longest nets
------------

The longest single net and the longest bit of every segment are listed below,
with the largest straight distance between the two ends of a bit.

""")
    out.append(table(longest_rows(every), ["segment", "longest net (um)", "longest bit (um)", "straight (um)"]))

    # Checks
    odd = [segment for segment in every if segment["unexpected"]]
    out.append("""
Checks
------

The measurement stops with an error when a layout or library file is missing,
when the bank view and the bank layout differ, when a bank named in the plan
is absent, or when a bus segment traces no bit. It also records every bit that
leaves its segment at another cell than the one the design names.

""")
    if odd:
        rows = [[segment["name"], number(segment["unexpected"]), "; ".join(segment["unexpected_examples"])]
                for segment in odd]
        out.append(table(rows, ["segment", "bits", "examples"]))
    else:
        out.append("Every bit of every segment ends where the design names it.\n")

    text = wrap(re.sub(r"\n{3,}", "\n\n", "".join(out)))
    with open(args.out, "w") as page:
        page.write(text.rstrip() + "\n")
    print(f"bus_plan_doc: wrote {args.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
