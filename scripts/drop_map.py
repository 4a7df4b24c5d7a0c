#!/usr/bin/env python3
import argparse
import csv
import math
import os
import struct
import sys
import zlib

import numpy as np

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

WIDTH = 600
HEIGHT = 400
SCALE_WIDTH = 16
BIN_PIXELS = 3

BACKGROUND = (255, 255, 255)
EMPTY = (215, 215, 215)         # no pin in the bin, such as over a macro
INK = (0, 0, 0)

# viridis, sampled at eight points
COLOURS = np.array([
    (68, 1, 84), (70, 50, 127), (54, 92, 141), (39, 127, 142),
    (31, 161, 135), (74, 194, 109), (159, 218, 58), (253, 231, 37),
], dtype=float)

# 5x7 glyphs, one hex value a row, high bit on the left
GLYPHS = {
    " ": "00 00 00 00 00 00 00", ".": "00 00 00 00 00 0c 0c", ",": "00 00 00 00 0c 04 08",
    "-": "00 00 00 1f 00 00 00", "_": "00 00 00 00 00 00 1f", "(": "02 04 08 08 08 04 02",
    ")": "08 04 02 02 02 04 08", "%": "18 19 02 04 08 13 03", ":": "00 0c 0c 00 0c 0c 00",
    "0": "0e 11 13 15 19 11 0e", "1": "04 0c 04 04 04 04 0e", "2": "0e 11 01 02 04 08 1f",
    "3": "1f 02 04 02 01 11 0e", "4": "02 06 0a 12 1f 02 02", "5": "1f 10 1e 01 01 11 0e",
    "6": "06 08 10 1e 11 11 0e", "7": "1f 01 02 04 08 08 08", "8": "0e 11 11 0e 11 11 0e",
    "9": "0e 11 11 0f 01 02 0c",
    "A": "0e 11 11 11 1f 11 11", "B": "1e 11 11 1e 11 11 1e", "C": "0e 11 10 10 10 11 0e",
    "D": "1c 12 11 11 11 12 1c", "E": "1f 10 10 1e 10 10 1f", "F": "1f 10 10 1e 10 10 10",
    "G": "0e 11 10 17 11 11 0f", "H": "11 11 11 1f 11 11 11", "I": "0e 04 04 04 04 04 0e",
    "J": "07 02 02 02 02 12 0c", "K": "11 12 14 18 14 12 11", "L": "10 10 10 10 10 10 1f",
    "M": "11 1b 15 15 11 11 11", "N": "11 11 19 15 13 11 11", "O": "0e 11 11 11 11 11 0e",
    "P": "1e 11 11 1e 10 10 10", "Q": "0e 11 11 11 15 12 0d", "R": "1e 11 11 1e 14 12 11",
    "S": "0f 10 10 0e 01 01 1e", "T": "1f 04 04 04 04 04 04", "U": "11 11 11 11 11 11 0e",
    "V": "11 11 11 11 11 0a 04", "W": "11 11 11 15 15 15 0a", "X": "11 11 0a 04 0a 11 11",
    "Y": "11 11 11 0a 04 04 04", "Z": "1f 01 02 04 08 10 1f",
    "m": "00 00 1a 15 15 11 11", "u": "00 00 11 11 11 13 0d", "x": "00 00 11 0a 04 0a 11",
}


def fail(message):
    sys.exit(f"drop_map: {message}")


# INPUT

