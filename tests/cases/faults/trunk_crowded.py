#!/usr/bin/env python3
# deliberate test bug: a rectangle of M6 on no net, one micron long, is drawn
# 0.040 um beside the middle of the longest M6 trunk wire, far from its pins
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import trunk_spacing

GAP_UM = 0.040
LENGTH_UM = 1.0
LAYER = "M6"

if len(sys.argv) != 4:
    sys.exit("usage: trunk_crowded.py FINAL_DEF GDS BAD_GDS")
def_path, gds_path, bad_path = sys.argv[1:]

design = trunk_spacing.read_def(def_path)
technology, _ = trunk_spacing.read_technology(trunk_spacing.TECH_LEF)
layer_map = trunk_spacing.read_layer_map(trunk_spacing.LAYER_MAP)

longest = None
for net in design["nets"]:
    for route in net["routes"]:
        if route["layer"] != LAYER or route["taper"]:
            continue
        for (x0, y0, _), (x1, y1, _) in zip(route["points"], route["points"][1:]):
            length = abs(x1 - x0) + abs(y1 - y0)
            if longest is None or length > longest[0]:
                longest = (length, net["name"], x0, y0, x1, y1)
if longest is None:
    sys.exit(f"trunk_crowded: no {LAYER} trunk wire in {def_path}")
length, name, x0, y0, x1, y1 = longest
if length < (2 * trunk_spacing.PIN_REACH_UM + 2 * LENGTH_UM) * design["dbu"]:
    sys.exit(f"trunk_crowded: the longest {LAYER} trunk wire is {length / design['dbu']} um, too short to stay clear of its pins")

layout = db.Layout()
layout.read(gds_path)
units = 1.0 / layout.dbu
scale = round(units / design["dbu"])
half_width = round(technology[LAYER]["width"] * units / 2)
gap = round(GAP_UM * units)
half_length = round(LENGTH_UM * units / 2)
x = (x0 + x1) // 2 * scale
y = (y0 + y1) // 2 * scale

# the rectangle lies above a horizontal wire and to the right of a vertical one
near = half_width + gap
if y0 == y1:
    box = db.Box(x - half_length, y + near, x + half_length, y + near + 2 * half_width)
else:
    box = db.Box(x + near, y - half_length, x + near + 2 * half_width, y + half_length)
layout.top_cell().shapes(layout.layer(*layer_map[LAYER])).insert(box)
layout.write(bad_path)
print(f"trunk_crowded: {box.to_dtype(layout.dbu)} on {LAYER}, {GAP_UM} um beside {name}")
