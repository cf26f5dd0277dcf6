#!/usr/bin/env python3
# ===========================================================================
# check_power.py   IR drop and supply current density at storm power
# ===========================================================================

import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

import numpy
import pandas

from check_layout import Layout

# Static drop and current are linear in the load current, so sign-off's
# figures at the storm power are scaled to the margin power.
POWER_SCALE = 1.25
MAX_DROP_PCT = 2.0
MAX_LIMIT_SHARE = 0.70
TILE = 50.0
SNAP = 0.002
VIA_REACH = 3.0
SUPPLY_TOLERANCE = 0.05

CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


# ---------------------------------------------------------------------------
# Technology
# ---------------------------------------------------------------------------

class Technology:
    def __init__(self, path):
        self.order = []
        self.kind = {}
        self.limit = {}
        self.vias = {}
        layer = via = None
        for line in open(path):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "LAYER" and via is None and layer is None and len(words) == 2:
                layer = words[1]
                self.order.append(layer)
            elif layer and words[0] == "TYPE":
                self.kind[layer] = words[1].rstrip(";")
            elif layer and words[0] == "DCCURRENTDENSITY":
                if words[1] != "AVERAGE" or words[3] != ";":
                    raise ValueError("DCCURRENTDENSITY of %s not a single average value" % layer)
                self.limit[layer] = float(words[2])
            elif layer and words == ["END", layer]:
                layer = None
            elif words[0] == "VIA" and layer is None:
                via = words[1]
                shapes = {}
                cut, count = None, 0
            elif via and words[0] == "LAYER":
                current = words[1]
            elif via and words[0] == "RECT":
                values = [abs(float(value)) for value in words[1:5]]
                reach = shapes.get(current, (0.0, 0.0))
                shapes[current] = (max(reach[0], values[0], values[2]), max(reach[1], values[1], values[3]))
                if self.kind.get(current) == "CUT":
                    cut, count = current, count + 1
            elif via and words == ["END", via]:
                self.vias[via] = (cut, count, shapes)
                via = None

    def cut_between(self, lower, upper):
        low, high = sorted((self.order.index(lower), self.order.index(upper)))
        cuts = [name for name in self.order[low + 1:high] if self.kind[name] == "CUT"]
        if len(cuts) != 1:
            raise ValueError("no single cut layer between %s and %s" % (lower, upper))
        return cuts[0]


# ---------------------------------------------------------------------------
# Supply wiring of the DEF
# ---------------------------------------------------------------------------

