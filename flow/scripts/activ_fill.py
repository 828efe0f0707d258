# ----------------------------------------------------------------------
# activ_fill.py
# Activ and GatPoly density fill in tiles
# ----------------------------------------------------------------------

import pya

# ----------------------------------------------------------------------
# Layers and tile
# ----------------------------------------------------------------------

ACTIV_FILL   = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL    = (39, 0)

# Layers that mark a cell as holding devices, so that no fill may lie
# over it
DEVICE_LAYERS = [
    (1, 0),    # Activ
    (5, 0),    # GatPoly
    (6, 0),    # Cont
    (7, 0),    # nSD
    (14, 0),   # pSD
    (26, 0),   # TRANS
    (28, 0),   # SalBlock
    (31, 0),   # NWell
    (32, 0),   # nBuLay
    (46, 21),  # PWell block
]

# A 5 um tile holds a 3.4 um Activ square with a GatPoly bar across it,
# as in the kit's own pattern. Every shape keeps 0.4 um to the tile
# edge, so tiles abut without breaking AFil.b or GFil.c. The bar is
# 2.0 um tall, not the kit's 1.4 um, because the cells alone leave
# GatPoly close to its 15% minimum (GFil.g).
TILE         = 5.0
ACTIV_BOX    = (0.8, 0.8, 4.2, 4.2)
GATPOLY_BOX  = (0.4, 1.5, 4.6, 3.5)

# The keep-out around each device cell, with the 0.4 um inside the
# tile, meets the largest of the fill spacing rules (AFil.i, 1.5 um).
CELL_MARGIN  = 1.1
SEAL_MARGIN  = 2.0
WINDOW       = 250.0

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def units(microns):
    return int(round(microns / dbu))


def box(coordinates):
    return pya.Box(*[units(value) for value in coordinates])


device_indexes = [layout.layer(*pair) for pair in DEVICE_LAYERS]

# ----------------------------------------------------------------------
# Fill area
# ----------------------------------------------------------------------

seal = pya.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
if seal.is_empty():
    raise RuntimeError("activ_fill.py: the layout has no seal ring")
inside = seal.holes().sized(-units(SEAL_MARGIN))

# Cell outlines stand in for the cells' devices. The seal ring's own
# instance spans the die and is left out.
die_area = top.bbox().area()
holds_devices = {}
keep_out = pya.Region()
for instance in top.each_inst():
    index = instance.cell_index
    if index not in holds_devices:
        cell = layout.cell(index)
        holds_devices[index] = any(not cell.bbox_per_layer(layer).empty() for layer in device_indexes)
    outline = instance.bbox()
    if holds_devices[index] and outline.area() < 0.5 * die_area:
        keep_out.insert(outline)
keep_out.merge()
free = inside - keep_out.sized(units(CELL_MARGIN))

# ----------------------------------------------------------------------
# Tile cell
# ----------------------------------------------------------------------

tile = layout.create_cell("activ_fill_tile")
tile.shapes(layout.layer(*ACTIV_FILL)).insert(box(ACTIV_BOX))
tile.shapes(layout.layer(*GATPOLY_FILL)).insert(box(GATPOLY_BOX))
tile_box = pya.Box(0, 0, units(TILE), units(TILE))

# ----------------------------------------------------------------------
# Fill by window
# ----------------------------------------------------------------------

# Tiles sit on one grid from the die origin, so tiles of neighbouring
# windows keep the same spacing as tiles inside one window.
extent = top.bbox()
step = units(WINDOW)
y = extent.bottom
while y < extent.top:
    x = extent.left
    while x < extent.right:
        part = free & pya.Region(pya.Box(x, y, x + step, y + step))
        if not part.is_empty():
            top.fill_region(part, tile.cell_index(), tile_box, pya.Point(0, 0))
        x += step
    y += step

# fill_region places tiles as arrays, so each instance is counted whole
tile_count = sum(instance.cell_inst.size() for instance in top.each_inst()
                 if instance.cell_index == tile.cell_index())
fill_area = tile_count * (ACTIV_BOX[2] - ACTIV_BOX[0]) * (ACTIV_BOX[3] - ACTIV_BOX[1])
print(f"activ fill: {tile_count} tiles, {fill_area / 1e6:.3f} mm2 of Activ, "
      f"{fill_area / (die_area * dbu * dbu) * 100:.1f}% of the die")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
