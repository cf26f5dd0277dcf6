#!/usr/bin/env python3
# ===========================================================================
# fill_gds.py   Density fill of the top cell, in tiles
# ===========================================================================

import argparse
import array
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


# Metal fill on Metal1 to Metal5 is drawn at the kit's limits: widths from
# 1 um (MFil.a1) to 5 um (MFil.a2), 0.42 um between fill shapes (MFil.b) and
# 0.42 um from drawn metal (MFil.c). The layout rules set no minimum fill area.
METAL_MIN_WIDTH = 1.0
METAL_MAX_WIDTH = 5.0
METAL_FILL_SPACING = 0.42
METAL_SPACING = 0.42
GRID = 5

# Passes in order: blocks of 5 um in rows and in columns across the tile,
# then the corridors between wires in both directions, then 1 um rows and
# columns in what is left. Each pass fills only what the earlier ones left.
METAL_PASSES = [("rows", False, 5.0), ("rows", True, 5.0), ("corridors", True, None),
                ("corridors", False, None), ("rows", False, 1.0), ("rows", True, 1.0)]

# Metal fill stops at 70% of any tile, which holds every window under MFil.k
# (75%). The global maximum (Mn.k, 60%) is left to the report below.
TILE_CEILING = 70

TOP_PATTERNS = [(9.0, 9.0, 3.0), (9.0, 5.0, 3.0), (5.0, 9.0, 3.0), (5.0, 5.0, 3.0)]

