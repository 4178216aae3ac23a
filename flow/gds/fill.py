# ============================================================================
# fill.py  Tiled Activ and metal fill of the sealed chip GDS
# ============================================================================

import argparse
import multiprocessing
import sys
import time

import klayout.db as db

# ----------------------------------------------------------------------------
# Fill rules
# ----------------------------------------------------------------------------

# Each layer is filled in passes, each with one pattern of rectangles:
# width, height, pitch across, pitch along and offset along (um), and keeps
# a space to the drawn layer. Metal1 first takes the middle of every row,
# between the rails of the filler cells. Activ fill keeps 1.5 um from every
# cell outline, which covers its spacing to wells, gates and contacts.
# TopMetal fill needs 5 um squares and 3 um of space. Metal5 and TopMetal
# fill may cover the SRAMs, which draw nothing on these layers.
FILL_RULES = [
    # name        layer  space  over SRAM  passes
    ("Activ",     1,     1.50,  False,     [(3.40, 3.40, 5.00, 5.00, 0.00)]),
    ("Metal1",    8,     0.60,  False,     [(2.00, 1.80, 2.60, 3.78, 0.99),
                                            (2.40, 2.40, 3.00, 3.00, 0.00)]),
    ("Metal2",    10,    0.60,  False,     [(2.60, 2.60, 3.20, 3.20, 0.00)]),
    ("Metal3",    30,    0.60,  False,     [(2.00, 2.00, 3.20, 3.20, 0.00)]),
    ("Metal4",    50,    0.60,  False,     [(2.00, 2.00, 3.20, 3.20, 0.00)]),
    ("Metal5",    67,    0.60,  True,      [(2.40, 2.40, 3.20, 3.20, 0.00)]),
    ("TopMetal1", 126,   3.00,  True,      [(6.00, 6.00, 9.00, 9.00, 0.00)]),
    ("TopMetal2", 134,   3.00,  True,      [(6.00, 6.00, 9.00, 9.00, 0.00)]),
]
FILL_DATATYPE = 22

# Second passes of smaller rectangles, for a layer named by --second-pass.
# They fit between routes where the first pattern does not, and are given
# only to a layout whose windows need them, so that others keep their fill.
SECOND_PASSES = {
    "Metal2": (1.20, 1.20, 1.80, 1.80, 0.90),
    "Metal3": (1.20, 1.20, 1.80, 1.80, 0.90),
}

# The kit's density limits: global (min, max) and over every 800 um window
# stepped by 400 um (min, max).
GLOBAL_LIMITS = {
    "Activ": (0.35, 0.55), "Metal1": (0.35, 0.60), "Metal2": (0.35, 0.60),
    "Metal3": (0.35, 0.60), "Metal4": (0.35, 0.60), "Metal5": (0.35, 0.60),
    "TopMetal1": (0.25, 0.70), "TopMetal2": (0.25, 0.70),
}
WINDOW_LIMITS = {
    "Activ": (0.25, 0.65), "Metal1": (0.25, 0.75), "Metal2": (0.25, 0.75),
    "Metal3": (0.25, 0.75), "Metal4": (0.25, 0.75), "Metal5": (0.25, 0.75),
}
WINDOW = 800.0
WINDOW_STEP = 400.0
TILE = 200.0

EDGE_SEAL = (39, 0)
TRANS = (26, 0)
SEAL_MARGIN = 5.0

# Macros, pads, corners, I/O fillers and bond pads keep all fill out. Their
# contents are dense already, and fill cannot see their own keep-outs.
BLOCK_PREFIXES = ("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler",
                  "bondpad")

layout = None
top = None
inner = None
blocks = None
pads = None


def microns(value):
    return int(round(value / layout.dbu))


def layer_index(layer, datatype):
    return layout.layer(db.LayerInfo(layer, datatype))


def shapes_in(index, box, skip_blocks):
    shapes = top.begin_shapes_rec_touching(index, box)
    if skip_blocks:
        for prefix in BLOCK_PREFIXES:
            shapes.unselect_cells(prefix + "*")
    return db.Region(shapes)


