#!/usr/bin/env python3
# ===========================================================================
# stream_gds.py   Routed DEF merged with the cell layouts into GDS
# ===========================================================================

import argparse
import os
import re
import sys
import time

import klayout.db as db

VIA_PREFIX = "VIA_"
CUT_LAYERS = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0),
              "TopVia1": (125, 0), "TopVia2": (133, 0)}


def parse_args():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF, repeated")
    parser.add_argument("--gds", action="append", default=[], help="cell or macro GDS, repeated")
    parser.add_argument("--map", required=True, help="LEF/DEF layer map")
    parser.add_argument("--top", default="lahr_rad")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def fail(message):
    print(f"stream_gds: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------------------
# DEF census
# ---------------------------------------------------------------------------

def lef_via_names(path):
    names = set()
    for line in open(path):
        match = re.match(r"\s*VIA\s+(\S+)", line, re.IGNORECASE)
        if match:
            names.add(match.group(1))
    return names


ROUTE_KEYWORDS = {"NEW", "RECT", "VIRTUAL", "MASK", "DO", "BY", "STEP"}
VIA_AFTER_POINT = re.compile(r"\)\s+(?:MASK\s+\d+\s+)?([A-Za-z_]\S*)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?")


def def_census(path):
    """Masters, instances, defined vias and via placements of a DEF."""
    masters = set()
    instances = 0
    defined = set()
    used = {}
    vias = 0
    section = None
    for line in open(path):
        tokens = line.split()
        if not tokens:
            continue
        if tokens[0] in ("VIAS", "COMPONENTS", "NETS", "SPECIALNETS") and len(tokens) > 1:
            section = tokens[0]
            continue
        if tokens[0] == "END" and len(tokens) > 1 and tokens[1] == section:
            section = None
            continue
        if section == "VIAS" and tokens[0] == "-":
            defined.add(tokens[1])
        elif section == "COMPONENTS" and tokens[0] == "-":
            masters.add(tokens[2])
            instances += 1
        elif section in ("NETS", "SPECIALNETS") and tokens[0] != "-":
            # A name that follows a point is a via, whether or not any LEF
            # defines it, so a lost definition cannot lower the count.
            for match in VIA_AFTER_POINT.finditer(line):
                name = match.group(1)
                if name in ROUTE_KEYWORDS:
                    continue
                count = int(match.group(2)) * int(match.group(3)) if match.group(2) else 1
                used[name] = used.get(name, 0) + count
                vias += count
    return masters, instances, defined, used, vias


# ---------------------------------------------------------------------------
# Merge
# ---------------------------------------------------------------------------

def read_design(args):
    library_cells = {}
    macro_layouts = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        macro_layouts.append(layout)
        for cell in layout.each_cell():
            library_cells.setdefault(cell.name, path)

    config = db.LEFDEFReaderConfiguration()
    config.paths_relative_to_cwd = True
    config.lef_files = [os.path.abspath(path) for path in [args.tech_lef] + args.lef]
    config.read_lef_with_def = False
    config.map_file = os.path.abspath(args.map)
    config.create_other_layers = False
    config.macro_layouts = macro_layouts
    # Mode 2 never draws a LEF abstract, so a master without GDS stays empty
    # and is caught below instead of slipping through as an outline.
    config.macro_resolution_mode = 2
    config.via_cellname_prefix = VIA_PREFIX
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False

    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout, library_cells


def check_cells(layout, top, masters, instances, library_cells):
    missing = sorted(name for name in masters if name not in library_cells)
    if missing:
        fail(f"{len(missing)} master(s) without GDS layout: {' '.join(missing[:20])}")

    placed = sum(inst.size() for inst in top.each_inst() if not inst.cell.name.startswith(VIA_PREFIX))
    if placed != instances:
        fail(f"DEF places {instances} components, the GDS holds {placed}")

    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name.startswith(VIA_PREFIX):
            continue
        if cell.is_ghost_cell() or cell.bbox().empty():
            empty.append(cell.name)
    if empty:
        fail(f"{len(empty)} placed cell(s) came out empty: {' '.join(sorted(empty)[:20])}")


def check_vias(layout, top, expected):
    cut_indexes = {layout.find_layer(layer, datatype) for layer, datatype in CUT_LAYERS.values()}
    cut_indexes.discard(None)
    placed = 0
    hollow = set()
    for inst in top.each_inst():
        cell = inst.cell
        if not cell.name.startswith(VIA_PREFIX):
            continue
        placed += inst.size()
        if not any(not cell.shapes(index).is_empty() for index in cut_indexes):
            hollow.add(cell.name)
    if hollow:
        fail(f"via cell(s) without a cut shape: {' '.join(sorted(hollow))}")
    if placed != expected:
        fail(f"DEF places {expected} vias, the GDS holds {placed}")
    return placed


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    args = parse_args()
    start = time.time()

    masters, instances, def_vias, used_vias, via_count = def_census(args.def_file)
    undefined = sorted(set(used_vias) - def_vias - lef_via_names(args.tech_lef))
    if undefined:
        fail(f"vias defined in neither the DEF nor the technology LEF: {' '.join(undefined)}")
    print(f"stream_gds: DEF places {instances} components of {len(masters)} masters "
          f"and {via_count} vias of {len(used_vias)} kinds")

    layout, library_cells = read_design(args)
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.def_file}")
    for index in [cell.cell_index() for cell in layout.top_cells()]:
        if index != top.cell_index():
            layout.prune_cell(index, -1)

    check_cells(layout, top, masters, instances, library_cells)
    placed = check_vias(layout, top, via_count)

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.output, save)

    print(f"stream_gds: {layout.cells()} cells, {placed} vias, wrote {args.output} "
          f"in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