METALS = [Layer(f"Metal{index}", number, (35, 60, 25, 75), METAL_SPACING, METAL_FILL_SPACING, None)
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
    for layer in TOP_METALS:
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


# ---------------------------------------------------------------------------
# Metal fill
# ---------------------------------------------------------------------------

def split(low, high):
    """Equal pieces from low to high, as few as MFil.a2 allows."""
    length = high - low
    if length < um(METAL_MIN_WIDTH):
        return []
    spacing = um(METAL_FILL_SPACING)
    count = -(-(length + spacing) // (um(METAL_MAX_WIDTH) + spacing))
    size = (length - (count - 1) * spacing) // count // GRID * GRID
    return [(low + step * (size + spacing), low + step * (size + spacing) + size) for step in range(count)]


def on_grid(box):
    """The largest box on the grid inside box, or None."""
    left = -(-box.left // GRID) * GRID
    bottom = -(-box.bottom // GRID) * GRID
    right = box.right // GRID * GRID
    top = box.top // GRID * GRID
    return db.Box(left, bottom, right, top) if right > left and top > bottom else None


def pieces(box):
    box = on_grid(box)
    if box is None:
        return []
    return [db.Box(x1, y1, x2, y2) for x1, x2 in split(box.left, box.right) for y1, y2 in split(box.bottom, box.top)]


def rows(legal, tile, vertical, height):
    """Shapes of one height in rows across the tile, cut at every obstacle."""
    pitch = height + um(METAL_FILL_SPACING)
    start = tile.left if vertical else tile.bottom
    end = tile.right if vertical else tile.top
    shapes = []

    # Alternate rows go separately, so that an obstacle grown by the row
    # height cannot reach into the next row
    for parity in (0, 1):
        lanes = db.Region()
        position = start + parity * pitch
        while position + height <= end:
            if vertical:
                lanes.insert(db.Box(position, tile.bottom, position + height, tile.top))
            else:
                lanes.insert(db.Box(tile.left, position, tile.right, position + height))
            position += 2 * pitch
        blocked = lanes - legal
        blocked = blocked.sized(height, 0, 2) if vertical else blocked.sized(0, height, 2)
        for free in (lanes - blocked).each():
            shapes += pieces(free.bbox())
    return shapes


def corridors(room, vertical):
    """Rectangles of room, each as long as its exact width runs."""
    mode = db.Polygon.TD_htrapezoids if vertical else db.Polygon.TD_vtrapezoids
    runs = {}
    for slab in room.decompose_trapezoids_to_region(mode).each():
        box = slab.bbox()
        if vertical:
            runs.setdefault((box.left, box.right), []).append((box.bottom, box.top))
        else:
            runs.setdefault((box.bottom, box.top), []).append((box.left, box.right))
    boxes = []
    for (low, high), spans in runs.items():
        joined = []
        for start, end in sorted(spans):
            if joined and joined[-1][1] == start:
                joined[-1][1] = end
            else:
                joined.append([start, end])
        for start, end in joined:
            boxes.append(db.Box(low, start, high, end) if vertical else db.Box(start, low, end, high))
    return boxes


def fill_metal(tile, drawn, macros, keepout, ceiling):
    # Room stands half a fill spacing wider than where fill may go, and every
    # shape keeps that half inside it. Shapes of neighbouring corridors and
    # tiles are then a full spacing apart without a check between them.
    half = um(METAL_FILL_SPACING) // 2
    room = db.Region(tile) - drawn.sized(um(METAL_SPACING) - half) - macros.sized(um(METAL_SPACING) - half) - keepout
    inner = tile.enlarged(-half, -half)
    reach = um(METAL_MIN_WIDTH) // 2 + half
    shapes = []
    for kind, vertical, height in METAL_PASSES:
        if room.is_empty():
            break
        if kind == "rows":
            placed = rows(room.sized(-half), inner, vertical, um(height))
        else:
            room = room.sized(-reach, -reach, 2).sized(reach, reach, 2)
            placed = []
            for box in corridors(room, vertical):
                placed += pieces(box.enlarged(-half, -half))
        shapes += placed
        room -= db.Region(placed).sized(half)

    # Thin out from the last pass back
    area = sum(shape.area() for shape in shapes)
    while shapes and area > ceiling:
        area -= shapes.pop().area()
    return shapes


# ---------------------------------------------------------------------------
# Tile worker
# ---------------------------------------------------------------------------

def gather(layout, top, number, frame):
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype != FILL_DATATYPE and info.datatype != 25:
            region.insert(top.begin_shapes_rec_touching(index, frame))
    return region


def flat(boxes):
    return array.array("q", [value for box in boxes for value in (box.left, box.bottom, box.right, box.top)])


def measure_tile(box):
    layout, top = STATE["layout"], STATE["top"]
    tile = db.Box(*box)
    tile_region = db.Region(tile)
    return box, {layer.name: (gather(layout, top, layer.number, tile) & tile_region).area()
                 for layer in METALS + TOP_METALS + [ACTIV, GATPOLY]}


def fill_tile(job):
    box, names = job
    layout, top, keepout = STATE["layout"], STATE["top"], STATE["keepout"]
    tile = db.Box(*box)
    tile_region = db.Region(tile)
    frame = tile.enlarged(um(10), um(10))
    cells = db.Region(top.begin_shapes_rec_touching(STATE["cell_layer"], frame))
    macros = db.Region(top.begin_shapes_rec_touching(STATE["macro_layer"], frame))
    result = {}

    for layer in METALS:
        if layer.name not in names:
            continue
        drawn = gather(layout, top, layer.number, frame)
        before = (drawn & tile_region).area()
        ceiling = tile.area() * TILE_CEILING // 100 - before
        result[layer.name] = fill_metal(tile, drawn, macros, keepout, ceiling)

    for layer in TOP_METALS:
        if layer.name not in names:
            continue
        drawn = gather(layout, top, layer.number, frame)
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
        result[layer.name], _ = run_patterns(room, passes)

    if "Activ" in names:
        half = um(FEOL_SPACING_X / 2)
        room = db.Region(tile.enlarged(-half, -half))
        room -= cells.sized(um(FEOL_CELL_SPACING))
        room -= keepout
        passes = []
        for width, height, bar in FEOL_PATTERNS:
            footprint = db.Box(0, 0, um(width + 2 * FEOL_OVERHANG), um(height))
            passes.append(((width, height, bar), footprint, um(width + 2 * FEOL_OVERHANG + FEOL_SPACING_X),
                           um(height + FEOL_SPACING_Y), um(FEOL_SPACING_X)))
        result["Activ"], result["GatPoly"] = run_patterns(room, passes)

    return box, {name: flat(boxes) for name, boxes in result.items()}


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


def boxes_area(values):
    return sum((values[index + 2] - values[index]) * (values[index + 3] - values[index + 1])
               for index in range(0, len(values), 4))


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
    layers = METALS + TOP_METALS + [ACTIV, GATPOLY]
    before = {layer.name: {} for layer in layers}
    with multiprocessing.get_context("fork").Pool(args.threads) as pool:
        for box, areas in pool.imap_unordered(measure_tile, tiles, chunksize=8):
            for name, area in areas.items():
                before[name][db.Box(*box)] = area

    # Fill only the layers that miss a minimum
    needed = set()
    for layer in layers:
        density = 100.0 * sum(before[layer.name].values()) / die.area()
        windows = window_densities(die, before[layer.name])
        if any("<" in problem for problem in check(layer, density, windows)):
            needed.add(layer.name)
    if needed & {"Activ", "GatPoly"}:
        needed |= {"Activ", "GatPoly"}
    print(f"fill_gds: {len(tiles)} tiles measured in {time.time() - start:.0f} s, "
          f"filling {' '.join(layer.name for layer in layers if layer.name in needed)}")

    after = {name: dict(areas) for name, areas in before.items()}
    fills = {layer.name: [] for layer in layers}
    with multiprocessing.get_context("fork").Pool(args.threads) as pool:
        jobs = [(box, needed) for box in tiles]
        for box, result in pool.imap_unordered(fill_tile, jobs, chunksize=2):
            key = db.Box(*box)
            for name, values in result.items():
                after[name][key] += boxes_area(values)
                fills[name].append(values)
    print(f"fill_gds: {len(tiles)} tiles filled in {time.time() - start:.0f} s")

    failed = []
    print(f"\n{'layer':10s} {'fill':>8s}  {'global':>15s}  {'window min':>15s}  {'window max':>15s}  result")
    for layer in layers:
        density_before = 100.0 * sum(before[layer.name].values()) / die.area()
        density_after = 100.0 * sum(after[layer.name].values()) / die.area()
        windows_before = window_densities(die, before[layer.name])
        windows_after = window_densities(die, after[layer.name])
        problems = check(layer, density_after, windows_after)
        count = sum(len(values) // 4 for values in fills[layer.name])
        print(f"{layer.name:10s} {count:8d}  {density_before:6.1f} -> {density_after:5.1f}  "
              f"{min(windows_before):6.1f} -> {min(windows_after):5.1f}  "
              f"{max(windows_before):6.1f} -> {max(windows_after):5.1f}  "
              f"{'; '.join(problems) if problems else 'pass'}")
        if problems:
            failed.append(layer.name)
        target = top.shapes(layout.layer(layer.number, FILL_DATATYPE))
        for values in fills[layer.name]:
            for index in range(0, len(values), 4):
                target.insert(db.Box(*values[index:index + 4]))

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
