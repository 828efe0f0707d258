# ----------------------------------------------------------------------
# gds_image.py
# Small picture of the final GDS for the README
# ----------------------------------------------------------------------

import pya

# ----------------------------------------------------------------------
# Layers shown
# ----------------------------------------------------------------------

# Drawn routing, grid and seal ring only. Fill (datatype 22) and the
# cells' device layers are hidden, or they cover the whole die.
colours = {
    (39, 0):  0x404040,   # EdgeSeal
    (10, 0):  0x3060c0,   # Metal2
    (30, 0):  0x30a060,   # Metal3
    (50, 0):  0xc09030,   # Metal4
    (67, 0):  0xa040a0,   # Metal5
    (126, 0): 0xc04040,   # TopMetal1
    (134, 0): 0x808080,   # TopMetal2
}

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.max_hier()

layout = view.cellview(0).layout()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    info = layout.get_info(properties.layer_index())
    colour = colours.get((info.layer, info.datatype))
    if colour is None:
        properties.visible = False
    else:
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if info.layer == 39 else 1
        properties.visible = True
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("guiding-shape-visible", "false")
view.zoom_fit()
view.save_image(png, 640, 640)
