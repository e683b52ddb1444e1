#!/usr/bin/env python3
# ==============================================================================
# chip_gds.py
# Seal ring and density fill of the chip and lane GDS
# ==============================================================================

import argparse
import os
import subprocess
import sys
import time
from collections import namedtuple
from concurrent.futures import ProcessPoolExecutor, as_completed
from pathlib import Path

import klayout.db as db

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

BOUNDARY      = (189, 4)
EDGE_SEAL     = (39, 0)
PAD           = (41, 0)
TRANS         = (26, 0)
NO_METAL_FILL = (160, 0)

DRAWN    = 0
PIN      = 2
FILL     = 22
NO_FILL  = 23
SLIT     = 24

ACTIV   = 1
GATPOLY = 5

# A cell that holds any of these is a device cell, and no Activ or GatPoly
# fill may lie over it
DEVICE_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0),
                 (28, 0), (31, 0), (32, 0), (46, 21)]

# ------------------------------------------------------------------------------
# Fill patterns and clearances (um)
# ------------------------------------------------------------------------------

# Standard cells are recognised by their height, so every other device cell
# and every bond pad is a block: a memory, the lane, a pad cell, a corner or
# an I/O filler. Metal fill keeps out of blocks too.
ROW_LIMIT = 5.0

# Activ squares, each under a GatPoly square that overlaps it by 0.2 um on
# every side (GFil.j asks 0.18), in a 5 um cell and a 2.5 um cell for the
# gaps. They give 52% Activ and 64% GatPoly, or 23% and 41%, where they fit.
# The cells stand 1.0 um clear of every device cell outline, which keeps the
# fill 1.45 um or more from the cells' own device layers.
FeolPattern = namedtuple("FeolPattern", "pitch activ gatpoly")

FEOL_PATTERNS = [
    #           pitch  activ                     gatpoly
    FeolPattern(5.0,   (0.7, 0.7, 4.3, 4.3),     (0.5, 0.5, 4.5, 4.5)),
    FeolPattern(2.5,   (0.65, 0.65, 1.85, 1.85), (0.45, 0.45, 2.05, 2.05)),
]

FEOL_CLEARANCE = 1.0
PAD_CLEARANCE  = 12.0
SEAL_CLEARANCE = 5.0

# Metal fill in squares, largest first, each kept 'spacing' from other fill
# and 'clearance' from drawn metal of its layer, and 'trans' from TRANS and
# from the outline of every block. The flow's own fill counts as drawn.
# Metal1 and Metal2 take larger squares at closer spacing, because the pad
# cells and the lane leave Metal2 near 13% and 25%, and the chip would
# otherwise stay under the kit's global minimum of 35%.
MetalPattern = namedtuple("MetalPattern", "name layer sizes spacing clearance trans")

METAL_PATTERNS = [
    #            name         layer  sizes                     spacing  clearance  trans
    MetalPattern("Metal1",      8,   [(4.5, 4.5), (2.0, 2.0),
                                      (1.0, 1.0)],              0.5,     0.45,      1.0),
    MetalPattern("Metal2",     10,   [(4.5, 4.5), (2.0, 2.0),
                                      (1.0, 1.0)],              0.5,     0.45,      1.0),
    MetalPattern("Metal3",     30,   [(3.0, 3.0), (1.0, 1.0)],  0.8,     0.45,      1.0),
    MetalPattern("Metal4",     50,   [(3.0, 3.0), (1.0, 1.0)],  0.8,     0.45,      1.0),
    MetalPattern("Metal5",     67,   [(3.0, 3.0), (1.0, 1.0)],  0.8,     0.45,      1.0),
    MetalPattern("TopMetal1", 126,   [(5.0, 10.0)],             3.1,     3.1,       4.9),
    MetalPattern("TopMetal2", 134,   [(5.0, 10.0)],             3.1,     3.1,       4.9),
]

# A hardened block's rows leave only narrow gaps between its wires, so its
# fill adds bars along both axes and stands at the kit's closest spacing.
BLOCK_SIZES   = [(4.5, 4.5), (4.5, 1.0), (1.0, 4.5), (2.0, 2.0), (2.0, 1.0), (1.0, 2.0), (1.0, 1.0)]
BLOCK_SPACING = 0.45

BLOCK_METAL_PATTERNS = [pattern._replace(sizes=BLOCK_SIZES, spacing=BLOCK_SPACING)
                        for pattern in METAL_PATTERNS if pattern.name.startswith("Metal")]

