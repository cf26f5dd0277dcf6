#!/usr/bin/env python3
# ===========================================================================
# check_views.py   Hand-off abstract and timing models against the layout
# ===========================================================================

import argparse
import bisect
import json
import os
import re
import sys

from check_floorplan import read_settings

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
NORTH_TAPS = 3
SOUTH_TAPS = 2
SNAP = 0.0015

CLOCK_ARCS = ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")

# A model's arc may differ from the routed path by this share, or by the
# absolute floor where the arc is near zero.
TOLERANCE = 0.05
FLOOR_NS = 0.020

# The timer's own notes can land among the reports.
MESSAGE = re.compile(r"\[(?:INFO|WARNING) [A-Z]+-\d+\][^\n]*\n")


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

def read_def_ports(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS", start)
    if start < 0 or end < 0:
        raise ValueError("%s: no PINS section" % path)
    ports = {}
    for block in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = block.split()[0].replace("\\", "")
        direction = re.search(r"\+ DIRECTION (\S+)", block)
        use = re.search(r"\+ USE (\S+)", block)
        shapes = []
        for port in re.split(r"\+ PORT", block)[1:] if "+ PORT" in block else [block]:
            layers = re.findall(r"\+ LAYER (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not layers or not place:
                raise ValueError("%s: unread pin %s" % (path, name))
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, x1, y1, x2, y2 in layers:
                corners = [turn(int(px), int(py), orient) for px, py in ((x1, y1), (x2, y2))]
                xs = [x + corner[0] for corner in corners]
                ys = [y + corner[1] for corner in corners]
                shapes.append((layer, min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units))
        ports[name] = {"direction": direction.group(1) if direction else None,
                       "use": use.group(1) if use else "SIGNAL", "shapes": sorted(shapes)}
    if not ports:
        raise ValueError("%s: no pins" % path)
    return die, ports


def turn(x, y, orient):
    table = {"N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
             "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}
    if orient not in table:
        raise ValueError("unknown orientation %s" % orient)
    return table[orient]


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

def read_lef_macro(path, name):
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = layer = None
    section = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            macro = words[1]
            continue
        if macro != name:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "DIRECTION" and section == "pin":
            pins[pin]["direction"] = words[1]
        elif words[0] == "USE" and section == "pin":
            pins[pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if section == "pin":
                pins[pin]["shapes"].append((layer,) + box)
            elif section == "obs":
                obstructions.setdefault(layer, []).append(box)
            else:
                raise ValueError("%s: a RECT outside a pin or OBS" % path)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pins[pin]["shapes"].sort()
            section = None
        elif words[0] in ("POLYGON", "PATH", "VIA"):
            raise ValueError("%s: unread %s in %s" % (path, words[0], section))
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            macro = None
    if size is None:
        raise ValueError("%s: no macro %s" % (path, name))
    return size, pins, obstructions


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group():
        nonlocal position
        items = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                items.append((name, value, None))
            elif tokens[position] == "(":
                arguments = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    body = group()
                    position += 1
                    items.append((name, arguments, body))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    items.append((name, arguments, None))
            else:
                raise ValueError("%s: unread token %s after %s" % (path, tokens[position], name))
        return items

    items = group()
    libraries = [item for item in items if item[0] == "library"]
    if len(libraries) != 1:
        raise ValueError("%s: not one library" % path)
    return libraries[0][2]


def children(items, name):
    return [item for item in items if item[0] == name]


def attribute(items, name, default=None):
    for item in items:
        if item[0] == name and item[2] is None and isinstance(item[1], str):
            return item[1]
    return default


def table_value(body, templates, slew, load):
    template = templates[body[1][0]] if body[1] and body[1][0] in templates else {}
    values = []
    indexes = {}
    for item in body[2]:
        if item[0] == "values":
            values = [[float(value) for value in row.split(",")] for row in item[1]]
        elif item[0].startswith("index_"):
            indexes[item[0]] = [float(value) for value in item[1][0].split(",")]
    variables = [template.get("variable_1"), template.get("variable_2")]
    for key in ("index_1", "index_2"):
        if key not in indexes and key in template:
            indexes[key] = template[key]
    point = {"related_pin_transition": slew, "constrained_pin_transition": slew,
             "input_net_transition": slew, "total_output_net_capacitance": load}
    if not values:
        raise ValueError("a table without values")
    if body[1] == ["scalar"] and len(values) == 1 and len(values[0]) == 1:
        return values[0][0]
    if len(values) == 1 and "index_2" not in indexes:
        return interpolate(indexes["index_1"], values[0], point[variables[0]])
    line = [interpolate(indexes["index_2"], row, point[variables[1]]) for row in values]
    return interpolate(indexes["index_1"], line, point[variables[0]])


def interpolate(index, values, at):
    if len(index) != len(values):
        raise ValueError("a table of %d values on %d points" % (len(values), len(index)))
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, at), 1), len(index) - 1)
    lower = upper - 1
    share = (at - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


def liberty_arcs(path):
    library = read_liberty(path)
    templates = {}
    for name, arguments, body in children(library, "lu_table_template"):
        template = {}
        for item in body:
            if item[0].startswith("variable_"):
                template[item[0]] = item[1]
            elif item[0].startswith("index_"):
                template[item[0]] = [float(value) for value in item[1][0].split(",")]
        templates[arguments[0]] = template
    cells = children(library, "cell")
    if len(cells) != 1:
        raise ValueError("%s: not one cell" % path)
    arcs = {}
    pins = {}
    unread = []
    groups = children(cells[0][2], "pin")
    for _, _, bus in children(cells[0][2], "bus"):
        groups += children(bus, "pin")
    for name, arguments, body in groups:
        port = arguments[0]
        pins[port] = {"direction": attribute(body, "direction"), "clock": attribute(body, "clock") == "true"}
        for _, _, timing in children(body, "timing"):
            kind = attribute(timing, "timing_type", "combinational")
            related = attribute(timing, "related_pin")
            # The writer puts the early delays of an arc in a second group
            # that carries an sdf_cond.
            early = attribute(timing, "sdf_cond") is not None
            values = []
            for item in timing:
                if item[2] is not None and item[0] in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                    values.append(table_value(item, templates, 0.0, 0.0))
            if not values:
                continue
            if kind == "rising_edge":
                key = (port, related, "early" if early else "late")
                pick = min if early else max
            elif kind in ("setup_rising", "hold_rising"):
                key = (port, related, kind.split("_")[0])
                pick = max
            elif kind in CLOCK_ARCS:
                continue
            else:
                unread.append("%s %s" % (port, kind))
                continue
            arcs[key] = pick(arcs[key], pick(values)) if key in arcs else pick(values)
    return pins, arcs, unread


# ---------------------------------------------------------------------------
# Routed port paths
# ---------------------------------------------------------------------------

def start_of(points):
    return points[0]["arrival"] * 1e9 if points else 0.0


def latency_of(points):
    if not points:
        raise ValueError("a path without its capture clock")
    return (points[-1]["arrival"] - points[0]["arrival"]) * 1e9


def routed_arcs(path):
    text = open(path).read()
    decoder = json.JSONDecoder()
    arcs = {}
    position = 0
    count = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        message = MESSAGE.match(text, position)
        if message:
            position = message.end()
            continue
        report, position = decoder.raw_decode(text, position)
        count += 1
        for check in report["checks"]:
            arrival = check["data_arrival_time"] * 1e9
            required = check["required_time"] * 1e9
            side = check["path_type"]
            if check["type"] == "output_delay":
                key = (check["endpoint"], check["source_clock"], "late" if side == "max" else "early")
                value = arrival - start_of(check["source_clock_path"])
            elif check["type"] == "check":
                data = arrival - start_of(check["source_path"])
                if side == "max":
                    key = (check["startpoint"], check["target_clock"], "setup")
                    value = data + check["margin"] * 1e9 - latency_of(check["target_clock_path"])
                else:
                    # The hold time is read from the required time, since the
                    # report gives its margin with the sign turned.
                    key = (check["startpoint"], check["target_clock"], "hold")
                    value = required - data
            else:
                raise ValueError("%s: a path of type %s" % (path, check["type"]))
            pick = min if key[2] == "early" else max
            arcs[key] = pick(arcs[key], value) if key in arcs else value
    if not count:
        raise ValueError("%s: no reports" % path)
    return arcs


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def same(a, b):
    return abs(a - b) <= SNAP


def same_shapes(first, second):
    return len(first) == len(second) and all(
        a[0] == b[0] and all(same(x, y) for x, y in zip(a[1:], b[1:])) for a, b in zip(first, second))


def edges_of(shape, width, height):
    layer, x1, y1, x2, y2 = shape
    found = []
    if same(x1, 0):
        found.append("west")
    if same(x2, width):
        found.append("east")
    if same(y1, 0):
        found.append("south")
    if same(y2, height):
        found.append("north")
    return found


def area(boxes):
    return sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)


def overlaps(box, other):
    return box[0] < other[2] - SNAP and other[0] < box[2] - SNAP and box[1] < other[3] - SNAP and other[1] < box[3] - SNAP


def main():
    parser = argparse.ArgumentParser(description="Hold the abstract to the DEF and the timing models to the routed port paths.")
    parser.add_argument("--def", dest="def_path", required=True, help="the DEF of the layout that the views come from")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, metavar="CORNER=LIB")
    parser.add_argument("--ports", nargs="+", required=True, metavar="CORNER=JSON", help="routed port paths of each corner")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--design", default="lahr_rad")
    arguments = parser.parse_args()

    failed = []

    def check(name, good, detail):
        print("%-6s %-44s %s" % ("pass" if good else "FAIL", name, detail))
        if not good:
            failed.append(name)

    try:
        settings = read_settings(arguments.settings)
        keepout_size = float(settings["KEEPOUT_SIZE"])
        die, def_ports = read_def_ports(arguments.def_path)
        size, lef_pins, obstructions = read_lef_macro(arguments.lef, arguments.design)
        libraries = dict(item.split("=", 1) for item in arguments.liberty)
        reports = dict(item.split("=", 1) for item in arguments.ports)
        if set(libraries) != set(reports):
            raise ValueError("models of %s against reports of %s" % (sorted(libraries), sorted(reports)))
        models = {corner: liberty_arcs(path) for corner, path in libraries.items()}
        routed = {corner: routed_arcs(path) for corner, path in reports.items()}
    except Exception as error:
        print("FAIL: cannot read the inputs: %s" % error)
        return 2

    try:
        # Abstract
        width, height = die[2] - die[0], die[3] - die[1]
        check("abstract size", same(size[0], width) and same(size[1], height),
              "%.3f x %.3f um, DEF die %.3f x %.3f um" % (size[0], size[1], width, height))
        missing = sorted(set(def_ports) - set(lef_pins))
        extra = sorted(set(lef_pins) - set(def_ports))
        check("abstract pins", not missing and not extra,
              "%d in the abstract, %d in the DEF%s%s" % (len(lef_pins), len(def_ports),
              ", missing " + " ".join(missing[:5]) if missing else "", ", extra " + " ".join(extra[:5]) if extra else ""))
        moved = [name for name in sorted(set(def_ports) & set(lef_pins))
                 if not same_shapes(def_ports[name]["shapes"], lef_pins[name]["shapes"])]
        check("pin shapes and layers as in the DEF", not moved,
              "%d of %d differ%s" % (len(moved), len(def_ports), ", first " + moved[0] if moved else ""))
        turned = [name for name in sorted(set(def_ports) & set(lef_pins))
                  if (def_ports[name]["direction"], def_ports[name]["use"]) != (lef_pins[name]["direction"], lef_pins[name]["use"])]
        check("pin directions and uses as in the DEF", not turned,
              "%d differ%s" % (len(turned), ", first " + turned[0] if turned else ""))

        sides = {}
        inside = []
        for name, pin in lef_pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            for shape in pin["shapes"]:
                found = edges_of(shape, size[0], size[1])
                if not found:
                    inside.append(name)
                for side in found:
                    sides[side] = sides.get(side, 0) + 1
        check("signal pins on the die edge", not inside and bool(sides),
              "%s%s" % (", ".join("%s %d" % item for item in sorted(sides.items())),
                        "; off the edge: " + " ".join(inside[:5]) if inside else ""))

        for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            pin = lef_pins.get(net, {"use": None, "shapes": []})
            taps = [shape for shape in pin["shapes"] if shape[0] == SUPPLY_LAYER]
            north = sum("north" in edges_of(shape, size[0], size[1]) for shape in taps)
            south = sum("south" in edges_of(shape, size[0], size[1]) for shape in taps)
            check("%s taps on %s" % (net, SUPPLY_LAYER),
                  pin["use"] == use and len(taps) == len(pin["shapes"]) == NORTH_TAPS + SOUTH_TAPS
                  and north == NORTH_TAPS and south == SOUTH_TAPS,
                  "%d taps, %d north, %d south, use %s" % (len(taps), north, south, pin["use"]))

        keepout = (size[0] - keepout_size, 0.0, size[0], keepout_size)
        free = width * height - keepout_size * keepout_size
        for layer in SIGNAL_LAYERS:
            boxes = obstructions.get(layer, [])
            into = [box for box in boxes if overlaps(box, keepout)]
            disjoint = not any(overlaps(a, b) for index, a in enumerate(boxes) for b in boxes[index + 1:])
            covered = area(boxes)
            check("%s obstruction" % layer, boxes and not into and disjoint and abs(covered - free) <= 1.0,
                  "%.0f um2 of %.0f outside the keep-out, %d into the keep-out%s" % (
                      covered, free, len(into), "" if disjoint else ", overlapping"))

        # Timing models against the routed paths
        for corner in sorted(models):
            pins, arcs, unread = models[corner]
            paths = routed[corner]
            signals = {name for name, port in def_ports.items() if port["use"] == "SIGNAL"}
            absent = sorted(signals - set(pins))
            check("%s model pins" % corner, not absent,
                  "%d of %d ports%s" % (len(signals & set(pins)), len(signals), ", missing " + " ".join(absent[:5]) if absent else ""))
            clocks = sorted(name for name, pin in pins.items() if pin["clock"])
            check("%s model clocks" % corner, clocks == ["clk_core", "clk_reg"], " ".join(clocks) or "none")

            compared = 0
            worst = (0.0, None)
            misses = []
            for key, value in sorted(paths.items()):
                if key not in arcs:
                    misses.append("%s %s %s: no arc" % key)
                    continue
                compared += 1
                gap = arcs[key] - value
                if abs(gap) > max(TOLERANCE * abs(value), FLOOR_NS):
                    misses.append("%s %s %s: model %.3f ns, routed %.3f ns" % (key + (arcs[key], value)))
                share = abs(gap) / max(abs(value), FLOOR_NS / TOLERANCE)
                if share >= worst[0]:
                    worst = (share, "%s %s %s, model %.4f ns, routed %.4f ns" % (key + (arcs[key], value)))
            unmatched = sorted(set(arcs) - set(paths))
            kinds = {}
            for key in paths:
                kinds[key[2]] = kinds.get(key[2], 0) + 1
            check("%s arcs against routed paths" % corner, compared > 0 and not misses,
                  "%d compared (%s), worst %.1f%% at %s; %d off%s" % (
                      compared, ", ".join("%s %d" % item for item in sorted(kinds.items())),
                      100 * worst[0], worst[1], len(misses), ", first " + misses[0] if misses else ""))
            check("%s arcs with a routed path" % corner, not unmatched and not unread,
                  "%d of %d%s%s" % (len(arcs) - len(unmatched), len(arcs),
                                    ", first without " + "%s %s %s" % unmatched[0] if unmatched else "",
                                    ", %d of a kind not judged, first %s" % (len(unread), unread[0]) if unread else ""))
    except Exception as error:
        print("FAIL: cannot judge the views: %s" % error)
        return 2

    if failed:
        print("FAIL: %s" % ", ".join(failed))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
