# ==============================================================================
# gds_finish.py : seal ring and density fill of the chip GDS
# ==============================================================================

import math
import os
import sys
import time

import klayout.db as db

# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------

for name in ("in_gds", "out_gds"):
    if name not in globals():
        print(f"ERROR gds_finish: -rd {name}=... is missing")
        sys.exit(2)

THREADS = int(globals().get("threads", 4))
start   = time.time()


def um(value):
    return int(round(value * 1000))


def log(text):
    print(f"[gds_finish {time.time() - start:6.1f}s] {text}", flush=True)


def fail(text):
    print(f"ERROR gds_finish: {text}", flush=True)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Rules and patterns
# ------------------------------------------------------------------------------

# Spacings in um. Fill keeps 5 um inside the seal ring's inner edge (Seal.b
# asks 4.9 um of Activ) and 11.5 um from bond pad openings (Pad.d1R, 11.2 um).
SEAL_SPACE = 5.0
CELL_SPACE = 1.5
PAD_SPACE  = 11.5
ROW_HEIGHT = 3.78

# Tiles of 80 um split the kit's 800 um density windows, stepped by 400 um,
# exactly.
TILE       = 80.0
WINDOW     = 800.0
STEP       = 400.0

# Front end: one tile holds an Activ:filler box crossed by a GatPoly:filler
# box, which overhangs it by 0.2 um (GFil.j asks 0.18 um) and leaves 0.5 um
# of Activ above and below, as the kit's own fill generators draw it.
FEOL_PITCH  = (5.8, 6.0)
FEOL_ACTIV  = (0.2, 0.0, 4.8, 5.0)
FEOL_POLY   = (0.0, 0.5, 5.0, 4.5)
FEOL_LAYERS = (1, 5, 6, 7, 14, 26, 28, 31, 32, 44, 46)

# Back end, open areas: bars along the preferred direction, 1.2 um
# (TopMetal 3 um) apart at the densest pitch. The densest pitch that keeps the
# global density and every window under the caps is placed; the caps stay 5%
# below the kit's maximum (TopMetal has no window rule).
# Back end, routed areas: where the bars leave a layer short, pieces down to
# 1 um (MFil.a1) fill the rest, each polygon of the leftover area on its own
# origin.
# Fill is floating metal that the extraction behind sign-off timing does not
# see. It keeps 1 um from wires in open areas and 0.5 um between routed wires,
# where it adds coupling capacitance to the wires beside it that the timing
# does not include.
#   name        layer  space  gap   bar (x, y)    pitches, densest first                           minimum    cap
#                                                                                                global window global window
METALS = [
    ("Metal1",      8,   1.0,  0.5, (5.0,  2.0), [(6.2, 3.2), (6.2, 4.0), (6.2, 5.0), (6.2, 6.4)], 0.35,  0.25,  0.55,  0.70),
    ("Metal2",     10,   1.0,  0.5, (2.0,  5.0), [(3.2, 6.2), (4.0, 6.2), (5.0, 6.2), (6.4, 6.2)], 0.35,  0.25,  0.55,  0.70),
    ("Metal3",     30,   1.0,  0.5, (5.0,  2.0), [(6.2, 3.2), (6.2, 4.0), (6.2, 5.0), (6.2, 6.4)], 0.35,  0.25,  0.55,  0.70),
    ("Metal4",     50,   1.0,  0.5, (2.0,  5.0), [(3.2, 6.2), (4.0, 6.2), (5.0, 6.2), (6.4, 6.2)], 0.35,  0.25,  0.55,  0.70),
    ("Metal5",     67,   1.0,  0.5, (5.0,  2.0), [(6.2, 3.2), (6.2, 4.0), (6.2, 5.0), (6.2, 6.4)], 0.35,  0.25,  0.55,  0.70),
    ("TopMetal1", 126,   4.9, None, (5.0, 10.0), [(8.0, 13.0), (10.0, 13.0), (13.0, 13.0)],          0.25,  0.00,  0.65,  1.00),
    ("TopMetal2", 134,   4.9, None, (10.0, 5.0), [(13.0, 8.0), (13.0, 10.0), (13.0, 13.0)],          0.25,  0.00,  0.65,  1.00),
]

