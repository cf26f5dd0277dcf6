#!/usr/bin/env python3
# ===========================================================================
# check_layout.py   Utilization, decap and spares of the final layout
# ===========================================================================

import argparse
import math
import os
import re
import sys
from collections import defaultdict

import numpy

from check_floorplan import read_lef_sizes, read_settings

FILLER = "sg13g2_fill_"
DECAP = "sg13g2_decap_"
GAP_DECAP_PREFIX = "DECAP_"
FLOP = re.compile(r"sg13g2_s?df")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
SPARE = re.compile(r"spare_([^_]+)_")

# No region of logic may be placed above 70%, so the whole free core above
# 70% is a miss. The outline's own sizing is held by the floorplan check.
MAX_UTILIZATION = 0.70

# The outline is sized at 62% for the cells of an earlier run, and the
# final cells have moved by up to 5% between runs, so the final layout is
# held to 62% within two points.
TARGET_UTILIZATION = 0.62
TARGET_BAND = 0.02
MIN_DECAP_SHARE = 0.04
DECAP_SQUARE = 100.0
TARGET_SPARE_SHARE = 0.015
MIN_SPARE_SHARE = 0.012
SPARE_REACH = 200.0


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_lef_inputs(path):
    inputs = defaultdict(set)
    macro = pin = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:2] == ["DIRECTION", "INPUT"] and macro and pin:
            inputs[macro].add(pin)
        elif words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
            inputs[macro].discard(pin)
    return inputs


class Layout:
    def __init__(self, def_path, settings_path):
        self.def_path = def_path
        settings = read_settings(settings_path)
        pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
        self.macros = settings["SRAM_MACROS"].strip("{}").split()
        self.cell_lef = os.path.join(pdk, "sg13g2_stdcell/lef/sg13g2_stdcell.lef")
        self.cell_sizes = read_lef_sizes([self.cell_lef])
        self.macro_sizes = read_lef_sizes([os.path.join(pdk, "sg13g2_sram/lef/%s.lef" % macro) for macro in self.macros])
        if not self.cell_sizes or set(self.macro_sizes) != set(self.macros):
            raise ValueError("LEF sizes missing for %s" % " ".join(set(self.macros) - set(self.macro_sizes)))

        text = open(def_path).read()
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / units for value in die.groups()]
        margin_x, margin_y = float(settings["CORE_MARGIN_X"]), float(settings["CORE_MARGIN_Y"])
        self.core = (self.die[0] + margin_x, self.die[1] + margin_y, self.die[2] - margin_x, self.die[3] - margin_y)
        size = float(settings["KEEPOUT_SIZE"])
        self.keepout = (self.die[2] - size, self.die[1], self.die[2], self.die[1] + size)

        start = text.find("\nCOMPONENTS ")
        end = text.find("\nEND COMPONENTS", start)
        if start < 0 or end < 0:
            raise ValueError("no COMPONENTS section")
        declared = int(text[start:start + 40].split()[1])
        self.cells = []
        self.macro_boxes = []
        unplaced = []
        unknown = set()
        pattern = re.compile(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)[^;]*;|^\s*- (\S+) ", re.M)
        for match in pattern.finditer(text, start, end):
            if match.group(6):
                unplaced.append(match.group(6))
                continue
            name, master, x, y, orient = match.groups()[:5]
            x, y = int(x) / units, int(y) / units
            if master in self.cell_sizes:
                width, height = self.cell_sizes[master]
                self.cells.append((name.replace("\\", ""), master, x + width / 2, y + height / 2, width * height))
            elif master in self.macro_sizes:
                width, height = self.macro_sizes[master]
                if orient in ("W", "E", "FW", "FE"):
                    width, height = height, width
                self.macro_boxes.append((x, y, x + width, y + height))
            else:
                unknown.add(master)
        if unknown:
            raise ValueError("masters without a LEF size: %s" % " ".join(sorted(unknown)[:5]))
        if unplaced:
            raise ValueError("%d components not placed, first %s" % (len(unplaced), unplaced[0]))
        if len(self.cells) + len(self.macro_boxes) != declared:
            raise ValueError("read %d components of %d declared" % (len(self.cells) + len(self.macro_boxes), declared))

    def nets_touching(self, prefix):
        text = open(self.def_path).read()
        start = text.find("\nNETS ")
        end = text.find("\nEND NETS", start)
        if start < 0 or end < 0:
            raise ValueError("no NETS section")
        nets = {}
        for block in re.split(r"\n\s*- ", text[start:end])[1:]:
            if "( " + prefix not in block:
                continue
            head = block.split(" + ")[0].split(";")[0]
            pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            nets[block.split()[0]] = pins
        return nets

    def kind(self, master):
        if master.startswith(FILLER):
            return "filler"
        if master.startswith(DECAP):
            return "decap"
        return "logic"


