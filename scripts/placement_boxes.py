"""Boxes of a placed database for the layout picture: openroad -python -exit placement_boxes.py DATABASE JSON."""

import json
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
unit = block.getDefUnits()


def box(rect):
    return [rect.xMin() / unit, rect.yMin() / unit, rect.xMax() / unit, rect.yMax() / unit]


shapes = {"die": box(block.getDieArea()), "macros": [], "flops": [], "cells": [], "pins": []}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        shapes["macros"].append(box(inst.getBBox()))
    elif master.getType() in ("CORE_WELLTAP", "ENDCAP") or master.isFiller():
        continue
    elif master.getName().startswith(("SDF", "DFF", "ICG")):
        shapes["flops"].append(box(inst.getBBox()))
    else:
        shapes["cells"].append(box(inst.getBBox()))
# Signal pins only, grown to a micron so that they show
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            left, bottom, right, top = box(shape)
            shapes["pins"].append([left - 0.5, bottom - 0.5, right + 0.5, top + 0.5])

with open(sys.argv[2], "w") as stream:
    json.dump(shapes, stream)
