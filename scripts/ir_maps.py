#!/usr/bin/env python3
"""Static IR drop of both levels from their sign-off runs: each tile copy's drop, hot spots and maps."""

import argparse
import csv
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import matplotlib.pyplot as plt
import numpy as np
from matplotlib.colors import Normalize
from matplotlib.patches import Rectangle

# Specification, section Power grid and IR drop: 3% of the supply on each rail at 1.25 times the
# power-virus power, with the tile's and the top's drops added
VIRUS_MARGIN = 1.25
TOTAL_LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
COPIES = tuple(f"u_tile{index}" for index in range(8))

# Hot spots: nodes that no node within the radius exceeds, down to three quarters of the worst
PEAK_RADIUS_UM = 10.0
PEAK_SHARE = 0.75
MARKED_TREE_BUFFERS = 24


class CannotRun(Exception):
    pass


# Sign-off run

def read_report(run):
    path = run / "report.json"
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path} can't be read: {error}")


def run_figure(report, name, check=None):
    """A figure of the run, at the top of the report or under one check."""
    places = [report.get("figures", {})]
    if check:
        places.insert(0, report.get("checks", {}).get(check, {}).get("figures", {}))
    for place in places:
        value = place.get(name)
        if isinstance(value, dict):
            value = value.get("value")
        if isinstance(value, (int, float)):
            return float(value)
    return None


def supply_volts(report, run):
    """The supply that the run's ir check used, from its worst drop in mV and in %."""
    millivolts, share = run_figure(report, "ir_drop_mv", "ir"), run_figure(report, "ir_drop_pct", "ir")
    if millivolts and share:
        return millivolts / share / 10
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        found = re.match(r"([\d.eE+-]+) % \(at most [^)]*\), ([\d.eE+-]+) mV at", item.get("text", ""))
        if found and float(found[1]) > 0:
            return float(found[2]) / float(found[1]) / 10
    raise CannotRun(f"{run}/report.json has no ir figures, so the supply of the run is not known")


def load_name(report):
    """The bench run and corner that the run's power check took, as its total item says."""
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        found = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", item.get("text", ""))
        if found:
            return f"bench run {found[1]}, {found[3]}"
    return "sign-off power run"


def read_power(run):
    """Watts of each instance in the run's power analysis."""
    path = run / "power" / "instances.tsv"
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    watts = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if not reader.fieldnames or not {"instance", "total_w"} <= set(reader.fieldnames):
            raise CannotRun(f"{path} lacks the columns instance and total_w")
        for number, row in enumerate(reader, start=2):
            try:
                watts[row["instance"].replace("\\", "")] = float(row["total_w"])
            except (AttributeError, TypeError, ValueError):
                raise CannotRun(f"{path} line {number} can't be read")
    return watts


def copy_watts(run, rail):
    """Power of each tile copy in the top's drop analysis, from the deck that the ir check ran.

    A hardened block has no power of its own in instances.tsv, so the deck is the only place
    that states what current the analysis drew at each copy.
    """
    path = run / "ir" / f"{rail}.tcl"
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    text = path.read_text()
    watts = {}
    for copy in COPIES:
        found = re.search(rf'"{copy}" "([^"]*)"', text)
        if not found:
            raise CannotRun(f"{path} gives {copy} no power")
        try:
            watts[copy] = float(found[1])
        except ValueError:
            raise CannotRun(f"{path} gives {copy} the power {found[1]!r}, which can't be read")
    return watts


class Nodes:
    """Supply pin nodes of one rail: instance, place and drop in mV."""

    def __init__(self, path, volts):
        if not path.is_file():
            raise CannotRun(f"{path} is missing")
        names, xs, ys, values = [], [], [], []
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream)
            wanted = {"Instance", "X location", "Y location", "Voltage"}
            if not reader.fieldnames or not wanted <= set(reader.fieldnames):
                raise CannotRun(f"{path} lacks the columns {sorted(wanted)}")
            for number, row in enumerate(reader, start=2):
                try:
                    xs.append(float(row["X location"]))
                    ys.append(float(row["Y location"]))
                    values.append(float(row["Voltage"]))
                    names.append(row["Instance"].replace("\\", ""))
                except (AttributeError, TypeError, ValueError):
                    raise CannotRun(f"{path} line {number} can't be read")
        if not names:
            raise CannotRun(f"{path} holds no voltage")
        self.names = names
        self.index = {name: number for number, name in enumerate(names)}
        self.x, self.y = np.array(xs), np.array(ys)
        measured = np.array(values)
        # A ground rail rises from 0 V, a power rail falls from the supply
        self.drop = 1e3 * (measured if np.median(measured) < volts / 2 else volts - measured)