def area_inside(box, region):
    width = min(box[2], region[2]) - max(box[0], region[0])
    height = min(box[3], region[3]) - max(box[1], region[1])
    return max(width, 0.0) * max(height, 0.0)


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = []

    def check(self, name, good, detail):
        print("%-6s %-40s %s" % ("pass" if good else "FAIL", name, detail))
        if not good:
            self.failed.append(name)

    def finish(self):
        if self.failed:
            print("FAIL: %s" % ", ".join(self.failed))
            return 1
        print("PASS")
        return 0


def free_core_share(layout):
    core = layout.core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(area_inside(box, core) for box in layout.macro_boxes)
    keepout_area = area_inside(layout.keepout, core)
    free = core_area - macro_area - keepout_area
    areas = defaultdict(float)
    counts = defaultdict(int)
    # Decoupling cells that the flow lays into the gaps after placement, with
    # the filler prefix, are fill and count as free room.
    for name, master, x, y, area in layout.cells:
        kind = "filler" if name.startswith(GAP_DECAP_PREFIX) else layout.kind(master)
        areas[kind] += area
        counts[kind] += 1
    used = areas["logic"] + areas["decap"]
    print("       core %.4f mm2, SRAMs %.4f, keep-out %.4f, free %.4f mm2" % (
        core_area / 1e6, macro_area / 1e6, keepout_area / 1e6, free / 1e6))
    print("       cells %.4f mm2 (%d logic %.4f, %d decap %.4f), %d fillers and gap decap left out" % (
        used / 1e6, counts["logic"], areas["logic"] / 1e6, counts["decap"], areas["decap"] / 1e6, counts["filler"]))
    return used / free


def check_utilization(layout, report):
    share = free_core_share(layout)
    report.check("utilization of the free core", share <= MAX_UTILIZATION,
                 "%.1f%% (limit %.0f%%)" % (100 * share, 100 * MAX_UTILIZATION))


def check_target(layout, report):
    share = free_core_share(layout)
    report.check("utilization at the outline target", abs(share - TARGET_UTILIZATION) <= TARGET_BAND + 1e-9,
                 "%.1f%% (target %.0f%% within %.0f points)" % (100 * share, 100 * TARGET_UTILIZATION, 100 * TARGET_BAND))