# Pieces of the routed-area fill, largest first, for horizontal bars (turned
# for vertical ones). They are placed 0.43 um apart and checked against
# MFil.b's 0.42 um, which leaves room to snap them to the 5 nm grid.
PIECES      = [(5.0, 2.0), (5.0, 1.0), (2.0, 1.0), (1.0, 1.0)]
PIECE_GAP   = 0.43
PIECE_SPACE = 0.42
GRID        = 0.005
MARGIN      = 0.05

DRAWING  = 0
FILL     = 22
NOFILL   = 23
SLIT     = 24
TEXT     = 25
TRANS    = (26, 0)
DFPAD    = (41, 0)
SEAL     = (39, 0)
NO_METAL = (160, 0)
DIE_AREA = (189, 4)

# ------------------------------------------------------------------------------
# Chip
# ------------------------------------------------------------------------------

layout = db.Layout()
layout.read(in_gds)
if len(layout.top_cells()) != 1:
    fail(f"{in_gds} has {len(layout.top_cells())} top cells, expected one")
top = layout.top_cell()

die = db.Region(top.shapes(layout.layer(*DIE_AREA)))
if die.count() != 1 or not die.is_box():
    fail(f"expected one die area box on {DIE_AREA[0]}/{DIE_AREA[1]} in {top.name}")
die_box  = die.bbox()
die_area = die.area()
log(f"read {in_gds}: top cell {top.name}, die {die_box.to_dtype(layout.dbu)}")

if not db.Region(top.begin_shapes_rec(layout.layer(*SEAL))).is_empty():
    fail("the chip already holds EdgeSeal shapes (Seal.m allows one seal ring)")
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == FILL and not top.shapes(index).is_empty():
        fail(f"the top cell already holds fill on {info.layer}/{info.datatype} (USE_FILL?)")

# ------------------------------------------------------------------------------
# Seal ring
# ------------------------------------------------------------------------------

# The kit's seal ring PCell, the generator behind its sealring.py, spans the
# die and leaves its outer 25 um (edgeBox) empty. Its shapes are copied flat
# into the top cell, so the GDS gains no cell that the database lacks.
library = db.Library.library_by_name("SG13_dev")
if library is None:
    fail("the SG13_dev PCell library is missing (klayout -n sg13g2, KLAYOUT_PATH and PDK set)")
declaration = library.layout().pcell_declaration("sealring")
edge_box = next(float(parameter.default.rstrip("u")) for parameter in declaration.get_parameters()
                if parameter.name == "edgeBox")
length = die_box.width() * layout.dbu - 2 * edge_box
width  = die_box.height() * layout.dbu - 2 * edge_box
ring_cell = layout.cell(layout.add_pcell_variant(library, declaration.id(),
                                                 {"l": f"{length:.3f}u", "w": f"{width:.3f}u"}))
offset = db.ICplxTrans(die_box.p1 - db.Point())
if ring_cell.bbox().transformed(offset) != die_box:
    fail(f"seal ring {ring_cell.dbbox()} does not match the die")

for index in layout.layer_indexes():
    target = top.shapes(index)
    iterator = ring_cell.begin_shapes_rec(index)
    while not iterator.at_end():
        target.insert(iterator.shape(), offset * iterator.trans())
        iterator.next()
layout.delete_cell(ring_cell.cell_index())

ring = db.Region(top.shapes(layout.layer(*SEAL)))
inner = ring.merged().holes()
if inner.count() != 1:
    fail("the EdgeSeal ring does not enclose one area")