# Layout

def via_layers(name):
    """Lower and upper metal of a via, from its name (VIA23, via6_7_...)."""
    found = re.match(r"(?i)via(\d)_?(\d)", name)
    return (int(found[1]), int(found[2])) if found else None


class Layout:
    """What the maps and the hot spots need from a DEF: outline, blocks, blockages and the grid."""

    def __init__(self, path, block=None, block_size=None):
        if not path.is_file():
            raise CannotRun(f"{path} is missing")
        self.path = path
        self.width = self.height = None
        self.blocks = {}
        self.blockages = []
        self.vias = defaultdict(list)
        self.m7 = defaultdict(list)
        self.rails = defaultdict(list)
        self.fed = {}
        units = 1000.0
        section = None
        net = None
        with open(path) as stream:
            for number, line in enumerate(stream, start=1):
                text = line.strip()
                if section is None:
                    if text.startswith("UNITS DISTANCE MICRONS"):
                        units = float(text.split()[3])
                    elif text.startswith("DIEAREA"):
                        values = [float(value) / units for value in re.findall(r"-?\d+", text)]
                        self.width, self.height = values[2] - values[0], values[3] - values[1]
                    elif text.split(" ")[0] in ("COMPONENTS", "BLOCKAGES", "SPECIALNETS"):
                        section = text.split(" ")[0]
                    elif text.startswith("NETS "):
                        break
                    continue
                if text.startswith("END "):
                    section = None
                    continue
                if section == "COMPONENTS" and block and f" {block} " in text:
                    found = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                    if not found:
                        raise CannotRun(f"{path} line {number} can't be read")
                    x, y = float(found[3]) / units, float(found[4]) / units
                    width, height = block_size if found[5] in ("N", "S", "FN", "FS") else block_size[::-1]
                    self.blocks[found[1]] = (x, y, x + width, y + height)
                elif section == "BLOCKAGES" and text.startswith("- PLACEMENT"):
                    values = [float(value) / units for value in re.findall(r"-?\d+", text)]
                    if len(values) == 4:
                        self.blockages.append(tuple(values))
                elif section == "SPECIALNETS":
                    net = self.read_special(text, net, units, path, number)
        if self.width is None:
            raise CannotRun(f"{path} has no DIEAREA")
        self.vias = {key: np.array(points) for key, points in self.vias.items()}

    def read_special(self, text, net, units, path, number):
        header = re.match(r"- (\S+)", text)
        if header:
            net = header[1]
            text = text[header.end():]
            if "+ ROUTED" not in text:
                return net
        if text in (";", "") or (text.startswith("+") and "ROUTED" not in text):
            return net
        found = re.search(r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \S+)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) ?(.*)$", text)
        if not found:
            raise CannotRun(f"{path} line {number} can't be read")
        layer, width = found[1], float(found[2]) / units
        x, y = float(found[3]) / units, float(found[4]) / units
        rest = found[5].rstrip(" ;")
        end = re.match(r"\( (\S+) (\S+)(?: -?\d+)? \)$", rest)
        if end:
            x2 = x if end[1] == "*" else float(end[1]) / units
            y2 = y if end[2] == "*" else float(end[2]) / units
            half = width / 2
            if layer == "M7" and y == y2:
                self.m7[net].append((min(x, x2), y - half, max(x, x2), y + half))
            elif layer == "M7":
                self.m7[net].append((x - half, min(y, y2), x + half, max(y, y2)))
            elif layer == "M2" and y == y2:
                self.rails[net].append((min(x, x2), max(x, x2), y))
        elif rest and via_layers(rest.split()[0]):
            self.vias[(net, via_layers(rest.split()[0]))].append((x, y))
        else:
            raise CannotRun(f"{path} line {number} can't be read")
        return net

    def points(self, net, layers):
        return self.vias.get((net, layers), np.zeros((0, 2)))

    def fed_straps(self, net):
        """The net's M7 straps that an M7 to M8 via joins to the mesh above."""
        landings = self.points(net, (7, 8))
        fed = []
        for box in self.m7.get(net, []):
            inside = ((landings[:, 0] >= box[0]) & (landings[:, 0] <= box[2])
                      & (landings[:, 1] >= box[1]) & (landings[:, 1] <= box[3]))
            if inside.any():
                fed.append(box)
        return np.array(fed) if fed else np.zeros((0, 4))

    def feeds(self, net, y, top):
        """x of each point where the rail at y is fed: at the top a via to an M7 strap that reaches
        M8, in a tile every tap from M2 up to its own straps."""
        if top:
            candidates = self.points(net, (6, 7))
            candidates = candidates[np.abs(candidates[:, 1] - y) < 0.03]
            if net not in self.fed:
                self.fed[net] = self.fed_straps(net)
            straps = self.fed[net]
            keep = [((straps[:, 0] <= x) & (straps[:, 2] >= x) & (straps[:, 1] <= y) & (straps[:, 3] >= y)).any()
                    for x, _ in candidates]
            candidates = candidates[np.array(keep, dtype=bool)]
        else:
            candidates = self.points(net, (2, 3))
            candidates = candidates[np.abs(candidates[:, 1] - y) < 0.03]
        return np.sort(candidates[:, 0])

    # Regions of the top

    def rows_of_blocks(self):
        south = [box for box in self.blocks.values() if (box[1] + box[3]) / 2 < self.height / 2]
        north = [box for box in self.blocks.values() if (box[1] + box[3]) / 2 >= self.height / 2]
        return south, north

    def band(self):
        south, north = self.rows_of_blocks()
        return max(box[3] for box in south), min(box[1] for box in north)

    def place(self, x, y):
        """Where a point of the top lies: a port strip, the band, a channel, by the tile it faces."""
        south, north = self.rows_of_blocks()
        low, high = self.band()
        row = south if y < (low + high) / 2 else north
        nearest = sorted((name for name, box in self.blocks.items() if box in row),
                         key=lambda name: abs(self.blocks[name][0] + self.blocks[name][2] - 2 * x))
        ahead = [name for name in nearest if self.blocks[name][0] <= x <= self.blocks[name][2]]
        west = min(box[0] for box in self.blocks.values())
        east = max(box[2] for box in self.blocks.values())
        if ahead:
            where = f"{ahead[0]}'s column"
        elif x < west or x > east:
            where = "west end" if x < west else "east end"
        else:
            where = "between " + " and ".join(nearest[:2])
        if y < min(box[1] for box in south) or y > max(box[3] for box in north):
            side = "south" if row is south else "north"
            return f"{side} port strip, " + (f"in front of {ahead[0]}" if ahead else where)
        if low <= y <= high:
            wiring = [box for box in self.blockages if box[1] >= low and box[3] <= high]
            strip = "band"
            if wiring:
                strip = "band, " + ("south cell strip" if y < wiring[0][1] else
                                    "north cell strip" if y > wiring[0][3] else "wiring strip")
            return f"{strip}, {where}"
        if x < west or x > east:
            return f"{'west' if x < west else 'east'} channel, beside {nearest[0]}"
        return f"channel {where}"