def check_decap(layout, report):
    logic_area = sum(area for name, master, x, y, area in layout.cells if layout.kind(master) == "logic")
    decap_area = sum(area for name, master, x, y, area in layout.cells if layout.kind(master) == "decap")
    share = decap_area / logic_area if logic_area else 0.0
    report.check("decap share of cell area", share >= MIN_DECAP_SHARE,
                 "%.2f%% (%.0f of %.0f um2, at least %.0f%%)" % (100 * share, decap_area, logic_area, 100 * MIN_DECAP_SHARE))

    # Squares on a grid from the core's south-west corner, cells by centre
    core = layout.core
    columns = math.ceil((core[2] - core[0]) / DECAP_SQUARE)
    rows = math.ceil((core[3] - core[1]) / DECAP_SQUARE)
    logic = numpy.zeros((columns, rows), dtype=int)
    decap = numpy.zeros((columns, rows), dtype=int)
    for name, master, x, y, area in layout.cells:
        kind = layout.kind(master)
        if kind == "filler":
            continue
        column = min(int((x - core[0]) // DECAP_SQUARE), columns - 1)
        row = min(int((y - core[1]) // DECAP_SQUARE), rows - 1)
        (logic if kind == "logic" else decap)[column, row] += 1
    empty = numpy.argwhere((logic > 0) & (decap == 0))
    places = " ".join("(%.0f,%.0f)" % (core[0] + column * DECAP_SQUARE, core[1] + row * DECAP_SQUARE) for column, row in empty[:4])
    report.check("100 um squares of logic without decap", len(empty) == 0,
                 "%d of %d squares with logic%s" % (len(empty), int((logic > 0).sum()), ", first at " + places if places else ""))


def check_spares(layout, report):
    counted = [cell for cell in layout.cells if layout.kind(cell[1]) == "logic"]
    spares = [cell for cell in counted if cell[0].startswith("spare_")]
    share = len(spares) / len(counted) if counted else 0.0
    report.check("spare share of instances", share >= MIN_SPARE_SHARE,
                 "%.2f%% (%d of %d, target %.1f%%, at least %.1f%%)" % (
                     100 * share, len(spares), len(counted), 100 * TARGET_SPARE_SHARE, 100 * MIN_SPARE_SHARE))

    clusters = defaultdict(list)
    unnamed = []
    for cell in spares:
        match = SPARE.match(cell[0])
        if match:
            clusters[match.group(1)].append(cell)
        else:
            unnamed.append(cell[0])
    report.check("spares named spare_<cluster>_<cell>", not unnamed, ", ".join(unnamed[:3]) or "%d clusters" % len(clusters))
    spans = [max(max(c[2] for c in cells) - min(c[2] for c in cells), max(c[3] for c in cells) - min(c[3] for c in cells))
             for cells in clusters.values()]
    if spans:
        print("       cluster size %d to %d instances, widest spread %.0f um" % (
            min(len(cells) for cells in clusters.values()), max(len(cells) for cells in clusters.values()), max(spans)))
    without = [cluster for cluster, cells in clusters.items() if not any(SCAN_FLOP.match(cell[1]) for cell in cells)]
    report.check("every cluster holds a scan flop", clusters and not without,
                 "%d without: %s" % (len(without), " ".join(without[:5])) if without else "%d clusters" % len(clusters))

    # Every input of a spare on a tie cell
    masters = {cell[0]: cell[1] for cell in layout.cells}
    inputs = read_lef_inputs(layout.cell_lef)
    tied = set()
    for pins in layout.nets_touching("spare_").values():
        if any(masters.get(inst, "").startswith("sg13g2_tie") for inst, pin in pins):
            tied.update(pins)
    loose = ["%s/%s" % (cell[0], pin) for cell in spares for pin in sorted(inputs[cell[1]]) if (cell[0], pin) not in tied]
    report.check("spare inputs tied", spares and not loose,
                 "%d of %d untied%s" % (len(loose), sum(len(inputs[cell[1]]) for cell in spares), ", first " + loose[0] if loose else ""))

    # Euclidean distance between cell centres
    anchors = numpy.array([(cell[2], cell[3]) for cells in clusters.values() for cell in cells if SCAN_FLOP.match(cell[1])])
    flops = [cell for cell in counted if FLOP.match(cell[1]) and not cell[0].startswith("spare_")]
    if not len(anchors) or not flops:
        report.check("flops within %.0f um of a spare flop" % SPARE_REACH, False, "%d spare flops, %d flops" % (len(anchors), len(flops)))
        return
    points = numpy.array([(cell[2], cell[3]) for cell in flops])
    nearest = numpy.full(len(points), numpy.inf)
    for anchor in anchors:
        nearest = numpy.minimum(nearest, numpy.hypot(points[:, 0] - anchor[0], points[:, 1] - anchor[1]))
    far = numpy.flatnonzero(nearest > SPARE_REACH)
    worst = int(numpy.argmax(nearest))
    report.check("flops within %.0f um of a spare flop" % SPARE_REACH, len(far) == 0,
                 "%d of %d beyond, farthest %.0f um (%s)" % (len(far), len(flops), nearest[worst], flops[worst][0]))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

CHECKS = {"utilization": check_utilization, "target": check_target, "decap": check_decap, "spares": check_spares}
ORDER = ["utilization", "target", "decap", "spares"]


def main():
    parser = argparse.ArgumentParser(description="Hold the final layout's cells to the utilization, decap and spare targets.")
    parser.add_argument("checks", nargs="*", metavar="CHECK", help="%s (default: all)" % ", ".join(ORDER))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    arguments = parser.parse_args()
    unknown = set(arguments.checks) - set(CHECKS)
    if unknown:
        parser.error("unknown check %s" % " ".join(sorted(unknown)))

    try:
        layout = Layout(arguments.def_path, arguments.settings)
    except (OSError, KeyError, ValueError, AttributeError) as error:
        print("FAIL: cannot read the layout: %s" % error)
        return 2
    report = Report()
    print("       %s: %d standard cells, %d SRAMs" % (arguments.def_path, len(layout.cells), len(layout.macro_boxes)))
    try:
        for name in arguments.checks or ORDER:
            CHECKS[name](layout, report)
    except (OSError, KeyError, ValueError) as error:
        print("FAIL: cannot read the layout: %s" % error)
        return 2
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
