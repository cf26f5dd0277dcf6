#!/usr/bin/env python3
# ===========================================================================
# pin_table.py   Pin, scan chain and supply tap tables
# ===========================================================================

import argparse
import os
import re
import sys
from collections import defaultdict


CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TAP_WIDTH = 30.0
TAP_DEPTH = 12.0
SNAP = 0.01


class TableError(Exception):
    pass


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS", start)
    if start < 0 or end < 0:
        raise TableError("%s: no PINS section" % path)
    declared = int(text[start:start + 20].split()[1])
    pins = []
    for block in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = block.split()[0].replace("\\", "")
        layers = re.findall(r"\+ LAYER (\S+)", block)
        places = re.findall(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
        if not layers or len(layers) != len(places):
            raise TableError("pin %s: %d layers, %d places" % (name, len(layers), len(places)))
        direction = re.search(r"\+ DIRECTION (\S+)", block).group(1)
        for layer, (x, y) in zip(layers, places):
            pins.append((name, direction, layer, int(x) / units, int(y) / units))
    if len({pin[0] for pin in pins}) != declared:
        raise TableError("read %d pins of %d declared" % (len({pin[0] for pin in pins}), declared))
    return die, pins


def edge_of(die, x, y):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distances, key=distances.get)
    if distances[edge] > 20.0:
        raise TableError("pin at (%.2f, %.2f) lies on no edge" % (x, y))
    return edge


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print()


def main():
    parser = argparse.ArgumentParser(description="Pins by edge and scan chains, as reStructuredText tables.")
    parser.add_argument("--run", required=True, help="name of the layout run, for the captions")
    parser.add_argument("--def", dest="def_path", default="build/lahr_rad/eco/lahr_rad.def")
    parser.add_argument("--chains", default="build/lahr_rad/place/scan_chains.rpt")
    parser.add_argument("--ir", help="sign-off's IR folder, for the current of each supply tap")
    arguments = parser.parse_args()

    die, pins = read_pins(arguments.def_path)

    # One row per bus and edge, with the span of its pin centres along the edge
    groups = defaultdict(list)
    order = []
    for name, direction, layer, x, y in pins:
        edge = edge_of(die, x, y)
        bus = re.sub(r"\[\d+\]$", "", name)
        key = (edge, bus, direction)
        if key not in groups:
            order.append(key)
        index = re.search(r"\[(\d+)\]$", name)
        groups[key].append((int(index.group(1)) if index else None, x if edge in ("north", "south") else y, layer))
    rows = []
    for edge in ("north", "west", "east", "south"):
        for key in sorted((key for key in order if key[0] == edge), key=lambda key: min(member[1] for member in groups[key])):
            members = groups[key]
            indices = sorted(member[0] for member in members if member[0] is not None)
            name = key[1] + ("[%d:%d]" % (indices[-1], indices[0]) if indices else "")
            if key[1] in ("VDD", "VSS"):
                name += " (%d taps)" % len(members)
            places = [member[1] for member in members]
            layers = ", ".join(sorted({member[2] for member in members}))
            span = "%.2f" % places[0] if len(places) == 1 else "%.2f to %.2f" % (min(places), max(places))
            rows.append([edge, name, layers, key[2].lower(), span])
    print("Pins of run %s by edge. Positions are pin centres in um, x along the north and south" % arguments.run)
    print("edges and y along the west and east edges, from the die's south-west corner.\n")
    table(["Edge", "Pins", "Layer", "Direction", "Position (um)"], rows)

    # Scan chains
    chains = []
    for line in open(arguments.chains):
        match = re.match(r"chain\s+(\d+)\s+(\S+)\s+(\d+) flops\s+(\d+) um", line)
        if match:
            chains.append(tuple(int(value) if value.isdigit() else value for value in match.groups()))
        elif line.startswith("chain"):
            raise TableError("unread chain line: %s" % line.strip())
    if len(chains) != 16:
        raise TableError("%d chains in %s" % (len(chains), arguments.chains))
    places = {name: (x, y) for name, direction, layer, x, y in pins}
    rows = []
    for chain, clock, flops, length in sorted(chains):
        scan_in = places["scan_in[%d]" % chain]
        scan_out = places["scan_out[%d]" % chain]
        rows.append([str(chain), clock, "{:,}".format(flops), "{:,}".format(length),
                     "%.2f" % scan_in[0], "%.2f" % scan_out[0]])
    table(["Chain", "Clock", "Flops", "Wire (um)", "scan_in x", "scan_out x"], rows)

    if arguments.ir:
        tap_currents(arguments.ir, arguments.run, die, pins)
    return 0


# The current of a tap is the sum over the TopMetal1 segments of the IR
# solution that leave its pin shape. Pin shapes are 30 x 12 um.
def tap_currents(folder, run, die, pins):
    import pandas

    rows = []
    for net in ("VDD", "VSS"):
        table_path = os.path.join(folder, "%s.current.csv" % net)
        currents = pandas.read_csv(table_path, skipinitialspace=True)
        if list(currents.columns) != CURRENT_COLUMNS or currents.isna().any().any():
            raise TableError("%s: unread columns or values" % table_path)
        top = currents[(currents["Node0 Layer"] == "TopMetal1") & (currents["Node1 Layer"] == "TopMetal1")]
        total = 0.0
        for name, direction, layer, x, y in pins:
            if name != net:
                continue
            box = (x - TAP_WIDTH / 2 - SNAP, y - TAP_DEPTH / 2 - SNAP, x + TAP_WIDTH / 2 + SNAP, y + TAP_DEPTH / 2 + SNAP)
            first = top["Node0 X location"].between(box[0], box[2]) & top["Node0 Y location"].between(box[1], box[3])
            second = top["Node1 X location"].between(box[0], box[2]) & top["Node1 Y location"].between(box[1], box[3])
            leaving = top[first != second]
            if leaving.empty:
                raise TableError("%s tap at (%.2f, %.2f): no segment leaves it" % (net, x, y))
            amperes = leaving["Current"].abs().sum()
            total += amperes
            rows.append([net, edge_of(die, x, y), "%.2f" % x, "%.2f" % (1000 * amperes)])
        rows.append([net, "all", "", "%.2f" % (1000 * total)])
    print("Tap currents of run %s at storm power, from %s:\n" % (run, folder))
    table(["Net", "Edge", "x (um)", "Current (mA)"], rows)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (TableError, OSError, KeyError, ValueError, AttributeError) as error:
        print("pin_table: %s" % error, file=sys.stderr)
        sys.exit(2)