fill_area = inner.sized(-um(SEAL_SPACE))
log(f"seal ring {length:.1f} x {width:.1f} um within the edge box, "
    f"fill inside {fill_area.bbox().to_dtype(layout.dbu)}")

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Row cells are a row or two high; macros, pads, pad fillers, corners and
# bond pads are blocks. DEF vias come in as cells named VIA_*. Blocks within
# the rows' extent are macros, the others make up the pad ring.
rows = db.Region()
blocks = db.Region()
block_instances = []
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("VIA_"):
        continue
    if cell.bbox().height() <= um(2 * ROW_HEIGHT + 1.0):
        rows.insert(instance.bbox())
    else:
        blocks.insert(instance.bbox())
        block_instances.append(instance)
core = rows.bbox()
macros = [instance for instance in block_instances if instance.bbox().inside(core)]
log(f"{rows.count()} row cells, {blocks.count()} blocks of "
    f"{len({instance.cell_index for instance in block_instances})} masters, "
    f"{len(macros)} of them macros")


def shapes_of(layer, datatypes, skip=()):
    indexes = [index for index in layout.layer_indexes()
               if layout.get_info(index).layer == layer
               and layout.get_info(index).datatype in datatypes]
    iterator = db.RecursiveShapeIterator(layout, top, indexes)
    iterator.unselect_cells(list(skip))
    return iterator


def macros_drawing(layer):
    # Metal fill stays out of a macro on the layers the macro draws itself
    # and may cover it on the others. Pad ring cells are filled around their
    # own shapes.
    outlines = db.Region()
    masters = set()
    index = layout.find_layer(layer, DRAWING)
    for instance in macros:
        if index is not None and not instance.cell.bbox(index).empty():
            outlines.insert(instance.bbox())
            masters.add(instance.cell_index)
    return outlines, masters


def datatypes_of(layer):
    return sorted({layout.get_info(index).datatype for index in layout.layer_indexes()
                   if layout.get_info(index).layer == layer})


# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------

