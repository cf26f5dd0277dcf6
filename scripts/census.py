#!/usr/bin/env python3
# ===========================================================================
# census.py   Cells, area and registers by unit and stage
# ===========================================================================

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import read_lef_sizes, read_settings

STAGES = ["floorplan", "place", "cts", "grt", "route"]
SRAM = re.compile(r"RM_IHPSG13_")
FLOP = re.compile(r"sg13g2_s?dfrbp")
CLOCK_GATE = "sg13g2_slgcp_1"
TIE = ("sg13g2_tiehi", "sg13g2_tielo")

# Units in data-flow order: name, hierarchical modules, instance prefix of
# the layout, planned cells at 6 lanes
UNITS = [
    ("Ingest",                ["lahr_ingest"],                         r"u_ingest\.",              3000),
    ("Buffer ports (8)",      ["lahr_buffer_port"],                    r"g_carrier\[\d+\]\.u_port\.", 9000),
    ("Correlator window",     ["lahr_corr_window"],                    r"u_corr_window\.",         6000),
    ("Correlator lanes (6)",  ["lahr_corr_lane"],                      r"g_lane\[\d+\]\.u_lane\.", 6 * 3200),
    ("Peak selector",         ["lahr_peak_select"],                    r"u_peak_select\.",         4000),
    ("Estimator",             ["lahr_estimator"],                      r"u_estimator\.",           14000),
    ("Regenerator",           ["lahr_regen"],                          r"u_regen\.",               30000),
    ("Scheduler",             ["lahr_scheduler"],                      r"u_scheduler\.",           2000),
    ("Record path",           ["lahr_record_fifo", "lahr_record_out"], r"u_record_(?:fifo|out)\.", 2000),
    ("Registers",             ["lahr_regs"],                           r"u_regs\.",                3000),
    ("Reset synchronisers",   ["lahr_reset_sync"],                     r"u_reset_(?:core|reg)\.",  None),
    ("Top",                   ["lahr_rad"],                            r"(?!u_|g_)[^.]*$",         None),
]

# Registers that hold data for many cycles (arrays, buffers, lists,
# windows). Every other register is counted as pipeline and control.
STORAGE = [
    r"g_carrier\[\d+\]\.u_port\.(?:even_samples|odd_samples|inflight_samples|write_low|write_high)\[",
    r"u_ingest\.g_stream\[\d+\]\.(?:word|pack)\[",
    r"u_corr_window\.window_branch[01]\[",
    r"u_peak_select\.(?:stage_metric|stage_bin|g_entry|g_floor|cancelled_\w+)\[",
    r"u_estimator\.(?:held_word|in_data|odd_hold|dibits|result_dibits)\[",
    r"u_estimator\.g_branch\[\d+\]\.u_filter\.(?:window|g_part\[\d+\]\.g_tap\[\d+\]\.sample)\[",
    r"u_regen\.(?:g_slot\[\d+\]\.dibits|g_path\[\d+\]\.u_path\.window)\[",
    r"u_scheduler\.g_carrier\[\d+\]\.",
    r"u_regs\.counter\[",
    r"u_record_out\.g_entry\[\d+\]\.entry_data\[",
]


class CensusError(Exception):
    pass


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_components(path):
    components = []
    declared = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                break
        if declared is None:
            raise CensusError("%s: no COMPONENTS section" % path)
        for line in stream:
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if words[:1] == ["-"]:
                components.append((words[1].replace("\\", ""), words[2]))
    if len(components) != declared:
        raise CensusError("%s: read %d components of %d declared" % (path, len(components), declared))
    return components


def read_units(path):
    cells = defaultdict(int)
    area = defaultdict(float)
    module = None
    with open(path) as stream:
        for line in stream:
            heading = re.match(r"=== (.+) ===", line)
            if heading:
                module = None if " " in heading.group(1) else re.sub(r"(__|\$).*", "", heading.group(1))
                continue
            words = line.split()
            if module is None or len(words) != 3 or not words[2].startswith(("sg13g2_", "RM_")):
                continue
            if words[2].startswith("sg13g2_"):
                cells[module] += int(words[0])
                area[module] += float(words[1])
    if not cells:
        raise CensusError("%s: no cells by module" % path)
    return cells, area


def read_synthesis(path):
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] in ("cells", "registers", "area"):
            figures[words[0]] = float(words[1])
    if set(figures) != {"cells", "registers", "area"}:
        raise CensusError("%s: cells, registers or area missing" % path)
    return figures


def read_figures(path):
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = float(words[1])
    for name in ("std_cells", "std_cell_area"):
        if name not in figures:
            raise CensusError("%s: no %s" % (path, name))
    return figures


# ---------------------------------------------------------------------------
# Classes of cells
# ---------------------------------------------------------------------------

# The final standard cells leave out the gap cells and the filler, as the
# utilization check does. Decap that the filler step places counts as decap.
KINDS = ["Synthesized logic", "Repair buffers and rebuilt logic", "Port buffers", "Hold buffers",
         "Clock tree", "Spares", "Ties", "Antenna diodes", "Decap", "Gap decap and fill", "Filler"]
