import argparse
import fnmatch
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--raw-lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--reserved-phase", type=int, required=True)
parser.add_argument("--reserved-period", type=int, required=True)
parser.add_argument("--west", required=True)
parser.add_argument("--east", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


# TECHNOLOGY
# Metal5 pitch, width and spacing by width at the longest parallel run, and
# the GDS layer of each routing layer from the kit's map.
tech = open(args.tech_lef).read()
metal5 = re.search(r"^LAYER Metal5\b(.*?)^END Metal5", tech, re.S | re.M).group(1)
pitch = float(re.search(r"PITCH\s+([\d.]+)", metal5).group(1))
width = float(re.search(r"\bWIDTH\s+([\d.]+)\s*;", metal5).group(1))
spacing_by_width = []
for row in re.finditer(r"WIDTH\s+([\d.]+)((?:\s+[\d.]+)+)\s*;?", re.search(r"SPACINGTABLE(.*?);", metal5, re.S).group(1)):
    spacing_by_width.append((float(row.group(1)), float(row.group(2).split()[-1])))

routing_layers = re.findall(r"^LAYER (\S+)\s+TYPE\s+ROUTING", tech, re.M)
gds_layer = {}
pin_layer = {}
for line in open(args.map):
    fields = line.split()
    if len(fields) < 4 or fields[0] not in routing_layers:
        continue
    purposes = fields[1].split(",")
    if "NET" in purposes:
        gds_layer[fields[0]] = (int(fields[2]), int(fields[3]))
    elif purposes[0] == "PIN":
        pin_layer[fields[0]] = (int(fields[2]), int(fields[3]))

# RAW ABSTRACT
raw = open(args.raw_lef).read()
head = raw[:raw.index("MACRO ")]
head = "\n".join(line for line in head.splitlines() if not line.startswith("#")) + "\n"
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", raw)
die_width, die_height = float(size.group(1)), float(size.group(2))
design = re.search(r"^MACRO (\S+)", raw, re.M).group(1)
pins = {}
for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", raw, re.S | re.M):
    pins[match.group(1)] = match.group(0)

# MERGED LAYOUT
layout = kdb.Layout()
layout.read(args.gds)
dbu = layout.dbu
top = layout.cell(design)
if top is None:
    sys.exit(f"no cell {design} in {args.gds}")


def flat(layer_name):
    region = kdb.Region()
    for layer, datatype in [gds_layer[layer_name]] + ([pin_layer[layer_name]] if layer_name in pin_layer else []):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec(index))
    return region.merged()


def used(layer_name):
    index = layout.find_layer(*gds_layer[layer_name])
    return index is not None and not top.begin_shapes_rec(index).at_end()


def units(value):
    return int(round(value / dbu))


die = kdb.Box(0, 0, units(die_width), units(die_height))

