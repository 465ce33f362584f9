# Layout picture from a DEF
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]

# Read the DEF with the technology, cell and macro LEFs
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["IMAGE_LEFS"].split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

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
for source, target in (("M9", straps), ("M4.PIN", pins), ("M5.PIN", pins)):
    index = layout.find_layer(source)
    if index is not None:
        canvas.shapes(target).insert(top.shapes(index))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for layer, color, pattern in ((5, 0x000000, 1), (2, 0x6d8cc0, 0), (1, 0x505050, 0), (3, 0xb04040, 5), (4, 0xe09000, 0)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1200, 800)
print(f"layout_image: wrote {png_file}")
