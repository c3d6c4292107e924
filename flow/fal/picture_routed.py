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
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1000, 750)
