# usage: picture.py LAYOUT.def PICTURE.png LEF...
# Draws the cells, the macros and the pins of a placed layout, without the supply grid.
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
lefdef.produce_blockages = False
lefdef.produce_lef_pins = False
lefdef.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(layout_file, options, True)
view.max_hier()
view.add_missing_layers()

# Cells as outlines, slices (M6 obstruction) and SRAMs (M4 obstruction) filled, pins in red
colors = {"OUTLINE": 0x203060, "M6.OBS": 0xB8C8E0, "M4.OBS": 0xE0C890, "M7.PIN": 0xD02020, "M4.PIN": 0xD02020,
          "M6.PIN": 0xD02020}
for layer in view.each_layer():
    name = layer.source.split(" ")[0]
    layer.visible = name in colors
    if name in colors:
        layer.fill_color = colors[name]
        layer.frame_color = colors[name]
        layer.dither_pattern = 1 if name == "OUTLINE" else 0

view.zoom_fit()
view.save_image(picture, 640, 560)