# Hot spots

NOT_UNITS = ("clock trunk buffers", "clock tree buffers", "hold buffers", "port buffers", "repair buffers",
             "other cells")


def kind(name):
    """What a cell is, by the names that the flow gives: its buffers by purpose, else its unit."""
    leaf = name.rsplit("/", 1)[-1]
    if re.match(r"clock_.*_buffer$", leaf):
        return "clock trunk buffers"
    if leaf.startswith(("clkbuf", "clkload")):
        return "clock tree buffers"
    if leaf.startswith("hold"):
        return "hold buffers"
    if leaf.startswith(("input", "output")) and "/" not in name:
        return "port buffers"
    if leaf.startswith(("rebuffer", "load_slew", "max_length", "split", "wire")):
        return "repair buffers"
    if "/" in name:
        return "/".join(name.split("/")[:-1][:2])
    return "other cells"


def peaks(nodes):
    """Indices of the local peaks, worst first."""
    above = np.where(nodes.drop >= PEAK_SHARE * nodes.drop.max())[0]
    above = above[np.lexsort((-nodes.power[above], -nodes.drop[above]))]
    found = []
    for position, index in enumerate(above):
        higher = above[:position]
        distance = np.hypot(nodes.x[higher] - nodes.x[index], nodes.y[higher] - nodes.y[index])
        if not (distance <= PEAK_RADIUS_UM).any():
            found.append(index)
    return found


