import os
import re
import subprocess
import sys
import time

import pya

TOP = "dre_chip"
AFE = "dre_afe"
START = time.time()


def log(message):
    print(f"gds_finish: [{time.time() - START:6.1f} s] {message}", flush=True)


def fail(message):
    print(f"gds_finish: ERROR {message}", flush=True)
    sys.exit(1)


def setting(name):
    value = globals().get(name)
    if not value:
        fail(f"missing -rd {name}=...")
    return value


input_gds = setting("input")
afe_gds = setting("afe_gds")
output_gds = setting("output")
work_dir = os.path.dirname(os.path.abspath(output_gds))
for path in (input_gds, afe_gds):
    if not os.path.isfile(path):
        fail(f"{path} not found")

# LAYERS
ACTIV = 1
GATPOLY = 5
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
DRAWING = 0
PIN = 2
FILLER = 22
DIE_AREA = (189, 4)

# Instances of these cells get no fill over them on any layer.
BLOCK_CELLS = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d|bondpad_|RM_IHPSG13_|dre_afe$)")

# FILL RULES
# The outer 70 um of the die belong to the seal ring. Fill keeps 5 um from pad cells,
# SRAMs and the AFE, and Activ and GatPoly fill 2 um from any cell outline, which
# covers the 0.62 um that the cells' wells reach beyond their outlines plus the
# 1.1 um filler spaces to wells and diffusion.
SEAL_BAND = 70.0
BLOCK_MARGIN = 5.0
FEOL_MARGIN = 2.0
ROW_HEIGHT = 3.78
THREADS = int(globals().get("threads") or 4)

# Metal fill keeps 0.5 um from existing metal on its layer (filler space 0.42 um, wide
# metal 0.6 um, which only lines over 10 um wide need). Routed areas leave little room
# for large tiles, so each layer is filled in passes of smaller tiles, each pass at
# least 0.6 um from the tiles before it. A pass of 1 um strips along the routing
# direction takes the channels between wires. Tiles are (width, height, pitch x,
# pitch y), and the pitch less the tile is the space between tiles of one pass.
METAL_SPACE = 0.5
METAL_FILLER_SPACE = 0.42
VERTICAL = {"Metal2", "Metal4"}
LARGE_TILES = (4.0, 4.0, 5.2, 5.2)
MEDIUM_TILES = (2.0, 2.0, 2.8, 2.8)
SMALL_TILES = (1.0, 1.0, 1.6, 1.6)
VERTICAL_STRIPS = (1.0, 4.0, 1.6, 4.6)
HORIZONTAL_STRIPS = (4.0, 1.0, 4.6, 1.6)
# On Metal1 a pass of 2 um high tiles between the rails of each row takes the filler
# cells.
ROW_TILES = (4.0, 2.0, 4.6, ROW_HEIGHT)

# TopMetal tiles respect the 5 um minimum width and 3 um space of TopMetal filler, and
# keep 5 um from existing TopMetal, the space for wide lines on TopMetal2.
TOPMETAL_SPACE = 5.0
TOPMETAL_FILLER_SPACE = 3.0
TOPMETAL_PASSES = [(10.0, 10.0, 14.0, 14.0), (5.0, 5.0, 8.0, 8.0)]

# Rows of 4.5 um Activ squares (55%) alternate with 2.2 um GatPoly strips (30%). The
# strips join from cell to cell and keep 0.3 um from the squares, so no gate is drawn.
FEOL_PITCH_X = 5.0
FEOL_PITCH_Y = 7.3
ACTIV_BOXES = [(0.0, 0.0, 4.5, 4.5)]
GATPOLY_BOXES = [(0.0, 4.8, 5.0, 7.0)]

# READ
layout = pya.Layout()
layout.read(input_gds)
top = layout.cell(TOP)
if top is None:
    fail(f"{input_gds} has no cell {TOP}")
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def box(x1, y1, x2, y2):
    return pya.Box(um(x1), um(y1), um(x2), um(y2))


die_layer = layout.find_layer(*DIE_AREA)
die = pya.Region(top.shapes(die_layer)).bbox() if die_layer is not None else pya.Box()
if die.empty():
    fail(f"{TOP} has no die area on {DIE_AREA[0]}/{DIE_AREA[1]}")