TILE_SIZE   = 200.0
FILL_ROUNDS = 3
GRID        = 0.005

# ------------------------------------------------------------------------------
# Layout helpers
# ------------------------------------------------------------------------------


def log(message):
    print(f"{time.strftime('%H:%M:%S')} {message}", flush=True)


class ChipGdsError(Exception):
    pass


def fail(message):
    raise ChipGdsError(message)


def read_layout(path, top_name):
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell for cell in layout.top_cells() if cell.name == top_name] if top_name else layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has top cells {[cell.name for cell in layout.top_cells()]}, expected one named {top_name or 'anything'}")
    return layout, tops[0]


def layer_index(layout, layer):
    return layout.layer(db.LayerInfo(*layer))


def to_dbu(layout, value):
    return int(round(value / layout.dbu))


def die_box(layout, top):
    boundary = db.Region(top.shapes(layer_index(layout, BOUNDARY)))
    if boundary.is_empty():
        fail(f"top cell {top.name} has no die boundary on layer {BOUNDARY[0]}/{BOUNDARY[1]}")
    return boundary.bbox()


def has_layers(cell, indexes):
    return any(not cell.bbox_per_layer(index).empty() for index in indexes if index is not None)


def classify_cells(layout, top):
    """Cell indexes of device cells and of blocks among the top's children."""
    device_indexes = [layout.find_layer(*layer) for layer in DEVICE_LAYERS]
    pad_index = [layout.find_layer(*PAD)]
    row_limit = to_dbu(layout, ROW_LIMIT)
    devices = set()
    blocks = set()
    for cell_index in top.each_child_cell():
        cell = layout.cell(cell_index)
        is_device = has_layers(cell, device_indexes)
        is_pad = has_layers(cell, pad_index)
        if is_device:
            devices.add(cell_index)
        if is_pad or (is_device and cell.bbox().height() >= row_limit):
            blocks.add(cell_index)
    return devices, blocks


def instance_boxes(top, cell_indexes):
    boxes = db.Region()
    for instance in top.each_inst():
        if instance.cell_index in cell_indexes:
            boxes.insert(instance.bbox())
    boxes.merge()
    return boxes


def flat_region(layout, top, layer, box=None, skip=()):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    if box is None:
        shapes = top.begin_shapes_rec(index)
    else:
        shapes = top.begin_shapes_rec_touching(index, box)
    if skip:
        shapes.unselect_cells(list(skip))
    return db.Region(shapes)


def tiles(area, tile_size):
    x = area.left
    while x < area.right:
        y = area.bottom
        while y < area.top:
            yield db.Box(x, y, min(x + tile_size, area.right), min(y + tile_size, area.top))
            y += tile_size
        x += tile_size


def fill_cell(layout, name, pitch, shapes):
    """A fill cell whose footprint is one pitch, with its shapes inside."""
    cell = layout.create_cell(name)
    for layer, boxes in shapes:
        index = layer_index(layout, layer)
        for left, bottom, right, top in boxes:
            cell.shapes(index).insert(db.DBox(left, bottom, right, top))
    return cell, db.Box(0, 0, to_dbu(layout, pitch[0]), to_dbu(layout, pitch[1]))


def fill_free(target, free, cells):
    """Fills a region with each cell in turn, the next one taking what is left.

    Each cell is placed in rounds, with an origin of its own for each piece
    of the region. The region is snapped to the manufacturing grid first, so
    that those origins fall on it too.
    """
    grid = int(round(GRID / target.layout().dbu))
    free = free.snapped(grid, grid)
    for cell, footprint in cells:
        for _ in range(FILL_ROUNDS):
            if free.is_empty():
                return
            remaining = db.Region()
            target.fill_region(free, cell.cell_index(), footprint,
                               db.Vector(footprint.width(), 0), db.Vector(0, footprint.height()),
                               None, remaining, db.Vector(0, 0), remaining)
            if remaining.area() == free.area():
                break
            free = remaining


# ------------------------------------------------------------------------------
# Fill of one layer group
# ------------------------------------------------------------------------------

# Each job reads the input on its own, fills one layer group over the die in
# tiles, and writes its fill shapes to a GDS file of its own.


