"""Routed layout picture from a GDS, drawn with KLayout: $PYTHON_EXE layout_picture.py GDS PNG WIDTH."""

import sys

import klayout.db as db
import klayout.lay as lay

gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# Metal layers of the ASAP7 stream map, lowest first, so that upper metal draws on top
# M6 is left out, since its supply straps would cover the whole block.
metals = [
    ("M2", 20, 0x4060d0),
    ("M3", 30, 0x30a030),
    ("M4", 40, 0xd09020),
    ("M5", 50, 0xd03030),
    ("M7", 70, 0x20a0a0),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("cell-box-text-font", "0")
view.set_config("ghost-cells-visible", "false")
view.load_layout(gds, False)
view.max_hier()
view.clear_layers()
for name, number, color in metals:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.name = name
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()

layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
if box.empty():
    sys.exit(f"{gds}: empty top cell")
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"{png}: {width} x {height} px from {gds}")
