# ============================================================================
# picture_units.py -- KLayout picture of the fal cells by RTL unit
# ============================================================================

import pya

# The box list and the image file are given as klayout -rd boxes=... -rd image=...
# and the caption, which names the run, as -rd title=...
boxes_file = boxes
image_file = image
caption = title.strip()
if not caption:
    raise ValueError("the picture needs a caption that names its run")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("fal")

# ============================================================================
# Styles
# ============================================================================

# Unit tag, legend name and colour, in legend order
units = [
    ("window0",   "window reader 0",          0x4e79a7),
    ("window1",   "window reader 1",          0x76b7b2),
    ("interp0",   "interpolator 0",           0x59a14f),
    ("interp1",   "interpolator 1",           0x9c755f),
    ("reader0",   "stitcher and fill 0",      0xf28e2b),
    ("reader1",   "stitcher and fill 1",      0xedc948),
    ("loops",     "timing and skew loops",    0xe15759),
    ("sequencer", "sequencer and address",    0xb07aa1),
    ("host",      "AHB and registers",        0xff9da7),
    ("clock",     "clock tree",               0x202020),
    ("other",     "other logic",              0xbab0ac),
]

# SRAM instance and its label
srams = {
    "u_buf0.u_bank0.u_macro": "reader 0\nbank 0",
    "u_buf0.u_bank1.u_macro": "reader 0\nbank 1",
    "u_buf1.u_bank0.u_macro": "reader 1\nbank 0",
    "u_buf1.u_bank1.u_macro": "reader 1\nbank 1",
    "u_state_mem.u_macro":    "state",
    "u_seed_mem.u_macro":     "seed",
}

# Layer, fill and frame colours, stipple (0 solid, 1 hollow), in drawing order
styles = {}
for number, (tag, name, colour) in enumerate(units):
    styles[tag] = (layout.layer(10 + number, 0), colour, colour, 0)
styles["sram"] = (layout.layer(2, 0), 0xe8e0d0, 0x5a4a30, 0)
styles["pin"]  = (layout.layer(3, 0), 0x000000, 0x000000, 0)
styles["die"]  = (layout.layer(4, 0), 0xffffff, 0x000000, 1)
styles["text"] = (layout.layer(5, 0), 0x000000, 0x000000, 0)

# ============================================================================
# Layout
# ============================================================================

# Text is drawn as polygons, so that it scales with the picture
font = pya.TextGenerator.default_generator()

def write(text, x, y, height, centred=False):
    lines = text.split("\n")
    pitch = int(1.4 * height / layout.dbu)
    if centred:
        y += (len(lines) - 1) * pitch // 2 - int(0.45 * height / layout.dbu)
    for row, line in enumerate(lines):
        region = font.text(line, layout.dbu, height / font.dheight())
        shift = region.bbox().width() // 2 if centred else 0
        top.shapes(styles["text"][0]).insert(region.moved(x - shift, y - row * pitch))

# Ports are widened to 1.5 um marks so that they show at this scale
with open(boxes_file) as handle:
    for line in handle:
        kind, name, *corners = line.split()
        x0, y0, x1, y1 = (int(value) for value in corners)
        if kind == "die":
            die = pya.Box(x0, y0, x1, y1)
            top.shapes(styles["die"][0]).insert(die)
        elif kind == "sram":
            top.shapes(styles["sram"][0]).insert(pya.Box(x0, y0, x1, y1))
            write(srams[name], (x0 + x1) // 2, (y0 + y1) // 2, 2.6, True)
        elif kind == "pin":
            x, y = (x0 + x1) // 2, (y0 + y1) // 2
            top.shapes(styles["pin"][0]).insert(pya.Box(x - 750, y - 750, x + 750, y + 750))
        else:
            top.shapes(styles[name][0]).insert(pya.Box(x0, y0, x1, y1))

# ============================================================================
# Legend
# ============================================================================

# Three columns under the die, then the caption
columns = 3
column_width = die.width() // columns
row_height = 4500
swatch = 2800
for number, (tag, name, _) in enumerate(units):
    column, row = number % columns, number // columns
    x = die.left + column * column_width
    y = die.bottom - 4000 - (row + 1) * row_height
    top.shapes(styles[tag][0]).insert(pya.Box(x, y, x + swatch, y + swatch))
    write(name, x + swatch + 1000, y + 300, 2.4)
rows = (len(units) + columns - 1) // columns
write(caption, die.left, die.bottom - 4000 - (rows + 1) * row_height + 300, 2.4)

# ============================================================================
# Image
# ============================================================================

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for layer, fill, frame, stipple in styles.values():
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = "%d/%d@1" % (info.layer, info.datatype)
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = stipple
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# The frame keeps a margin of 2 um around the die and legend
extent = top.dbbox().enlarged(2.0, 2.0)
width = 1000
height = int(round(width * extent.height() / extent.width()))
view.save_image_with_options(image_file, width, height, 0, 1, 0, extent, False)
