"""Layout picture from placement_boxes.py's JSON, drawn with KLayout: $PYTHON_EXE placement_picture.py JSON PNG WIDTH."""

import json
import sys

import klayout.db as db
import klayout.lay as lay

shapes = json.load(open(sys.argv[1]))
width = int(sys.argv[3])

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
colors = {"die": 0x808080, "macros": 0x3060c0, "cells": 0x40a040, "flops": 0xd09020, "pins": 0xd02020}
layers = {}
for number, name in enumerate(colors):
    layers[name] = layout.layer(number + 1, 0)
    for left, bottom, right, top_edge in ([shapes[name]] if name == "die" else shapes[name]):
        top.shapes(layers[name]).insert(db.DBox(left, bottom, right, top_edge))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
for name, color in colors.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(colors).index(name) + 1}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if name == "die" else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
die = shapes["die"]
height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(sys.argv[2], width, height)
