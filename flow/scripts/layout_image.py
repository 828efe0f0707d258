# ----------------------------------------------------------------------
# layout_image.py
# Small picture of a placed DEF for the README
# ----------------------------------------------------------------------

import pya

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
lefdef.produce_special_routing = True
lefdef.produce_routing = False
lefdef.produce_labels = False
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# ----------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------

# Cell, macro and pad outlines only, so that the placement shows
colours = {
    "OUTLINE": 0x2f4f6f,
}
layout = view.cellview(0).layout()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    name = layout.get_info(properties.layer_index()).name
    stem = name.split(".")[0].split("/")[0]
    if stem in colours:
        colour = colours[stem]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1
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
view.save_image(png, 640, 640)