FINAL_KINDS = KINDS[:-2]
FLOW_KINDS = KINDS[:-3]


def kind_of(name, master, synthesized):
    if name.startswith("DECAP_"):
        return "Gap decap and fill"
    if name.startswith("FILLER_"):
        return "Decap" if master.startswith("sg13g2_decap") else "Filler"
    if master == "sg13g2_antennanp":
        return "Antenna diodes"
    if name.startswith("decap_"):
        return "Decap"
    if master in TIE:
        return "Ties"
    if name.startswith("spare_"):
        return "Spares"
    if re.match(r"clkbuf_|clk_reg_balance\d+$", name):
        return "Clock tree"
    if re.match(r"hold\d+$", name):
        return "Hold buffers"
    if re.match(r"(?:rebuffer|fanout|load_slew|max_cap|remap)\d+$", name):
        return "Repair buffers and rebuilt logic"
    if re.match(r"(?:input|output|test_mode_buffer)\d+$", name):
        return "Port buffers"
    if name in synthesized:
        return "Synthesized logic"
    raise CensusError("cell %s (%s) belongs to no class" % (name, master))


def unit_of(name):
    for unit, modules, prefix, planned in UNITS:
        if re.match(prefix, name):
            return unit
    raise CensusError("register %s belongs to no unit" % name)


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows if row) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        if row is None:
            lines.append(rule.replace("=", "-"))
            continue
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    print("\n".join(lines))
    print()


def count(value):
    return "{:,}".format(int(round(value)))


def mm2(value):
    return "%.4f" % (value / 1e6)


