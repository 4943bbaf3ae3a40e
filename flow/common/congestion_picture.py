import os
import re
import sys

import pya

# OUTLINES
# The die and the macros come from the DEF and the macros' LEF sizes, and the
# gcell edges over capacity from the global router's congestion report.
sizes = {}
for path in os.environ["MACRO_LEFS"].split():
    with open(path) as lef:
        text = lef.read()
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))

with open(os.environ["IN_DEF"]) as def_file:
    design = def_file.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", design).groups()]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
edge_layer = layout.layer(3, 0)
top.shapes(die_layer).insert(pya.DBox(*die))

macros = 0
for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", design, re.M):
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = float(x) / units, float(y) / units
    top.shapes(macro_layer).insert(pya.DBox(x0, y0, x0 + width, y0 + height))
    macros += 1

edges = 0
tracks = 0
# The router writes no report where it leaves no edge over capacity.
text = ""
if os.path.exists(os.environ["REPORT"]):
    with open(os.environ["REPORT"]) as report:
        text = report.read()
for over, x0, y0, x1, y1 in re.findall(r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
    top.shapes(edge_layer).insert(pya.DBox(float(x0), float(y0), float(x1), float(y1)))
    edges += 1
    tracks += int(over)
if edges != text.count("violation type"):
    sys.exit("unread entries in " + os.environ["REPORT"])

# PICTURE
view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell_by_name("congestion"), index)
for layer, fill, frame, pattern in ((die_layer, 0x000000, 0xffffff, 1), (macro_layer, 0x4060a0, 0x80a0ff, 0),
                                    (edge_layer, 0xff2020, 0xff2020, 0)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = 2 if layer == edge_layer else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
width = 1200
view.save_image(os.environ["OUT_IMAGE"], width, int(width * (die[3] - die[1]) / (die[2] - die[0])))
print(f"{macros} macros, {edges} gcell edges over capacity by {tracks} tracks; wrote {os.environ['OUT_IMAGE']}")
