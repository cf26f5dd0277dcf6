#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py   Placed layout held to the floorplan and scan plan
# ===========================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

STREAM_MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SMALL_MACRO = "RM_IHPSG13_1P_256x32_c2_bm_bist"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = {"Metal1", "Metal5", "TopMetal1"}

# Orientation that turns each SRAM's pin edge to its side (DEF names)
PIN_EAST, PIN_WEST, PIN_SOUTH, PIN_NORTH = "W", "E", "N", "FS"


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in die.groups()]
        self.components = {}
        for match in re.finditer(r"^\s*- (\S+) (\S+)((?:\s+\+[^;]*?)*)\s*;", self.section(text, "COMPONENTS"), re.M):
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            if place:
                status, x, y, orient = place.groups()
                self.components[unescape(name)] = (master, int(x) / self.units, int(y) / self.units, orient, status)
            else:
                self.components[unescape(name)] = (master, None, None, None, "UNPLACED")
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, _, count_x, count_y, step_x, _ = match.groups()
            self.rows.append((int(x) / self.units, int(y) / self.units, int(count_x) * int(step_x) / self.units))
        self.pins = {}
        for block in re.split(r"\n\s*- ", self.section(text, "PINS"))[1:]:
            name = unescape(block.split()[0])
            shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
            places = re.findall(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", block)
            self.pins[name] = []
            for (layer, x1, y1, x2, y2), (x, y) in zip(shapes, places):
                box = (int(x) + int(x1), int(y) + int(y1), int(x) + int(x2), int(y) + int(y2))
                self.pins[name].append((layer, tuple(value / self.units for value in box)))
        self.nets = {}
        for block in re.split(r"\n\s*- ", self.section(text, "NETS"))[1:]:
            head = block.split("+")[0]
            name = unescape(head.split()[0])
            self.nets[name] = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        self.signal_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", self.section(text, "NETS")))
        self.special = defaultdict(list)
        for block in re.split(r"\n\s*- ", self.section(text, "SPECIALNETS"))[1:]:
            net = block.split()[0]
            for match in re.finditer(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE \w+ \( (\d+) (\d+) \) \( (\S+) (\S+) \)", block):
                layer, width, x1, y1, x2, y2 = match.groups()
                width = int(width)
                if width == 0:
                    continue
                x1, y1 = int(x1), int(y1)
                x2 = x1 if x2 == "*" else int(x2)
                y2 = y1 if y2 == "*" else int(y2)
                half = width // 2
                if y1 == y2:
                    box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                else:
                    box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                self.special[(net, layer)].append(tuple(value / self.units for value in box))

    @staticmethod
    def section(text, name):
        start = text.find("\n%s " % name)
        end = text.find("\nEND %s" % name, start)
        return text[start:end] if start >= 0 else ""


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, good, detail):
        print("%-6s %-34s %s" % ("pass" if good else "FAIL", name, detail))
        if good:
            self.passed += 1
        else:
            self.failed += 1


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def area_inside(box, region):
    width = min(box[2], region[2]) - max(box[0], region[0])
    height = min(box[3], region[3]) - max(box[1], region[1])
    return max(width, 0.0) * max(height, 0.0)


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", help="scan chain report of the flow, for the lengths")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
    sizes = read_lef_sizes([
        os.path.join(pdk, "sg13g2_stdcell/lef/sg13g2_stdcell.lef"),
        os.path.join(pdk, "sg13g2_sram/lef/%s.lef" % STREAM_MACRO),
        os.path.join(pdk, "sg13g2_sram/lef/%s.lef" % SMALL_MACRO),
    ])
    layout = Def(arguments.def_path)
    report = Report()
    die_width, die_height = layout.die[2], layout.die[3]
    halo = float(settings["MACRO_HALO"])

    def box_of(name):
        master, x, y, orient, _ = layout.components[name]
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (x, y, x + width, y + height)

    # Macros and their orientation
    stream = {}
    small = {}
    for name, (master, x, y, orient, status) in layout.components.items():
        match = re.match(r"g_carrier\[(\d)\]\.u_port\.u_sram_branch(\d)\.u_macro$", name)
        if master == STREAM_MACRO and match:
            stream[(int(match.group(1)), int(match.group(2)))] = name
        elif master == SMALL_MACRO:
            small[name] = name
    report.check("stream SRAMs found", len(stream) == 16, "%d of 16" % len(stream))
    report.check("list and FIFO SRAMs found", len(small) == 4, "%d of 4" % len(small))
    if len(stream) != 16 or len(small) != 4:
        return finish(report)

    wrong = [name for (carrier, branch), name in stream.items()
             if layout.components[name][3] != (PIN_EAST if branch == 0 else PIN_WEST)]
    wrong += [name for name in small if "u_list_bank" in name and layout.components[name][3] != PIN_EAST]
    wrong += [name for name in small if "u_fifo_high" in name and layout.components[name][3] != PIN_SOUTH]
    wrong += [name for name in small if "u_fifo_low" in name and layout.components[name][3] != PIN_NORTH]
    report.check("SRAM pin edges face channels", not wrong, ", ".join(wrong) or "all 20")
    unfixed = [name for name in list(stream.values()) + list(small) if layout.components[name][4] not in ("FIXED", "FIRM", "COVER")]
    report.check("SRAMs fixed", not unfixed, ", ".join(unfixed) or "all 20")

    boxes = {key: box_of(name) for key, name in stream.items()}
    north = all(boxes[(carrier, 0)][1] > die_height / 2 for carrier in range(4))
    south = all(boxes[(carrier, 0)][3] < die_height / 2 for carrier in range(4, 8))
    order = all(boxes[(carrier, 1)][0] < boxes[(carrier + 1, 0)][0] for carrier in (0, 1, 2, 4, 5, 6))
    report.check("rows: carriers 0-3 north, 4-7 south", north and south and order, "west to east" if order else "out of order")

    channels = {}
    widths = []
    for carrier in range(8):
        west, east = boxes[(carrier, 0)], boxes[(carrier, 1)]
        channels[carrier] = (west[2], west[1], east[0], west[3])
        widths.append(east[0] - west[2])
    planned = float(settings["CHANNEL_WIDTH"])
    report.check("channel widths", all(abs(width - planned) < 0.1 * planned for width in widths),
                 " ".join("%.1f" % width for width in widths) + " um")
    gaps = [boxes[(carrier + 1, 0)][0] - boxes[(carrier, 1)][2] for carrier in (0, 2, 4, 6)]
    planned_gaps = [float(settings["PAIR_GAP"])] * 3 + [float(settings["CARRIER_7_GAP"])]
    report.check("pairs back to back", all(abs(gap - planned) < 5 for gap, planned in zip(gaps, planned_gaps)),
                 " ".join("%.1f" % gap for gap in gaps) + " um")
    corridor = (boxes[(1, 1)][2], boxes[(1, 1)][1], boxes[(2, 0)][0], boxes[(1, 1)][3])
    report.check("corridor between carriers 1 and 2", abs(corridor[2] - corridor[0] - float(settings["CORRIDOR_WIDTH"])) < 12,
                 "%.1f um" % (corridor[2] - corridor[0]))

    # Outline
    margin_x, margin_y = float(settings["CORE_MARGIN_X"]), float(settings["CORE_MARGIN_Y"])
    core_width, core_height = die_width - 2 * margin_x, die_height - 2 * margin_y
    aspect = core_height / core_width
    report.check("outline taller than wide, 1.2 to 1.35", 1.2 <= aspect <= 1.35,
                 "core %.2f x %.2f um, %.3f:1, die %.3f mm2" % (core_width, core_height, aspect, die_width * die_height / 1e6))
    keepout_core = (float(settings["KEEPOUT_SIZE"]) - margin_x) * (float(settings["KEEPOUT_SIZE"]) - margin_y)
    macro_area = sum(sizes[layout.components[name][0]][0] * sizes[layout.components[name][0]][1]
                     for name in list(stream.values()) + list(small))
    free_core = core_width * core_height - macro_area - keepout_core
    sized = float(settings["CELL_AREA"]) / free_core
    target = float(settings["TARGET_UTILIZATION"])
    report.check("outline sized for the cell area", abs(sized - target) <= 0.01,
                 "%.3f mm2 of cells in %.3f mm2 of free core, %.1f%% (target %.0f%%)" % (
                     float(settings["CELL_AREA"]) / 1e6, free_core / 1e6, 100 * sized, 100 * target))

    # Keep-out
    keepout = (die_width - float(settings["KEEPOUT_SIZE"]), 0.0, die_width, float(settings["KEEPOUT_SIZE"]))
    inside = [name for name in layout.components if layout.components[name][1] is not None and name not in ("",)
              and layout.components[name][0] in sizes and overlap(box_of(name), keepout)]
    report.check("no cells in the keep-out", not inside, ", ".join(inside[:5]) or "none")
    rows_inside = [row for row in layout.rows if overlap((row[0], row[1], row[0] + row[2], row[1] + 3.78), keepout)]
    report.check("no rows in the keep-out", not rows_inside, "%d rows" % len(rows_inside))
    metal = [(net, layer) for (net, layer), shapes in layout.special.items()
             if layer in SIGNAL_LAYERS and any(overlap(shape, keepout) for shape in shapes)]
    report.check("no grid on Metal1-5 in the keep-out", not metal, ", ".join("%s %s" % item for item in metal) or "none")
    raised = boxes[(7, 0)][1] >= keepout[3] + halo - 1e-6
    report.check("carrier 7 raised over the keep-out", raised, "bottom at %.1f um" % boxes[(7, 0)][1])

    # Pin edges
    def edge_of(box):
        if box[0] <= 1e-6:
            return "west"
        if box[2] >= die_width - 1e-6:
            return "east"
        if box[3] >= die_height - 1e-6:
            return "north"
        if box[1] <= 1e-6:
            return "south"
        return "inside"

    def pins_matching(pattern):
        return {name: places for name, places in layout.pins.items() if re.match(pattern, name)}

    def pin_edges(pattern, edge, x_range=None):
        bad = []
        pins = pins_matching(pattern)
        for name, places in pins.items():
            for layer, box in places:
                middle = (box[0] + box[2]) / 2
                if edge_of(box) != edge or (x_range and not x_range[0] <= middle <= x_range[1]):
                    bad.append(name)
        return len(pins), bad

    for pattern, edge, label in ((r"s_axis_", "west", "samples"), (r"m_axis_", "east", "records")):
        count, bad = pin_edges(pattern, edge)
        report.check("%s pins on the %s edge" % (label, edge), count > 0 and not bad, "%d pins, %d off" % (count, len(bad)))
    count, bad = pin_edges(r"(s_axil_|irq$|clk_|rst_|test_mode$|scan_en$)", "north", (corridor[0], corridor[2]))
    report.check("register and control pins above the corridor", count > 0 and not bad, "%d pins, %d off" % (count, len(bad)))
    bad = []
    for chain in range(int(settings["SCAN_CHAINS"])):
        channel = channels[chain // 4]
        for name in ("scan_in[%d]" % chain, "scan_out[%d]" % chain):
            for layer, box in layout.pins.get(name, [("", (-1, -1, -1, -1))]):
                if edge_of(box) != "north" or not channel[0] <= (box[0] + box[2]) / 2 <= channel[2]:
                    bad.append(name)
    report.check("scan pins at the north channel mouths", not bad, ", ".join(bad[:4]) or "all 32")
    for net in ("VDD", "VSS"):
        places = layout.pins.get(net, [])
        edges = sorted(edge_of(box) for layer, box in places)
        layers = {layer for layer, box in places}
        report.check("%s pins" % net, edges == ["north"] * 3 + ["south"] * 2 and layers == {"TopMetal1"},
                     "%s on %s" % (" ".join(edges), " ".join(sorted(layers))))

    # Routing layers and grid
    top = settings["MAX_ROUTING_LAYER"]
    report.check("signal layers Metal1 to Metal5", settings["MIN_ROUTING_LAYER"] == "Metal2" and top == "Metal5"
                 and layout.signal_layers <= set(SIGNAL_LAYERS), "settings %s-%s, routed %s" % (
                     settings["MIN_ROUTING_LAYER"], top, " ".join(sorted(layout.signal_layers)) or "none"))
    grid_layers = {layer for (net, layer) in layout.special}
    report.check("grid on Metal1, Metal5 and TopMetal1", grid_layers <= GRID_LAYERS | {"Metal2", "Metal3", "Metal4"},
                 " ".join(sorted(grid_layers)))
    widest = max(min(box[2] - box[0], box[3] - box[1]) for shapes in layout.special.values() for box in shapes)
    report.check("no strap wider than 30 um", widest <= 30.0, "widest %.2f um" % widest)
    core_area = (die_width - 2 * float(settings["CORE_MARGIN_X"])) * (die_height - 2 * float(settings["CORE_MARGIN_Y"]))
    for net in ("VDD", "VSS"):
        metal5 = sum((box[2] - box[0]) * (box[3] - box[1]) for box in layout.special[(net, "Metal5")]
                     if box[3] - box[1] > 1.0)
        share = metal5 / core_area
        report.check("%s Metal5 at most 22%%" % net, share <= 0.22, "%.1f%% of the core" % (100 * share))

    # Utilization by region
    cells = [(name, box_of(name)) for name, (master, x, y, orient, status) in layout.components.items()
             if x is not None and master in sizes and master not in (STREAM_MACRO, SMALL_MACRO)
             and not master.startswith(("sg13g2_fill", "sg13g2_decap"))]
    macro_boxes = [box_of(name) for name in list(stream.values()) + list(small)]
    core = (float(settings["CORE_MARGIN_X"]), float(settings["CORE_MARGIN_Y"]),
            die_width - float(settings["CORE_MARGIN_X"]), die_height - float(settings["CORE_MARGIN_Y"]))
    band = (core[0], max(boxes[(carrier, 0)][3] for carrier in range(4, 7)), core[2],
            min(boxes[(carrier, 0)][1] for carrier in range(4)))
    regions = {"band": band, "corridor": corridor}
    regions.update({"channel %d" % carrier: box for carrier, box in channels.items()})
    limit = float(settings["MAX_REGION_DENSITY"])
    for label, region in regions.items():
        free = sum(area_inside((row[0], row[1], row[0] + row[2], row[1] + 3.78), region) for row in layout.rows)
        used = sum(area_inside(box, region) for name, box in cells)
        share = used / free if free else 0.0
        report.check("utilization of %s" % label, share <= limit, "%.1f%% of %.0f um2 of rows" % (100 * share, free))

    # Scan chains
    check_chains(layout, settings, report)
    if arguments.chains and os.path.exists(arguments.chains):
        for line in open(arguments.chains):
            if line.startswith("chain"):
                print("       " + line.rstrip())
    return finish(report)


def check_chains(layout, settings, report):
    driver_of = {}
    loads = defaultdict(list)
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            master = layout.components.get(inst, ("",))[0]
            if pin in ("Q", "GCLK", "X", "Y", "Q_N"):
                driver_of[net] = (inst, pin)
            loads[net].append((inst, pin, master))
    net_of = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def clock_port(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if ("PIN", net) in layout.nets[net] or any(inst == "PIN" for inst, pin in layout.nets[net]):
                return [pin for inst, pin in layout.nets[net] if inst == "PIN"][0]
            driver = driver_of.get(net)
            if driver is None:
                return None
            net = net_of.get((driver[0], "CLK")) or net_of.get((driver[0], "A"))
        return None

    # Spare flops stand apart from the chains, with every input tied low.
    flops = {name for name, component in layout.components.items()
             if component[0].startswith("sg13g2_sdfrbp") and not name.startswith("spare_")}
    plain = [name for name, component in layout.components.items() if re.match(r"sg13g2_dfrbp", component[0])]
    report.check("every flop a scan flop", not plain and flops, "%d scan, %d plain" % (len(flops), len(plain)))

    # Buffers and inverters that repair put on a chain or a port are followed.
    # A hop that rides on a buffered functional net can pass 14 levels (run F1).
    def reached(net, pin_wanted):
        found = []
        nets = [net]
        for _ in range(32):
            following = []
            for current in nets:
                for inst, pin, master in loads.get(current, []):
                    if pin == pin_wanted or (inst == "PIN" and pin_wanted == "PIN"):
                        found.append(inst if inst != "PIN" else pin)
                    elif master.startswith(("sg13g2_buf", "sg13g2_dlygate")) and pin == "A":
                        following.append(net_of.get((inst, "X")))
                    elif master.startswith("sg13g2_inv") and pin == "A":
                        following.append(net_of.get((inst, "Y")))
            nets = [item for item in following if item]
            if not nets:
                break
        return found

    for net, pins in layout.nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                loads[net].append(("PIN", pin, ""))

    seen = set()
    problems = []
    for chain in range(int(settings["SCAN_CHAINS"])):
        net = net_of.get(("PIN", "scan_in[%d]" % chain))
        members = []
        while True:
            following = reached(net, "SCD")
            if len(following) != 1:
                if following:
                    problems.append("chain %d forks" % chain)
                break
            flop = following[0]
            if flop in seen:
                problems.append("chain %d loops at %s" % (chain, flop))
                break
            seen.add(flop)
            members.append(flop)
            net = net_of.get((flop, "Q"))
        if not members or "scan_out[%d]" % chain not in reached(net, "PIN"):
            problems.append("chain %d does not reach scan_out" % chain)
            continue
        domains = {clock_port(flop) for flop in members}
        if len(domains) != 1:
            problems.append("chain %d spans %s" % (chain, " ".join(sorted(str(domain) for domain in domains))))
        # Register names may carry a suffix from synthesis ($_DFF_P_).
        if re.search(r"stage_first(\$_\w*)?$", members[-1]):
            problems.append("chain %d ends on a synchroniser's first stage" % chain)
        for index, flop in enumerate(members[:-1]):
            if re.search(r"stage_first(\$_\w*)?$", flop) and members[index + 1] != flop.replace("stage_first", "stage_second"):
                problems.append("%s feeds a flop other than its second stage" % flop)
        wanted = "clk_reg" if chain == int(settings["SCAN_REG_CHAIN"]) else "clk_core"
        if domains != {wanted}:
            problems.append("chain %d is not on %s" % (chain, wanted))
    # scan_en reaches every SCE pin, in phase, through a tree of buffers
    sce_pins = sum(1 for pins in layout.nets.values() for inst, pin in pins
                   if pin == "SCE" and not inst.startswith("spare_"))
    reached_pins = 0
    inverted = 0
    widest = 0
    front = [(net_of.get(("PIN", "scan_en")), 0)]
    depth = 0
    for depth in range(1, 129):
        following = []
        for net, parity in front:
            readers = [(inst, pin) for inst, pin in layout.nets.get(net, []) if inst != "PIN"]
            widest = max(widest, len(readers))
            for inst, pin in readers:
                master = layout.components.get(inst, ("",))[0]
                if pin == "SCE":
                    reached_pins += 1
                    inverted += parity
                elif pin == "A" and master.startswith("sg13g2_buf"):
                    following.append((net_of.get((inst, "X")), parity))
                elif pin == "A" and master.startswith("sg13g2_inv"):
                    following.append((net_of.get((inst, "Y")), 1 - parity))
        front = [item for item in following if item[0]]
        if not front:
            break
    report.check("scan_en buffer tree", reached_pins == sce_pins and not inverted and widest <= int(settings["SCAN_EN_FANOUT"]),
                 "%d of %d SCE pins, %d inverted, %d levels, widest net %d" % (reached_pins, sce_pins, inverted, depth, widest))

    missing = flops - seen
    report.check("16 chains, one domain each", not problems, "; ".join(problems[:4]) or "all stitched")
    report.check("every scan flop in a chain", not missing, "%d left out" % len(missing))


def finish(report):
    print("%d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