def read_drops(path, supply):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    xs, ys, volts = [], [], []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != COLUMNS:
            fail(f"{path}: header is {header}, expected {COLUMNS}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(COLUMNS):
                fail(f"{path} line {number}: {len(row)} fields, expected {len(COLUMNS)}")
            try:
                x, y, volt = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                fail(f"{path} line {number}: not a number in {row[3:]}")
            if not all(math.isfinite(value) for value in (x, y, volt)):
                fail(f"{path} line {number}: not a finite number in {row[3:]}")
            xs.append(x)
            ys.append(y)
            volts.append(volt)
    if not volts:
        fail(f"{path}: no pins")
    volts = np.array(volts)

    # A ground net is fed at 0 V and rises; a supply net is fed at the supply and falls.
    if np.median(volts) < supply / 2:
        drops = volts
    else:
        drops = supply - volts
    return np.array(xs), np.array(ys), drops * 1000.0


def read_die(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    units = None
    with open(path) as stream:
        for line in stream:
            words = line.replace("(", " ").replace(")", " ").replace(";", " ").split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                if units is None or len(words) != 5:
                    fail(f"{path}: cannot read the die from {line.strip()}")
                x_low, y_low, x_high, y_high = (float(word) / units for word in words[1:])
                return x_low, y_low, x_high, y_high
            elif words[:1] == ["COMPONENTS"]:
                break
    fail(f"{path}: no DIEAREA before the components")


# DRAWING

def colour_of(fraction):
    position = np.clip(fraction, 0.0, 1.0) * (len(COLOURS) - 1)
    low = np.minimum(np.floor(position).astype(int), len(COLOURS) - 2)
    weight = (position - low)[..., None]
    return (COLOURS[low] * (1 - weight) + COLOURS[low + 1] * weight).astype(np.uint8)


def text(image, x, y, words, size=2):
    for character in words:
        glyph = GLYPHS.get(character, GLYPHS.get(character.upper(), GLYPHS[" "]))
        for row, value in enumerate(glyph.split()):
            bits = int(value, 16)
            for column in range(5):
                if bits & (0x10 >> column):
                    top = y + row * size
                    left = x + column * size
                    image[top:top + size, left:left + size] = INK
        x += 6 * size


def text_width(words, size=2):
    return len(words) * 6 * size


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def draw(net, xs, ys, drops, die, path):
    image = np.zeros((HEIGHT, WIDTH, 3), dtype=np.uint8)
    image[:] = BACKGROUND

    # map area, the die (or the pins' extent) at its own aspect ratio
    left, top, bottom_margin, right_margin = 12, 34, 30, 120
    room_width = WIDTH - left - right_margin
    room_height = HEIGHT - top - bottom_margin
    if die:
        x_low, y_low, x_high, y_high = die
    else:
        x_low, x_high = xs.min(), xs.max()
        y_low, y_high = ys.min(), ys.max()
    span_x = max(x_high - x_low, 1.0)
    span_y = max(y_high - y_low, 1.0)
    um_per_px = max(span_x / room_width, span_y / room_height)
    bins_x = max(1, int(span_x / um_per_px) // BIN_PIXELS)
    bins_y = max(1, int(span_y / um_per_px) // BIN_PIXELS)

    # worst drop of each bin
    column = np.clip(((xs - x_low) / span_x * bins_x).astype(int), 0, bins_x - 1)
    row = np.clip(((y_high - ys) / span_y * bins_y).astype(int), 0, bins_y - 1)
    worst = np.full((bins_y, bins_x), -np.inf)
    np.maximum.at(worst, (row, column), drops)

    low, high = float(drops.min()), float(drops.max())
    if high - low < 1e-9:
        high = low + 1e-3
    pixels = colour_of((worst - low) / (high - low))
    pixels[np.isneginf(worst)] = EMPTY
    block = np.repeat(np.repeat(pixels, BIN_PIXELS, axis=0), BIN_PIXELS, axis=1)
    map_height, map_width, _ = block.shape
    image[top:top + map_height, left:left + map_width] = block
    image[top - 1, left - 1:left + map_width + 1] = INK
    image[top + map_height, left - 1:left + map_width + 1] = INK
    image[top - 1:top + map_height + 1, left - 1] = INK
    image[top - 1:top + map_height + 1, left + map_width] = INK

    # worst pin
    index = int(np.argmax(drops))
    mark_x = left + int((xs[index] - x_low) / span_x * (map_width - 1))
    mark_y = top + int((y_high - ys[index]) / span_y * (map_height - 1))
    for dy in range(-9, 10):
        for dx in range(-9, 10):
            radius = math.hypot(dx, dy)
            px, py = mark_x + dx, mark_y + dy
            if not (top <= py < top + map_height and left <= px < left + map_width):
                continue
            if 6.5 <= radius < 8.5:
                image[py, px] = INK
            elif 5.5 <= radius < 6.5:
                image[py, px] = (255, 255, 255)

    # colour scale
    scale_left = left + map_width + 24
    scale_top = top
    for step in range(map_height):
        fraction = 1.0 - step / max(map_height - 1, 1)
        image[scale_top + step, scale_left:scale_left + SCALE_WIDTH] = colour_of(np.array(fraction))
    image[scale_top - 1, scale_left - 1:scale_left + SCALE_WIDTH + 1] = INK
    image[scale_top + map_height, scale_left - 1:scale_left + SCALE_WIDTH + 1] = INK
    image[scale_top - 1:scale_top + map_height + 1, scale_left - 1] = INK
    image[scale_top - 1:scale_top + map_height + 1, scale_left + SCALE_WIDTH] = INK
    decimals = 2 if high < 10 else 1
    for tick in range(5):
        fraction = tick / 4
        value = low + fraction * (high - low)
        y = scale_top + int((1 - fraction) * (map_height - 1))
        image[y, scale_left + SCALE_WIDTH:scale_left + SCALE_WIDTH + 4] = INK
        text(image, scale_left + SCALE_WIDTH + 6, max(y - 7, 0), f"{value:.{decimals}f}")
    text(image, scale_left, 10, "mV")

    # labels
    text(image, left, 10, f"{net.upper()} STATIC DROP")
    caption = f"WORST {drops[index]:.2f} mV AT ({xs[index]:.0f}, {ys[index]:.0f}) um"
    text(image, left, HEIGHT - 22, caption)
    write_png(path, image)
    return drops[index], xs[index], ys[index]


def main():
    parser = argparse.ArgumentParser(description="Draw a PNG map of one supply net's static drop.")
    parser.add_argument("csv", help="NET.voltage.csv of sign-off's ir check")
    parser.add_argument("png")
    parser.add_argument("--net", help="name shown on the map (default: from the file name)")
    parser.add_argument("--def", dest="def_path", help="DEF whose DIEAREA frames the map (default: the pins' extent)")
    parser.add_argument("--supply", type=float, default=1.2, help="supply voltage in V")
    arguments = parser.parse_args()

    net = arguments.net or os.path.basename(arguments.csv).split(".")[0]
    die = read_die(arguments.def_path) if arguments.def_path else None
    xs, ys, drops = read_drops(arguments.csv, arguments.supply)
    worst, x, y = draw(net, xs, ys, drops, die, arguments.png)
    print(f"drop_map: {net} {len(drops)} pins, worst {worst:.3f} mV at ({x:.2f}, {y:.2f}) um, "
          f"{100 * worst / 1000 / arguments.supply:.3f}% of {arguments.supply} V; wrote {arguments.png}")


if __name__ == "__main__":
    main()
