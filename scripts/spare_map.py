#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drop_map import text, write_png  # noqa: E402

PIXEL_UM = 2.5
MARGIN = 20
LEGEND = 40

BACKGROUND = (255, 255, 255)
CORE = (232, 232, 232)
MACRO = (120, 120, 120)
ALWAYS_ON = (190, 215, 240)
SWITCHED_SPARE = (214, 96, 30)
ALWAYS_ON_SPARE = (20, 110, 60)
REACH = (250, 205, 170)


def fail(message):
    print(f"spare_map: FAIL {message}")
    sys.exit(1)


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as stream:
            name = None
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    with open(path) as stream:
        text_of_def = stream.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text_of_def).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text_of_def).groups()]
    macros = []
    for match in re.finditer(r"^\s*- (\S+) (RM_\S+) .*?\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)", text_of_def, re.M):
        width, height = sizes[match.group(2)]
        x, y = float(match.group(3)) / units, float(match.group(4)) / units
        if match.group(5) in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        macros.append((x, y, x + width, y + height))
    regions = []
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text_of_def, re.M | re.S)
    if section:
        for match in re.finditer(r"\( (\S+) (\S+) \) \( (\S+) (\S+) \)", section.group(1)):
            regions.append(tuple(float(v) / units for v in match.groups()))
    return die, macros, regions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("table")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()
    for path in [arguments.def_file, arguments.table] + arguments.lef:
        if not os.path.isfile(path):
            fail(f"no file {path}")

    die, macros, regions = read_def(arguments.def_file, macro_sizes(arguments.lef))
    if not macros or not regions:
        fail(f"{arguments.def_file}: {len(macros)} macros and {len(regions)} region boxes")
    flops = []
    with open(arguments.table) as stream:
        rows = csv.DictReader(line for line in stream if not line.startswith("#"))
        for row in rows:
            if row["master"].startswith("sg13g2_sdfrbp"):
                flops.append((float(row["x_um"]), float(row["y_um"]), row["domain"]))
    if not flops:
        fail(f"{arguments.table}: no spare flops")

    width = int((die[2] - die[0]) / PIXEL_UM) + 2 * MARGIN
    height = int((die[3] - die[1]) / PIXEL_UM) + 2 * MARGIN + LEGEND
    image = np.zeros((height, width, 3), dtype=np.uint8)
    image[:] = BACKGROUND

    def box(x0, y0, x1, y1):
        left = MARGIN + int((x0 - die[0]) / PIXEL_UM)
        right = MARGIN + int((x1 - die[0]) / PIXEL_UM)
        top = MARGIN + int((die[3] - y1) / PIXEL_UM)
        bottom = MARGIN + int((die[3] - y0) / PIXEL_UM)
        return slice(max(top, 0), max(bottom, top + 1)), slice(max(left, 0), max(right, left + 1))

    image[box(*die)] = CORE

    # Reach of the switched spare flops, 300 um along rows and columns
    xs = die[0] + (np.arange(width - 2 * MARGIN) + 0.5) * PIXEL_UM
    ys = die[3] - (np.arange(height - 2 * MARGIN - LEGEND) + 0.5) * PIXEL_UM
    grid_x, grid_y = np.meshgrid(xs, ys)
    nearest = np.full(grid_x.shape, np.inf)
    for x, y, domain in flops:
        if domain == "PD_SW":
            nearest = np.minimum(nearest, np.abs(grid_x - x) + np.abs(grid_y - y))
    edge = (nearest > 290) & (nearest <= 300)
    core = image[MARGIN:height - MARGIN - LEGEND, MARGIN:width - MARGIN]
    core[edge] = REACH

    for region in regions:
        image[box(*region)] = ALWAYS_ON
    for macro in macros:
        image[box(*macro)] = MACRO
    for x, y, domain in flops:
        rows, columns = box(x - 8, y - 8, x + 8, y + 8)
        image[rows, columns] = ALWAYS_ON_SPARE if domain == "PD_AON" else SWITCHED_SPARE

    legend_y = height - LEGEND + 8
    image[legend_y:legend_y + 12, MARGIN:MARGIN + 12] = SWITCHED_SPARE
    text(image, MARGIN + 18, legend_y, "SWITCHED SPARE FLOPS")
    image[legend_y:legend_y + 12, MARGIN + 300:MARGIN + 312] = ALWAYS_ON_SPARE
    text(image, MARGIN + 318, legend_y, "ALWAYS-ON SPARE FLOPS")
    image[legend_y:legend_y + 12, MARGIN + 600:MARGIN + 612] = REACH
    text(image, MARGIN + 618, legend_y, "300 UM FROM THE NEAREST SWITCHED SPARE FLOP")
    write_png(arguments.png, image)
    print(f"spare_map: {len(flops)} spare flops, {len(macros)} macros, wrote {arguments.png}")


if __name__ == "__main__":
    main()
