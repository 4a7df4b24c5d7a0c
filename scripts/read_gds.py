import re
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)


def fail(message):
    print(f"read_gds: FAIL {message}")
    sys.exit(1)


gds_file, lef_file = sys.argv[1:3]

# ABSTRACT

with open(lef_file) as lef:
    text = lef.read()
macro = re.search(r"^MACRO (\S+)$", text, re.M)
size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
if not macro or not size:
    fail(f"no macro or size in {lef_file}")
name = macro.group(1)
width, height = float(size.group(1)), float(size.group(2))

taps = []
for pin, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1$", text, re.M | re.S):
    if not re.search(r"USE (POWER|GROUND) ;", body):
        continue
    for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s*RECT [^;]*;\n)+)", body):
        for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", rects):
            taps.append((pin, layer, [float(value) for value in rect]))
if not taps:
    fail(f"no supply pins in {lef_file}")

# LAYOUT

layout = db.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if [cell.name for cell in tops] != [name]:
    fail(f"top cells {[cell.name for cell in tops]}, not {name}")
top = tops[0]
box = top.dbbox()
if (box.left, box.bottom, box.right, box.top) != (0, 0, width, height):
    fail(f"{name} spans {box}, the abstract 0 0 {width} {height}")

# The supply pins of the abstract must be drawn on TopMetal2 in the stream.
metal = db.Region(top.begin_shapes_rec(layout.layer(*TOP_METAL2)))
missing = []
for pin, layer, (x0, y0, x1, y1) in taps:
    shape = db.Region(db.DBox(x0, y0, x1, y1).to_itype(layout.dbu))
    if layer != "TopMetal2" or not (shape - metal).is_empty():
        missing.append(f"{pin} at {x0} {y0}")
if missing:
    fail(f"{len(missing)} supply pins are not drawn on TopMetal2, such as {missing[0]}")

print(f"read_gds: {name} {width} by {height} um, {len(taps)} supply pin shapes drawn on TopMetal2")
print("read_gds: PASS")
