import os
import sys

import pya

tech_dir = os.environ["KIT_TECH"]
# The DEF reader looks for relative LEF paths beside the DEF, so every path is
# made absolute. A block whose abstract is not found comes in unsized, and its
# mirrored copies then land one block width or height off.
lef_files = [os.path.abspath(path) for path in [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ["MACRO_LEFS"].split()]

# DEF WITH THE KIT'S LAYER MAP
# Only what the map names is streamed: the reserved-track obstructions, cell
# outlines and placement blockages of the DEF stay out of the GDS.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(tech_dir, "sg13g2.map")
config.lef_files = lef_files
config.read_lef_with_def = False
config.dbu = 0.001
config.create_other_layers = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_cell_outlines = False
config.produce_regions = False
config.produce_obstructions = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(os.environ["IN_DEF"], options)
top = layout.top_cell()

# CELL LAYOUTS
# Cells that carry a FOREIGN name come in empty. Each is filled with a copy of
# the kit's layout of the same name. Copying, rather than reading the kit's
# files into this layout, keeps the subcells that the memories share from
# being merged twice.
empty = {cell.name: cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()}
for path in os.environ["GDS_FILES"].split():
    library = pya.Layout()
    library.read(path)
    for name in list(empty):
        source = library.cell(name)
        if source is None:
            continue
        empty[name].copy_tree(source)
        del empty[name]

if empty:
    sys.exit("no layout for " + " ".join(sorted(empty)))

# CHECKS
via_layer = layout.find_layer(19, 0)
if via_layer is None or top.begin_shapes_rec(via_layer).at_end():
    sys.exit("the GDS has no Via1 shapes: the DEF's vias were not resolved")

# No time stamps, so that the same layout always gives the same file and a
# sign-off run of a block still matches its GDS after a rebuild.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(os.environ["OUT_GDS"], save)
print(f"{top.name}: {layout.cells()} cells, {len(list(top.each_inst()))} instances in the top cell")

# PICTURE
view = pya.LayoutView()
view.load_layout(os.environ["OUT_GDS"], False)
view.load_layer_props(os.path.join(tech_dir, "sg13g2.lyp"))
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["OUT_IMAGE"], 1600, int(1600 * top.dbbox().height() / top.dbbox().width()))
print(f"wrote {os.environ['OUT_GDS']} and {os.environ['OUT_IMAGE']}")