def main():
    parser = argparse.ArgumentParser(description="Tables of cells, area and registers by unit and by layout stage.")
    parser.add_argument("--build", default="build/lahr_rad")
    parser.add_argument("--settings", default="flow/settings.tcl")
    arguments = parser.parse_args()
    build = arguments.build

    pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
    sizes = read_lef_sizes([os.path.join(pdk, "sg13g2_stdcell/lef/sg13g2_stdcell.lef")])
    area_of = {master: width * height for master, (width, height) in sizes.items()}
    settings = read_settings(arguments.settings)

    unit_cells, unit_area = read_units(os.path.join(build, "units/cells_by_unit.rpt"))
    synthesis = read_synthesis(os.path.join(build, "synth/results.rpt"))
    srams = 0
    sram_area = 0.0
    for line in open(os.path.join(build, "synth/cells.rpt")):
        words = line.split()
        if len(words) == 3 and SRAM.match(words[2]):
            srams += int(words[0])
            sram_area += float(words[1])
    if srams != 20:
        raise CensusError("synthesis report holds %d SRAMs, not 20" % srams)
    synth_cells = synthesis["cells"] - srams
    synth_area = synthesis["area"] - sram_area

    stages = {}
    for stage in STAGES:
        components = [(name, master) for name, master in read_components(os.path.join(build, stage, "lahr_rad.def"))
                      if not SRAM.match(master)]
        unknown = {master for name, master in components if master not in area_of}
        if unknown:
            raise CensusError("%s: masters without a LEF size: %s" % (stage, " ".join(sorted(unknown))))
        stages[stage] = components
    synthesized = {name for name, master in stages["floorplan"]}
    if len(synthesized) != synth_cells:
        raise CensusError("floorplan holds %d cells, synthesis %d" % (len(synthesized), synth_cells))

    # Cells by unit, synthesized with the hierarchy kept
    print("Cells by unit, synthesized with the hierarchy kept (``make units``), SRAMs left out:\n")
    final = stages["route"]
    registers = defaultdict(lambda: [0, 0, 0.0])
    gates = Counter()
    for name, master in final:
        if name.startswith("spare_"):
            continue
        if FLOP.match(master):
            entry = registers[unit_of(name)]
            entry[0 if any(re.match(pattern, name) for pattern in STORAGE) else 1] += 1
            entry[2] += area_of[master]
        elif master == CLOCK_GATE:
            gates[unit_of(name)] += 1
    total_registers = sum(entry[0] + entry[1] for entry in registers.values())
    if total_registers != synthesis["registers"]:
        raise CensusError("routed layout holds %d registers, synthesis %d" % (total_registers, synthesis["registers"]))

    # Scan replacement swaps each register for its scan twin at floorplan
    scan_growth = defaultdict(float)
    for name, master in stages["floorplan"]:
        if FLOP.match(master) and not name.startswith("spare_"):
            scan_growth[unit_of(name)] += area_of[master] - area_of[re.sub(r"^sg13g2_s", "sg13g2_", master)]

    rows = []
    totals = [0, 0.0, 0.0, 0, 0, 0, 0]
    for unit, modules, prefix, planned in UNITS:
        missing = [module for module in modules if module not in unit_cells]
        if missing:
            raise CensusError("no cells of %s in the unit report" % " ".join(missing))
        cells = sum(unit_cells[module] for module in modules)
        area = sum(unit_area[module] for module in modules)
        storage, pipeline, flop_area = registers[unit]
        rows.append([unit, count(cells), mm2(area), mm2(area + scan_growth[unit]), count(storage), count(pipeline),
                     count(gates[unit]), count(planned) if planned else "", "%.1f" % (cells / planned) if planned else ""])
        for index, value in enumerate([cells, area, area + scan_growth[unit], storage, pipeline, gates[unit], planned or 0]):
            totals[index] += value
    rows.append(None)
    rows.append(["Total", count(totals[0]), mm2(totals[1]), mm2(totals[2]), count(totals[3]), count(totals[4]),
                 count(totals[5]), count(totals[6]), "%.1f" % (totals[0] / totals[6])])
    table(["Unit", "Cells", "mm2", "With scan", "Storage bits", "Pipeline bits", "Clock gates", "Planned", "Ratio"], rows)
    print("Flat synthesis: %s cells, %s mm2, %s registers.\n" % (count(synth_cells), mm2(synth_area), count(synthesis["registers"])))

    # Growth by class of cell and stage
    print("Cells by class and layout stage, from each stage's DEF (area in mm2):\n")
    by_stage = {}
    for stage in STAGES:
        cells = Counter()
        area = defaultdict(float)
        for name, master in stages[stage]:
            kind = kind_of(name, master, synthesized)
            cells[kind] += 1
            area[kind] += area_of[master]
        figures = read_figures(os.path.join(build, stage, "figures.txt"))
        flow_cells = sum(cells[kind] for kind in FLOW_KINDS)
        flow_area = sum(area[kind] for kind in FLOW_KINDS)
        if flow_cells != figures["std_cells"] or abs(flow_area - figures["std_cell_area"]) > 1.0:
            raise CensusError("%s: %d cells and %.0f um2 counted, the flow reports %d and %.0f" % (
                stage, flow_cells, flow_area, figures["std_cells"], figures["std_cell_area"]))
        by_stage[stage] = (cells, area)
    rows = [["Synthesis", count(synth_cells), mm2(synth_area)] + [""] * len(STAGES)]
    header = ["Class", "Cells", "mm2"] + STAGES
    for kind in KINDS:
        cells, area = by_stage["route"][0][kind], by_stage["route"][1][kind]
        rows.append([kind, count(cells), mm2(area)] + [count(by_stage[stage][0][kind]) for stage in STAGES])
    for label, kinds in (("Flow's cell count", FLOW_KINDS), ("Final standard cells", FINAL_KINDS), ("All rows", KINDS)):
        rows.append(None)
        rows.append([label, count(sum(by_stage["route"][0][kind] for kind in kinds)),
                     mm2(sum(by_stage["route"][1][kind] for kind in kinds))] +
                    [count(sum(by_stage[stage][0][kind] for kind in kinds)) for stage in STAGES])
    table(header, rows)

    # Synthesized cells from synthesis to routing
    before = dict(stages["floorplan"])
    after = dict(final)
    kept = [name for name in before if name in after]
    removed = [name for name in before if name not in after]
    flops = [name for name in before if FLOP.match(before[name])]
    lef_area = sum(area_of[master] for name, master in stages["floorplan"]) - sum(scan_growth.values())
    rows = [
        ["Synthesized netlist, LEF sizes", count(synth_cells), mm2(lef_area)],
        ["Scan replacement", "0", "+" + mm2(sum(scan_growth.values()))],
        ["Taken out (synthesis and reset tree buffers, rebuilt logic)", "-" + count(len(removed)),
         "-" + mm2(sum(area_of[before[name]] for name in removed))],
        ["Resized", "0", "%+.4f" % ((sum(area_of[after[name]] for name in kept) - sum(area_of[before[name]] for name in kept)) / 1e6)],
        ["Synthesized logic after routing", count(len(kept)), mm2(sum(area_of[after[name]] for name in kept))],
    ]
    print("Synthesized cells from synthesis to routing:\n")
    table(["Step", "Cells", "mm2"], rows)

    # Registers against the final area
    final_area = sum(by_stage["route"][1][kind] for kind in FINAL_KINDS)
    register_area = sum(entry[2] for entry in registers.values())
    spare_flops = [master for name, master in final if name.startswith("spare_") and FLOP.match(master)]
    core = (float(settings["CORE_WIDTH"]), float(settings["CORE_HEIGHT"]))
    flow_area = sum(by_stage["route"][1][kind] for kind in FLOW_KINDS)
    print("Registers %s as scan flops: %s mm2, %.1f%% of the final standard cells (%s mm2), %.1f%% of the flow's "
          "cell area (%s mm2) and %.1f%% of the synthesized area as plain flops; spare flops %d." % (
              count(total_registers), mm2(register_area), 100 * register_area / final_area, mm2(final_area),
              100 * register_area / flow_area, mm2(flow_area),
              100 * sum(area_of[re.sub(r"^sg13g2_s", "sg13g2_", before[name])] for name in flops) / synth_area,
              len(spare_flops)))
    print("Growth from synthesis: x%.3f to the final standard cells, x%.3f to the flow's cell area; core %.2f x %.2f um." % (
        final_area / synth_area, flow_area / synth_area, core[0], core[1]))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CensusError, OSError, KeyError, ValueError) as error:
        print("census: %s" % error, file=sys.stderr)
        sys.exit(2)
