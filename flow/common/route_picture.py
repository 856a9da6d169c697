# usage: route_picture.py [--wires M2,M3,...] [--note TEXT] [--width PIXELS] LAYOUT.def PICTURE.png LEF...
import argparse
import os
import re

import numpy
import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--wires", default="", help="routing layers whose signal wires are drawn, comma separated")
parser.add_argument("--note", default="", help="run and commit for the title")
parser.add_argument("--width", type=int, default=1000)
parser.add_argument("layout_file")
parser.add_argument("picture")
parser.add_argument("lefs", nargs="+")
args = parser.parse_args()
wire_layers = [name for name in args.wires.split(",") if name]
for path in [args.layout_file] + args.lefs:
    if not os.path.isfile(path):
        raise SystemExit(f"route_picture: no file {path}")

# READ
# Vias, obstructions and special nets stay out of the read, so the supply grid is not drawn and a
# routed top loads in seconds.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = args.lefs
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_via_geometry = False
lefdef.produce_special_routing = False
lefdef.produce_obstructions = False
lefdef.produce_lef_pins = False
lefdef.produce_blockages = False
lefdef.produce_placement_blockages = False
lefdef.produce_fills = False
lefdef.produce_regions = False
lefdef.produce_labels = False
lefdef.net_property_name = None
lefdef.pin_property_name = 1

layout = db.Layout()
layout.read(args.layout_file, options)
top = layout.top_cell()
dbu = layout.dbu
layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}
missing = [name for name in wire_layers if name not in layers or top.shapes(layers[name]).is_empty()]
if missing:
    raise SystemExit(f"route_picture: no {', '.join(missing)} wires in {args.layout_file}")

die = db.Box()
for shape in top.shapes(layers["OUTLINE"]).each():
    die += shape.bbox()
if die.empty():
    raise SystemExit(f"route_picture: no die area in {args.layout_file}")

# SCALE
# Marks and text are sized in pixels of the picture, so they read the same at both levels.
margin_px = 16
char_px = 9
scale = die.width() / (args.width - 2 * margin_px)


def px(count):
    return int(round(count * scale))


# PAINT LAYERS
# A layer per stage and color, drawn in stage order
FILL, CELLS, WIRES, PINS, BACKING, FRAMES, DIE, LEGEND = 0, 1, 2, 20, 21, 22, 23, 24
paint = {}


def canvas(stage, color):
    if (stage, color) not in paint:
        paint[(stage, color)] = layout.layer(db.LayerInfo(f"PICTURE.{len(paint)}"))
    return top.shapes(paint[(stage, color)])


def label(stage, color, string, x, y, centered=False):
    text = db.Text(string, db.Trans(x, y))
    text.font = 0
    if centered:
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
    canvas(stage, color).insert(text)


def outline(box, width):
    return db.Region(box) - db.Region(box.enlarged(-width, -width))


# CELLS AND MACROS
# Components carry their instance name, vias do not. A component without an outline has no LEF
# among the ones given, and the reader would only warn about it. A block or SRAM is any instance
# taller than a few rows. Fillers, tap cells and decaps are left out because they would shade the
# whole core.
macro_height = 2.0 / dbu
no_logic = re.compile(r"^(FILLER|TAPCELL|DECAP)")
macros = {}
no_lef = set()
cell_x, cell_y, cell_area = [], [], []
for instance in top.each_inst():
    if instance.property(1) is None:
        continue
    box = instance.bbox()
    master = instance.cell.name
    if box.empty():
        no_lef.add(master)
        continue
    if box.height() > macro_height:
        name = str(instance.property(1)).replace("\\", "")
        macros.setdefault(master, []).append((name, instance.trans, box))
    elif not no_logic.match(master):
        center = box.center()
        cell_x.append(center.x)
        cell_y.append(center.y)
        cell_area.append(box.area())

if no_lef:
    raise SystemExit(f"route_picture: no LEF for {', '.join(sorted(no_lef))}")

