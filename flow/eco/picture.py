import os
import re
import sys

import pya

# OUTLINES
# Macros and cells from the routed DEF with their LEF sizes, the ECO's cells
# from the stage's list, and the wires of the nets that it routed.
sizes = {}
for path in os.environ["LEFS"].split():
    with open(path) as lef:
        text = lef.read()
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))

with open(os.environ["IN_DEF"]) as def_file:
    design = def_file.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", design).groups()]

def db_name(name):
    return name.replace("/", "\\/").replace("[", "\\[").replace("]", "\\]")

with open(os.environ["CELLS"]) as cells_file:
    new_cells = {db_name(line.split()[0]) for line in cells_file if line.strip()}
with open(os.environ["CHANGED_NETS"]) as nets_file:
    changed_nets = {line.strip() for line in nets_file if line.strip()}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
cell_layer = layout.layer(3, 0)
new_layer = layout.layer(4, 0)
wire_layer = layout.layer(5, 0)
top.shapes(die_layer).insert(pya.DBox(*die))

components = design[design.index("\nCOMPONENTS "):design.index("\nEND COMPONENTS")]
found = 0
for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", components, re.M):
    if master not in sizes or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = float(x) / units, float(y) / units
    if name in new_cells:
        # Marked large enough to be seen on the whole die
        top.shapes(new_layer).insert(pya.DBox(x0 - 4, y0 - 4, x0 + width + 4, y0 + height + 4))
        found += 1
    elif master.startswith("sg13g2_"):
        top.shapes(cell_layer).insert(pya.DBox(x0, y0, x0 + width, y0 + height))
    else:
        top.shapes(macro_layer).insert(pya.DBox(x0, y0, x0 + width, y0 + height))
if found != len(new_cells):
    sys.exit(f"{len(new_cells) - found} of the ECO's cells are not in {os.environ['IN_DEF']}")

nets = design[design.index("\nNETS "):design.index("\nEND NETS")]
segments = 0
for entry in nets.split("\n    - ")[1:]:
    name = entry.split()[0]
    if name not in changed_nets:
        continue
    for path in re.split(r"\+ ROUTED|NEW", entry)[1:]:
        points = []
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path):
            previous = points[-1] if points else (None, None)
            px = previous[0] if x == "*" else float(x) / units
            py = previous[1] if y == "*" else float(y) / units
            points.append((px, py))
        for start, end in zip(points, points[1:]):
            top.shapes(wire_layer).insert(pya.DPath([pya.DPoint(*start), pya.DPoint(*end)], 1.5))
            segments += 1

# PICTURE
view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell_by_name("eco"), index)
for layer, fill, frame, pattern in ((die_layer, 0x000000, 0xffffff, 1), (macro_layer, 0x4060a0, 0x80a0ff, 0),
                                    (cell_layer, 0x505050, 0x505050, 0), (wire_layer, 0xffa020, 0xffa020, 0),
                                    (new_layer, 0xff2020, 0xff2020, 0)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
width = 1400
view.save_image(os.environ["OUT_IMAGE"], width, int(width * (die[3] - die[1]) / (die[2] - die[0])))
print(f"{found} new cells and {segments} wire segments of {len(changed_nets)} routed nets; wrote {os.environ['OUT_IMAGE']}")
