#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drop_map import text, text_width, write_png  # noqa: E402
from spare_map import macro_sizes, read_def  # noqa: E402

DRAWN_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
BOX = (2850.0, 1930.0, 3100.0, 2060.0)  # north-east box, um

DIE_PIXEL_UM = 3.0
MARGIN = 20
LEFT = 60
HEADER = 26
FOOTER = 26
LEGEND = 34

BACKGROUND = (255, 255, 255)
CORE = (232, 232, 232)
MACRO = (120, 120, 120)
OUTLINE = (0, 0, 0)
SPARE = (160, 160, 160)
USED_SPARE = (220, 0, 0)
VIA = (0, 0, 0)
LAYER_COLOURS = {
    "Metal1": (0, 90, 200),
    "Metal2": (0, 160, 110),
    "Metal3": (235, 150, 0),
    "Metal4": (170, 40, 170),
    "Metal5": (120, 120, 120),
}


def fail(message):
    print(f"change_map: FAIL {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# LEF AND DEF

def via_layers(lef_paths):
    cuts = set()
    vias = {}
    for path in lef_paths:
        with open(path) as stream:
            layer = None
            via = None
            for line in stream:
                words = line.split()
                if not words:
                    continue
                head = words[0].upper()
                if head == "LAYER" and via is None and ";" not in words:
                    layer = words[1]
                elif head == "TYPE" and layer and words[1].upper() == "CUT":
                    cuts.add(layer)
                elif head == "VIA" and len(words) > 1:
                    via = words[1]
                    vias[via] = []
                elif head == "LAYER" and via is not None:
                    vias[via].append(words[1])
                elif head == "END" and len(words) > 1 and words[1] in (via, layer):
                    via = layer = None
    return cuts, vias


def read_layout(path, wanted, cuts, vias):
    header = {}
    spares = {}
    nets = {}
    section = None
    name = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                header["design"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                header["units"] = float(words[3])
            if words[0] in ("VIAS", "COMPONENTS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue

            if section == "VIAS" and words[0] == "-":
                name = words[1]
                vias[name] = []
            if section == "VIAS" and name:
                if "LAYERS" in words:
                    index = words.index("LAYERS")
                    vias[name] += [words[index + 1], words[index + 3]]
                for index, word in enumerate(words):
                    if word == "RECT" and words[index + 1] != "(":
                        vias[name].append(words[index + 1])
                if words[-1] == ";":
                    name = None

            elif section == "COMPONENTS" and words[0] == "-" and words[1].startswith("spare_"):
                at = words.index("(")
                spares[unescape(words[1])] = (words[2], float(words[at + 1]), float(words[at + 2]), words[at + 4])

            elif section == "NETS":
                if name is None and words[0] == "-" and unescape(words[1]) in wanted:
                    name = unescape(words[1])
                    nets[name] = []
                if name:
                    nets[name].append(line)
                    if line.rstrip().endswith(";"):
                        nets[name] = " ".join(nets[name])
                        name = None
    for via, layers in vias.items():
        vias[via] = [layer for layer in layers if layer not in cuts]
    if "units" not in header:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    for name, (master, x, y, orient) in spares.items():
        spares[name] = (master, x / header["units"], y / header["units"], orient)
    return header, spares, nets


def wiring(name, statement, units, vias):
    """Segments, patches and vias of a net, in um"""
    segments, patches, points = [], [], []

    def check(layer):
        if layer not in DRAWN_LAYERS:
            fail(f"net {name}: wiring on {layer}")
        return layer

    parts = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) ", statement)[1:]
    for part in parts:
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        layer = check(words[0])
        last = None
        virtual = False
        index = 1
        while index < len(words):
            word = words[index]
            if word in ("+", ";"):
                break
            if word == "NEW":
                layer, last = check(words[index + 1]), None
                index += 2
                continue
            if word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = last[0] if values[0] == "*" else float(values[0]) / units
                y = last[1] if values[1] == "*" else float(values[1]) / units
                if last is not None and not virtual:
                    segments.append((layer, last, (x, y)))
                last, virtual = (x, y), False
                index = end + 1
                continue
            if word == "RECT":
                end = words.index(")", index)
                dx0, dy0, dx1, dy1 = (float(value) / units for value in words[index + 2:end])
                patches.append((layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)))
                index = end + 1
                continue
            if word == "VIRTUAL":
                virtual = True
                index += 1
                continue
            if word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
                continue
            if word in ("TAPER", "N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1
                continue

            # A via moves the wire that follows it to the via's other metal.
            if word not in vias:
                fail(f"net {name}: via {word} is in no LEF or DEF given")
            for via_layer in vias[word]:
                check(via_layer)
            points.append((word, last))
            others = [via_layer for via_layer in vias[word] if via_layer != layer]
            if others:
                layer = others[0]
            index += 1
    return segments, patches, points


# DRAWING

class Panel:
    def __init__(self, area, left, top, width):
        self.area = area
        self.left, self.top = left, top
        self.scale = (area[2] - area[0]) / width
        self.width = width
        self.height = int(round((area[3] - area[1]) / self.scale))

    def column(self, x):
        return self.left + int((x - self.area[0]) / self.scale)

    def row(self, y):
        return self.top + int((self.area[3] - y) / self.scale)

    def fill(self, image, x0, y0, x1, y1, colour, minimum=1):
        left, right = sorted((self.column(x0), self.column(x1)))
        top, bottom = sorted((self.row(y0), self.row(y1)))
        if right - left < minimum:
            left = (left + right) // 2 - minimum // 2
            right = left + minimum
        if bottom - top < minimum:
            top = (top + bottom) // 2 - minimum // 2
            bottom = top + minimum
        left, right = max(left, self.left), min(right, self.left + self.width + 1)
        top, bottom = max(top, self.top), min(bottom, self.top + self.height + 1)
        if left < right and top < bottom:
            image[top:bottom, left:right] = colour

    def frame(self, image, x0, y0, x1, y1, colour):
        for edge in ((x0, y0, x1, y0), (x0, y1, x1, y1), (x0, y0, x0, y1), (x1, y0, x1, y1)):
            self.fill(image, *edge, colour)

    def segment(self, image, start, end, colour, thickness):
        if start[0] == end[0] or start[1] == end[1]:
            self.fill(image, start[0], start[1], end[0], end[1], colour, thickness)
            return
        steps = int(max(abs(end[0] - start[0]), abs(end[1] - start[1])) / self.scale) + 1
        for fraction in np.linspace(0.0, 1.0, steps + 1):
            x = start[0] + fraction * (end[0] - start[0])
            y = start[1] + fraction * (end[1] - start[1])
            self.fill(image, x, y, x, y, colour, thickness)


def draw_panel(image, panel, die, macros, outlines, used, wires, zoomed):
    panel.fill(image, *die, CORE)
    panel.frame(image, *die, OUTLINE)
    for macro in macros:
        panel.fill(image, *macro, MACRO)
    for name, outline in outlines.items():
        panel.fill(image, *outline, USED_SPARE if zoomed and name in used else SPARE, 3)

    for layer in DRAWN_LAYERS:
        for segments, patches, _ in wires:
            for wire_layer, start, end in segments:
                if wire_layer == layer:
                    panel.segment(image, start, end, LAYER_COLOURS[layer], 2)
            for patch_layer, patch in patches:
                if patch_layer == layer:
                    panel.fill(image, *patch, LAYER_COLOURS[layer])

    # Used spares stay under the wiring where the cells are large enough to see it through.
    for name in used:
        if zoomed:
            panel.frame(image, *outlines[name], USED_SPARE)
        else:
            panel.fill(image, *outlines[name], USED_SPARE, 6)
    if zoomed:
        for _, _, points in wires:
            for _, (x, y) in points:
                panel.fill(image, x, y, x, y, VIA, 3)


def label_clusters(image, panel, outlines, used, inside):
    clusters = {}
    for name in used:
        cluster = name.split("_")[1]
        x0, y0, x1, y1 = outlines[name]
        if cluster in clusters:
            a0, b0, a1, b1 = clusters[cluster]
            x0, y0, x1, y1 = min(x0, a0), min(y0, b0), max(x1, a1), max(y1, b1)
        clusters[cluster] = (x0, y0, x1, y1)
    for cluster, (x0, y0, x1, y1) in sorted(clusters.items()):
        in_box = BOX[0] <= x0 and x1 <= BOX[2] and BOX[1] <= y0 and y1 <= BOX[3]
        if in_box != inside:
            continue
        if inside:
            left, top = panel.column(x0), panel.row(y1) - 20
        else:
            left, top = panel.column(x1) + 8, panel.row(y1) - 6
        image[top - 2:top + 16, left - 2:left + text_width(cluster) + 2] = BACKGROUND
        text(image, left, top, cluster.upper())


def ticks(image, panel, step_x, step_y):
    for x in np.arange(np.ceil(panel.area[0] / step_x) * step_x, panel.area[2] + 1e-6, step_x):
        column = panel.column(x)
        bottom = panel.top + panel.height
        image[bottom:bottom + 4, column] = OUTLINE
        label = f"{x:.0f}"
        text(image, column - text_width(label) // 2, bottom + 6, label)
    for y in np.arange(np.floor(panel.area[1] / step_y + 1) * step_y, panel.area[3] + 1e-6, step_y):
        row = min(panel.row(y), panel.top + panel.height - 1)
        image[row, panel.left - 4:panel.left] = OUTLINE
        label = f"{y:.0f}"
        text(image, panel.left - 6 - text_width(label), row - 7, label)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("nets")
    parser.add_argument("used")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()
    for path in [arguments.def_file, arguments.nets, arguments.used] + arguments.lef:
        if not os.path.isfile(path):
            fail(f"no file {path}")

    with open(arguments.nets) as stream:
        names = list(dict.fromkeys(line.strip() for line in stream if line.strip()))
    if not names:
        fail(f"{arguments.nets}: no nets")
    used_pins = []
    with open(arguments.used) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            used_pins.append((row["spare"], row["pin"], row["net"]))
    if not used_pins:
        fail(f"{arguments.used}: no used spare pins")
    for spare, pin, net in used_pins:
        if net not in names:
            fail(f"{arguments.used}: {spare}/{pin} is on {net}, which is not among the changed nets")
    used = sorted({spare for spare, _, _ in used_pins})

    # Layout
    sizes = macro_sizes(arguments.lef)
    try:
        die, macros, _ = read_def(arguments.def_file, sizes)
    except KeyError as error:
        fail(f"no LEF gives the size of macro {error}")
    if not macros:
        fail(f"{arguments.def_file}: no macros")
    cuts, vias = via_layers(arguments.lef)
    header, spares, statements = read_layout(arguments.def_file, set(names), cuts, vias)
    for spare in used:
        if spare not in spares:
            fail(f"{arguments.def_file}: no component {spare}")
    outlines = {}
    for name, (master, x, y, orient) in spares.items():
        if master not in sizes:
            fail(f"no LEF gives the size of {master}")
        width, height = sizes[master]
        if orient in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        outlines[name] = (x, y, x + width, y + height)

    # Wiring of the changed nets
    wires = []
    for name in names:
        if name not in statements:
            fail(f"{arguments.def_file}: no net {name}")
        segments, patches, points = wiring(name, statements[name], header["units"], vias)
        if not segments and not patches and not points:
            fail(f"{arguments.def_file}: net {name} has no wiring")
        wires.append((segments, patches, points))
    lengths = {layer: 0.0 for layer in DRAWN_LAYERS}
    for segments, _, _ in wires:
        for layer, start, end in segments:
            lengths[layer] += abs(end[0] - start[0]) + abs(end[1] - start[1])

    # Panels
    panel_width = int((die[2] - die[0]) / DIE_PIXEL_UM)
    whole = Panel(die, LEFT, MARGIN + 2 * HEADER, panel_width)
    zoom_top = whole.top + whole.height + FOOTER + HEADER
    zoom = Panel(BOX, LEFT, zoom_top, panel_width)
    width = LEFT + panel_width + MARGIN
    height = zoom.top + zoom.height + FOOTER + LEGEND + MARGIN
    image = np.zeros((height, width, 3), dtype=np.uint8)
    image[:] = BACKGROUND

    design = header.get("design", "").upper()
    text(image, LEFT, MARGIN, f"METAL-ONLY CHANGE OF {design}: {len(names)} NETS REWIRED, {len(used)} SPARES USED")
    text(image, LEFT, whole.top - 20, f"WHOLE DIE, {die[2] - die[0]:.0f} X {die[3] - die[1]:.0f} um")
    draw_panel(image, whole, die, macros, outlines, used, wires, False)
    label_clusters(image, whole, outlines, used, False)
    whole.frame(image, *BOX, OUTLINE)
    ticks(image, whole, 500, 500)

    text(image, LEFT, zoom.top - 20,
         f"NORTH-EAST BOX, X {BOX[0]:.0f} TO {BOX[2]:.0f} um, Y {BOX[1]:.0f} TO {BOX[3]:.0f} um (MARKED ABOVE)")
    draw_panel(image, zoom, die, macros, outlines, used, wires, True)
    label_clusters(image, zoom, outlines, used, True)
    zoom.frame(image, *BOX, OUTLINE)
    ticks(image, zoom, 50, 50)

    # Legend
    entries = [(LAYER_COLOURS[layer], layer.upper()) for layer in DRAWN_LAYERS]
    entries += [(USED_SPARE, "USED SPARE"), (SPARE, "SPARE CELL"), (MACRO, "SRAM"), (VIA, "VIA")]
    x = LEFT
    y = height - MARGIN - LEGEND + 12
    for colour, label in entries:
        image[y:y + 12, x:x + 12] = colour
        text(image, x + 18, y, label)
        x += 18 + text_width(label) + 24
    write_png(arguments.png, image)
    drawn = " ".join(f"{layer} {length:.0f} um" for layer, length in lengths.items())
    print(f"change_map: {len(names)} nets ({drawn}), {len(used)} used spares, "
          f"{len(spares)} spare cells, {len(macros)} macros, wrote {arguments.png}")


if __name__ == "__main__":
    main()