def pattern_boxes(area, width, height, pitch_x, pitch_y, offset_y):
    # Rectangles on one grid over the die whose lower left corner lies in
    # the area
    boxes = db.Region()
    step_x = microns(pitch_x)
    step_y = microns(pitch_y)
    shift = microns(offset_y)
    first_x = -(-area.left // step_x) * step_x
    first_y = -(-(area.bottom - shift) // step_y) * step_y + shift
    for x in range(first_x, area.right, step_x):
        for y in range(first_y, area.top, step_y):
            boxes.insert(db.Box(x, y, x + microns(width), y + microns(height)))
    return boxes


def fill_tile(task):
    # A tile keeps the rectangles whose lower left corner falls in it. Each
    # pass also lays out the rectangles of the tiles around, so that a later
    # pass keeps its gap to them.
    name, layer, space, over_macros, passes, x0, y0 = task
    size = microns(TILE)
    tile = db.Box(x0, y0, x0 + size, y0 + size)
    largest = max(max(width, height) + max(pitch_x - width, pitch_y - height)
                  for width, height, pitch_x, pitch_y, offset_y in passes)
    around = tile.enlarged(microns(largest))
    reach = around.enlarged(microns(largest + space + 2.0))
    index = layer_index(layer, 0)

    keep_out = shapes_in(index, reach, True).sized(microns(space))
    keep_out += shapes_in(layer_index(*TRANS), reach, False).sized(microns(1.0))
    if name == "Activ":
        outlines = db.Region()
        for instance in top.each_touching_inst(reach):
            if not instance.cell.name.startswith("sealring"):
                outlines.insert(instance.bbox())
        keep_out += outlines.sized(microns(space))
    free = (inner & db.Region(reach)) - (pads if over_macros else blocks).sized(microns(space)) - keep_out

    placed = db.Region()
    for width, height, pitch_x, pitch_y, offset_y in passes:
        if free.is_empty():
            break
        gap = min(pitch_x - width, pitch_y - height)
        laid = pattern_boxes(around, width, height, pitch_x, pitch_y, offset_y).inside(free)
        placed += laid
        free -= laid.sized(microns(gap))
    squares = []
    for polygon in placed.each():
        box = polygon.bbox()
        if x0 <= box.left < x0 + size and y0 <= box.bottom < y0 + size:
            squares.append((box.left, box.bottom, box.right, box.top))

    # Density of the tile with its new fill, macros included
    present = db.Region(top.begin_shapes_rec_touching(index, tile))
    present += db.Region(top.begin_shapes_rec_touching(layer_index(layer, FILL_DATATYPE), tile))
    for left, bottom, right, top_edge in squares:
        present.insert(db.Box(left, bottom, right, top_edge))
    area = (present & db.Region(tile)).area()
    return x0, y0, squares, area


def window_densities(areas, die):
    size = microns(TILE)
    span = int(WINDOW / TILE)
    step = int(WINDOW_STEP / TILE)
    columns = -(-die.width() // size)
    rows = -(-die.height() // size)
    densities = []
    for i in range(0, max(1, columns - span + 1), step):
        for j in range(0, max(1, rows - span + 1), step):
            total = sum(areas.get((i + a, j + b), 0) for a in range(span) for b in range(span))
            box = db.Box(i * size, j * size, min((i + span) * size, die.right), min((j + span) * size, die.top))
            densities.append(total / box.area())
    return densities


def main():
    global layout, top, inner, blocks, pads
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--second-pass", action="append", default=[], choices=sorted(SECOND_PASSES))
    args = parser.parse_args()

    started = time.time()
    layout = db.Layout()
    layout.read(args.input)
    top = layout.top_cell()
    die = top.bbox()

    # ------------------------------------------------------------------------
    # Areas open to fill
    # ------------------------------------------------------------------------

    seal = db.Region(top.begin_shapes_rec(layer_index(*EDGE_SEAL)))
    seal.merge()
    inner = seal.holes()
    if inner.is_empty():
        sys.exit("fill: the GDS has no seal ring on EdgeSeal, so the area to fill is unknown")
    inner = inner.sized(-microns(SEAL_MARGIN))

    blocks = db.Region()
    pads = db.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith(BLOCK_PREFIXES):
            blocks.insert(instance.bbox())
            if not instance.cell.name.startswith("RM_IHPSG13"):
                pads.insert(instance.bbox())
    blocks.merge()
    pads.merge()

    # ------------------------------------------------------------------------
    # Fill by tiles
    # ------------------------------------------------------------------------

    size = microns(TILE)
    origins = [(x, y) for x in range(die.left, die.right, size) for y in range(die.bottom, die.top, size)]
    failures = []
    print(f"{'layer':<10} {'squares':>9} {'global':>7} {'windows':>15}  limits")
    with multiprocessing.get_context("fork").Pool(args.threads) as pool:
        for name, layer, space, over_macros, passes in FILL_RULES:
            if name in args.second_pass:
                passes = passes + [SECOND_PASSES[name]]
            tasks = [(name, layer, space, over_macros, passes, x, y) for x, y in origins]
            fill_index = layer_index(layer, FILL_DATATYPE)
            shapes = top.shapes(fill_index)
            areas = {}
            count = 0
            for x0, y0, squares, area in pool.imap_unordered(fill_tile, tasks, chunksize=4):
                for left, bottom, right, top_edge in squares:
                    shapes.insert(db.Box(left, bottom, right, top_edge))
                count += len(squares)
                areas[((x0 - die.left) // size, (y0 - die.bottom) // size)] = area
            density = sum(areas.values()) / die.area()
            low, high = GLOBAL_LIMITS[name]
            window_text = ""
            if not low <= density <= high:
                failures.append(f"{name} global density {100 * density:.1f}% outside "
                                f"{100 * low:.0f} to {100 * high:.0f}%")
            if name in WINDOW_LIMITS:
                windows = window_densities(areas, die)
                window_low, window_high = WINDOW_LIMITS[name]
                window_text = f"{100 * min(windows):.1f} to {100 * max(windows):.1f}%"
                if min(windows) < window_low or max(windows) > window_high:
                    failures.append(f"{name} window density {window_text} outside "
                                    f"{100 * window_low:.0f} to {100 * window_high:.0f}%")
            print(f"{name:<10} {count:>9} {100 * density:>6.1f}% {window_text:>15}  "
                  f"{100 * low:.0f} to {100 * high:.0f}%", flush=True)

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.output, options)
    print(f"fill: wrote {args.output} in {time.time() - started:.0f} s")
    for failure in failures:
        print(f"fill: {failure}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
