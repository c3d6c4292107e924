# ============================================================================
# picture_routed.py -- KLayout picture of the routed fal layout
# ============================================================================

import pya

# Given as klayout -rd gds=... -rd layers=... -rd image=...
gds_file = gds
layer_file = layers
image_file = image

view = pya.LayoutView()
view.load_layout(gds_file, False)
view.load_layer_props(layer_file)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
# Metal layers M2 to M9 only; cell, well and boundary layers hide the wires
metals = {20, 30, 40, 50, 60, 70, 80, 90}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    properties.visible = properties.source_layer in metals and properties.source_datatype == 0
    node.next()
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1000, 750)