def fill_feol(layout, top, area, target):
    devices, blocks = classify_cells(layout, top)
    outlines = devices | blocks
    clearance = to_dbu(layout, FEOL_CLEARANCE)
    pad_clearance = to_dbu(layout, PAD_CLEARANCE)

    keep_out = db.Region()
    for layer in DEVICE_LAYERS + [(ACTIV, FILL), (GATPOLY, FILL)]:
        index = layout.find_layer(*layer)
        if index is not None:
            keep_out += db.Region(top.shapes(index)).sized(clearance)
    for layer in [(ACTIV, NO_FILL), (GATPOLY, NO_FILL)]:
        keep_out += flat_region(layout, top, layer)
    keep_out.merge()

    cells = []
    for pattern in FEOL_PATTERNS:
        name = f"chip_fill_feol_{len(cells)}"
        cells.append(fill_cell(layout, name, (pattern.pitch, pattern.pitch),
                               [((ACTIV, FILL), [pattern.activ]), ((GATPOLY, FILL), [pattern.gatpoly])]))

    for tile in tiles(area.bbox(), to_dbu(layout, TILE_SIZE)):
        search = tile.enlarged(pad_clearance, pad_clearance)
        boxes = db.Region()
        for instance in top.each_overlapping_inst(search):
            if instance.cell_index in outlines:
                boxes.insert(instance.bbox())
        pads = flat_region(layout, top, PAD, search)
        free = (area & db.Region(tile)) - keep_out - boxes.sized(clearance) - pads.sized(pad_clearance)
        fill_free(target, free, cells)


def fill_metal(layout, top, area, target, pattern):
    _, blocks = classify_cells(layout, top)
    half_spacing = pattern.spacing / 2
    drawn_growth = to_dbu(layout, pattern.clearance - half_spacing)
    trans_growth = to_dbu(layout, pattern.trans - half_spacing)

    keep_out = instance_boxes(top, blocks).sized(trans_growth)
    keep_out += flat_region(layout, top, TRANS, skip=blocks).sized(trans_growth)
    for layer in [(pattern.layer, NO_FILL), (pattern.layer, SLIT), NO_METAL_FILL]:
        keep_out += flat_region(layout, top, layer, skip=blocks)
    keep_out.merge()

    cells = []
    for size_x, size_y in pattern.sizes:
        pitch = (size_x + pattern.spacing, size_y + pattern.spacing)
        box = (half_spacing, half_spacing, half_spacing + size_x, half_spacing + size_y)
        name = f"chip_fill_{pattern.name}_{len(cells)}"
        cells.append(fill_cell(layout, name, pitch, [((pattern.layer, FILL), [box])]))

    search_margin = to_dbu(layout, pattern.clearance + pattern.spacing)
    for tile in tiles(area.bbox(), to_dbu(layout, TILE_SIZE)):
        search = tile.enlarged(search_margin, search_margin)
        drawn = db.Region()
        for datatype in (DRAWN, PIN, FILL):
            drawn += flat_region(layout, top, (pattern.layer, datatype), search, skip=blocks)
        free = (area & db.Region(tile)) - keep_out - drawn.sized(drawn_growth)
        fill_free(target, free, cells)


def fill_job(job):
    name, input_path, top_name, area_path, output_path, patterns = job
    started = time.time()
    layout, top = read_layout(input_path, top_name)
    area_layout = db.Layout()
    area_layout.read(str(area_path))
    area = db.Region(area_layout.top_cell().begin_shapes_rec(area_layout.layer(0, 0)))
    if area.is_empty():
        fail(f"job {name}: empty fill area")

    target = layout.create_cell("chip_fill")
    if name == "feol":
        fill_feol(layout, top, area, target)
    else:
        pattern = next(pattern for pattern in patterns if pattern.name == name)
        fill_metal(layout, top, area, target, pattern)

    target.flatten(True)
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell("chip_fill")
    for index in layout.layer_indexes():
        if not target.shapes(index).is_empty():
            result_top.shapes(result.layer(layout.get_info(index))).insert(target.shapes(index))
    result.write(str(output_path))
    count = sum(target.shapes(index).size() for index in layout.layer_indexes())
    return name, count, time.time() - started


# ------------------------------------------------------------------------------
# Seal ring
# ------------------------------------------------------------------------------