log(f"read {input_gds}, die {die.width() * dbu:.1f} x {die.height() * dbu:.1f} um")

# AFE ABSTRACT
# The flow leaves dre_afe empty. Reading the abstract into the same layout merges it
# into that cell by name, so the instance keeps its place.
afe = layout.cell(AFE)
if afe is None or afe.parent_cells() == 0:
    fail(f"{input_gds} has no placed {AFE}")
if not afe.is_empty():
    log(f"{AFE} is not empty, its shapes are replaced")
    afe.clear()
layout.read(afe_gds)
afe = layout.cell(AFE)
afe_outline = pya.Region(afe.shapes(layout.layer(*DIE_AREA))).bbox()
if afe.is_empty() or afe_outline.empty():
    fail(f"{afe_gds} has no outlined cell {AFE}")
if [cell.name for cell in layout.top_cells()] != [TOP]:
    fail(f"more than one top cell after reading {afe_gds}")
log(f"merged {afe_gds}")

# SEAL RING
# The kit's script writes the PCell into a layout of its own. Its shapes are copied
# flat into the top cell, so no cell is added beside the design's.
pdk_klayout = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
sealring_gds = os.path.join(work_dir, "sealring.gds")
environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=pdk_klayout)
command = ["klayout", "-n", "sg13g2", "-zz",
           "-r", os.path.join(pdk_klayout, "tech", "scripts", "sealring.py"),
           "-rd", f"width={die.width() * dbu}", "-rd", f"height={die.height() * dbu}",
           "-rd", f"offset_x={die.left * dbu}", "-rd", f"offset_y={die.bottom * dbu}",
           "-rd", f"output={sealring_gds}"]
if os.path.exists(sealring_gds):
    os.remove(sealring_gds)
result = subprocess.run(command, env=environment, capture_output=True, text=True)
if result.returncode != 0 or not os.path.isfile(sealring_gds):
    fail(f"sealring.py failed:\n{result.stdout}{result.stderr}")

seal = pya.Layout()
seal.read(sealring_gds)
seal_top = seal.top_cell()
seal_top.flatten(True)
for index in seal.layer_indexes():
    info = seal.get_info(index)
    top.shapes(layout.layer(info.layer, info.datatype)).insert(seal_top.shapes(index))
seal_outline = pya.Region(seal_top.shapes(seal.layer(39, 4))).bbox()
if seal_outline != die:
    fail(f"seal ring boundary {seal_outline} differs from the die {die}")
log(f"seal ring added, {seal_top.shapes(seal.layer(39, 0)).size()} EdgeSeal shapes")

# KEEP-OUTS
inside = pya.Region(die).sized(-um(SEAL_BAND))
blocks = pya.Region()
outlines = pya.Region()
for instance in top.each_inst():
    outline = instance.bbox()
    outlines.insert(outline)
    if BLOCK_CELLS.match(instance.cell.name):
        blocks.insert(outline)
blocks.merge()
outlines.merge()
log(f"{blocks.count()} blocked areas, {outlines.count()} merged cell outlines")
open_area = inside - blocks.sized(um(BLOCK_MARGIN))

# Rows start on the outline of any filler cell.
boundary_index = layout.find_layer(*DIE_AREA)
row_origin = None
for instance in top.each_inst():
    if instance.cell.name.startswith("sg13g2_fill_"):
        row_origin = instance.cell.bbox_per_layer(boundary_index).transformed(instance.trans).bottom
        break
if row_origin is None:
    fail("no sg13g2_fill_ cell to find the rows by")


def free_area(number, space):
    # Tiled and threaded, since the cells' shapes are flattened.
    processor = pya.TilingProcessor()
    for datatype in (DRAWING, PIN, FILLER):
        index = layout.find_layer(number, datatype)
        if index is not None:
            processor.input(f"shapes_{datatype}", top.begin_shapes_rec(index))
        else:
            processor.input(f"shapes_{datatype}", pya.Region())
    processor.input("open_area", open_area)
    processor.dbu = dbu
    processor.threads = THREADS
    processor.tile_size(200.0, 200.0)
    processor.tile_border(space + 1.0, space + 1.0)
    processor.var("space", um(space))
    free = pya.Region()
    processor.output("free", free)
    processor.queue("_output(free, (open_area & _tile) - (shapes_0 + shapes_2 + shapes_22).sized(space), true)")
    processor.execute(f"free area on layer {number}")
    free.merge()
    return free


