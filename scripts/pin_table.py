#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

SIDES = ("west", "north", "east", "south")

# Clocks, resets and test_mode get rows of their own, since the chip routes them apart from their interfaces.
ALONE = {"clk", "reg_clk", "rst_n", "reg_rst_n", "test_mode"}

# DEF pin orientations as maps of a shape corner (x, y) around the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


def statements(lines):
    tokens = []
    for line in lines:
        for token in line.split():
            if token == ";":
                yield tokens
                tokens = []
            elif token.endswith(";"):
                tokens.append(token[:-1])
                yield tokens
                tokens = []
            else:
                tokens.append(token)
    if tokens:
        raise DefError(f"statement without ';' at the end of PINS: {' '.join(tokens[:8])}")


def point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise DefError(f"expected a point at '{' '.join(tokens[index:index + 4])}'")
    return int(tokens[index + 1]), int(tokens[index + 2])


def parse_pin(tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"pin statement does not start with '- NAME': {' '.join(tokens[:6])}")
    pin = {"name": tokens[1], "use": "SIGNAL", "direction": None, "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"pin {pin['name']}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "NET":
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "DIRECTION":
            pin["direction"] = tokens[index]
            index += 1
        elif keyword == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif keyword == "PORT":
            port = {"shapes": [], "origin": None, "orient": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "origin": None, "orient": None}
                pin["ports"].append(port)
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            low = point(tokens, index)
            high = point(tokens, index + 4)
            port["shapes"].append((layer, low, high))
            index += 8
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None:
                raise DefError(f"pin {pin['name']}: placement before any shape")
            port["origin"] = point(tokens, index)
            port["orient"] = tokens[index + 4]
            if port["orient"] not in ORIENTATIONS:
                raise DefError(f"pin {pin['name']}: orientation '{port['orient']}'")
            index += 5
        else:
            # Polygons, vias and ground-sensitivity clauses do not occur in the flow's DEF. Stop rather
            # than give a table that leaves a shape out.
            raise DefError(f"pin {pin['name']}: '+ {keyword}' is not read by this script")
    if not pin["ports"]:
        raise DefError(f"pin {pin['name']} has no shape")
    for port in pin["ports"]:
        if port["origin"] is None or not port["shapes"]:
            raise DefError(f"pin {pin['name']} has a port that is not placed")
    return pin


def read_pins(path):
    units = die = None
    declared = None
    section = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise DefError("DIEAREA is not a rectangle")
                die = numbers
            elif words[0] == "PINS":
                declared = int(words[1])
                for inner in stream:
                    if inner.split()[:2] == ["END", "PINS"]:
                        break
                    section.append(inner)
                else:
                    raise DefError("no END PINS")
                break
    if units is None or die is None:
        raise DefError("no UNITS or DIEAREA before PINS")
    if declared is None:
        raise DefError("no PINS section")
    pins = [parse_pin(tokens) for tokens in statements(section)]
    if len(pins) != declared:
        raise DefError(f"PINS declares {declared} pins, {len(pins)} were read")
    return units, die, pins


def shape_box(origin, orient, low, high):
    corners = [ORIENTATIONS[orient](*low), ORIENTATIONS[orient](*high)]
    xs = [origin[0] + x for x, _ in corners]
    ys = [origin[1] + y for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


def side_of(box, die):
    x0, y0, x1, y1 = box
    touching = [side for side, hit in zip(SIDES, (x0 <= die[0], y1 >= die[3], x1 >= die[2], y0 <= die[1])) if hit]
    if len(touching) > 1:
        raise DefError(f"shape {box} touches the {' and '.join(touching)} edges")
    return touching[0] if touching else None


def base_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def interface(base):
    if base in ALONE:
        return base
    match = re.match(r"(bus_in|bus_out|[a-z]+)_", base)
    return match.group(1) if match else base


def port_label(base, bits):
    if not bits:
        return f"``{base}``"
    bits = sorted(bits)
    if bits == list(range(bits[0], bits[-1] + 1)):
        return f"``{base}[{bits[-1]}:{bits[0]}]``"
    return f"``{base}`` ({len(bits)} bits)"


def run_label(members):
    bases = []
    bits = defaultdict(list)
    for name, _, _ in members:
        base, bit = base_name(name)
        if base not in bits:
            bases.append(base)
        bits[base].append(bit)
    labels = [port_label(base, [bit for bit in bits[base] if bit is not None]) for base in bases]
    if len(labels) <= 5:
        return ", ".join(labels)
    return f"{labels[0]} to {labels[-1]} ({len(labels)} ports)"


def pitch_text(positions, fmt):
    steps = sorted({round(b - a, 6) for a, b in zip(positions, positions[1:])})
    if not steps:
        return ""
    if steps[-1] - steps[0] < 1e-3:
        return fmt(steps[0])
    return f"{fmt(steps[0])} to {fmt(steps[-1])}"


def list_table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell != "" else "     -" for cell in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Tables of the block's pins by side, from a DEF.")
    parser.add_argument("def_file")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.def_file):
        print(f"pin_table: FAIL no DEF {arguments.def_file}", file=sys.stderr)
        return 1
    try:
        units, die, pins = read_pins(arguments.def_file)
    except (DefError, ValueError, IndexError) as error:
        print(f"pin_table: FAIL {arguments.def_file}: {error}", file=sys.stderr)
        return 1

    # Coordinates print in um, with a third decimal only where the DEF needs it.
    step = units // 100
    exact = all(value % step == 0 for value in die)
    edges = defaultdict(list)
    taps = []
    try:
        for pin in pins:
            for port in pin["ports"]:
                for layer, low, high in port["shapes"]:
                    box = shape_box(port["origin"], port["orient"], low, high)
                    exact = exact and all((box[index] + box[index + 2]) % (2 * step) == 0 for index in (0, 1))
                    side = side_of(box, die)
                    if side is None:
                        if pin["use"] not in ("POWER", "GROUND"):
                            raise DefError(f"signal pin {pin['name']} stands inside the die")
                        taps.append((pin["name"], layer, box))
                        continue
                    edges[side].append((pin["name"], layer, box))
    except DefError as error:
        print(f"pin_table: FAIL {arguments.def_file}: {error}", file=sys.stderr)
        return 1

    decimals = 2 if exact else 3

    def um(value):
        return f"{value / units:,.{decimals}f}"

    # SIGNAL PINS BY SIDE
    # Pins are taken in order along each edge. A row holds a run of pins of one interface on one layer.
    tables = []
    for side in SIDES:
        along = (1, 3) if side in ("west", "east") else (0, 2)
        across = (0, 2) if side in ("west", "east") else (1, 3)

        def centre(member):
            return (member[2][along[0]] + member[2][along[1]]) / 2

        runs = []
        for member in sorted(edges[side], key=centre):
            key = (interface(base_name(member[0])[0]), member[1])
            if not runs or runs[-1][0] != key:
                runs.append((key, []))
            runs[-1][1].append(member)
        if not runs:
            tables.append(f"No pins stand on the {side} edge.")
            continue
        rows = []
        for (_, layer), members in runs:
            centres = [centre(member) for member in members]
            sizes = {(box[along[1]] - box[along[0]], box[across[1]] - box[across[0]]) for _, _, box in members}
            shape = " or ".join(f"{um(width)} x {um(depth)}" for width, depth in sorted(sizes))
            rows.append([run_label(members), layer, str(len(members)), um(centres[0]), um(centres[-1]),
                         pitch_text(centres, um), shape])
        header = ["Ports", "Layer", "Pins", "First (um)", "Last (um)", "Pitch (um)", "Pin size, along by across (um)"]
        tables.append(list_table(f"{side.capitalize()} edge", header, rows))

    # SUPPLY PINS
    if taps:
        shapes = defaultdict(list)
        for name, layer, box in taps:
            shapes[name, layer].append(box)
        rows = []
        for (name, layer), boxes in sorted(shapes.items()):
            boxes.sort(key=lambda box: (box[1], box[0]))
            sizes = sorted({(box[2] - box[0], box[3] - box[1]) for box in boxes})
            centres = ", ".join(f"({um((box[0] + box[2]) / 2)}, {um((box[1] + box[3]) / 2)})" for box in boxes)
            rows.append([f"``{name}``", layer, str(len(boxes)),
                         " or ".join(f"{um(width)} x {um(height)}" for width, height in sizes), centres])
        header = ["Net", "Layer", "Pins", "Size, x by y (um)", "Centres (um)"]
        tables.append(list_table("Supply pins", header, rows))

    print("\n\n".join(tables))
    edge_pins = sum(len(members) for members in edges.values())
    print(f"pin_table: {len(pins)} pins, {edge_pins} signal shapes on the edges, {len(taps)} supply shapes inside "
          f"a die of {um(die[2] - die[0])} x {um(die[3] - die[1])} um", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
