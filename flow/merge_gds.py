import os
import sys

import klayout.db as db

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
SRAMS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]


def main(def_path, gds_path, top):
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "sg13g2.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config

    # The LEFs are named with full paths, since the technology's own list counts from the DEF's
    # folder and a missing LEF costs the vias with only a warning.
    lefdef.lef_files = [os.path.join(KIT, "sg13g2_stdcell", "lef", name)
                        for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef")] \
        + [os.path.join(KIT, "sg13g2_sram", "lef", f"{name}.lef") for name in SRAMS]
    lefdef.read_lef_with_def = False
    lefdef.map_file = os.path.join(PLATFORM, "sg13g2.map")

    # Cells and SRAMs take their drawn layout from the kit's GDS in place of their LEF abstracts.
    # Vias stay as the DEF and the technology LEF draw them.
    lefdef.macro_layout_files = [os.path.join(KIT, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] \
        + [os.path.join(KIT, "sg13g2_sram", "gds", f"{name}.gds") for name in SRAMS]
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(def_path, options)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"merge_gds: no cell {top} in {def_path}")

    # Every master that the top places must come with shapes. The SRAMs' bit-cell kit holds a few
    # empty cells by design, below the SRAM masters, which are not placed by the top.
    masters = {layout.cell(inst.cell_index).name for inst in cell.each_inst()}
    empty = sorted(name for name in masters if layout.cell(name).bbox().empty())
    if empty:
        sys.exit(f"merge_gds: {len(empty)} placed masters without shapes, such as {', '.join(empty[:5])}")

    for index in list(layout.each_top_cell()):
        if index != cell.cell_index():
            layout.delete_cell_rec(index)
    layout.write(gds_path)
    print(f"merge_gds: {gds_path}, {len(masters)} masters under {top}, {cell.child_instances()} instances")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: merge_gds.py DEF GDS TOP")
    main(*sys.argv[1:])