# Without an origin, each piece of free area gets the tile grid that fits it best.
# Pieces can lie closer than the filler space, where two keep-outs barely overlap, so
# tiles that come too near a tile of another grid are dropped, both of them.
def fill(allowed, name, shapes, pitch_x, pitch_y, origin):
    tile = layout.create_cell(f"{name}_tile")
    for (number, datatype), (x1, y1, x2, y2) in shapes:
        tile.shapes(layout.layer(number, datatype)).insert(box(x1, y1, x2, y2))
    scratch = layout.create_cell(f"{name}_fill")
    footprint = tile.bbox()
    step_x = pya.Vector(um(pitch_x), 0)
    step_y = pya.Vector(0, um(pitch_y))
    scratch.fill_region(allowed, tile.cell_index(), footprint, step_x, step_y,
                        origin, None, pya.Vector(), None, pya.Box())
    scratch.flatten(True)
    placed = {}
    for (number, datatype), _ in shapes:
        placed[(number, datatype)] = pya.Region(scratch.shapes(layout.layer(number, datatype)))
    layout.delete_cell(scratch.cell_index())
    return placed


def drop_crowded(tiles, space):
    tiles.merged_semantics = False
    reach = um(space) // 2
    crowded = tiles.sized(reach).merged(False, 2)
    return tiles - tiles.interacting(crowded.sized(reach + 1))


# METAL FILL
for name, number in METALS.items():
    if name.startswith("Top"):
        space, passes, filler_space = TOPMETAL_SPACE, TOPMETAL_PASSES, TOPMETAL_FILLER_SPACE
    else:
        strips = VERTICAL_STRIPS if name in VERTICAL else HORIZONTAL_STRIPS
        space, filler_space = METAL_SPACE, METAL_FILLER_SPACE
        passes = [LARGE_TILES, ROW_TILES if name == "Metal1" else MEDIUM_TILES, strips, SMALL_TILES]
    free = free_area(number, space)
    placed = pya.Region()
    counts = []
    for width, height, pitch_x, pitch_y in passes:
        allowed = free - placed.sized(um(min(pitch_x - width, pitch_y - height)))
        origin = None
        if pitch_y == ROW_HEIGHT:
            origin = pya.Point(die.left, row_origin + um((pitch_y - height) / 2))
        tiles = fill(allowed, name, [((number, FILLER), (0, 0, width, height))], pitch_x, pitch_y, origin)
        tiles = drop_crowded(tiles[(number, FILLER)], filler_space)
        top.shapes(layout.layer(number, FILLER)).insert(tiles)
        counts.append(tiles.count())
        placed += tiles
    log(f"{name}: {' + '.join(str(count) for count in counts)} tiles, "
        f"{placed.area() * dbu * dbu / 1e6:.3f} mm2")

# ACTIV AND GATPOLY FILL
allowed = open_area - outlines.sized(um(FEOL_MARGIN))
placed = fill(allowed, "front_end",
              [((ACTIV, FILLER), shape) for shape in ACTIV_BOXES]
              + [((GATPOLY, FILLER), shape) for shape in GATPOLY_BOXES],
              FEOL_PITCH_X, FEOL_PITCH_Y, die.p1)
for (number, datatype), tiles in placed.items():
    top.shapes(layout.layer(number, datatype)).insert(tiles)
log(f"Activ {placed[(ACTIV, FILLER)].area() * dbu * dbu / 1e6:.3f} mm2, "
    f"GatPoly {placed[(GATPOLY, FILLER)].area() * dbu * dbu / 1e6:.3f} mm2")

# WRITE
if [cell.name for cell in layout.top_cells()] != [TOP]:
    fail("extra top cells left over")
options = pya.SaveLayoutOptions()
options.write_context_info = False
os.makedirs(work_dir, exist_ok=True)
layout.write(output_gds, options)
log(f"wrote {output_gds}")
