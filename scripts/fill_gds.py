#!/usr/bin/env python3
# ===========================================================================
# fill_gds.py   Density fill of the top cell, in tiles
# ===========================================================================

import argparse
import multiprocessing
import sys
import time

import klayout.db as db

DBU = 0.001
FILL_DATATYPE = 22
TILE = 100.0
WINDOW = 800.0
WINDOW_STEP = 400.0

# Scratch layers for the cell and macro outlines, removed before writing
CELL_LAYER = (1000, 0)
MACRO_LAYER = (1001, 0)


# ---------------------------------------------------------------------------
# Layer rules
# ---------------------------------------------------------------------------

# Limits are the kit's density rules, in percent: global minimum and
# maximum, then the minimum and maximum of any 800 um window.
class Layer:
    def __init__(self, name, number, limits, spacing, fill_spacing, patterns):
        self.name = name
        self.number = number
        self.global_min, self.global_max, self.window_min, self.window_max = limits
        self.spacing = spacing
        self.fill_spacing = fill_spacing
        self.patterns = patterns


# Patterns are width, height and spacing in um, largest first. Metal fill
# goes 0.45 um apart where the kit asks 0.42, and no shape is under 4 um2.
METAL_PATTERNS = [(5.0, 5.0, 0.45), (5.0, 2.0, 0.45), (2.0, 5.0, 0.45), (5.0, 1.0, 0.45), (1.0, 5.0, 0.45),
                  (4.0, 1.0, 0.45), (1.0, 4.0, 0.45), (2.0, 2.0, 0.45)]
TOP_PATTERNS = [(9.0, 9.0, 3.0), (9.0, 5.0, 3.0), (5.0, 9.0, 3.0), (5.0, 5.0, 3.0)]

# Metal fill keeps 0.43 um from drawn metal, where MFil.c asks 0.42
METALS = [Layer(f"Metal{index}", number, (35, 60, 25, 75), 0.43, 0.45, METAL_PATTERNS)
          for index, number in enumerate([8, 10, 30, 50, 67], start=1)]
TOP_METALS = [Layer("TopMetal1", 126, (25, 70, None, None), 4.9, 3.0, TOP_PATTERNS),
              Layer("TopMetal2", 134, (25, 70, None, None), 4.9, 3.0, TOP_PATTERNS)]
ACTIV = Layer("Activ", 1, (35, 55, 25, 65), None, None, None)
GATPOLY = Layer("GatPoly", 5, (15, None, None, None), None, None, None)

# Activ fill carries a GatPoly fill bar across it, 0.2 um past each side
# (GFil.j asks 0.18), so that one pattern raises both layers. The pair
# keeps 1.2 um from every cell's bounding box, which holds the kit's 1.1 um
# from Cont, GatPoly, pSD and NWell, and no device layer lands on a cell.
FEOL_PATTERNS = [(4.4, 4.4, 2.0), (2.4, 2.4, 1.0), (1.2, 1.2, 0.8)]
FEOL_OVERHANG = 0.2
FEOL_CELL_SPACING = 1.2
FEOL_SPACING_X = 0.8
FEOL_SPACING_Y = 0.6


def parse_args():
    parser = argparse.ArgumentParser(description="Add density fill to the top cell of a GDS")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", default="lahr_rad")
    parser.add_argument("--macro", action="append", default=[], help="macro cell name prefix, repeated")
    parser.add_argument("--keepout", nargs=4, type=float, action="append", default=[],
                        metavar=("X1", "Y1", "X2", "Y2"), help="box in um kept free of every fill")
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


def um(value):
    return int(round(value / DBU))


# ---------------------------------------------------------------------------
# Tiles and windows
# ---------------------------------------------------------------------------

def cuts(length):
    """Tile edges that make every density window a union of tiles."""
    edges = {0, length}
    edges.update(range(0, length, um(TILE)))
    if length > um(WINDOW):
        start = length - um(WINDOW)
        edges.update(start + step * um(TILE) for step in range(int(WINDOW / TILE)))
    return sorted(edges)


def window_starts(length):
    if length <= um(WINDOW):
        return [0]
    starts = list(range(0, length - um(WINDOW) + 1, um(WINDOW_STEP)))
    if starts[-1] + um(WINDOW) < length:
        starts.append(length - um(WINDOW))
    return starts


def window_densities(die, areas):
    """Percent density of each window, from tile areas keyed by box."""
    result = []
    for x in window_starts(die.width()):
        for y in window_starts(die.height()):
            window = db.Box(x, y, min(x + um(WINDOW), die.right), min(y + um(WINDOW), die.top))
            total = sum(area for box, area in areas.items() if window.contains(box.p1) and window.contains(box.p2))
            result.append(100.0 * total / window.area())
    return result


