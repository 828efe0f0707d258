# ----------------------------------------------------------------------
# spare_image.py
# Small picture of the placed DEF with spare groups marked
# ----------------------------------------------------------------------

import re

import pya

# ----------------------------------------------------------------------
# Spare groups from the DEF
# ----------------------------------------------------------------------

with open(def_file) as handle:
    text = handle.read()
units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
placed = re.findall(r"-\s+(spare_\d+)_\S+\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
if not placed:
    raise RuntimeError("no spare cell in " + def_file)
groups = {}
for group, x, y in placed:
    groups.setdefault(group, []).append((int(x), int(y)))

# ----------------------------------------------------------------------
# Read the DEF with cell outlines
# ----------------------------------------------------------------------

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_regions = False
lefdef.produce_via_geometry = False
lefdef.produce_blockages = False
lefdef.produce_obstructions = False
lefdef.produce_pins = False
lefdef.produce_lef_pins = False
lefdef.produce_special_routing = False
lefdef.produce_routing = False
lefdef.produce_labels = False
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# ----------------------------------------------------------------------
# Group markers
# ----------------------------------------------------------------------

# Each group is drawn as a square of 40 um around its cells, large
# enough to see at this scale.
layout = view.cellview(0).layout()
top = view.cellview(0).cell
marker = layout.layer(pya.LayerInfo(1000, 0, "SPARE"))
scale = layout.dbu * units
half = int(20 * units / scale)
for points in groups.values():
    x = sum(point[0] for point in points) // len(points)
    y = sum(point[1] for point in points) // len(points)
    x = int(x / scale)
    y = int(y / scale)
    top.shapes(marker).insert(pya.Box(x - half, y - half, x + half, y + half))
view.add_missing_layers()

# Fill and diode cells cover every free site of the final layout, so their
# outlines are dropped and the functional cells show.
for cell in layout.each_cell():
    if cell.name.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
        cell.clear_shapes()

# ----------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------

colours = {
    "OUTLINE": 0xb0b8c0,
    "SPARE":   0xd02020,
}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    name = layout.get_info(properties.layer_index()).name
    stem = name.split(".")[0].split("/")[0]
    if stem in colours:
        colour = colours[stem]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if stem == "SPARE" else 1
        properties.visible = True
    else:
        properties.visible = False
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("guiding-shape-visible", "false")
view.zoom_fit()
view.save_image(png, 480, 480)
print("spare groups marked: %d" % len(groups))