class Grid(db.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        self.values[(ix, iy)] = self.values.get((ix, iy), 0) + value


def candidates(pitch, footprint):
    pitch_x, pitch_y = um(pitch[0]), um(pitch[1])
    bounds = fill_area.bbox()
    region = db.Region()
    for row in range((bounds.bottom - die_box.bottom) // pitch_y,
                     (bounds.top - die_box.bottom) // pitch_y + 1):
        for column in range((bounds.left - die_box.left) // pitch_x,
                            (bounds.right - die_box.left) // pitch_x + 1):
            region.insert(footprint.moved(die_box.left + column * pitch_x,
                                          die_box.bottom + row * pitch_y))
    return region


def run_tiles(inputs, script, reach, outputs):
    # A tile judges every candidate that reaches into it, against the shapes
    # within reach of the tile, so a candidate on a tile edge can be kept
    # twice; unique() drops the copy.
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = THREADS
    processor.tile_size(TILE, TILE)
    processor.tile_origin(die_box.left * layout.dbu, die_box.bottom * layout.dbu)
    processor.tiles(math.ceil(die_box.width() * layout.dbu / TILE),
                    math.ceil(die_box.height() * layout.dbu / TILE))
    processor.tile_border(reach, reach)
    processor.var("reach", um(reach))
    for name, source in inputs.items():
        processor.input(name, source)
    for name, receiver in outputs.items():
        processor.output(name, receiver)
    processor.queue(script)
    processor.execute("gds_finish")


def unique(region):
    return sorted({(polygon.bbox().left, polygon.bbox().bottom) for polygon in region.each()})


def bars(corners, box):
    shape = db.Box(um(box[0]), um(box[1]), um(box[2]), um(box[3]))
    return [shape.moved(x, y) for x, y in corners]


def tile_areas(boxes):
    # Fill area per tile, so that windows can be summed exactly.
    tile = um(TILE)
    areas = {}
    for box in boxes:
        for ix in range((box.left - die_box.left) // tile, (box.right - 1 - die_box.left) // tile + 1):
            for iy in range((box.bottom - die_box.bottom) // tile, (box.top - 1 - die_box.bottom) // tile + 1):
                cell = db.Box(die_box.left + ix * tile, die_box.bottom + iy * tile,
                              die_box.left + (ix + 1) * tile, die_box.bottom + (iy + 1) * tile)
                areas[(ix, iy)] = areas.get((ix, iy), 0) + (box & cell).area()
    return areas


def place(boxes, layer):
    shapes = top.shapes(layout.layer(layer, FILL))
    for box in boxes:
        shapes.insert(box)
    return tile_areas(boxes)


def pieces(free, horizontal):
    # Enhanced fill picks an origin per polygon of the free area; the boxes
    # are then moved onto the 5 nm grid.
    scratch = layout.create_cell("gds_finish_pieces")
    marker = layout.insert_layer(db.LayerInfo())
    placed = []
    for size in PIECES:
        width, height = size if horizontal else size[::-1]
        box = db.Box(0, 0, um(width), um(height))
        master = layout.create_cell("gds_finish_piece")
        master.shapes(marker).insert(box)
        scratch.fill_region_multi(free, master.cell_index(), box,
                                  db.Vector(box.width() + um(PIECE_GAP), 0),
                                  db.Vector(0, box.height() + um(PIECE_GAP)),
                                  db.Vector(um(PIECE_GAP), um(PIECE_GAP)), None, db.Box())
        scratch.flatten(True)
        grid = um(GRID)
        found = [shape.box.moved(-(shape.box.left % grid), -(shape.box.bottom % grid))
                 for shape in scratch.shapes(marker).each()]
        scratch.shapes(marker).clear()
        placed += found
        free = free - db.Region(found).sized(um(PIECE_GAP))
    layout.delete_cell(scratch.cell_index())
    layout.delete_layer(marker)

    # Free polygons that only touch at a corner are filled each on its own
    # origin, so two pieces can meet there closer than MFil.b. Both go.
    region = db.Region(placed)
    crowded = region.interacting(region.space_check(um(PIECE_SPACE)).polygons(1))
    dropped = {polygon.bbox() for polygon in crowded.each()}
    return [box for box in placed if box not in dropped]


def add(*areas):
    total = {}
    for values in areas:
        for key, value in values.items():
            total[key] = total.get(key, 0) + value
    return total


def windows():
    # The kit's density deck steps its windows from the lower left corner and
    # adds a last row and column flush with the upper and right edges.
    tile, window, step = um(TILE), um(WINDOW), um(STEP)
    starts = []
    for size in (die_box.width(), die_box.height()):
        positions = list(range(0, size - window + 1, step))
        if positions[-1] + window < size:
            positions.append(size - window)
        starts.append([position // tile for position in positions])
    span = window // tile
    return [[(ix + dx, iy + dy) for dx in range(span) for dy in range(span)]
            for ix in starts[0] for iy in starts[1]]


def densities(drawn, added):
    total = {key: drawn.get(key, 0) + added.get(key, 0) for key in set(drawn) | set(added)}
    local = [sum(total.get(key, 0) for key in window) / um(WINDOW) ** 2 for window in windows()]
    return sum(total.values()) / die_area, min(local), max(local)


def density(name, drawn, added, pattern):
    total, low, high = densities(drawn, added)
    report.append((name, sum(drawn.values()) / die_area, sum(added.values()) / die_area,
                   total, low, high, pattern))
    return total, low, high


report = []

# ------------------------------------------------------------------------------
# Activ and GatPoly fill
# ------------------------------------------------------------------------------

# Device layers are kept out of every cell, so fill lands only between the
# seal ring, the pads and the rows. Shapes inside the cells stay clear of it
# through the cell outline.
front_end = db.Region()
for index in layout.layer_indexes():
    if layout.get_info(index).layer in FEOL_LAYERS:
        front_end.insert(top.shapes(index))

footprint = db.Box(*[um(v) for v in FEOL_ACTIV]) + db.Box(*[um(v) for v in FEOL_POLY])
outputs = {"kept": db.Region(), "activ_area": Grid(), "poly_area": Grid()}
run_tiles({"area": fill_area, "cells": rows + blocks, "own": front_end,
           "pads": shapes_of(DFPAD[0], [DFPAD[1]]),
           "nofill": db.RecursiveShapeIterator(layout, top, [layout.layer(1, NOFILL),
                                                             layout.layer(5, NOFILL)]),
           "candidates": candidates(FEOL_PITCH, footprint),
           "activ": shapes_of(1, [DRAWING]), "poly": shapes_of(5, [DRAWING])},
          f"var free = (area & _tile.sized(reach)) - cells.sized({um(CELL_SPACE)})"
          f" - own.sized({um(CELL_SPACE)}) - pads.sized({um(PAD_SPACE)}) - nofill;"
          f"_output(kept, candidates.interacting(_tile).inside(free), false);"
          f"_output(activ_area, (activ & _tile).area);"
          f"_output(poly_area, (poly & _tile).area);",
          PAD_SPACE + 2 * footprint.width() * layout.dbu, outputs)
corners = unique(outputs["kept"])
pattern = f"{FEOL_PITCH[0]} x {FEOL_PITCH[1]}"
activ_total, activ_low, activ_high = density("Activ", outputs["activ_area"].values,
                                             place(bars(corners, FEOL_ACTIV), 1), pattern)
poly_total, poly_low, poly_high = density("GatPoly", outputs["poly_area"].values,
                                          place(bars(corners, FEOL_POLY), 5), pattern)
log(f"Activ and GatPoly: {len(corners)} tiles")
if not (0.35 <= activ_total <= 0.55 and 0.25 <= activ_low and activ_high <= 0.65):
    log(f"WARNING Activ: {100 * activ_total:.1f}% globally, {100 * activ_low:.1f}% to "
        f"{100 * activ_high:.1f}% in windows, outside the kit's 35-55% and 25-65%")
if poly_total < 0.15:
    log(f"WARNING GatPoly: {100 * poly_total:.1f}% globally, below the kit's 15%")

# ------------------------------------------------------------------------------
# Metal fill
# ------------------------------------------------------------------------------

for name, layer, space, gap, bar, pitches, minimum, window_minimum, cap, window_cap in METALS:
    footprint = db.Box(0, 0, um(bar[0]), um(bar[1]))
    obstacles = [datatype for datatype in datatypes_of(layer) if datatype not in (SLIT, TEXT)]
    outlines, masters = macros_drawing(layer)
    inputs = {"area": fill_area, "macros": outlines,
              "metal": shapes_of(layer, obstacles, masters), "pads": shapes_of(DFPAD[0], [DFPAD[1]]),
              "drawn": shapes_of(layer, [DRAWING]), "slit": shapes_of(layer, [SLIT]),
              "nofill": shapes_of(layer, [NOFILL]), "no_metal": shapes_of(NO_METAL[0], [NO_METAL[1]]),
              "trans": shapes_of(TRANS[0], [TRANS[1]])}
    keep_out = f" - pads.sized({um(space)}) - trans.sized({um(space)}) - nofill - no_metal"

    # Bars in open areas
    script = (f"var free = (area & _tile.sized(reach)) - macros.sized({um(space)})"
              f" - metal.sized({um(space)}){keep_out};"
              f"_output(drawn_area, ((drawn - slit) & _tile).area);")
    outputs = {"drawn_area": Grid()}
    for number, pitch in enumerate(pitches):
        inputs[f"candidates{number}"] = candidates(pitch, footprint)
        outputs[f"kept{number}"] = db.Region()
        script += f"_output(kept{number}, candidates{number}.interacting(_tile).inside(free), false);"
    run_tiles(inputs, script, space + 2 * max(bar), outputs)

    drawn = outputs["drawn_area"].values
    options = [unique(outputs[f"kept{number}"]) for number in range(len(pitches))]
    inputs = {key: inputs[key] for key in ("area", "macros", "metal", "pads", "nofill", "no_metal", "trans")}

    # The densest pitch whose bars, and the pieces they call for, stay under
    # the caps. Where none does, the pitch that overshoots them least is
    # kept: a sparser pitch leaves more room for pieces, and in run 36 the
    # sparsest one came to 60.6% of Metal5 (M5.k) where the one before it
    # held 55.0%.
    tried = []
    for number, (pitch, corners) in enumerate(zip(pitches, options)):
        placed = bars(corners, (0.0, 0.0) + bar)
        added = tile_areas(placed)
        pattern = f"{pitch[0]} x {pitch[1]}"
        total, low, high = densities(drawn, added)
        log(f"{name}: {len(placed)} bars at {pattern} um, {100 * total:.1f}% globally, "
            f"{100 * low:.1f}% to {100 * high:.1f}% in windows")

        # Pieces in routed areas, where the bars leave the layer within 5% of
        # the kit's minimum. The lattice around every bar stays empty, so that
        # a sparse pitch chosen for the caps is not filled up again.
        if gap is not None and (total < minimum + MARGIN or low < window_minimum + MARGIN):
            inputs["lattice"] = db.Region(placed).sized(um(pitch[0] - bar[0]), um(pitch[1] - bar[1]))
            outputs = {"free": db.Region()}
            run_tiles(inputs,
                      f"_output(free, (area & _tile) - macros.sized({um(gap)})"
                      f" - metal.sized({um(gap)}){keep_out} - lattice);",
                      max(space, pitch[0] - bar[0], pitch[1] - bar[1]) + 1.0, outputs)
            found = pieces(outputs["free"].merged(), bar[0] > bar[1])
            placed += found
            added = add(added, tile_areas(found))
            pattern += f" and {len(found)} pieces"
            total, low, high = densities(drawn, added)
            log(f"{name}: {len(found)} pieces between the wires, {100 * total:.1f}% globally, "
                f"{100 * low:.1f}% to {100 * high:.1f}% in windows")

        tried.append((max(total - cap, high - window_cap), placed, added, pattern))
        if total <= cap and high <= window_cap:
            break
    overshoot, placed, added, pattern = min(tried, key=lambda option: option[0])
    place(placed, layer)

    total, low, high = density(name, drawn, added, pattern)
    if total > cap or high > window_cap:
        log(f"WARNING {name}: {100 * total:.1f}% globally and {100 * high:.1f}% in a window, "
            f"above the caps of {100 * cap:.0f}% and {100 * window_cap:.0f}%")
    if total < minimum or low < window_minimum:
        log(f"WARNING {name}: {100 * total:.1f}% globally and {100 * low:.1f}% in a window, "
            f"below the kit's minimum of {100 * minimum:.0f}% or {100 * window_minimum:.0f}%")

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

# Written under a temporary name first, so that a failed run leaves no GDS
# that looks finished.
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
layout.write(out_gds + ".part", options)
os.replace(out_gds + ".part", out_gds)
log(f"wrote {out_gds}")

print(f"{'layer':10s} {'drawn %':>8s} {'fill %':>8s} {'global %':>9s} "
      f"{'window min %':>13s} {'window max %':>13s}  fill pitch um")
for name, drawn, added, total, low, high, pattern in report:
    print(f"{name:10s} {100 * drawn:8.2f} {100 * added:8.2f} {100 * total:9.2f} "
          f"{100 * low:13.2f} {100 * high:13.2f}  {pattern}")
print(f"Densities over the die; windows of {WINDOW:.0f} um stepped by {STEP:.0f} um. "
      f"The kit's density deck is the judge.")
