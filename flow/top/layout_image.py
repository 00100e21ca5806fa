# ----------------------------------------------------------------------------
# layout_image.py  Placed top as a PNG, cells coloured by block
# ----------------------------------------------------------------------------
# Reads the box list that image.tcl writes (group x0 y0 x1 y1, in um) and
# draws it with KLayout: macros as outlines, standard cells filled in the
# colour of their block. Usage: python3 layout_image.py BOXES PNG
import sys

import klayout.db as kdb
import klayout.lay as klay

# ----------------------------------------------------------------------------
# Groups and colours
# ----------------------------------------------------------------------------
GROUPS = {
    "die":        (0,  0x808080, False),
    "tile":       (1,  0x4a90d9, False),
    "sram":       (2,  0x9acd32, False),
    "column":     (3,  0xffa500, True),
    "centre":     (4,  0xff3030, True),
    "west":       (5,  0xd040ff, True),
    "buffer":     (6,  0xffffff, True),
    "tap":        (7,  0x505050, True),
    "trunk":      (8,  0x00ffff, True),
}

boxes_path, image_path = sys.argv[1], sys.argv[2]

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("gnn_top")
layers = {name: layout.layer(number, 0) for name, (number, _, _) in GROUPS.items()}

with open(boxes_path) as boxes:
    for line in boxes:
        if line.startswith("#"):
            continue
        group, *coords = line.split()
        x0, y0, x1, y1 = (round(float(value) / layout.dbu) for value in coords)
        top.shapes(layers[group]).insert(kdb.Box(x0, y0, x1, y1))

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
view = klay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "gnn_top"
for name, (number, colour, filled) in GROUPS.items():
    properties = klay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.name = name
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0 if filled else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
die = top.dbbox()
width = 3000
height = int(width * die.height() / die.width()) + 40
view.save_image(image_path, width, height)
print(f"Wrote {image_path} ({width} x {height})")
