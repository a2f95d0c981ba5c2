#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys
import tomllib

from power_breakdown import group_of

NEIGHBOURS_LISTED = 10
SPECIAL_CELLS = {"FILLER": "filler", "TAPCELL": "tap", "DECAP": "decap"}
VERTICAL_TOLERANCE = 0.005
RAIL_LAYERS = ("M1", "M2")
MACRO_RAIL_LAYERS = ("M4",)
RAIL_GAP = 0.1
STRAP_GAP = 1.0
CHANNEL_REACH = 3.0
MIN_BLOCKAGE = 0.216


def fail(message):
    print(f"ir_hotspot: {message}", file=sys.stderr)
    sys.exit(1)


def open_input(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return open(path, newline="")


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        fail(f"{path} line {line}: '{text}' is not a number")


# supply and bump sites

def read_supply(run):
    # the VSS analysis reports a supply of 0 V, so both rails take the VDD analysis's own figure
    path = os.path.join(run, "ir", "VDD.log")
    supply = None
    with open_input(path) as handle:
        for line_number, line in enumerate(handle, start=1):
            match = re.match(r"Supply voltage\s*:\s*(\S+) V", line)
            if match:
                supply = number(match.group(1), path, line_number)
    if supply is None or supply <= 0.0:
        fail(f"{path} gives no supply voltage")
    return supply


def read_sources(path, net):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except OSError:
        fail(f"{path} is missing")
    except tomllib.TOMLDecodeError as error:
        fail(f"{path} cannot be read: {error}")
    points = config.get("power", {}).get("sources", {}).get(net)
    if not points:
        fail(f"{path} gives no power sources for {net}")
    for point in points:
        if len(point) != 3 or not isinstance(point[0], str):
            fail(f"{path}: a {net} source that cannot be read: {point}")
    return [(point[0], float(point[1]), float(point[2])) for point in points]


def bump_sites(points, widths):
    # sign-off feeds each source point over a square as wide as the rail's strap on its layer;
    # squares closer than half a bump pitch belong to one pad
    sites = []
    for layer, x, y in points:
        half = widths[layer] / 2
        box = [x - half, y - half, x + half, y + half]
        for site in sites:
            if box[0] <= site[2] + 10.0 and box[2] >= site[0] - 10.0 and box[1] <= site[3] + 10.0 and box[3] >= site[1] - 10.0:
                site[0], site[1] = min(site[0], box[0]), min(site[1], box[1])
                site[2], site[3] = max(site[2], box[2]), max(site[3], box[3])
                break
        else:
            sites.append(box)
    return sites


# sign-off's results

def read_voltages(run, net):
    path = os.path.join(run, "ir", f"{net}.voltage.csv")
    terminals = []
    with open_input(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path} has an unknown header {header}")
        for line, row in enumerate(reader, start=2):
            if len(row) != 6:
                fail(f"{path} line {line} has {len(row)} fields")
            terminals.append((row[0].replace("\\", ""), row[2], number(row[3], path, line), number(row[4], path, line), number(row[5], path, line)))
    if not terminals:
        fail(f"{path} holds no terminal")
    return terminals


def read_power(run):
    path = os.path.join(run, "power", "instances.tsv")
    power = {}
    with open_input(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} has an unknown header {header}")
        for line, row in enumerate(reader, start=2):
            if len(row) != 6:
                fail(f"{path} line {line} has {len(row)} fields")
            power[row[0]] = (row[1], number(row[5], path, line))
    if not power:
        fail(f"{path} holds no instance")
    return power


def read_currents(run, net):
    path = os.path.join(run, "ir", f"{net}.current.csv")
    segments = []
    with open_input(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or len(header) != 7 or header[0] != "Node0 Layer" or header[6] != "Current":
            fail(f"{path} has an unknown header {header}")
        for line, row in enumerate(reader, start=2):
            if len(row) != 7:
                fail(f"{path} line {line} has {len(row)} fields")
            segments.append((row[0], number(row[1], path, line), number(row[2], path, line),
                             row[3], number(row[4], path, line), number(row[5], path, line),
                             abs(number(row[6], path, line))))
    if not segments:
        fail(f"{path} holds no grid segment")

    # a file cut at a line end still parses, so the solver's own count is the check
    log = os.path.join(run, "ir", f"{net}.log")
    with open_input(log) as handle:
        counts = re.findall(r"Number of resistors\s*:\s*(\d+)", handle.read())
    if not counts:
        fail(f"{log} gives no resistor count")
    if int(counts[-1]) != len(segments):
        fail(f"{path} holds {len(segments)} segments, and {log} counts {counts[-1]} resistors")
    return segments


# layout

def read_lef(paths):
    sizes = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        with open_input(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if macro is not None:
                        sizes[macro] = size
                    elif site is not None:
                        sites[site] = size
                elif words[0] == "END" and len(words) == 2 and words[1] in (macro, site):
                    macro = None
                    site = None
    if not sizes:
        fail(f"no cell sizes in {' '.join(paths)}")
    return sizes, sites


def statements(handle, path, first_line):
    text = []
    for line in handle:
        if line.startswith("END "):
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    fail(f"{path}: a section from line {first_line} has no END")


def read_def(path, sizes):
    layout = {"units": None, "rows": [], "cells": [], "macros": [], "blockages": [], "straps": {}}
    with open_input(path) as handle:
        for line_number, line in enumerate(handle, start=1):
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout["units"] = float(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                if len(words) < 12 or layout["units"] is None:
                    fail(f"{path} line {line_number}: a row that cannot be read")
                units = layout["units"]
                x, y, count, step = int(words[3]) / units, int(words[4]) / units, int(words[7]), int(words[11]) / units
                layout["rows"].append((words[2], x, y, x + count * step))
                layout.setdefault("row_sites", set()).add(words[2])
            elif line.startswith("COMPONENTS "):
                for text in statements(handle, path, line_number):
                    match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                    if not match:
                        if "UNPLACED" in text:
                            continue
                        fail(f"{path}: component that cannot be read: {text[:120]}")
                    name, master, x, y, orient = match.groups()
                    if master not in sizes:
                        fail(f"{path}: {name} is a {master}, which no LEF given sizes")
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x0, y0 = int(x) / layout["units"], int(y) / layout["units"]
                    cell = (name.replace("\\", ""), master, x0, y0, x0 + width, y0 + height)
                    layout["macros" if master.startswith("fakeram") else "cells"].append(cell)
            elif line.startswith("SPECIALNETS "):
                net = None
                for line in handle:
                    if line.startswith("END SPECIALNETS"):
                        break
                    head = re.match(r"\s*- (\S+)", line)
                    if head:
                        net = head.group(1)
                    for layer, width in re.findall(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE", line):
                        layout["straps"].setdefault(net, {}).setdefault(layer, set()).add(int(width) / layout["units"])
            elif line.startswith("BLOCKAGES "):
                for text in statements(handle, path, line_number):
                    match = re.search(r"PLACEMENT .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                    if match:
                        layout["blockages"].append(tuple(int(value) / layout["units"] for value in match.groups()))
    if layout["units"] is None or not layout["rows"] or not layout["cells"]:
        fail(f"{path} gives no units, rows or placed cells")
    return layout


def kind_of(name, master):
    for prefix, kind in SPECIAL_CELLS.items():
        if master.startswith(prefix):
            return kind
    if re.match(r"(input|output)\d+$", name):
        return "port buffers"
    return group_of(name, master)


# window figures

def overlap(low_a, high_a, low_b, high_b):
    return max(0.0, min(high_a, high_b) - max(low_a, low_b))


def row_area(layout, window, row_height):
    x0, y0, x1, y1 = window
    obstacles = [cell[2:] for cell in layout["macros"]] + layout["blockages"]
    area = 0.0
    for _, left, bottom, right in layout["rows"]:
        top = bottom + row_height
        height = overlap(bottom, top, y0, y1)
        if height <= 0.0:
            continue
        low, high = max(left, x0), min(right, x1)
        if high <= low:
            continue

        # rows that run under a macro or blockage lose that part
        covered = sorted((max(box[0], low), min(box[2], high)) for box in obstacles
                         if overlap(box[1], box[3], bottom, top) >= row_height / 2 and box[2] > low and box[0] < high)
        free = high - low
        end = low
        for start, stop in covered:
            start = max(start, end)
            if stop > start:
                free -= stop - start
                end = stop
        area += free * height
    return area


def window_figures(layout, power, supply, centre, radius, row_height):
    x, y = centre
    window = (x - radius, y - radius, x + radius, y + radius)
    areas = {}
    neighbours = []
    for name, master, left, bottom, right, top in layout["cells"]:
        kind = kind_of(name, master)
        area = overlap(left, right, window[0], window[2]) * overlap(bottom, top, window[1], window[3])
        if area > 0.0:
            areas[kind] = areas.get(kind, 0.0) + area
        middle_x, middle_y = (left + right) / 2, (bottom + top) / 2
        if kind in SPECIAL_CELLS.values() or abs(middle_x - x) > radius or abs(middle_y - y) > radius:
            continue
        if name not in power:
            fail(f"{name} is placed but has no line in the power table")
        neighbours.append((power[name][1] / supply, name, master, middle_x, middle_y, kind))
    macros = []
    for name, master, left, bottom, right, top in layout["macros"]:
        if overlap(left, right, window[0], window[2]) > 0.0 and overlap(bottom, top, window[1], window[3]) > 0.0:
            macros.append((name, power.get(name, (master, 0.0))[1] / supply))
    rows = row_area(layout, window, row_height)
    neighbours.sort(reverse=True)
    return {"window": window, "areas": areas, "rows": rows, "neighbours": neighbours, "macros": macros}


def cell_area(figures):
    return sum(area for kind, area in figures["areas"].items() if kind not in SPECIAL_CELLS.values())


def by_kind(neighbours):
    kinds = {}
    for current, *_, kind in neighbours:
        entry = kinds.setdefault(kind, [0, 0.0])
        entry[0] += 1
        entry[1] += current
    return kinds


# grid graph

class Grid:
    def __init__(self, segments):
        self.wires = {}
        self.vias = {}
        self.bands = {}
        for layer0, x0, y0, layer1, x1, y1, current in segments:
            if layer0 == layer1:
                self.wires.setdefault(layer0, []).append((x0, y0, x1, y1, current))
            else:
                low, high = sorted(((layer0, x0, y0), (layer1, x1, y1)), key=lambda node: level(node[0]))
                self.vias.setdefault((low[0], high[0]), []).append((low[1], low[2], high[1], high[2], current))

    def horizontal(self, layer):
        # wide straps are meshed across too, so the longer wires give the direction
        wires = self.wires.get(layer, [])
        flat = sum(abs(wire[2] - wire[0]) for wire in wires)
        upright = sum(abs(wire[3] - wire[1]) for wire in wires)
        return flat > upright

    def band(self, layer, point, horizontal):
        # a wide strap is meshed over its width, so its nodes spread across it
        across = 1 if horizontal else 0
        key = (layer, horizontal)
        if key not in self.bands:
            values = sorted({wire[across] for wire in self.wires.get(layer, [])} | {wire[across + 2] for wire in self.wires.get(layer, [])})
            gap = RAIL_GAP if layer in RAIL_LAYERS + MACRO_RAIL_LAYERS else STRAP_GAP
            clusters = []
            for value in values:
                if clusters and value - clusters[-1][1] <= gap:
                    clusters[-1][1] = value
                else:
                    clusters.append([value, value])
            self.bands[key] = clusters
        clusters = self.bands[key]
        if not clusters:
            return None
        position = point[across]
        return nearest(clusters, lambda item: 0.0 if item[0] <= position <= item[1] else min(abs(position - item[0]), abs(position - item[1])))

    def passes(self, layer, point):
        if layer not in self.wires:
            return False
        horizontal = self.horizontal(layer)
        extent = self.line(layer, point, horizontal)[0]
        along = 0 if horizontal else 1
        return extent is not None and extent[0] - STRAP_GAP <= point[along] <= extent[1] + STRAP_GAP

    def line(self, layer, point, horizontal):
        # the wires of one strap or rail, which runs on across gaps only where the wire does
        along, across = (0, 1) if horizontal else (1, 0)
        band = self.band(layer, point, horizontal)
        if band is None:
            return None, [], None
        low, high = band[0] - VERTICAL_TOLERANCE, band[1] + VERTICAL_TOLERANCE
        wires = [wire for wire in self.wires.get(layer, [])
                 if low <= wire[across] <= high and low <= wire[across + 2] <= high]
        if not wires or not band[0] - STRAP_GAP <= point[across] <= band[1] + STRAP_GAP:
            return None, [], None
        spans = sorted((min(wire[along], wire[along + 2]), max(wire[along], wire[along + 2]), wire[4]) for wire in wires)
        pieces = []
        for start, stop, current in spans:
            if pieces and start <= pieces[-1][1] + VERTICAL_TOLERANCE:
                pieces[-1][1] = max(pieces[-1][1], stop)
                pieces[-1][2].append((start, stop, current))
            else:
                pieces.append([start, stop, [(start, stop, current)]])
        position = point[along]
        piece = nearest(pieces, lambda item: 0.0 if item[0] <= position <= item[1] else min(abs(position - item[0]), abs(position - item[1])))
        return (piece[0], piece[1]), piece[2], band


def level(layer):
    match = re.match(r"M(\d+)$", layer)
    if not match:
        fail(f"grid layer {layer} is not a metal layer")
    return int(match.group(1))


def nearest(items, key):
    return min(items, key=key) if items else None


def node_layer(grid, point):
    # lowest layer with a wire end at the point, as an SRAM's supply node sits on its own pin rail
    layers = {layer for layer, wires in grid.wires.items() for wire in wires
              if math.dist(point, wire[:2]) < VERTICAL_TOLERANCE or math.dist(point, wire[2:4]) < VERTICAL_TOLERANCE}
    return min(layers, key=level) if layers else None


def trace(grid, start, net, sites, layer="M1"):
    steps = []
    point = start
    top = max(level(name) for name in grid.wires)
    while level(layer) < top:
        horizontal = grid.horizontal(layer)
        along, across = (0, 1) if horizontal else (1, 0)
        extent, wires, band = grid.line(layer, point, horizontal)
        if extent is None:
            fail(f"no {layer} wire of {net} runs through ({point[0]:.3f}, {point[1]:.3f})")
        upper = layer
        if layer == "M1" and ("M1", "M2") in grid.vias:
            upper = "M2"
            extent2, wires2, _ = grid.line("M2", point, horizontal)
            if extent2 is not None:
                extent = (min(extent[0], extent2[0]), max(extent[1], extent2[1]))
                wires = wires + wires2

        # vias up from this rail or strap, skipping the stacked layers between
        above = sorted((pair for pair in grid.vias if pair[0] == upper), key=lambda pair: level(pair[1]))
        if not above:
            fail(f"no via leaves {upper} of {net}")
        pair = above[0]
        candidates = [via for via in grid.vias[pair]
                      if band[0] - 0.1 <= via[across] <= band[1] + 0.1 and extent[0] - 0.1 <= via[along] <= extent[1] + 0.1]
        if not candidates:
            fail(f"no {pair[0]}-{pair[1]} via of {net} on the {layer} line through ({point[0]:.3f}, {point[1]:.3f})")
        position = point[along]
        before = nearest([via for via in candidates if via[along] <= position], lambda via: position - via[along])
        after = nearest([via for via in candidates if via[along] > position], lambda via: via[along] - position)
        options = [via for via in (before, after) if via is not None]

        # below the top pair of layers the path follows the larger current, then it heads for the nearest pad
        if level(layer) >= top - 1:
            site = nearest(sites, lambda box: math.dist(point, ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)))
            under = [via for via in candidates if site[along] <= via[along + 2] <= site[along + 2]]
            if under:
                chosen = nearest(under, lambda via: abs(via[along] - position))
                options = [chosen] + [via for via in options if via is not chosen]
            else:
                goal = ((site[0] + site[2]) / 2, (site[1] + site[3]) / 2)
                chosen = min(options, key=lambda via: abs(via[along] - position) + math.dist((via[2], via[3]), goal))
        else:
            chosen = max(options, key=lambda via: via[4])
        low, high = sorted((position, chosen[along]))
        carried = [wire[2] for wire in wires if wire[1] > low - 0.05 and wire[0] < high + 0.05]
        steps.append({
            "layer": layer if upper == layer else f"{layer}+{upper}",
            "direction": "horizontal" if horizontal else "vertical",
            "line": point[across],
            "band": band,
            "extent": extent,
            "entry": position,
            "options": options,
            "chosen": chosen,
            "along": along,
            "carried": max(carried) if carried else 0.0,
            "via": pair,
        })

        # the stack above the chosen via, up to the next layer that has wires of its own
        point = (chosen[2], chosen[3])
        layer = pair[1]
        stack = []
        while not grid.passes(layer, point):
            ups = [via for (lower, _), vias in grid.vias.items() if lower == layer for via in vias
                   if abs(via[0] - point[0]) < 0.1 and abs(via[1] - point[1]) < 0.1]
            if not ups:
                break
            up_pair = next(pair for pair, vias in grid.vias.items() if pair[0] == layer and ups[0] in vias)
            stack.append((up_pair, ups[0][4]))
            point = (ups[0][2], ups[0][3])
            layer = up_pair[1]
        steps[-1]["stack"] = stack

    # last layer, to the pad
    site = nearest(sites, lambda box: math.dist(point, ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)))
    horizontal = grid.horizontal(layer)
    along, across = (0, 1) if horizontal else (1, 0)
    extent, wires, band = grid.line(layer, point, horizontal)
    if extent is None:
        fail(f"no {layer} wire of {net} runs through ({point[0]:.3f}, {point[1]:.3f})")
    edge = min(max(point[along], site[along]), site[along + 2])
    low, high = sorted((point[along], edge))
    carried = [wire[2] for wire in wires if wire[1] > low - 0.05 and wire[0] < high + 0.05]
    steps.append({"layer": layer, "direction": "horizontal" if horizontal else "vertical", "line": point[across], "band": band,
                  "extent": extent, "entry": point[along], "pad": site, "edge": edge, "along": along,
                  "carried": max(carried) if carried else 0.0})
    return steps


def rail_voltages(terminals, y, low, high):
    found = sorted((x, voltage, name) for name, layer, x, terminal_y, voltage in terminals
                   if layer == "M1" and abs(terminal_y - y) < VERTICAL_TOLERANCE and low <= x <= high)
    return found


# dead ends of the channels' top rails

def channel_rows(layout, row_height, count):
    # row pieces with an SRAM on each side, the top few of each channel
    channels = {}
    for _, left, bottom, right in layout["rows"]:
        top = bottom + row_height
        beside = [macro for macro in layout["macros"] if macro[3] < top and macro[5] > bottom]
        west = any(0.0 <= left - macro[4] <= CHANNEL_REACH for macro in beside)
        east = any(0.0 <= macro[2] - right <= CHANNEL_REACH for macro in beside)
        if west and east:
            channels.setdefault((round(left, 3), round(right, 3)), []).append(bottom)
    chosen = []
    for (left, right), bottoms in sorted(channels.items()):
        for bottom in sorted(bottoms, reverse=True)[:count]:
            chosen.append((left, bottom, right))
    return chosen


def dead_ends(grid, layout, row_height, site_width, count, keep):
    taps = [cell[2:] for cell in layout["cells"] if cell[1].startswith("TAPCELL")]
    upward = sorted((pair for pair in grid.vias if pair[0] in RAIL_LAYERS and pair[1] not in RAIL_LAYERS), key=lambda pair: level(pair[1]))
    if not upward:
        fail("no via leaves the rails")
    blockages = []
    for left, bottom, right in channel_rows(layout, row_height, count):
        top = bottom + row_height
        for rail_y in (bottom, top):
            if not any(abs(wire[1] - rail_y) < VERTICAL_TOLERANCE and abs(wire[3] - rail_y) < VERTICAL_TOLERANCE
                       and min(wire[0], wire[2]) < right and max(wire[0], wire[2]) > left
                       for layer in RAIL_LAYERS for wire in grid.wires.get(layer, [])):
                continue
            stacks = sorted({round(via[0], 3) for pair in upward for via in grid.vias[pair]
                             if abs(via[1] - rail_y) < VERTICAL_TOLERANCE and left <= via[0] <= right})
            if not stacks:
                fail(f"the rail at y {rail_y:.3f} between x {left:.3f} and {right:.3f} has no via up")
            spans = [(left, stacks[0] - keep), (stacks[-1] + keep, right)]

            # taps stand where the floorplan put them, so a blockage goes round them
            for low, high in spans:
                pieces = [(low, high)]
                for tap in taps:
                    if tap[1] < top and tap[3] > bottom:
                        pieces = [part for start, stop in pieces
                                  for part in ((start, min(stop, tap[0])), (max(start, tap[2]), stop))]
                for start, stop in pieces:
                    start = left + math.ceil(round((start - left) / site_width, 6)) * site_width
                    stop = left + math.floor(round((stop - left) / site_width, 6)) * site_width
                    if stop - start >= MIN_BLOCKAGE:
                        blockages.append((start, bottom, stop, top, rail_y, stacks))
    return blockages


# report

def worst_terminal(terminals, net, supply):
    if net == "VSS":
        worst = max(terminals, key=lambda terminal: terminal[4])
        return worst, worst[4]
    worst = min(terminals, key=lambda terminal: terminal[4])
    return worst, supply - worst[4]


def drop_of(voltage, net, supply):
    return voltage if net == "VSS" else supply - voltage


def describe_window(lines, title, figures, supply_ua):
    cells = cell_area(figures)
    rows = figures["rows"]
    window = figures["window"]
    total = sum(item[0] for item in figures["neighbours"])
    lines.append(f"{title}: window x {window[0]:.2f} to {window[2]:.2f}, y {window[1]:.2f} to {window[3]:.2f} um")
    density = f"{100 * cells / rows:.1f}%" if rows > 0.0 else "none, as no row reaches the window"
    lines.append(f"  row area {rows:.2f} um2, cells {cells:.2f} um2, density {density}"
                 + "".join(f", {kind} {figures['areas'].get(kind, 0.0):.2f} um2" for kind in SPECIAL_CELLS.values()))
    lines.append(f"  {len(figures['neighbours'])} cells draw {total * supply_ua:.1f} uA")
    for kind, (count, current) in sorted(by_kind(figures["neighbours"]).items(), key=lambda item: -item[1][1]):
        lines.append(f"    {kind:14s} {count:5d} cells {current * supply_ua:8.1f} uA")
    units = {}
    for current, name, *_ in figures["neighbours"]:
        unit = name.split(".")[0] if "." in name else "top level"
        units[unit] = units.get(unit, 0.0) + current
    lines.append("  by unit: " + ", ".join(f"{unit} {current * supply_ua:.1f} uA" for unit, current in sorted(units.items(), key=lambda item: -item[1])[:6]))
    for name, current in figures["macros"]:
        lines.append(f"  macro {name} reaches into the window ({current * 1e3:.2f} mA, through its own supply pins)")
    return total


def describe_path(lines, steps, main_result, results, net, supply, ua):
    for step in steps:
        along_name = "x" if step["along"] == 0 else "y"
        line_name = "y" if step["along"] == 0 else "x"
        lines.append(f"  {step['layer']} {step['direction']} at {line_name} {step['line']:.3f}, "
                     f"runs {along_name} {step['extent'][0]:.3f} to {step['extent'][1]:.3f}, entered at {step['entry']:.3f}")
        if "pad" in step:
            pad = step["pad"]
            lines.append(f"    to the bump pad x {pad[0]:.2f} to {pad[2]:.2f}, y {pad[1]:.2f} to {pad[3]:.2f} at {along_name} {step['edge']:.3f}, "
                         f"{abs(step['edge'] - step['entry']):.2f} um, largest segment current on the way {step['carried'] * ua:.1f} uA")
            continue
        for via in step["options"]:
            mark = "taken" if via is step["chosen"] else "other"
            lines.append(f"    {step['via'][0]}-{step['via'][1]} via at ({via[2]:.3f}, {via[3]:.3f}), "
                         f"{abs(via[step['along']] - step['entry']):.2f} um away, {via[4] * ua:.1f} uA, {mark}")
        lines.append(f"    largest segment current to the via {step['carried'] * ua:.1f} uA")
        for (lower, upper), current in step.get("stack", []):
            lines.append(f"    stacked {lower}-{upper} via {current * ua:.1f} uA")
        if step["layer"].startswith("M1"):
            via_x = step["chosen"][0]
            low, high = sorted((step["entry"], via_x))
            voltages = rail_voltages(main_result["terminals"], step["line"], low - 0.3, high + 0.3)
            if voltages:
                first, last = voltages[0], voltages[-1]
                lines.append(f"    terminals on the rail: {first[2]} {drop_of(first[1], net, supply) * 1e3:.2f} mV at x {first[0]:.3f}, "
                             f"{last[2]} {drop_of(last[1], net, supply) * 1e3:.2f} mV at x {last[0]:.3f}")
                step_drop = abs(first[1] - last[1])
                lines.append(f"    drop along the rail to the via {step_drop * 1e3:.2f} mV, "
                             f"{100 * step_drop / drop_of(main_result['worst'][4], net, supply):.0f}% of the worst point's")
            far = rail_voltages(main_result["terminals"], step["line"], *(sorted((step["extent"][0], via_x)) if step["entry"] < via_x else sorted((via_x, step["extent"][1]))))
            drawn = sum(main_result["power"].get(name, ("", 0.0))[1] for _, _, name in far) / supply
            lines.append(f"    the rail between its end and the via draws {drawn * ua:.1f} uA")
            if len(results) > 1:
                foot = rail_voltages(results[1]["terminals"], step["line"], via_x - 0.3, via_x + 0.3)
                if foot:
                    lines.append(f"    the reference at the via: {foot[0][2]} {drop_of(foot[0][1], net, supply) * 1e3:.2f} mV at x {foot[0][0]:.3f}")
            span = rail_voltages(main_result["terminals"], step["line"], step["extent"][0], step["extent"][1])
            drawn = sum(main_result["power"].get(name, ("", 0.0))[1] for _, _, name in span) / supply
            lines.append(f"    the rail's {len(span)} terminals draw {drawn * ua:.1f} uA")
            if len(results) > 1:
                other = rail_voltages(results[1]["terminals"], step["line"], step["extent"][0], step["extent"][1])
                drawn = sum(results[1]["power"].get(name, ("", 0.0))[1] for _, _, name in other) / supply
                lines.append(f"    the same rail span in the reference: {len(other)} terminals draw {drawn * ua:.1f} uA")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off run folder of the design")
    parser.add_argument("def_file", metavar="def", help="the run's final DEF")
    parser.add_argument("--reference", nargs=2, metavar=("RUN", "DEF"), help="a second layout to compare against")
    parser.add_argument("--net", default="VSS", choices=("VSS", "VDD"))
    parser.add_argument("--radius", type=float, default=10.0, help="half width of the window around the worst point, um")
    parser.add_argument("--sources", default="signoff/gemm_slice_common.toml", help="sign-off configuration with the bump sites ([power] sources)")
    parser.add_argument("--lef", nargs="+", help="LEF files with the cell and site sizes (default: KIT_TECH_LEF, KIT_CELL_LEFS and KIT_SRAM_LEF)")
    parser.add_argument("--blockages", type=int, default=0, metavar="ROWS",
                        help="also list placement blockages over the rails' dead ends in this many top rows of each SRAM channel")
    parser.add_argument("--keep", type=float, default=1.458,
                        help="width kept free each side of a via stack for cells that belong there, um")
    parser.add_argument("--report", help="write the report to this file too")
    args = parser.parse_args()
    if args.radius <= 0.0:
        fail("the radius must be positive")

    lefs = args.lef or " ".join(os.environ.get(name, "") for name in ("KIT_TECH_LEF", "KIT_CELL_LEFS", "KIT_SRAM_LEF")).split()
    if not lefs:
        fail("no LEF given, and KIT_TECH_LEF, KIT_CELL_LEFS and KIT_SRAM_LEF are not set")
    sizes, sites = read_lef(lefs)

    sources = read_sources(args.sources, args.net)
    layouts = [(args.run, args.def_file)]
    if args.reference:
        layouts.append(tuple(args.reference))
    results = []
    for run, def_file in layouts:
        supply = read_supply(run)
        layout = read_def(def_file, sizes)
        widths = {}
        for layer in {point[0] for point in sources}:
            found = layout["straps"].get(args.net, {}).get(layer, set())
            if len(found) != 1:
                fail(f"{def_file} has {len(found)} strap widths of {args.net} on {layer}, where one gives the bump pads")
            widths[layer] = found.pop()
        missing = layout["row_sites"] - set(sites)
        if missing:
            fail(f"no LEF gives the size of site {' '.join(sorted(missing))}")
        heights = {sites[name][1] for name in layout["row_sites"]}
        if len(heights) != 1:
            fail(f"{def_file} has rows of more than one height")
        row_height = heights.pop()
        site_width = min(sites[name][0] for name in layout["row_sites"])
        terminals = read_voltages(run, args.net)
        named = {terminal[0] for terminal in terminals}
        placed = [cell[0] for cell in layout["cells"] + layout["macros"] if cell[0] not in named]
        if placed:
            fail(f"{len(placed)} instances of {def_file} have no {args.net} terminal in {run}/ir/{args.net}.voltage.csv (first {placed[0]})")
        power = read_power(run)
        results.append({"run": run, "def": def_file, "supply": supply, "layout": layout, "terminals": terminals,
                        "power": power, "sites": bump_sites(sources, widths), "row_height": row_height,
                        "site_width": site_width})

    main_result = results[0]
    supply = main_result["supply"]
    ua = 1e6
    lines = [f"ir_hotspot: net {args.net}, supply {supply:.3f} V (from {os.path.join(args.run, 'ir', 'VDD.log')})"]
    for result in results:
        if abs(result["supply"] - supply) > 1e-9:
            fail(f"{result['run']} analysed at {result['supply']} V, against {supply} V")
        worst, drop = worst_terminal(result["terminals"], args.net, result["supply"])
        cell = result["power"].get(worst[0], ("?", 0.0))[0]
        result["worst"] = worst
        result["pin"] = None
        lines.append(f"worst in {result['run']}: {worst[0]} ({cell}) at ({worst[2]:.3f}, {worst[3]:.3f}) on {worst[1]}, "
                     f"{drop * 1e3:.2f} mV, {100 * drop / result['supply']:.2f}%")

        # An SRAM pin lies inside the macro, away from rows and rails, so the window and
        # the grid path go from the worst standard cell, and the pin is reported beside it.
        macros = {macro[0] for macro in result["layout"]["macros"]}
        if worst[0] in macros:
            cells = [terminal for terminal in result["terminals"] if terminal[0] not in macros]
            if not cells:
                fail(f"{result['run']} has no standard cell terminal on {args.net}")
            result["pin"] = worst
            worst, drop = worst_terminal(cells, args.net, result["supply"])
            result["worst"] = worst
            lines.append(f"  the worst point is an SRAM pin; worst standard cell {worst[0]} "
                         f"({result['power'].get(worst[0], ('?', 0.0))[0]}) at ({worst[2]:.3f}, {worst[3]:.3f}) on {worst[1]}, "
                         f"{drop * 1e3:.2f} mV, {100 * drop / result['supply']:.2f}%")

    # the worst point's window in each layout
    centre = (main_result["worst"][2], main_result["worst"][3])
    lines.append("")
    totals = []
    for result in results:
        figures = window_figures(result["layout"], result["power"], supply, centre, args.radius, result["row_height"])
        if figures["rows"] <= 0.0:
            fail(f"the window around ({centre[0]:.3f}, {centre[1]:.3f}) in {result['def']} holds no row")
        result["figures"] = figures
        totals.append(describe_window(lines, f"around the worst point in {result['run']}", figures, ua))
        for current, name, master, x, y, kind in figures["neighbours"][:NEIGHBOURS_LISTED]:
            lines.append(f"    {name:45s} {master:24s} ({x:7.2f}, {y:7.2f}) {current * ua:7.1f} uA  {kind}")
    if len(results) > 1:
        reference = results[1]
        density = [cell_area(result["figures"]) / result["figures"]["rows"] for result in results]
        lines.append(f"window against the reference: current {totals[0] * ua:.1f} against {totals[1] * ua:.1f} uA "
                     f"({100 * (totals[0] / totals[1] - 1):+.0f}%), density {100 * density[0]:.1f}% against {100 * density[1]:.1f}%")
        here = nearest(reference["terminals"], lambda terminal: math.dist(centre, (terminal[2], terminal[3])))
        lines.append(f"reference at the same point: {here[0]} at ({here[2]:.3f}, {here[3]:.3f}), "
                     f"{drop_of(here[4], args.net, supply) * 1e3:.2f} mV")
        worst = reference["worst"]
        own = window_figures(reference["layout"], reference["power"], supply, (worst[2], worst[3]), args.radius, reference["row_height"])
        describe_window(lines, f"around the reference's own worst point {worst[0]}", own, ua)

    # the worst point's rail and the grid above it
    lines.append("")
    lines.append(f"grid path from {main_result['worst'][0]}:")
    grid = Grid(read_currents(args.run, args.net))
    steps = trace(grid, centre, args.net, main_result["sites"])
    describe_path(lines, steps, main_result, results, args.net, supply, ua)

    # an SRAM pin draws through its own rails, so its path is traced from its node too
    if main_result["pin"] is not None:
        pin = main_result["pin"]
        layer = node_layer(grid, (pin[2], pin[3]))
        if layer is None:
            fail(f"no {args.net} grid node at {pin[0]}'s terminal ({pin[2]:.3f}, {pin[3]:.3f})")
        lines.append("")
        lines.append(f"grid path from the pin of {pin[0]}, node on {layer}:")
        describe_path(lines, trace(grid, (pin[2], pin[3]), args.net, main_result["sites"], layer), main_result, results, args.net, supply, ua)

    # placement blockages over the dead ends, for the flow's settings
    if args.blockages:
        keep = args.keep
        lines.append("")
        lines.append(f"dead ends of {args.net} rails in the top {args.blockages} rows of each channel, "
                     f"{keep:.3f} um kept clear each side of a via stack:")
        for x0, y0, x1, y1, rail_y, stacks in dead_ends(grid, main_result["layout"], main_result["row_height"], main_result["site_width"], args.blockages, keep):
            lines.append(f"blockage {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}   rail y {rail_y:.3f}, via stacks at x "
                         + " ".join(f"{stack:.3f}" for stack in stacks))

    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")


if __name__ == "__main__":
    main()
