import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
refs = os.path.join(kit, "libs.ref")
masters = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

# TECHNOLOGY
# The kit's layer map gives the DEF's layers their GDS numbers, and LEF pins come out as pin shapes.

technology = db.Technology()
technology.load(os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
                    os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] + \
                   [os.path.join(refs, "sg13g2_sram", "lef", master + ".lef") for master in masters]

# DESIGN

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Every cell that the DEF places is replaced by its drawn layout from the kit, so the stream holds
# no abstract. The vias that the DEF defines are drawn by the reader itself. Any other cell without
# a drawing stops the run.

drawings = [os.path.join(refs, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + \
           [os.path.join(refs, "sg13g2_sram", "gds", master + ".gds") for master in masters]
library = db.Layout()
for drawing in drawings:
    library.read(drawing)

placed = {layout.cell(index).name for index in top.called_cells()}
missing = []
for name in sorted(placed):
    cell = layout.cell(name)
    source = library.cell(name)
    if source is None:
        if cell.is_empty():
            missing.append(name)
        continue
    cell.clear()
    cell.copy_tree(source)

if missing:
    print("stream: no drawing for " + " ".join(missing))
    sys.exit(1)

layout.write(gds_file)
print(f"stream: {len(placed)} cells drawn, top {top.name}, written to {gds_file}")