def describe(nodes, index, layout, rail, top):
    """Place of a hot spot, the cells that draw current around it and the feed of its rail."""
    x, y = nodes.x[index], nodes.y[index]
    near = np.hypot(nodes.x - x, nodes.y - y) <= PEAK_RADIUS_UM
    near &= nodes.power > 0
    near &= ~np.isin(np.array(nodes.names, dtype=object), COPIES)
    watts, counts = Counter(), Counter()
    for number in np.where(near)[0]:
        watts[kind(nodes.names[number])] += nodes.power[number]
        counts[kind(nodes.names[number])] += 1
    largest = max(np.where(near)[0], key=lambda number: nodes.power[number], default=None)
    cells = ", ".join(f"{name} {1e6 * value:.1f} uW ({counts[name]})" for name, value in watts.most_common(4))
    if largest is not None:
        cells += f"; largest {nodes.names[largest]} {1e6 * nodes.power[largest]:.1f} uW"

    if nodes.names[index] in COPIES:
        place = f"{nodes.names[index]} supply pins"
        feed = f"the copy's {1e3 * nodes.power[index]:.2f} mW drawn at its {rail} pins"
        return place, f"within {PEAK_RADIUS_UM:g} um: {cells or 'no cell of the top'}", feed
    if top:
        place = layout.place(x, y)
    else:
        units = Counter({name: value for name, value in watts.items() if name not in NOT_UNITS})
        place = ", ".join(name for name, _ in units.most_common(2)) or "cells outside the units"

    # The stretch of rail between the feeds on either side, or the rail's end where none is
    start, stop = next(((low, high) for low, high, level in layout.rails.get(rail, [])
                        if abs(level - y) < 0.03 and low <= x <= high), (0.0, layout.width))
    feeds = layout.feeds(rail, y, top)
    west = feeds[(feeds <= x) & (feeds >= start)]
    east = feeds[(feeds >= x) & (feeds <= stop)]
    low = west[-1] if len(west) else start
    high = east[0] if len(east) else stop
    on_rail = (np.abs(nodes.y - y) < 0.03) & (nodes.x >= low) & (nodes.x <= high) & (nodes.power > 0)
    ends = " and ".join([f"fed at x {low:.2f}" if len(west) else f"ends unfed at x {low:.2f}",
                         f"fed at x {high:.2f}" if len(east) else f"ends unfed at x {high:.2f}"])
    feed = (f"{rail} rail at y {y:.2f}: {ends} ({high - low:.1f} um), "
            f"{int(on_rail.sum())} cells there draw {1e6 * nodes.power[on_rail].sum():.1f} uW")
    return place, f"within {PEAK_RADIUS_UM:g} um: {cells}", feed


# Maps

def raster(nodes, keep, width, height, step, rows_only):
    columns, rows = max(1, math.ceil(width / step)), max(1, math.ceil(height / step))
    grid = np.full((rows, columns), np.nan)
    xs, ys, drops = nodes.x[keep], nodes.y[keep], nodes.drop[keep]
    column = np.clip((xs / step).astype(int), 0, columns - 1)
    row = np.clip((ys / step).astype(int), 0, rows - 1)
    order = np.argsort(drops)
    grid[row[order], column[order]] = drops[order]

    # Bins without a pin (wide cells, gaps between rows) take their neighbours' worst, two bins
    # deep. The top's bins are taller than its rows, so they fill only along the rows, which keeps
    # the band and the strips from bleeding into the channels.
    for _ in range(2):
        padded = np.pad(grid, 1, constant_values=np.nan)
        around = np.stack([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                           for dy in ((0,) if rows_only else (-1, 0, 1)) for dx in (-1, 0, 1)])
        empty = np.isnan(grid) & ~np.all(np.isnan(around), axis=0)
        grid[empty] = np.nanmax(np.where(np.isnan(around), -np.inf, around), axis=0)[empty]
    return grid, columns * step, rows * step


