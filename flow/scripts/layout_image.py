# Layout picture from a DEF. With IMAGE_WIRES (a list of routing layers), the routed wires of those
# layers are drawn over the cells, each layer in a colour of its own.
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
demand_file = sys.argv[3] if len(sys.argv) > 3 else None

# Read the DEF with the technology, cell and macro LEFs
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["IMAGE_LEFS"].split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
# Supply wiring goes to layers of its own (datatype 5), so that a routing layer holds only signal wires
options.lefdef_config.special_routing_suffix = ".SPECIAL"
options.lefdef_config.special_routing_datatype = 5
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()


def find_layer(name):
    """The index of the layer that carries this name, alone or among the names the reader merged"""
    for index in layout.layer_indexes():
        if name in layout.get_info(index).name.split(";"):
            return index
    return None


# Draw macros and cells as boxes, with the M9 straps and the pins
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
macros = picture.layer(1, 0, "macros")
cells = picture.layer(2, 0, "cells")
straps = picture.layer(3, 0, "straps")
pins = picture.layer(4, 0, "pins")
canvas.shapes(picture.layer(5, 0, "outline")).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("fakeram"):
        canvas.shapes(macros).insert(instance.bbox())
    elif not name.upper().startswith(("VIA", "TAPCELL", "FILLER", "DECAP")):
        canvas.shapes(cells).insert(instance.bbox())
wire_layers = os.environ.get("IMAGE_WIRES", "").split()
for source, target in ((() if wire_layers else (("M9.SPECIAL", straps),)) + (("M4.PIN", pins), ("M5.PIN", pins))):
    index = find_layer(source)
    if index is not None:
        canvas.shapes(target).insert(top.shapes(index))

# Routed wires, lowest layer first
wire_colors = (0x40a040, 0xd04080, 0x30b0d0, 0xe0a020, 0x8050c0, 0xc03030)
for number, name in enumerate(wire_layers):
    index = find_layer(name)
    if index is None:
        sys.exit(f"layout_image: the DEF has no layer {name}")
    canvas.shapes(picture.layer(10 + number, 0, name)).insert(top.shapes(index))

# Shade the bins whose horizontal wire demand passes 75% and 100% of the tracks per um
if demand_file:
    limit = float(os.environ["DEMAND_TRACKS"])
    busy = picture.layer(6, 0, "demand_busy")
    over = picture.layer(7, 0, "demand_over")
    scale = 1.0 / picture.dbu
    with open(demand_file) as handle:
        next(handle)
        for line in handle:
            x0, y0, x1, y1, horizontal, _ = (float(value) for value in line.split(","))
            box = db.Box(int(x0 * scale), int(y0 * scale), int(x1 * scale), int(y1 * scale))
            if horizontal > limit:
                canvas.shapes(over).insert(box)
            elif horizontal > 0.75 * limit:
                canvas.shapes(busy).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for layer, color, pattern in ((5, 0x000000, 1), (2, 0x6d8cc0, 0), (1, 0x505050, 0), (3, 0xb04040, 5), (4, 0xe09000, 0),
                              (6, 0xf0a000, 2), (7, 0xe00000, 2)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
for number, name in enumerate(wire_layers):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{10 + number}/0@1"
    properties.fill_color = wire_colors[number % len(wire_colors)]
    properties.frame_color = wire_colors[number % len(wire_colors)]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1200, 800)
print(f"layout_image: wrote {png_file}")
