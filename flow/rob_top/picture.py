# usage: picture.py LAYOUT.def PICTURE.png LEF...
# Draws the cell and macro outlines and the pins of a placed layout, without the supply grid.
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
lefdef.produce_obstructions = False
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

# Macros and cells as outlines, pins in red
for layer in view.each_layer():
    name = layer.source
    layer.visible = name.startswith("OUTLINE") or ".PIN" in name or "PIN" in name
    if "PIN" in name:
        layer.fill_color = 0xD02020
        layer.frame_color = 0xD02020
    else:
        layer.fill_color = 0x4070C0
        layer.frame_color = 0x203060
        layer.dither_pattern = 1

view.zoom_fit()
view.save_image(picture, 640, 560)
