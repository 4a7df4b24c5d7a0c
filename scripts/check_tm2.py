#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db
import klayout.tl as tl

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LEFS = [os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
        os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
LEFS += [os.path.join(KIT, "sg13g2_sram", "lef", f"RM_IHPSG13_{name}_c2_bm_bist.lef")
         for name in ("1P_256x64", "1P_256x32", "2P_256x32")]

# TM2.bR
WIDE = 5.0          # lines wider than this, in um ...
RUN = 50.0          # ... side by side for longer than this ...
SPACE = 5.0         # ... keep at least this far apart

# TopMetal2 drawing, pin and fill in the kit's GDS layer map
GDS_LAYERS = [(134, 0), (134, 2), (134, 22)]
SHOWN = 20


def fail(message):
    print(f"check_tm2: FAIL {message}")
    sys.exit(1)


def read_def(path):
    # The reader warns of labels, regions and blockages, which this check has no use for. Errors
    # still end the run.
    tl.Logger.set_verbosity(-1)
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = LEFS
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_labels = False
    config.produce_lef_pins = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    layers = [index for index in layout.layer_indexes()
              if layout.get_info(index).name.split(".")[0] == "TopMetal2"
              and not layout.get_info(index).name.endswith("LABEL")]
    return layout, layers


def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    layers = [layout.find_layer(layer, datatype) for layer, datatype in GDS_LAYERS]
    return layout, [index for index in layers if index is not None]


def top_cell(layout, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            fail(f"no cell {name} in the layout")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells; name one with --top")
    return tops[0]


# A pair's run is the length over which the wide part of one edge faces the other edge.
def facing_run(wide_part, other):
    direction = db.DVector(other.p2 - other.p1)
    length = direction.length()
    if length == 0:
        return 0.0
    unit = direction / length
    a = unit.sprod(db.DVector(wide_part.p1 - other.p1))
    b = unit.sprod(db.DVector(wide_part.p2 - other.p1))
    return max(0.0, min(max(a, b), length) - max(min(a, b), 0.0))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF or GDS")
    parser.add_argument("--top", help="top cell of a GDS with several")
    arguments = parser.parse_args()
    path = arguments.layout
    if not os.path.isfile(path):
        fail(f"no layout {path}")

    try:
        if path.endswith((".def", ".def.gz")):
            layout, layers = read_def(path)
        else:
            layout, layers = read_gds(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = top_cell(layout, arguments.top)

    metal = db.Region()
    for index in layers:
        metal.insert(top.begin_shapes_rec(index))
    if metal.is_empty():
        fail(f"no TopMetal2 shapes in {path}, where the grid has its taps")
    metal.merge()

    # Opening by half the width keeps the parts that are wider than WIDE.
    dbu = layout.dbu
    half = int(round(WIDE / 2 / dbu))
    wide = metal.sized(-half).sized(half) & metal
    wide_edges = wide.edges()
    print(f"check_tm2: {metal.count()} TopMetal2 shapes, {wide.count()} of them over {WIDE:g} um wide")

    # A pair counts when the wide part of either edge faces the other edge for more than RUN, so a
    # wide line beside a narrow one is held to the rule too.
    pairs = metal.space_check(int(round(SPACE / dbu)), metrics=db.Metrics.Projection,
                              min_projection=int(round(RUN / dbu)) + 1)
    faults = []
    for pair in pairs.each():
        run = 0.0
        for edge, other in ((pair.first, pair.second), (pair.second, pair.first)):
            for part in (db.Edges(edge) & wide_edges).each():
                run = max(run, facing_run(part, other))
        if run * dbu > RUN:
            center = pair.bbox().center()
            faults.append((pair.distance() * dbu, run * dbu, center.x * dbu, center.y * dbu))

    for space, run, x, y in sorted(faults)[:SHOWN]:
        print(f"check_tm2:   {space:.2f} um apart over {run:.1f} um at ({x:.2f}, {y:.2f})")
    if faults:
        print(f"check_tm2: FAIL, {len(faults)} places where wide TopMetal2 lines are closer than {SPACE:g} um")
        return 1
    print(f"check_tm2: PASS, no wide TopMetal2 lines closer than {SPACE:g} um over more than {RUN:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
