import os
import re

import pya

# CLOCK NETS ABOVE THE LEAF LEVEL
# A clock net is a leaf net when it reaches the clock pin of a register or a
# memory. The others (trunk, nets into clock gates, buffers and partition
# clock pins) are drawn by layer on the macros' outlines.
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

components = design[design.index("\nCOMPONENTS"):design.index("END COMPONENTS")]
masters = {}
macros = []
for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", components, re.M):
    masters[name] = master
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((float(x) / units, float(y) / units, width, height))

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock")
outline_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
top.shapes(outline_layer).insert(pya.DBox(*die))
for x, y, width, height in macros:
    top.shapes(macro_layer).insert(pya.DBox(x, y, x + width, y + height))

metals = {"Metal1": 11, "Metal2": 12, "Metal3": 13, "Metal4": 14, "Metal5": 15}
wire_layers = {name: layout.layer(number, 0) for name, number in metals.items()}

nets = design[design.index("\nNETS"):design.index("END NETS")]
upper = 0
pieces = {name: 0 for name in metals}
for block in re.split(r"\n\s*- ", nets)[1:]:
    if "+ USE CLOCK" not in block:
        continue
    header = block.split("+", 1)[0]
    leaf = False
    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", header):
        master = masters.get(instance, "")
        if pin in ("CLK", "A_CLK", "B_CLK") and ("df" in master or master.startswith("RM_")):
            leaf = True
    if leaf:
        continue
    upper += 1
    layer = None
    for line in block.split("\n"):
        match = re.search(r"(?:ROUTED|NEW) (Metal\d)( TAPER)? \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
        if not match or match.group(1) not in metals:
            continue
        x0, y0 = float(match.group(3)), float(match.group(4))
        x1 = x0 if match.group(5) == "*" else float(match.group(5))
        y1 = y0 if match.group(6) == "*" else float(match.group(6))
        half = 0.1 if "ZOOM" in os.environ else 0.5 if match.group(1) in ("Metal4", "Metal5") else 1.0
        box = pya.DBox(min(x0, x1) / units - half, min(y0, y1) / units - half,
                       max(x0, x1) / units + half, max(y0, y1) / units + half)
        top.shapes(wire_layers[match.group(1)]).insert(box)
        pieces[match.group(1)] += 1

# METAL4 STRAPS
strap_layer = layout.layer(20, 0)
special = design[design.index("\nSPECIALNETS"):design.index("END SPECIALNETS")]
for width, x0, y0, x1, y1 in re.findall(r"(?:ROUTED|NEW) Metal4 (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", special):
    x0, y0 = float(x0), float(y0)
    x1 = x0 if x1 == "*" else float(x1)
    y1 = y0 if y1 == "*" else float(y1)
    half = float(width) / 2
    top.shapes(strap_layer).insert(pya.DBox((min(x0, x1) - half) / units, (min(y0, y1) - half) / units,
                                            (max(x0, x1) + half) / units, (max(y0, y1) + half) / units))

# PICTURE
# Wires are drawn wider than they are, so that single pieces stay visible.
# A window (ZOOM, in um) draws them at their own width, with the straps.
view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell_by_name("clock"), index)
styles = [(1, 0x000000, 0xffffff), (2, 0x203050, 0x6080c0), (20, 0x606060, 0x909090),
          (14, 0x30c030, 0x30c030), (15, 0xe0e020, 0xe0e020),
          (11, 0xff2020, 0xff2020), (12, 0xff2020, 0xff2020), (13, 0xff2020, 0xff2020)]
for number, fill, frame in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if number == 1 or (number == 20 and "ZOOM" not in os.environ) else 0
    properties.visible = number != 20 or "ZOOM" in os.environ
    properties.width = 3 if number in (11, 12, 13) else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
window = die
if "ZOOM" in os.environ:
    window = [float(value) for value in os.environ["ZOOM"].split()]
view.zoom_box(pya.DBox(*window))
width = int(os.environ.get("WIDTH", "1200"))
view.save_image(os.environ["OUT_IMAGE"], width, int(width * (window[3] - window[1]) / (window[2] - window[0])))
counts = ", ".join(f"{name} {count}" for name, count in pieces.items())
print(f"{upper} clock nets above the leaf level; wire pieces by layer: {counts}; wrote {os.environ['OUT_IMAGE']}")
