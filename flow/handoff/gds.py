import argparse
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--def", dest="def_files", action="append", required=True)
parser.add_argument("--kit-gds", action="append", required=True)
parser.add_argument("--memories", type=int, required=True)
args = parser.parse_args()

layout = kdb.Layout()
layout.read(args.gds)
top = layout.cell(args.design)
if top is None or layout.top_cell().name != args.design:
    sys.exit(f"FAIL top cell is not {args.design}")
failures = 0

# PLACED MASTERS
# Every master that a DEF places must be a cell of the GDS with a layout.
masters = set()
for path in args.def_files:
    in_components = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components and line.lstrip().startswith("- "):
            masters.add(line.split()[2])
for name in sorted(masters):
    cell = layout.cell(name)
    if cell is None or cell.is_empty():
        print(f"FAIL {name} is placed but has {'no cell' if cell is None else 'an empty cell'} in the GDS")
        failures += 1
print(f"{len(masters)} placed masters, all drawn" if not failures else f"{failures} placed masters not drawn")

# EMPTY CELLS
# The kit's memories hold a few empty cells of their own. Any other empty cell
# is a layout that the merge did not find.
kit_empty = set()
for path in args.kit_gds:
    library = kdb.Layout()
    library.read(path)
    kit_empty.update(cell.name for cell in library.each_cell() if cell.is_empty())
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
unknown = [name for name in empty if name.split("$")[0] not in kit_empty]
for name in unknown:
    print(f"FAIL empty cell {name}")
failures += len(unknown)
print(f"{len(empty)} empty cells, {len(empty) - len(unknown)} of them empty in the kit too")

# MEMORIES AND PARTITIONS
counts = {}
iterator = top.begin_instances_rec()
while not iterator.at_end():
    name = layout.cell(iterator.inst_cell().cell_index()).name
    if name.startswith("RM_IHPSG13_") and name.endswith("_bm_bist"):
        counts[name] = counts.get(name, 0) + 1
        iterator.skip_cell = True
    iterator.next()
memories = sum(counts.values())
print("memories: " + ", ".join(f"{count} {name}" for name, count in sorted(counts.items())))
if memories != args.memories:
    print(f"FAIL {memories} memories, {args.memories} expected")
    failures += 1

# OUTSIDE THE DIE
die = None
for path in args.def_files[:1]:
    for line in open(path):
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in line.replace("(", " ").replace(")", " ").split()[1:-1]]
            die = kdb.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            break
for index in layout.layer_indexes():
    extent = top.bbox(index)
    if not extent.empty() and not (die.contains(extent.p1) and die.contains(extent.p2)):
        print(f"note: layer {layout.get_info(index)} spans {extent}, beyond the die {die}")

if failures:
    sys.exit(f"{failures} failures")
print(f"PASS {args.gds}")
