# ----------------------------------------------------------------------
# metal_fill.py
# Fine Metal1 to Metal5 fill in sparse tiles
# ----------------------------------------------------------------------

import pya

# ----------------------------------------------------------------------
# Layers and patterns
# ----------------------------------------------------------------------

# The kit's metal fill places 3.5 um squares, and 1 um squares beside
# them, on fixed grids. Neither fits between the Metal1 rails of an
# empty row or between signal wires, and in run 15 thirteen 800 um
# windows in the west of the core stayed under the 25% minimum on
# Metal1 to Metal4 (MFil.h). Bars and squares of 1 um and more are added
# here after the kit's fill, in tiles under the target density.
METALS = {
    "Metal1": (8, 0),
    "Metal2": (10, 0),
    "Metal3": (30, 0),
    "Metal4": (50, 0),
    "Metal5": (67, 0),
}
PIN        = 2
FILL       = 22
NO_FILL    = 23
SLIT       = 24
TRANS      = (26, 0)
NO_METAL   = (160, 0)
EDGE_SEAL  = (39, 0)

# Patterns in the order tried, as width, height and spacing in um. Every
# shape stays within the 5 um limit (MFil.a2), is no smaller than the
# kit's own 1 um square and keeps 0.5 um from other fill, where the kit's
# fill allows 0.42 um.
PATTERNS = [
    (4.0, 4.0, 0.5),
    (4.0, 1.0, 0.5),
    (1.0, 4.0, 0.5),
    (1.0, 1.0, 0.5),
]

# Fill keeps 0.45 um from drawn metal (MFil.c asks 0.42) and 1 um from
# devices. Cells larger than a standard cell (macros, pads) are kept out
# whole, since their own layouts set their density.
METAL_SPACE  = 0.45
FILL_SPACE   = 0.5
TRANS_SPACE  = 1.0
MACRO_AREA   = 2500.0
MACRO_MARGIN = 1.0
SEAL_MARGIN  = 2.0

# A tile under the target gets fill. Tiles of 200 um keep every 800 um
# window of the deck near the target, and leave dense tiles alone so that
# no layer nears its 60% maximum over the chip.
TILE         = 200.0
TARGET       = 0.40

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def units(microns):
    return int(round(microns / dbu))


def shapes(layer, box):
    index = layout.find_layer(*layer)
    if index is None:
        return pya.Region()
    region = pya.Region(top.begin_shapes_rec_touching(index, box))
    region.merged_semantics = True
    return region


seal = pya.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
if seal.is_empty():
    raise RuntimeError("metal_fill.py: the layout has no seal ring")
inside = seal.holes().sized(-units(SEAL_MARGIN))

# Cells with devices and larger than a standard cell. The seal ring's
# own instance spans the die and is left out, and so are fill arrays.
DEVICE_LAYERS = [(1, 0), (5, 0), (31, 0)]
device_indexes = [layout.find_layer(*pair) for pair in DEVICE_LAYERS]
device_indexes = [index for index in device_indexes if index is not None]
die_area = top.bbox().area()
holds_devices = {}
macros = pya.Region()
for instance in top.each_inst():
    index = instance.cell_index
    if index not in holds_devices:
        cell = layout.cell(index)
        holds_devices[index] = any(not cell.bbox_per_layer(layer).empty() for layer in device_indexes)
    outline = instance.bbox()
    if holds_devices[index] and units(MACRO_AREA ** 0.5) ** 2 < outline.area() < 0.5 * die_area:
        macros.insert(outline)
macros = macros.merged().sized(units(MACRO_MARGIN))

# ----------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------

cells = {}
for name, (layer, datatype) in METALS.items():
    fill_index = layout.layer(layer, FILL)
    for width, height, space in PATTERNS:
        cell = layout.create_cell(f"{name.lower()}_fill_{width:g}x{height:g}")
        cell.shapes(fill_index).insert(pya.Box(0, 0, units(width), units(height)))
        cells[(name, width, height)] = cell

# ----------------------------------------------------------------------
# Fill by tile
# ----------------------------------------------------------------------

extent = top.bbox()
step = units(TILE)
before = {name: [] for name in METALS}
after = {name: [] for name in METALS}
halo = units(max(METAL_SPACE, FILL_SPACE, TRANS_SPACE) + 1.0)
y = extent.bottom
while y < extent.top:
    x = extent.left
    while x < extent.right:
        tile = pya.Box(x, y, min(x + step, extent.right), min(y + step, extent.top))
        tile_region = pya.Region(tile)
        reach = tile.enlarged(halo, halo)
        usable = (inside & tile_region) - macros
        if usable.is_empty():
            x += step
            continue
        trans = shapes(TRANS, reach).sized(units(TRANS_SPACE))
        blocked_common = trans + shapes(NO_METAL, reach)
        for name, (layer, datatype) in METALS.items():
            metal = shapes((layer, datatype), reach) + shapes((layer, PIN), reach)
            fill = shapes((layer, FILL), reach)
            covered = ((metal + fill) & tile_region).merged().area()
            before[name].append(covered / tile.area())
            if covered >= TARGET * tile.area():
                after[name].append(covered / tile.area())
                continue

            # Tiles share no fill polygon, so each keeps half the fill
            # spacing from its own edge.
            free = usable & pya.Region(tile.enlarged(-units(FILL_SPACE / 2), -units(FILL_SPACE / 2)))
            free -= metal.sized(units(METAL_SPACE))
            free -= fill.sized(units(FILL_SPACE))
            free -= shapes((layer, NO_FILL), reach) + shapes((layer, SLIT), reach)
            free -= blocked_common
            for width, height, space in PATTERNS:
                if free.is_empty():
                    break
                cell = cells[(name, width, height)]
                pitch_x = units(width + space)
                pitch_y = units(height + space)
                # Polygons that took no shape at all come back apart from
                # the parts left around placed ones
                remaining_parts = pya.Region()
                untouched = pya.Region()
                top.fill_region(free, cell.cell_index(), pya.Box(0, 0, pitch_x, pitch_y),
                                None, remaining_parts, pya.Vector(units(space), units(space)), untouched)
                free = remaining_parts + untouched
            placed = shapes((layer, FILL), tile) & tile_region
            after[name].append(((metal & tile_region) + placed).merged().area() / tile.area())
        x += step
    y += step

# A pattern that found no room would be left as a second top cell
for cell in cells.values():
    if cell.parent_cells() == 0:
        layout.delete_cell(cell.cell_index())

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

for name in METALS:
    under_before = sum(1 for value in before[name] if value < TARGET)
    under_after = sum(1 for value in after[name] if value < TARGET)
    print(f"{name}: {len(before[name])} tiles, {under_before} under {TARGET * 100:.0f}% before "
          f"and {under_after} after, edge tiles included")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
