# -----------------------------------------------------------------------------
# gds_merge.py : stream the final DEF with the cell layouts
# -----------------------------------------------------------------------------

import os
import sys

import pya

platform = os.environ["PLATFORM"]
def_file = os.environ["DEF_FILE"]
gds_file = os.environ["GDS_FILE"]
design = os.environ["TOP"]
cell_layouts = os.environ["CELL_GDS"].split()
lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"], os.environ["MACRO_LEF"]]

# =============================================================================
# DEF with the kit's layer map
# =============================================================================

# Blockages, regions and outlines of the DEF are layout aids, not mask
# shapes, so none of them is streamed.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.map_file = os.path.join(platform, "sg13g2.map")
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_cell_outlines = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
top.name = design

# =============================================================================
# Cell layouts
# =============================================================================

masters = {inst.cell.name for inst in top.each_inst()}
placed = set()
for path in cell_layouts:
    library = pya.Layout()
    library.read(path)
    for name in sorted(masters - placed):
        source = library.cell(name)
        target = layout.cell(name)
        if source is None or target is None:
            continue
        target.clear()
        target.copy_tree(source)
        placed.add(name)

# Vias that the DEF defines are cells of their own and keep their shapes
missing = [name for name in masters - placed if not name.upper().startswith("VIA")]
if missing:
    print("gds_merge: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

layout.write(gds_file)
print("gds_merge: %s, %d cells, %d masters" % (gds_file, sum(1 for _ in top.each_inst()), len(placed)))