class Grid:
    def __init__(self, path, technology, nets):
        text = open(path).read()
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

        # Each via: its cut layer, cut count and the half sizes of its shapes per layer
        vias = {}
        for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section(text, "VIAS"), re.M | re.S):
            name, body = match.groups()
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
            if layers:
                rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", body)
                cut_size = [int(value) for value in re.search(r"\+ CUTSIZE (\d+) (\d+)", body).groups()]
                spacing = [int(value) for value in re.search(r"\+ CUTSPACING (\d+) (\d+)", body).groups()]
                enclosure = [int(value) for value in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", body).groups()]
                if re.search(r"\+ (?:ORIGIN|OFFSET|PATTERN)", body):
                    raise ValueError("via %s has an origin, offset or pattern" % name)
                rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
                array_x = (columns * cut_size[0] + (columns - 1) * spacing[0]) / 2
                array_y = (rows * cut_size[1] + (rows - 1) * spacing[1]) / 2
                bottom, cut, top = layers.groups()
                shapes = {cut: (array_x / units, array_y / units),
                          bottom: ((array_x + enclosure[0]) / units, (array_y + enclosure[1]) / units),
                          top: ((array_x + enclosure[2]) / units, (array_y + enclosure[3]) / units)}
                vias[name] = (cut, rows * columns, shapes)
            else:
                rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
                cuts = [rect for rect in rects if technology.kind.get(rect[0]) == "CUT"]
                if not cuts or len({rect[0] for rect in cuts}) != 1:
                    raise ValueError("via %s has no single cut layer" % name)
                shapes = {}
                for layer, x1, y1, x2, y2 in rects:
                    reach = shapes.get(layer, (0.0, 0.0))
                    shapes[layer] = (max(reach[0], abs(int(x1)) / units, abs(int(x2)) / units),
                                     max(reach[1], abs(int(y1)) / units, abs(int(y2)) / units))
                vias[name] = (cuts[0][0], len(cuts), shapes)
        for name, (cut, count, shapes) in technology.vias.items():
            vias.setdefault(name, (cut, count, shapes))

        # Metal and cuts per net and layer, binned in tiles for lookup
        self.metal = defaultdict(lambda: defaultdict(lambda: defaultdict(list)))
        self.cuts = defaultdict(lambda: defaultdict(lambda: defaultdict(list)))
        found = set()
        for block in re.split(r"\n\s*- ", section(text, "SPECIALNETS"))[1:]:
            net = block.split()[0]
            if net not in nets:
                continue
            found.add(net)
            for item in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+", block)[1:]:
                item = item.split(";")[0].rstrip().rstrip("+")
                head = re.match(r"(\S+) (\d+)(.*)$", item, re.S)
                if not head:
                    raise ValueError("unread wiring on %s: %s" % (net, item[:60]))
                layer, width, rest = head.group(1), int(head.group(2)) / units, head.group(3)
                rest = re.sub(r"\+ (?:SHAPE|MASK|STYLE) \S+", "", rest).strip()
                if "+" in rest or " DO " in rest:
                    raise ValueError("unread wiring on %s: %s" % (net, item[:60]))
                path = []
                via = None
                for x, y, word in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)|(\S+)", rest):
                    if word:
                        via = word
                        continue
                    x = path[-1][0] if x == "*" else int(x) / units
                    y = path[-1][1] if y == "*" else int(y) / units
                    path.append((x, y))
                if via:
                    if via not in vias:
                        raise ValueError("unknown via %s on %s" % (via, net))
                    cut, count, shapes = vias[via]
                    x, y = path.pop()
                    for shape_layer, (half_x, half_y) in shapes.items():
                        box = (x - half_x, y - half_y, x + half_x, y + half_y, count)
                        self.add(self.cuts[net][shape_layer] if shape_layer == cut else self.metal[net][shape_layer], box)
                for (x1, y1), (x2, y2) in zip(path, path[1:]):
                    half = width / 2
                    self.add(self.metal[net][layer], (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half, None))
        missing = set(nets) - found
        if missing:
            raise ValueError("no special wiring for %s" % " ".join(sorted(missing)))

    @staticmethod
    def add(tiles, box):
        for column in range(int(box[0] // TILE), int(box[2] // TILE) + 1):
            for row in range(int(box[1] // TILE), int(box[3] // TILE) + 1):
                tiles[(column, row)].append(box)

    # The solver joins a via to the nearest node of each layer, which can lie
    # a few um off the cut array.
    @staticmethod
    def nearest(tiles, x0, y0, x1, y1):
        reach = VIA_REACH
        boxes = {box for x, y in ((x0, y0), (x1, y1)) for box in tiles.get((int(x // TILE), int(y // TILE)), [])
                 if box[0] - reach <= max(x0, x1) and min(x0, x1) <= box[2] + reach
                 and box[1] - reach <= max(y0, y1) and min(y0, y1) <= box[3] + reach}
        middle = ((x0 + x1) / 2, (y0 + y1) / 2)
        return sorted(boxes, key=lambda box: math.hypot((box[0] + box[2]) / 2 - middle[0], (box[1] + box[3]) / 2 - middle[1]))[:1]

    @staticmethod
    def containing(tiles, x0, y0, x1, y1):
        return [box for box in tiles.get((int(x0 // TILE), int(y0 // TILE)), [])
                if box[0] - SNAP <= min(x0, x1) and max(x0, x1) <= box[2] + SNAP
                and box[1] - SNAP <= min(y0, y1) and max(y0, y1) <= box[3] + SNAP]


def section(text, name):
    start = text.find("\n%s " % name)
    end = text.find("\nEND %s" % name, start)
    if start < 0 or end < 0:
        raise ValueError("no %s section" % name)
    return text[start:end]


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def read_csv(path, columns):
    table = pandas.read_csv(path, skipinitialspace=True)
    if list(table.columns) != columns:
        raise ValueError("%s: columns %s" % (path, ", ".join(table.columns)))
    if table.isna().any().any():
        raise ValueError("%s: %d unread values" % (path, int(table.isna().sum().sum())))
    return table


def cell_tiles(layout):
    tiles = defaultdict(list)
    for name, master, x, y, area in layout.cells:
        width, height = layout.cell_sizes[master]
        Grid.add(tiles, (x - width / 2, y - height / 2, x + width / 2, y + height / 2, "Metal1"))
    for box in layout.macro_boxes:
        Grid.add(tiles, box + ("Metal4",))
    return tiles


def inside_cell(tiles, technology, layer, x0, y0, x1, y1):
    rank = technology.order.index

    def holds(x, y):
        return any(box[0] - SNAP <= x <= box[2] + SNAP and box[1] - SNAP <= y <= box[3] + SNAP and rank(layer) <= rank(box[4])
                   for box in tiles.get((int(x // TILE), int(y // TILE)), []))
    return holds(x0, y0) and holds(x1, y1)


def density(table, grid, technology, net, cells):
    # A segment along a strap takes the widest strap that holds it, since
    # straps of one net can lie on one centre line. Any other segment takes
    # the narrowest shape at its ends, and a via its smallest cut array.
    # Supply pins inside a standard cell or an SRAM are the library's own
    # metal and are counted apart. Any other segment that matches no shape
    # of the DEF cannot be judged and fails.
    loads = defaultdict(list)
    unmatched = []
    pin_current = 0.0
    pin_count = 0
    for row in table.itertuples(index=False):
        layer0, x0, y0, layer1, x1, y1, current = row
        amperes = abs(current) * POWER_SCALE
        if layer0 == layer1:
            layer = layer0
            boxes = grid.containing(grid.metal[net][layer], x0, y0, x1, y1)
            if not boxes:
                ends = [grid.containing(grid.metal[net][layer], x, y, x, y) for x, y in ((x0, y0), (x1, y1))]
                boxes = ends[0] + ends[1] if ends[0] and ends[1] else []
            wires = [box for box in boxes if box[4] is None]
            along_x = [box[3] - box[1] for box in wires if box[2] - box[0] >= box[3] - box[1]]
            along_y = [box[2] - box[0] for box in wires if box[3] - box[1] >= box[2] - box[0]]
            if y0 == y1 and x0 != x1 and along_x:
                sizes = [max(along_x)]
            elif x0 == x1 and y0 != y1 and along_y:
                sizes = [max(along_y)]
            else:
                sizes = [min(box[2] - box[0], box[3] - box[1]) for box in boxes]
        else:
            layer = technology.cut_between(layer0, layer1)
            boxes = grid.nearest(grid.cuts[net][layer], x0, y0, x1, y1)
            sizes = [box[4] for box in boxes]
        if not sizes and inside_cell(cells, technology, layer0, x0, y0, x1, y1):
            pin_count += 1
            pin_current = max(pin_current, amperes)
            continue
        if not sizes or min(sizes) <= 0:
            unmatched.append("%s (%.2f %.2f)-(%.2f %.2f)" % (layer, x0, y0, x1, y1))
            continue
        loads[layer].append((1000.0 * amperes / min(sizes) / technology.limit[layer], x0, y0, min(sizes)))
    return loads, unmatched, pin_count, pin_current


def main():
    parser = argparse.ArgumentParser(description="Hold sign-off's static IR results to the drop and current density limits at 1.25 times storm power.")
    parser.add_argument("--ir", required=True, help="folder with NET.current.csv and NET.voltage.csv")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout that sign-off analysed")
    parser.add_argument("--report", help="sign-off's report.json, for its power and drop figures")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--supply", type=float, default=1.2, help="supply of the analysis corner, volts (default: typical)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    arguments = parser.parse_args()

    failed = []

    def check(name, good, detail):
        print("%-6s %-40s %s" % ("pass" if good else "FAIL", name, detail))
        if not good:
            failed.append(name)

    try:
        supply = arguments.supply
        if arguments.report:
            figures = json.load(open(arguments.report))["figures"]
            print("       sign-off: power %.1f mW, drop %.3f%% (%.2f mV)" % (
                figures["power_mw"], figures["ir_drop_pct"], figures["ir_drop_mv"]))
            implied = figures["ir_drop_mv"] / figures["ir_drop_pct"] / 10.0
            if abs(implied - supply) > SUPPLY_TOLERANCE * supply:
                raise ValueError("the report's drop implies a %.2f V supply, not %.2f V" % (implied, supply))
        technology = Technology(arguments.tech_lef)
        grid = Grid(arguments.def_path, technology, arguments.nets)
        cells = cell_tiles(Layout(arguments.def_path, arguments.settings))
        tables = {}
        for net in arguments.nets:
            tables[net] = (read_csv(os.path.join(arguments.ir, "%s.voltage.csv" % net), VOLTAGE_COLUMNS),
                           read_csv(os.path.join(arguments.ir, "%s.current.csv" % net), CURRENT_COLUMNS))
    except Exception as error:
        print("FAIL: cannot read the inputs: %s" % error)
        return 2

    try:
        print("       supply %.3f V, results scaled by %.2f" % (supply, POWER_SCALE))
        for net in arguments.nets:
            voltages, currents = tables[net]
            volts = voltages["Voltage"].to_numpy()
            if not len(volts) or not len(currents):
                raise ValueError("no results for %s" % net)
            ground = volts.mean() < supply / 2
            drop = volts.max() if ground else supply - volts.min()
            worst = voltages.iloc[int(numpy.argmax(volts) if ground else numpy.argmin(volts))]
            scaled = 100.0 * POWER_SCALE * drop / supply
            check("%s IR drop at %.2fx" % (net, POWER_SCALE), len(volts) > 0 and scaled <= MAX_DROP_PCT,
                  "%.3f%% (%.2f mV at %s, %d pins, limit %.1f%%)" % (scaled, 1000 * POWER_SCALE * drop, worst["Instance"], len(volts), MAX_DROP_PCT))

            loads, unmatched, pin_count, pin_current = density(currents, grid, technology, net, cells)
            print("       %s: %d segments in cell and SRAM pins, up to %.4f mA, not judged" % (net, pin_count, 1000 * pin_current))
            check("%s segments found in the DEF" % net, not unmatched and len(currents) > 0,
                  "%d of %d unmatched%s" % (len(unmatched), len(currents), ", first " + unmatched[0] if unmatched else ""))
            for layer in technology.order:
                if layer not in loads:
                    continue
                shares = numpy.array([load[0] for load in loads[layer]])
                worst = loads[layer][int(numpy.argmax(shares))]
                over = int((shares > MAX_LIMIT_SHARE).sum())
                unit = "cut" if technology.kind[layer] == "CUT" else "um"
                size = "%d cuts" % worst[3] if unit == "cut" else "%.2f um wide" % worst[3]
                check("%s %s current density" % (net, layer), over == 0,
                      "worst %.2f mA/%s (%.0f%% of %.1f) at (%.1f %.1f), %s, %d of %d over %.0f%%" % (
                          worst[0] * technology.limit[layer], unit, 100 * worst[0], technology.limit[layer], worst[1], worst[2],
                          size, over, len(shares), 100 * MAX_LIMIT_SHARE))
    except Exception as error:
        print("FAIL: cannot judge the results: %s" % error)
        return 2

    if failed:
        print("FAIL: %s" % ", ".join(failed))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