# SIGNAL PINS
# Every signal pin lies on the edge its group names, on a routing layer.
west = args.west.split()
east = args.east.split()
signal_pins = []
for name, text in pins.items():
    if re.search(r"USE (POWER|GROUND)", text):
        continue
    signal_pins.append(name)
    rects = [tuple(float(v) for v in m.groups()) for m in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", text)]
    on_west = any(fnmatch.fnmatchcase(name, pattern) for pattern in west)
    on_east = any(fnmatch.fnmatchcase(name, pattern) for pattern in east)
    if on_west == on_east or not rects:
        fail(f"pin {name} has no single edge")
        continue
    edge = "west" if on_west else "east"
    for x0, y0, x1, y1 in rects:
        if (edge == "west" and x0 != 0) or (edge == "east" and abs(x1 - die_width) > 1e-6):
            fail(f"pin {name} at x {x0} to {x1} um is not on the {edge} edge")

# SUPPLY PINS
# The supplies are offered on TopMetal2 only, one rectangle per strap, and
# every strap must be drawn in the GDS.
topmetal2 = flat("TopMetal2")
supply_rects = {}
strap_region = kdb.Region()
for name in ("VDD", "VSS"):
    if name not in pins:
        fail(f"no supply pin {name}")
        continue
    region = kdb.Region()
    for port in re.finditer(r"LAYER TopMetal2 ;(.*?)(?=LAYER|END)", pins[name], re.S):
        for m in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", port.group(1)):
            region.insert(kdb.Box(*(units(float(v)) for v in m.groups())))
    region.merge()
    if region.is_empty():
        fail(f"supply pin {name} has no TopMetal2 strap")
    missing = region - topmetal2
    if not missing.is_empty():
        fail(f"supply pin {name}: {missing.count()} pieces of strap not in the GDS, first at {missing.bbox()}")
    supply_rects[name] = sorted((box.left, box.bottom, box.right, box.top) for box in (polygon.bbox() for polygon in region.each()))
    strap_region += region
    print(f"{name}: {region.count()} TopMetal2 straps")

# RESERVED METAL5 TRACKS
# A track wire of minimum width on each reserved track. No Metal5 shape of the
# block, in any level of the hierarchy, may come nearer to it than the
# spacing that the technology asks for the shape's width.
half = units(width / 2)
first = units(args.reserved_phase * pitch)
period = units(args.reserved_period * pitch)
tracks = kdb.Region()
track_centres = list(range(first, die.top - half + 1, period))
for y in track_centres:
    tracks.insert(kdb.Box(die.left, y - half, die.right, y + half))

# The parts of a width class are those that survive shrinking by just under
# half the width and growing back.
metal5_shapes = flat("Metal5")
narrowest_spacing = spacing_by_width[0][1]
for min_width, space in spacing_by_width:
    shapes = metal5_shapes
    if min_width > 0:
        shrink = units(min_width / 2) - 1
        shapes = metal5_shapes.sized(-shrink).sized(shrink) & metal5_shapes
    near = shapes & tracks.sized(0, units(space), 2)
    if not near.is_empty():
        boxes = [str(polygon.bbox()) for polygon in list(near.each())[:5]]
        fail(f"{near.count()} Metal5 shapes of width {min_width} um or more within {space} um of a reserved track: {' '.join(boxes)}")
print(f"reserved tracks: {len(track_centres)} at y = {first * dbu:.2f} + {period * dbu:.2f} k um, "
      f"{metal5_shapes.count()} Metal5 shapes judged")

# OBSTRUCTIONS
# Layers that the block uses are obstructed over the die. Metal5 leaves each
# reserved track open with its spacing, and the obstruction carries the
# minimum width, so that a track wire needs only the minimum spacing to it.
# TopMetal2 is obstructed only where the block draws more than its straps.
obstructions = []
for name in routing_layers:
    if name == "Metal5":
        region = kdb.Region(die) - tracks.sized(0, units(narrowest_spacing), 2)
        obstructions.append((f"{name} DESIGNRULEWIDTH {width:g}", region))
    elif name == "TopMetal2":
        region = topmetal2 - strap_region
        if not region.is_empty():
            obstructions.append((name, region))
    elif used(name):
        obstructions.append((name, kdb.Region(die)))

if failures:
    sys.exit(f"{len(failures)} failures, no abstract written")


# ABSTRACT
def microns(value):
    return f"{value * dbu:.3f}".rstrip("0").rstrip(".")


lines = [f"MACRO {design}", "  CLASS BLOCK ;", f"  FOREIGN {design} 0 0 ;", "  ORIGIN 0 0 ;",
         f"  SIZE {size.group(1)} BY {size.group(2)} ;"]
for name in sorted(signal_pins):
    lines.append(pins[name].rstrip("\n"))
for name, rects in supply_rects.items():
    lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {'POWER' if name == 'VDD' else 'GROUND'} ;",
              "    PORT", "      LAYER TopMetal2 ;"]
    lines += [f"        RECT {' '.join(microns(v) for v in rect)} ;" for rect in rects]
    lines += ["    END", f"  END {name}"]
lines.append("  OBS")
for layer, region in obstructions:
    lines.append(f"    LAYER {layer} ;")
    for polygon in region.each():
        for box in kdb.Region(polygon).decompose_trapezoids_to_region().each():
            bbox = box.bbox()
            lines.append(f"      RECT {microns(bbox.left)} {microns(bbox.bottom)} {microns(bbox.right)} {microns(bbox.top)} ;")
lines += ["  END", f"END {design}", "", "END LIBRARY", ""]

with open(args.output, "w") as out:
    out.write("# generated by flow/handoff/abstract.py\n" + head + "\n" + "\n".join(lines))
print(f"wrote {args.output}: {len(signal_pins)} signal pins, "
      + ", ".join(f"{layer.split()[0]} {region.count()}" for layer, region in obstructions) + " obstruction shapes")