# STANDARD CELL DENSITY
# Cell area per tile of four pixels, in four shades
tile = px(4)
shades = [0xDCE9D5, 0xAFD0A2, 0x78AD6F, 0x3F7F4A]
columns = die.width() // tile + 1
rows = die.height() // tile + 1
density = numpy.zeros((rows, columns))
if cell_area:
    column_index = ((numpy.array(cell_x) - die.left) // tile).clip(0, columns - 1)
    row_index = ((numpy.array(cell_y) - die.bottom) // tile).clip(0, rows - 1)
    numpy.add.at(density, (row_index, column_index), numpy.array(cell_area, float))
    density /= float(tile) ** 2
level = numpy.ceil(density.clip(0, 1) * len(shades)).astype(int)
for shade, color in enumerate(shades, 1):
    region = db.Region()
    for row, column in zip(*numpy.nonzero(level == shade)):
        left = die.left + int(column) * tile
        bottom = die.bottom + int(row) * tile
        region.insert(db.Box(left, bottom, min(left + tile, die.right), min(bottom + tile, die.top)))
    canvas(CELLS, color).insert(region.merged())

# MACROS
# Pale fill, a frame and a mark in the master's lower left corner, so that a mirrored copy shows.
# The label is the instance name and its DEF orientation, or the orientation alone where the name
# does not fit. It stands on a patch of the fill to stay readable over wires.
orientations = ["N", "W", "S", "E", "FS", "FE", "FN", "FW"]
palette = [(0xC9D6EA, 0x3E5E8E), (0xEBD9A8, 0x8A6A20), (0xE3C6D8, 0x7A3A60), (0xD0E4E4, 0x2E6E6E)]
mark = px(12)
macro_legend = []
for index, (master, placed) in enumerate(sorted(macros.items(), key=lambda item: -item[1][0][2].area())):
    fill, frame = palette[index % len(palette)]
    macro_legend.append((fill, frame, f"{master} ({len(placed)})"))
    origin = layout.cell(layout.cell_by_name(master)).bbox().p1
    triangle = db.Polygon([origin, origin + db.Vector(mark, 0), origin + db.Vector(0, mark)])
    for name, trans, box in placed:
        canvas(FILL, fill).insert(box)
        canvas(FRAMES, frame).insert(outline(box, px(1)))
        canvas(FRAMES, frame).insert(triangle.transformed(trans))
        orientation = orientations[trans.rot]
        for string in (f"{name} {orientation}", orientation):
            if px(char_px * (len(string) + 2)) < box.width():
                center = box.center()
                half_width = px(char_px * len(string) / 2 + 4)
                canvas(BACKING, fill).insert(db.Box(center.x - half_width, center.y - px(10),
                                                    center.x + half_width, center.y + px(10)))
                label(FRAMES, frame, string, center.x, center.y, centered=True)
                break

# WIRES
wire_colors = {"M1": 0x8080C0, "M2": 0x9FB7D9, "M3": 0x7FBF7F, "M4": 0xE3B25B, "M5": 0xC86FC8, "M6": 0x5F9EA0,
               "M7": 0xD04040}
for offset, name in enumerate(wire_layers):
    canvas(WIRES + offset, wire_colors.get(name, 0x606060)).insert(top.shapes(layers[name]))

# PINS
# The pins are far below a pixel, so each signal pin gets a tick outside the die edge nearest to it
pin_color = 0x8E1B1B
tick = px(8)
gap = px(2)
pin_layers = set()
for name, index in layers.items():
    if not name.endswith(".PIN"):
        continue
    for shape in top.shapes(index).each():
        if str(shape.property(1)) in ("VDD", "VSS"):
            continue
        pin_layers.add(name.removesuffix(".PIN"))
        box = shape.bbox()
        distances = [box.left - die.left, die.right - box.right, box.bottom - die.bottom, die.top - box.top]
        edge = distances.index(min(distances))
        if edge == 0:
            marker = db.Box(die.left - gap - tick, box.bottom, die.left - gap, box.top)
        elif edge == 1:
            marker = db.Box(die.right + gap, box.bottom, die.right + gap + tick, box.top)
        elif edge == 2:
            marker = db.Box(box.left, die.bottom - gap - tick, box.right, die.bottom - gap)
        else:
            marker = db.Box(box.left, die.top + gap, box.right, die.top + gap + tick)
        canvas(PINS, pin_color).insert(marker)

canvas(DIE, 0x404040).insert(outline(die, px(1)))

# TITLE AND LEGEND
# Entries run left to right under the die and wrap at the picture's width
text_color = 0x202020
swatch = px(12)
entries = [([db.Box(0, 0, swatch, swatch)], [(fill, frame)], string) for fill, frame, string in macro_legend]
if macro_legend:
    corner = db.Polygon([db.Point(0, 0), db.Point(swatch, 0), db.Point(0, swatch)])
    entries.append(([corner], [(0x606060, 0x606060)], "master's lower left corner"))
if cell_area:
    boxes = [db.Box(step * swatch, 0, (step + 1) * swatch, swatch) for step in range(len(shades))]
    entries.append((boxes, [(color, color) for color in shades],
                    f"standard cell area per {tile * dbu:.1f} um tile, up to 25, 50, 75 and 100%"))
for name in wire_layers:
    color = wire_colors.get(name, 0x606060)
    entries.append(([db.Box(0, 0, swatch, swatch)], [(color, color)], f"{name} signal wires"))
if pin_layers:
    entries.append(([db.Box(0, 0, swatch, swatch)], [(pin_color, pin_color)],
                    f"pins on {', '.join(sorted(pin_layers))}, marked outside the edge"))
entries.append(([], [], "supply grid not drawn"))

title = f"{top.name}, {os.path.basename(args.layout_file)}"
if args.note:
    title += f", {args.note}"
line = px(22)
x = die.left
y = die.bottom - px(margin_px) - line
label(LEGEND, text_color, title, x, y)
y -= line
for shapes, colors, string in entries:
    width = max([shape.bbox().right for shape in shapes] + [0]) + px(6) + px(char_px * len(string))
    if x + width > die.right and x > die.left:
        x = die.left
        y -= line
    for shape, (fill, frame) in zip(shapes, colors):
        canvas(LEGEND, fill).insert(shape.moved(x, y + px(3)))
    if shapes:
        x += max(shape.bbox().right for shape in shapes) + px(6)
    label(LEGEND, text_color, string, x, y)
    x += px(char_px * len(string)) + px(24)
frame_box = db.Box(die.left - px(margin_px), y - px(10), die.right + px(margin_px), die.top + px(margin_px))

# DRAW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-lazy-rendering", "false")
view.set_config("default-font-size", "1")
view.show_layout(layout, False)
view.clear_layers()
for (stage, color), index in sorted(paint.items()):
    node = lay.LayerPropertiesNode()
    node.source_layer_index = index
    node.source_cellview = 0
    node.fill_color = color
    node.frame_color = color
    node.text_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()

height = int(round(args.width * frame_box.height() / frame_box.width()))
view.save_image_with_options(args.picture, args.width, height, 1, 1, 0, frame_box.to_dtype(dbu), False)
print(f"route_picture: {args.picture}, {args.width} x {height} pixels, {len(cell_area)} standard cells, "
      f"{sum(len(placed) for placed in macros.values())} macros, wires on {', '.join(wire_layers) or 'no layer'}")