# ---------------------------------------------------------------------------
# Tile worker
# ---------------------------------------------------------------------------

STATE = {}


def scratch():
    """Fill cells in a layout of their own, made once per worker."""
    if STATE.get("scratch"):
        return STATE["scratch"]
    layout = db.Layout()
    layout.dbu = DBU
    target = layout.create_cell("TARGET")
    marker = layout.layer(1, 0)
    second = layout.layer(2, 0)
    patterns = {}
    for layer in METALS + TOP_METALS:
        for width, height, _ in layer.patterns:
            key = (width, height)
            if key not in patterns:
                cell = layout.create_cell(f"FILL_{width}_{height}")
                cell.shapes(marker).insert(db.Box(0, 0, um(width), um(height)))
                patterns[key] = cell.cell_index()
    for width, height, bar in FEOL_PATTERNS:
        cell = layout.create_cell(f"FEOL_{width}_{height}")
        cell.shapes(marker).insert(db.Box(um(FEOL_OVERHANG), 0, um(FEOL_OVERHANG + width), um(height)))
        middle = um(height / 2)
        cell.shapes(second).insert(db.Box(0, middle - um(bar / 2), um(width + 2 * FEOL_OVERHANG), middle + um(bar / 2)))
        patterns[(width, height, bar)] = cell.cell_index()
    STATE["scratch"] = (layout, target, marker, second, patterns)
    return STATE["scratch"]


def run_patterns(room, passes):
    """Fill room pass by pass, each pass in what the last one left."""
    layout, target, marker, second, patterns = scratch()
    for key, footprint, step_x, step_y, margin in passes:
        if room.is_empty():
            break
        # Untouched polygons come back apart from the parts of filled ones
        parts = db.Region()
        untouched = db.Region()
        target.fill_region(room, patterns[key], footprint, db.Vector(step_x, 0), db.Vector(0, step_y),
                           None, parts, db.Vector(margin, margin), untouched)
        room = parts + untouched
    first = [box.bbox() for box in db.Region(target.begin_shapes_rec(marker)).each()]
    other = [box.bbox() for box in db.Region(target.begin_shapes_rec(second)).each()]
    target.clear_insts()
    return first, other


def gather(layout, top, number, frame):
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype != FILL_DATATYPE and info.datatype != 25:
            region.insert(top.begin_shapes_rec_touching(index, frame))
    return region


def fill_tile(box):
    layout, top, keepout, die = STATE["layout"], STATE["top"], STATE["keepout"], STATE["die"]
    tile = db.Box(*box)
    tile_region = db.Region(tile)
    frame = tile.enlarged(um(10), um(10))
    cells = db.Region(top.begin_shapes_rec_touching(STATE["cell_layer"], frame))
    macros = db.Region(top.begin_shapes_rec_touching(STATE["macro_layer"], frame))
    result = {}

    for layer in METALS + TOP_METALS:
        drawn = gather(layout, top, layer.number, frame)
        before = (drawn & tile_region).area()
        half = um(layer.fill_spacing / 2)
        room = db.Region(tile.enlarged(-half, -half))
        room -= drawn.sized(um(layer.spacing))
        room -= macros.sized(um(layer.spacing))
        room -= keepout
        passes = []
        for width, height, spacing in layer.patterns:
            footprint = db.Box(0, 0, um(width), um(height))
            spacing = um(spacing)
            passes.append(((width, height), footprint, um(width) + spacing, um(height) + spacing, spacing))
        boxes, _ = run_patterns(room, passes)
        result[layer.name] = (before, boxes)

    half = um(FEOL_SPACING_X / 2)
    room = db.Region(tile.enlarged(-half, -half))
    room -= cells.sized(um(FEOL_CELL_SPACING))
    room -= keepout
    passes = []
    for width, height, bar in FEOL_PATTERNS:
        footprint = db.Box(0, 0, um(width + 2 * FEOL_OVERHANG), um(height))
        passes.append(((width, height, bar), footprint, um(width + 2 * FEOL_OVERHANG + FEOL_SPACING_X),
                       um(height + FEOL_SPACING_Y), um(FEOL_SPACING_X)))
    activ_boxes, poly_boxes = run_patterns(room, passes)
    for layer, boxes in ((ACTIV, activ_boxes), (GATPOLY, poly_boxes)):
        before = (gather(layout, top, layer.number, frame) & tile_region).area()
        result[layer.name] = (before, boxes)

    return box, {name: (before, [(b.left, b.bottom, b.right, b.top) for b in boxes])
                 for name, (before, boxes) in result.items()}


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def check(layer, global_density, windows):
    problems = []
    if layer.global_min is not None and global_density < layer.global_min:
        problems.append(f"global {global_density:.1f}% < {layer.global_min}%")
    if layer.global_max is not None and global_density > layer.global_max:
        problems.append(f"global {global_density:.1f}% > {layer.global_max}%")
    if layer.window_min is not None and min(windows) < layer.window_min:
        problems.append(f"window {min(windows):.1f}% < {layer.window_min}%")
    if layer.window_max is not None and max(windows) > layer.window_max:
        problems.append(f"window {max(windows):.1f}% > {layer.window_max}%")
    return problems


