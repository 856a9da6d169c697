# usage: route_picture.py LAYOUT.def PICTURE.png LEF...
# Draws the signal wires of a routed layout by layer, with macro and block outlines, without the supply grid.
import sys

import klayout.db as db
import klayout.lay as lay

layout_file, picture, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_special_routing = False
lefdef.produce_lef_pins = False
lefdef.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(layout_file, options, True)
view.max_hier()
view.add_missing_layers()

# Wires by layer, macros and slices as pale fills
colors = {"M2": 0x9FB7D9, "M3": 0x7FBF7F, "M4": 0xE3B25B, "M5": 0xC86FC8, "M6": 0x5F9EA0, "M7": 0xD04040,
          "M4.OBS": 0xEFE3C8, "M6.OBS": 0xDCE4F0}
for layer in view.each_layer():
    name = layer.source.split(" ")[0].split("@")[0]
    layer.visible = name in colors
    if name in colors:
        layer.fill_color = colors[name]
        layer.frame_color = colors[name]
        layer.dither_pattern = 0
        layer.transparent = False

view.zoom_fit()
view.save_image(picture, 800, 600)