def seal_ring(die, dbu, work):
    """Runs the kit's seal ring generator for the die and reads its result."""
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    klayout_path = Path(pdk_root) / "ihp-sg13g2/libs.tech/klayout"
    generator = klayout_path / "tech/scripts/sealring.py"
    output = work / "sealring.gds"
    output.unlink(missing_ok=True)

    # The generator takes the outer size and draws inside it, from the origin
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(generator),
               "-rd", f"width={die.width() * dbu:.3f}", "-rd", f"height={die.height() * dbu:.3f}",
               "-rd", f"offset_x={die.left * dbu:.3f}", "-rd", f"offset_y={die.bottom * dbu:.3f}",
               "-rd", f"output={output}"]
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(klayout_path))
    with open(work / "sealring.log", "w") as log_file:
        status = subprocess.run(command, env=environment, stdout=log_file, stderr=subprocess.STDOUT, cwd=work)
    if status.returncode != 0 or not output.exists():
        fail(f"seal ring generator failed (exit {status.returncode}), see {work / 'sealring.log'}")

    ring = db.Layout()
    ring.read(str(output))
    ring_top = ring.top_cell()
    ring_top.flatten(True)
    return ring, ring_top


def insert_seal_ring(layout, top, ring, ring_top):
    for index in ring.layer_indexes():
        shapes = ring_top.shapes(index)
        if not shapes.is_empty():
            top.shapes(layout.layer(ring.get_info(index))).insert(shapes)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Adds the seal ring and the density fill to a GDS")
    parser.add_argument("--input", required=True, type=Path)
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--top", default=None)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--no-seal-ring", action="store_true",
                        help="fill up to the die edge, for a block")
    parser.add_argument("--layers", nargs="+", default=None,
                        help="fill only these groups (feol and metal names)")
    args = parser.parse_args()
    args.work = args.work.resolve()

    if not args.input.is_file():
        fail(f"input {args.input} is missing")
    args.work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Input and die
    layout, top = read_layout(args.input, args.top)
    die = die_box(layout, top)
    empty = sorted({instance.cell.name for instance in top.each_inst() if instance.cell.bbox().empty()})
    if empty:
        fail(f"{args.input} places cells that it holds no layout for: {', '.join(empty)}")
    log(f"read {args.input}: top cell {top.name}, die {die.to_dtype(layout.dbu)}")

    # Seal ring and the area inside it
    if args.no_seal_ring:
        ring = None
        inside = db.Region(die)
    else:
        ring, ring_top = seal_ring(die, layout.dbu, args.work)
        edge_seal = db.Region(ring_top.shapes(ring.layer(*EDGE_SEAL)))
        inside = edge_seal.holes()
        if inside.is_empty():
            fail("the seal ring has no inner edge")
        pads = flat_region(layout, top, PAD)
        edge = inside.bbox()
        gaps = [min(box.left - edge.left, box.bottom - edge.bottom, edge.right - box.right, edge.top - box.top)
                for box in (pad.bbox() for pad in pads.each())]
        gap = f"{min(gaps) * layout.dbu:.1f} um" if gaps else "none"
        log(f"seal ring inside {edge.to_dtype(layout.dbu)}, {len(gaps)} bond pads, nearest {gap} from it")
    area = inside.sized(-to_dbu(layout, SEAL_CLEARANCE))

    area_path = args.work / "fill_area.gds"
    area_layout = db.Layout()
    area_layout.dbu = layout.dbu
    area_layout.create_cell("area").shapes(area_layout.layer(0, 0)).insert(area)
    area_layout.write(str(area_path))

    # Fill, one job a layer group
    patterns = BLOCK_METAL_PATTERNS if args.no_seal_ring else METAL_PATTERNS
    names = ["feol"] + [pattern.name for pattern in patterns]
    if args.layers:
        unknown = sorted(set(args.layers) - set(names))
        if unknown:
            fail(f"no fill group named {', '.join(unknown)}")
        names = [name for name in names if name in args.layers]
    jobs = [(name, args.input, top.name, area_path, args.work / f"fill_{name}.gds", patterns) for name in names]
    with ProcessPoolExecutor(max_workers=args.threads) as pool:
        for done in as_completed([pool.submit(fill_job, job) for job in jobs]):
            name, count, seconds = done.result()
            log(f"fill {name}: {count} shapes in {seconds:.0f} s")

    for name, _, _, _, path, _ in jobs:
        fill = db.Layout()
        fill.read(str(path))
        fill_top = fill.top_cell()
        for index in fill.layer_indexes():
            top.shapes(layout.layer(fill.get_info(index))).insert(fill_top.shapes(index))

    if ring is not None:
        insert_seal_ring(layout, top, ring, ring_top)

    # Output, renamed into place only once complete
    partial = args.output.with_name(args.output.stem + ".partial.gds")
    layout.write(str(partial))
    partial.replace(args.output)
    log(f"wrote {args.output} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except ChipGdsError as error:
        print(f"chip_gds: {error}", file=sys.stderr, flush=True)
        sys.exit(1)