def draw(path, title, nodes, spots, width, height, layout=None, marks=()):
    keep = ~np.isin(np.array(nodes.names, dtype=object), COPIES)
    step = max(width, height) / (400 if layout else 200)
    grid, right, top = raster(nodes, keep, width, height, step, rows_only=layout is not None)
    norm = Normalize(vmin=0, vmax=float(nodes.drop.max()))
    size = (12, 12 * height / width + 0.6) if width >= height else (7, 7 * height / width)
    canvas, axes = plt.subplots(figsize=size, layout="constrained")
    axes.set_facecolor("#d9d9d9")
    image = axes.imshow(grid, origin="lower", extent=(0, right, 0, top), cmap="inferno", norm=norm,
                        interpolation="nearest")
    canvas.colorbar(image, ax=axes, label="drop at the virus load (mV)", shrink=0.8, pad=0.02)

    if layout:
        # Tiles are drawn grey, with the top's drop at their supply pins as a dot at the pin node
        for name, box in layout.blocks.items():
            drop = nodes.drop[nodes.index[name]] if name in nodes.index else float("nan")
            axes.add_patch(Rectangle(box[:2], box[2] - box[0], box[3] - box[1], facecolor="#bdbdbd",
                                     edgecolor="white", linewidth=1.2))
            if name in nodes.index:
                axes.scatter([nodes.x[nodes.index[name]]], [nodes.y[nodes.index[name]]], s=70, marker="s",
                             color=plt.cm.inferno(norm(drop)), edgecolor="white", zorder=3)
            axes.text((box[0] + box[2]) / 2, box[1] + 0.75 * (box[3] - box[1]), f"{name}\npins {drop:.2f} mV",
                      ha="center", va="center", fontsize=8, color="#202020")

        # Port strips are a few rows high, so their nodes are drawn as marks that stay visible
        south, north = layout.rows_of_blocks()
        edge = (nodes.y < min(box[1] for box in south)) | (nodes.y > max(box[3] for box in north))
        edge &= keep
        order = np.where(edge)[0][np.argsort(nodes.drop[edge])]
        axes.scatter(nodes.x[order], nodes.y[order], c=nodes.drop[order], cmap="inferno", norm=norm, marker="s",
                     s=9, linewidths=0, zorder=2)
        low, high = layout.band()
        axes.add_patch(Rectangle((0, low), width, high - low, fill=False, edgecolor="white", linestyle="--",
                                 linewidth=1.0))
        for box in layout.blockages:
            if box[1] >= low and box[3] <= high:
                axes.add_patch(Rectangle(box[:2], box[2] - box[0], box[3] - box[1], facecolor="#d9d9d9",
                                         edgecolor="none"))
                axes.text(width / 2, (box[1] + box[3]) / 2, "band wiring strip (no cells)", ha="center", va="center",
                          fontsize=8, color="#404040")
        strips = {"south port strip": min(box[1] for box in south) / 2,
                  "north port strip": (max(box[3] for box in north) + height) / 2,
                  "band": (low + high) / 2}
        side = axes.secondary_yaxis("right")
        side.set_yticks(list(strips.values()), labels=list(strips.keys()), fontsize=8)
        marked = [(style, label, points) for style, label, points in marks if len(points)]
        for style, label, points in marked:
            axes.scatter(points[:, 0], points[:, 1], label=label, zorder=3, **style)
        if marked:
            axes.legend(loc="upper center", bbox_to_anchor=(0.5, -0.08), ncol=2, fontsize=8, frameon=False)

    for rank, index in enumerate(spots, start=1):
        axes.plot(nodes.x[index], nodes.y[index], marker="o", markersize=11, markerfacecolor="none",
                  markeredgecolor="cyan", markeredgewidth=1.5, zorder=4)
        axes.annotate(str(rank), (nodes.x[index], nodes.y[index]), xytext=(6, 6), textcoords="offset points",
                      color="cyan", fontsize=9, fontweight="bold", zorder=4)
    margin = 3 if layout else 0
    axes.set_xlim(-margin, width + margin)
    axes.set_ylim(-margin, height + margin)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(title, fontsize=10, pad=12)
    canvas.savefig(path, dpi=110)
    plt.close(canvas)