def main():
    args = parse_args()
    start = time.time()
    macro_prefixes = tuple(args.macro or ["RM_"])

    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.top)
    if top is None:
        print(f"fill_gds: ERROR: no cell {args.top} in {args.input}", file=sys.stderr)
        sys.exit(1)
    die = top.bbox()

    # Outlines of placed cells and macros
    cell_layer = layout.layer(*CELL_LAYER)
    macro_layer = layout.layer(*MACRO_LAYER)
    macro_count = 0
    for inst in top.each_inst():
        name = inst.cell.name
        if name.startswith("VIA_"):
            continue
        top.shapes(cell_layer).insert(inst.bbox())
        if name.startswith(macro_prefixes):
            top.shapes(macro_layer).insert(inst.bbox())
            macro_count += 1
    keepout = db.Region()
    for x1, y1, x2, y2 in args.keepout:
        keepout.insert(db.Box(um(x1), um(y1), um(x2), um(y2)))
    print(f"fill_gds: die {die.width() * DBU:.2f} x {die.height() * DBU:.2f} um, "
          f"{macro_count} macros, {len(args.keepout)} keep-out box(es)")

    STATE.update(layout=layout, top=top, die=die, keepout=keepout,
                 cell_layer=cell_layer, macro_layer=macro_layer)
    tiles = [(x1, y1, x2, y2)
             for x1, x2 in zip(cuts(die.width())[:-1], cuts(die.width())[1:])
             for y1, y2 in zip(cuts(die.height())[:-1], cuts(die.height())[1:])]
    tiles = [(die.left + x1, die.bottom + y1, die.left + x2, die.bottom + y2) for x1, y1, x2, y2 in tiles]

    # Workers share the layout by fork
    before = {layer.name: {} for layer in METALS + TOP_METALS + [ACTIV, GATPOLY]}
    after = {name: {} for name in before}
    fills = {name: [] for name in before}
    with multiprocessing.get_context("fork").Pool(args.threads) as pool:
        for box, result in pool.imap_unordered(fill_tile, tiles, chunksize=4):
            key = db.Box(*box)
            for name, (area, boxes) in result.items():
                before[name][key] = area
                after[name][key] = area + sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
                fills[name].append(boxes)
    print(f"fill_gds: {len(tiles)} tiles in {time.time() - start:.0f} s")

    # Fill only the layers that miss a minimum
    layers = METALS + TOP_METALS + [ACTIV, GATPOLY]
    needed = set()
    for layer in layers:
        density = 100.0 * sum(before[layer.name].values()) / die.area()
        windows = window_densities(die, before[layer.name])
        if any("<" in problem for problem in check(layer, density, windows)):
            needed.add(layer.name)
    if needed & {"Activ", "GatPoly"}:
        needed |= {"Activ", "GatPoly"}

    failed = []
    print(f"\n{'layer':10s} {'fill':>8s}  {'global':>15s}  {'window min':>15s}  {'window max':>15s}  result")
    for layer in layers:
        final = after if layer.name in needed else before
        density_before = 100.0 * sum(before[layer.name].values()) / die.area()
        density_after = 100.0 * sum(final[layer.name].values()) / die.area()
        windows_before = window_densities(die, before[layer.name])
        windows_after = window_densities(die, final[layer.name])
        problems = check(layer, density_after, windows_after)
        count = sum(len(boxes) for boxes in fills[layer.name]) if layer.name in needed else 0
        print(f"{layer.name:10s} {count:8d}  {density_before:6.1f} -> {density_after:5.1f}  "
              f"{min(windows_before):6.1f} -> {min(windows_after):5.1f}  "
              f"{max(windows_before):6.1f} -> {max(windows_after):5.1f}  "
              f"{'; '.join(problems) if problems else 'pass'}")
        if problems:
            failed.append(layer.name)
        if layer.name in needed:
            target = top.shapes(layout.layer(layer.number, FILL_DATATYPE))
            for boxes in fills[layer.name]:
                for box in boxes:
                    target.insert(db.Box(*box))

    layout.delete_layer(cell_layer)
    layout.delete_layer(macro_layer)
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.output, save)
    print(f"\nfill_gds: wrote {args.output} in {time.time() - start:.0f} s")

    if failed:
        print(f"fill_gds: ERROR: density out of limits on {' '.join(failed)}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