def clock_marks(nodes):
    """Hand-built trunk and tap buffers, and the tree buffers that draw the most current."""
    trunk = [index for index, name in enumerate(nodes.names) if re.match(r"clock_.*_buffer$", name)]
    tree = [index for index, name in enumerate(nodes.names) if name.startswith("clkbuf")]
    tree = sorted(tree, key=lambda index: -nodes.power[index])[:MARKED_TREE_BUFFERS]
    return [
        ({"marker": "^", "s": 34, "facecolor": "#39d353", "edgecolor": "black", "linewidths": 0.6},
         "clock trunk and tap buffers (built by hand)", np.array([[nodes.x[i], nodes.y[i]] for i in trunk])),
        ({"marker": "D", "s": 16, "facecolor": "#58a6ff", "edgecolor": "black", "linewidths": 0.5},
         f"the {MARKED_TREE_BUFFERS} clock tree buffers that draw the most",
         np.array([[nodes.x[i], nodes.y[i]] for i in tree])),
    ]


# Levels

def analyse_level(level, run, layout, images, top=False):
    """Worst drop, hot spots and maps of one level, each rail."""
    report = read_report(run)
    volts = supply_volts(report, run)
    power = read_power(run)
    load = load_name(report)
    results = {}
    for rail in RAILS:
        nodes = Nodes(run / "ir" / f"{rail}.voltage.csv", volts)
        nodes.power = np.array([power.get(name, 0.0) for name in nodes.names])
        if top:
            watts = copy_watts(run, rail)
            for copy in COPIES:
                if copy not in nodes.index:
                    raise CannotRun(f"{run}/ir/{rail}.voltage.csv has no node of {copy}")
                if copy not in layout.blocks:
                    raise CannotRun(f"{layout.path} has no {copy}")
                x0, y0, x1, y1 = layout.blocks[copy]
                index = nodes.index[copy]
                if not (x0 <= nodes.x[index] <= x1 and y0 <= nodes.y[index] <= y1):
                    raise CannotRun(f"{copy} of {run} lies outside its place in {layout.path}: not the same layout")
                nodes.power[index] = watts[copy]
        spots = peaks(nodes)
        worst = int(np.lexsort((-nodes.power, -nodes.drop))[0])
        share = nodes.drop[worst] / volts / 10
        results[rail] = {"nodes": nodes, "volts": volts, "worst": worst, "share": share, "spots": spots}

        name = report.get("top", level)
        title = (f"{name} {rail}, static drop at the virus load ({load})\n"
                 f"worst {nodes.drop[worst]:.2f} mV ({share:.2f}% of {volts:.3g} V), "
                 f"{VIRUS_MARGIN * nodes.drop[worst]:.2f} mV at {VIRUS_MARGIN:g} times")
        draw(images / f"ir_{level}_{rail}.png", title, nodes, spots, layout.width, layout.height,
             layout if top else None, clock_marks(nodes) if top else ())
    return report, results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-run", type=Path, default=Path("build/signoff/gsd_tile"))
    parser.add_argument("--cluster-run", type=Path, default=Path("build/signoff/gsd_cluster"))
    parser.add_argument("--cluster-layout", type=Path, default=Path("build/cluster/final"),
                        help="folder of the routed top, gsd_cluster.def")
    parser.add_argument("--images", type=Path, default=Path("doc/img"), help="folder of the PNG maps")
    parser.add_argument("--table", type=Path, help="also write the report to this file")
    arguments = parser.parse_args()

    lines, failures = [], []
    try:
        arguments.images.mkdir(parents=True, exist_ok=True)
        tile_layout = Layout(arguments.tile_run / "layout" / "final.def")
        tile_report, tile = analyse_level("tile", arguments.tile_run, tile_layout, arguments.images)
        tile_mw = run_figure(tile_report, "power_mw", "power")
        if not tile_mw:
            raise CannotRun(f"{arguments.tile_run}/report.json has no power_mw")
        layout = Layout(arguments.cluster_layout / "gsd_cluster.def", tile_report.get("top", "gsd_tile"),
                        (tile_layout.width, tile_layout.height))
        _, cluster = analyse_level("cluster", arguments.cluster_run, layout, arguments.images, top=True)
    except (CannotRun, OSError) as error:
        print(f"FAIL: {error}")
        if arguments.table:
            arguments.table.parent.mkdir(parents=True, exist_ok=True)
            arguments.table.write_text(f"FAIL: {error}\n")
        return 1

    # Per copy: the top's drop at its pins and its own drop at its power, both scaled to 1.25 times
    volts = cluster["VDD"]["volts"]
    limit_mv = TOTAL_LIMIT_PCT / 100 * volts * 1e3
    lines.append(f"Static drop at {VIRUS_MARGIN:g} times the virus power against {TOTAL_LIMIT_PCT:g}% of "
                 f"{volts:.3g} V ({limit_mv:.1f} mV) on each rail, tile and top added")
    lines.append(f"{'copy':8} {'rail':4} {'top mV':>7} {'tile mV':>8} {'scale':>6} {'1x mV':>7} "
                 f"{'1.25x mV':>9} {'1.25x %':>8} {'limit %':>8}")
    figures = []
    for copy in COPIES + ("top",):
        for rail in RAILS:
            nodes = cluster[rail]["nodes"]
            if copy == "top":
                own = ~np.isin(np.array(nodes.names, dtype=object), COPIES)
                top_mv = float(nodes.drop[own].max())
                ratio, tile_mv = None, 0.0
            else:
                index = nodes.index[copy]
                top_mv = float(nodes.drop[index])
                ratio = nodes.power[index] * 1e3 / tile_mw
                tile_mv = float(tile[rail]["nodes"].drop[tile[rail]["worst"]]) * ratio
            total = top_mv + tile_mv
            percent = VIRUS_MARGIN * total / volts / 10
            lines.append(f"{copy:8} {rail:4} {top_mv:7.2f} {tile_mv:8.2f} "
                         f"{'-' if ratio is None else f'{ratio:.3f}':>6} {total:7.2f} {VIRUS_MARGIN * total:9.2f} "
                         f"{percent:8.3f} {TOTAL_LIMIT_PCT:8.2f}")
            figures.append(f"FIGURE ir_{copy}_{rail}_pct {percent:.3f}")
            if percent > TOTAL_LIMIT_PCT:
                failures.append(f"{copy} {rail}: {percent:.3f}% at {VIRUS_MARGIN:g} times the virus power, "
                                f"over {TOTAL_LIMIT_PCT:g}%")

    lines.append("")
    lines.append(f"Hot spots: nodes that no node within {PEAK_RADIUS_UM:g} um exceeds, at "
                 f"{100 * PEAK_SHARE:.0f}% of the level's worst drop or more")
    lines.append(f"{'level':8} {'rail':4} {'#':>2} {'x um':>7} {'y um':>7} {'1x mV':>6} {'1.25x mV':>8}  place")
    for level, results, level_layout, top in (("cluster", cluster, layout, True), ("tile", tile, tile_layout, False)):
        for rail in RAILS:
            nodes = results[rail]["nodes"]
            for rank, index in enumerate(results[rail]["spots"], start=1):
                place, cells, feed = describe(nodes, index, level_layout, rail, top)
                lines.append(f"{level:8} {rail:4} {rank:2d} {nodes.x[index]:7.2f} {nodes.y[index]:7.2f} "
                             f"{nodes.drop[index]:6.2f} {VIRUS_MARGIN * nodes.drop[index]:8.2f}  {place}")
                lines.append(f"{'':22}at {nodes.names[index]}; {cells}")
                lines.append(f"{'':22}{feed}")

    text = "\n".join(lines + figures)
    print(text)
    if arguments.table:
        arguments.table.parent.mkdir(parents=True, exist_ok=True)
        arguments.table.write_text(text + "\n" + "".join(f"FAIL: {failure}\n" for failure in failures))
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: every tile copy and the top within {TOTAL_LIMIT_PCT:g}% on each rail at {VIRUS_MARGIN:g} "
          "times the virus power")
    return 0


if __name__ == "__main__":
    sys.exit(main())
