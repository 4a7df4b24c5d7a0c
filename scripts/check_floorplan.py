#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LEFS = [
    os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
]
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# TARGETS

UTILIZATION = 0.63              # synthesized cells, macros and spares over the core
UTILIZATION_TOLERANCE = 0.02
PLACED_UTILIZATION_MAX = 0.80   # after scan, repair and buffers
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
LANE_AREA_MIN = 0.26e6          # um2 beside each lane's macros
SPAN_BUFFER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
RECORD_STORE = "RM_IHPSG13_1P_256x64_c2_bm_bist"
BAND_TABLE = "RM_IHPSG13_1P_256x32_c2_bm_bist"
LANES_PER_COLUMN = 4            # two facing pairs above the channel, two below
BUS_PITCH = 0.84                # bus pins, one on every second Metal3 track
ROW_PAIR = 7.56
TAPS = {"VDD_AON": 4, "VDD_SW": 6}
TAP_BESIDE = 30.0               # um between a VSS tap and its supply tap, centre to centre
MACRO_GAP = 40.0                # between macros where signals pass
BACK_GAP_MAX = 12.0             # between macro backs
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHAINS = 18
SWITCHED_CHAINS = 16
CHAIN_BALANCE = 0.02
FIRST_STAGE = re.compile(r"reset_sync[./]stage_first")
WIDE_METAL = 5.0                # TopMetal2: lines wider than this ...
WIDE_RUN = 50.0                 # ... running side by side longer than this ...
WIDE_SPACE = 5.0                # ... keep this far apart

failures = []
notes = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def plain(name):
    return name.replace("\\", "")


# LIBRARY

def read_lefs():
    masters = {}
    for path in LEFS:
        if not os.path.exists(path):
            sys.exit(f"check_floorplan: missing {path}")
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"size": (0.0, 0.0), "pins": {}, "block": False}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and words[1] == "BLOCK" and pin is None:
                    master["block"] = True
                elif words[0] == "SIZE" and pin is None:
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    master["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    master["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


# LAYOUT

def statements(text):
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def read_def(path):
    layout = {
        "components": {}, "pins": {}, "nets": {}, "supply": {}, "regions": {}, "groups": {},
        "blockages": [], "rows": [], "wide_shapes": [], "signal_layers": set(),
    }
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    layout["die"] = die

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY \d+ STEP (\S+)", text, re.M):
        x, y, count, step = (float(v) for v in match.groups())
        layout["rows"].append((x / units, y / units, (x + count * step) / units))

    for statement in statements(section("COMPONENTS")):
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", match.group(3))
        layout["components"][plain(match.group(1))] = {
            "master": match.group(2),
            "at": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            "orient": place.group(4) if place else None,
        }

    layout["taps"] = defaultdict(list)
    for statement in statements(section("PINS")):
        name = plain(re.match(r"- (\S+)", statement).group(1))
        if "USE POWER" in statement or "USE GROUND" in statement:
            for x, y in re.findall(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \)", statement):
                layout["taps"][name].append((float(x) / units, float(y) / units))
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        layout["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "at": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
            "net": plain(net.group(1)) if net else None,
        }

    for statement in statements(section("REGIONS")):
        name = re.match(r"- (\S+)", statement).group(1)
        points = [float(value) / units for pair in re.findall(r"\( (\S+) (\S+) \)", statement) for value in pair]
        layout["regions"][name] = [tuple(points[i:i + 4]) for i in range(0, len(points), 4)]

    for statement in statements(section("GROUPS")):
        words = statement.split()
        members = []
        for word in words[2:]:
            if word == "+":
                break
            members.append(plain(word))
        layout["groups"][words[1]] = set(members)

    for statement in statements(section("BLOCKAGES")):
        match = re.search(r"PLACEMENT.*RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)
        if match:
            layout["blockages"].append(tuple(float(v) / units for v in match.groups()))

    for statement in statements(section("SPECIALNETS")):
        name = plain(re.match(r"- (\S+)", statement).group(1))
        head = statement.split("+", 1)[0]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            if inst != "PIN":
                layout["supply"][(plain(inst), pin)] = name
        for layer, width, points in re.findall(r"(TopMetal2) (\d+) \+ SHAPE \S+ ((?:\( \S+ \S+(?: \S+)? \) ?)+)", statement):
            coordinates = re.findall(r"\( (\S+) (\S+)", points)
            (ax, ay), (bx, by) = coordinates[0], coordinates[-1]
            ax, ay = float(ax), float(ay)
            bx = ax if bx == "*" else float(bx)
            by = ay if by == "*" else float(by)
            half = float(width) / 2
            if ay == by:
                box = (min(ax, bx), ay - half, max(ax, bx), ay + half)
            else:
                box = (ax - half, min(ay, by), ax + half, max(ay, by))
            layout["wide_shapes"].append((name, tuple(v / units for v in box)))
        for box in re.findall(r"RECT TopMetal2 \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement):
            layout["wide_shapes"].append((name, tuple(float(v) / units for v in box)))

    for statement in statements(section("NETS")):
        name = plain(re.match(r"- (\S+)", statement).group(1))
        head = statement.split("+", 1)[0]
        layout["nets"][name] = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", statement):
            layout["signal_layers"].add(layer)
    return layout


# CONNECTIVITY

class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, terms in layout["nets"].items():
            for inst, pin in terms:
                if inst == "PIN":
                    self.net_of[("PIN", pin)] = net
                    if layout["port_directions"].get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                self.net_of[(inst, pin)] = net
                if self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.layout["components"][inst]["master"]

    def direction(self, inst, pin):
        return self.masters[self.master(inst)]["pins"].get(pin, {}).get("direction", "INPUT")

    def is_buffer(self, inst):
        return re.match(r"sg13g2_(buf|dlygate)", self.master(inst)) is not None

    def is_inverter(self, inst):
        return re.match(r"sg13g2_inv_", self.master(inst)) is not None

    def through_buffers_back(self, net):
        for _ in range(200):
            source = self.driver.get(net)
            if source is None or source[0] == "PIN" or not self.is_buffer(source[0]):
                return source
            net = self.net_of.get((source[0], "A"))
        return None

    # Repair buffers with buffers and with pairs of inverters. Loads behind an odd number of
    # inverters are returned with the pin name marked, so that they never match a plain pin.
    def through_buffers_forward(self, net):
        found = []
        pending = [(net, 0)]
        while pending:
            current, inverted = pending.pop()
            for inst, pin in self.loads.get(current, []):
                if inst != "PIN" and (self.is_buffer(inst) or self.is_inverter(inst)):
                    output = self.net_of.get((inst, "X" if self.is_buffer(inst) else "Y"))
                    if output:
                        pending.append((output, inverted ^ self.is_inverter(inst)))
                else:
                    found.append((inst, pin + "~" if inverted else pin))
        return found

    def clock_root(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(50):
            source = self.driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = self.master(source[0])
            pin = "CLK" if "gcp" in master else "A"
            net = self.net_of.get((source[0], pin))
        return None


# CHECKS

def overlap(a0, a1, b0, b1):
    return min(a1, b1) - max(a0, b0)


def inside(box, x, y):
    return box[0] - 1e-3 <= x <= box[2] + 1e-3 and box[1] - 1e-3 <= y <= box[3] + 1e-3


def check_settings():
    with open(os.path.join(ROOT, "flow", "setup.tcl")) as setup:
        text = setup.read()
    for name in ("signal_layers", "clock_layers"):
        match = re.search(rf"set {name} (Metal\d)-(Metal\d)", text)
        if check(match is not None, f"settings: no {name} range in flow/setup.tcl"):
            low, high = match.groups()
            check(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS,
                  f"settings: {name} {low}-{high} leave Metal1 to Metal5")
            notes.append(f"settings: {name} {low}-{high}")
    with open(os.path.join(ROOT, "flow", "floorplan.tcl")) as floorplan:
        match = re.search(r"set utilization (\S+)", floorplan.read())
    if check(match is not None, "settings: no utilization in flow/floorplan.tcl"):
        check(abs(float(match.group(1)) - UTILIZATION) < 1e-6,
              f"settings: floorplan utilization {match.group(1)}, target {UTILIZATION}")


def core_box(layout):
    rows = layout["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + 3.78)


def area(masters, master):
    width, height = masters[master]["size"]
    return width * height


def synthesized_cells(masters, netlist_path):
    counts = defaultdict(int)
    with open(netlist_path) as netlist:
        for line in netlist:
            match = re.match(r"\s+(sg13g2_\w+|RM_IHPSG13_\w+)\s", line)
            if match and match.group(1) in masters:
                counts[match.group(1)] += 1
    return counts


def check_outline(layout, masters, core, synthesized_counts, after_placement=True):
    width = core[2] - core[0]
    height = core[3] - core[1]
    core_area = width * height
    check(abs(width / height - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
          f"outline: core {width:.1f} x {height:.1f} um is not 3:2")
    placed = macros = 0.0
    for component in layout["components"].values():
        master = component["master"]
        if masters[master]["block"]:
            macros += area(masters, master)
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            placed += area(masters, master)
    synthesized = sum(area(masters, master) * count for master, count in synthesized_counts.items()) / core_area

    # The spares are placed, not synthesized, but the outline was sized to hold them.
    spares = [c["master"] for name, c in layout["components"].items() if name.startswith("spare_")]
    spare_area = sum(area(masters, master) for master in spares)
    with_spares = synthesized + spare_area / core_area
    placed_share = (placed + macros) / core_area
    notes.append(f"outline: core {width:.2f} x {height:.2f} um, {core_area / 1e6:.3f} mm2")
    if after_placement:
        notes.append(f"spares: {len(spares)} cells, {spare_area:.1f} um2")
        notes.append(f"utilization: {100 * synthesized:.1f}% as synthesized, {100 * with_spares:.1f}% with the spares, "
                     f"{100 * placed_share:.1f}% as placed")
    else:
        notes.append(f"utilization: {100 * synthesized:.1f}% as synthesized")
    check(abs(with_spares - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"utilization: {100 * with_spares:.1f}% as synthesized" + (" with the spares" if after_placement else "") +
          f", target {100 * UTILIZATION:.0f}%")
    check(not after_placement or placed_share <= PLACED_UTILIZATION_MAX,
          f"utilization: {100 * placed_share:.1f}% as placed, over {100 * PLACED_UTILIZATION_MAX:.0f}%")


def macro_boxes(layout, masters):
    boxes = {}
    for name, component in layout["components"].items():
        master = component["master"]
        if masters[master]["block"] and component["at"]:
            width, height = masters[master]["size"]
            x, y = component["at"]
            boxes[name] = (x, y, x + width, y + height, component["orient"], master)
    return boxes


def check_macros(layout, masters, core, expected):
    boxes = macro_boxes(layout, masters)
    check(len(boxes) == expected, f"macros: {len(boxes)} placed, expected {expected}")
    for name, (x0, y0, x1, y1, orient, master) in boxes.items():
        check(orient in ("N", "FS"), f"macros: {name} is {orient}, pins must face up or down")
        pins_down = orient == "N"
        edge = y0 if pins_down else y1
        check(abs(edge - (core[1] if pins_down else core[3])) > 1.0, f"macros: {name} faces its pins to the core edge")
        back = y1 if pins_down else y0
        for other, (ox0, oy0, ox1, oy1, other_orient, _) in boxes.items():
            if other == name:
                continue
            if overlap(x0, x1, ox0, ox1) > 0:
                if pins_down and oy1 <= y0:
                    gap = y0 - oy1
                    check(gap >= MACRO_GAP - 1e-3, f"macros: {name} faces {other} across {gap:.1f} um")
                if not pins_down and oy0 >= y1:
                    gap = oy0 - y1
                    check(gap >= MACRO_GAP - 1e-3, f"macros: {name} faces {other} across {gap:.1f} um")
                if pins_down and oy0 >= back:
                    gap = oy0 - back
                    check(gap <= BACK_GAP_MAX or gap >= MACRO_GAP, f"macros: {name} and {other} {gap:.1f} um apart")
                if not pins_down and oy1 <= back:
                    gap = back - oy1
                    check(gap <= BACK_GAP_MAX or gap >= MACRO_GAP, f"macros: {name} and {other} {gap:.1f} um apart")
            if overlap(y0, y1, oy0, oy1) > 0 and ox0 >= x1:
                gap = ox0 - x1
                check(gap >= MACRO_GAP - 1e-3, f"macros: {name} and {other} side by side {gap:.1f} um apart")
    return boxes


def check_lanes(layout, boxes, expected):
    lanes = defaultdict(dict)
    for name, box in boxes.items():
        match = re.search(r"lane\[(\d+)\].*u_buffer_([01])", name)
        if match:
            lanes[int(match.group(1))][int(match.group(2))] = box
    check(len(lanes) == expected, f"lanes: {len(lanes)} lanes with span buffers, expected {expected}")
    # A lane owns the open rows east of its pair, as far as LANE_AREA_MIN needs. No macro, fence or
    # blockage may stand there.
    obstacles = list(boxes.items()) + [("PD_AON", box) for box in layout["regions"].get("PD_AON", [])] \
        + [("a blockage", box) for box in layout["blockages"]]
    rectangles = []
    for lane in sorted(lanes):
        pair = lanes[lane]
        if not check(0 in pair and 1 in pair, f"lanes: lane {lane} lacks a span buffer"):
            continue
        upper, lower = pair[0], pair[1]
        check(upper[4] == "N" and lower[4] == "FS" and upper[1] >= lower[3] and upper[0] == lower[0],
              f"lanes: lane {lane} is not a facing pair, upper pins down over lower pins up")
        x0, y0, y1 = lower[0], lower[1], upper[3]
        macros = sum((b[2] - b[0]) * (b[3] - b[1]) for b in (upper, lower))
        x1 = x0 + (LANE_AREA_MIN + macros) / (y1 - y0)
        for name, box in obstacles:
            if box in (upper, lower):
                continue
            if overlap(x0, x1, box[0], box[2]) > 1e-3 and overlap(y0, y1, box[1], box[3]) > 1e-3:
                failures.append(f"lanes: {name} stands in the {LANE_AREA_MIN / 1e6:.2f} mm2 east of lane {lane}")
        width = min([box[0] for _, box in obstacles if box[0] >= lower[2] - 1e-3
                     and overlap(y0, y1, box[1], box[3]) > 1e-3] + [layout["die"][2]]) - x0
        rectangles.append((f"lane {lane}", (x0, y0, x1, y1), (x1 - x0) * (y1 - y0) - macros))
        notes.append(f"lanes: lane {lane} keeps {x1 - x0:.1f} um clear for {LANE_AREA_MIN / 1e6:.2f} mm2, "
                     f"open for {width:.1f} um east")
    return rectangles


def check_keepouts(layout, masters, boxes):
    blockages = layout["blockages"]
    for name, (x0, y0, x1, y1, orient, _) in boxes.items():
        back = y1 if orient == "N" else y0
        for other, (ox0, oy0, ox1, oy1, _, _) in boxes.items():
            if other == name or overlap(x0, x1, ox0, ox1) <= 0:
                continue
            gap = (oy0 - back) if orient == "N" else (back - oy1)
            if 0 < gap <= BACK_GAP_MAX:
                low, high = (back, oy0) if orient == "N" else (oy1, back)
                covered = any(b[0] <= x0 + 1e-3 and b[2] >= x1 - 1e-3 and b[1] <= low + 1e-3 and b[3] >= high - 1e-3
                              for b in blockages)
                check(covered, f"keep-outs: gap between {name} and {other} is open to cells")
    intruders = 0
    for name, component in layout["components"].items():
        master = component["master"]
        if masters[master]["block"] or component["at"] is None:
            continue
        width, height = masters[master]["size"]
        x, y = component["at"]
        for b in blockages:
            if overlap(x, x + width, b[0], b[2]) > 1e-3 and overlap(y, y + height, b[1], b[3]) > 1e-3:
                intruders += 1
    notes.append(f"keep-outs: {len(blockages)} placement blockages")
    check(intruders == 0, f"keep-outs: {intruders} cells inside placement blockages")


def report_regions(layout, masters, boxes, lane_rectangles, core, parts):
    aon = layout["regions"].get("PD_AON", [])
    middle = (parts[0][1] + parts[0][3]) / 2 if parts else (core[1] + core[3]) / 2
    cell_area = defaultdict(float)
    for name, component in layout["components"].items():
        master = masters[component["master"]]
        if master["block"] or component["at"] is None:
            continue
        width, height = master["size"]
        x, y = component["at"][0] + width / 2, component["at"][1] + height / 2
        if any(inside(box, x, y) for box in aon):
            cell_area["always-on"] += width * height
            continue
        for label, box, _ in lane_rectangles:
            if inside(box, x, y):
                cell_area[label] += width * height
                break
        else:
            cell_area["rest, north" if y > middle else "rest, south"] += width * height
    # The rest of each half is its own half of the core less always-on boxes, lanes and macros there.
    free_area = {"always-on": sum((b[2] - b[0]) * (b[3] - b[1]) for b in aon)}
    free_area.update({label: free for label, _, free in lane_rectangles})
    for label, low, high in (("rest, north", middle, core[3]), ("rest, south", core[1], middle)):
        taken = sum(max(0.0, overlap(b[1], b[3], low, high)) * (b[2] - b[0]) for b in list(boxes.values()) + aon)
        taken += sum(free for _, box, free in lane_rectangles if low <= (box[1] + box[3]) / 2 <= high)
        free_area[label] = (core[2] - core[0]) * (high - low) - taken
    for label in ["always-on"] + [label for label, _, _ in lane_rectangles] + ["rest, north", "rest, south"]:
        notes.append(f"region: {label} {cell_area[label] / 1e6:.3f} of {free_area[label] / 1e6:.3f} mm2, "
                     f"{100 * cell_area[label] / free_area[label]:.1f}% as placed")

    lanes_east = max((box[2] for _, box, _ in lane_rectangles), default=core[0])
    expander = [(masters[c["master"]]["size"], c["at"]) for name, c in layout["components"].items()
                if name.startswith("u_core.u_expander.") and c["at"]]
    total = sum(w * h for (w, h), _ in expander)
    if total:
        x = sum(w * h * (at[0] + w / 2) for (w, h), at in expander) / total
        y = sum(w * h * (at[1] + h / 2) for (w, h), at in expander) / total
        east = sum(w * h for (w, h), at in expander if at[0] >= lanes_east) / total
        notes.append(f"region: expander {total / 1e6:.3f} mm2 centred at ({x:.0f}, {y:.0f}) um, "
                     f"{100 * east:.0f}% of it east of the lanes")


# The widest box of the always-on region is the channel, the narrowest the strip.
def always_on_parts(layout):
    region = layout["regions"].get("PD_AON", [])
    if not check(len(region) == 3, f"regions: the always-on region has {len(region)} boxes, not a channel, a strip and a box"):
        return None
    channel, box, strip = sorted(region, key=lambda b: b[0] - b[2])
    return channel, strip, box


def check_regions(layout, core, parts):
    if parts is None:
        return
    channel, strip, box = parts
    bus_span = BUS_PITCH * sum(1 for name in layout["pins"] if name.startswith("bus_in_"))
    middle = (channel[1] + channel[3]) / 2 - (core[1] + core[3]) / 2
    check(abs(channel[0] - core[0]) < 1e-3 and abs(channel[2] - core[2]) < 1e-3,
          "regions: the always-on channel does not run from the west edge to the east edge")
    check(abs(middle) <= ROW_PAIR, f"regions: the always-on channel is {middle:.1f} um off mid-height")
    check(channel[3] - channel[1] >= bus_span, f"regions: the always-on channel is lower than the {bus_span:.1f} um of bus pins")
    check(abs(strip[2] - core[2]) < 1e-3 and abs(strip[1] - channel[3]) < 1e-3 and abs(strip[3] - box[1]) < 1e-3,
          "regions: the strip does not join the channel to the box along the east edge")
    check(abs(box[2] - core[2]) < 1e-3 and abs(box[3] - core[3]) < 1e-3, "regions: the box is not in the north-east corner")
    notes.append(f"regions: channel y = {channel[1]:.2f} to {channel[3]:.2f} um, strip {strip[2] - strip[0]:.2f} um wide, "
                 f"box {box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um")


# Span buffers in columns of four lanes from the west edge, each lane channel clear eastward to the end
# of the lanes' area; the record store as two facing pairs south of the channel and east of the lanes,
# flush with the south edge; the band table north of the channel and east of the lanes.
def check_arrangement(layout, boxes, core, parts, lane_rectangles):
    if parts is None or not lane_rectangles:
        return
    channel = parts[0]
    lanes = defaultdict(dict)
    for name, box in boxes.items():
        match = re.search(r"lane\[(\d+)\].*u_buffer_([01])", name)
        if match:
            lanes[int(match.group(1))][int(match.group(2))] = box
    pairs = {lane: pair for lane, pair in lanes.items() if 0 in pair and 1 in pair}
    if not pairs:
        return
    columns = defaultdict(list)
    for lane, pair in pairs.items():
        columns[round(pair[1][0], 2)].append(lane)
    check(len(columns) * LANES_PER_COLUMN == len(pairs),
          f"lanes: {len(pairs)} lanes stand in {len(columns)} columns, not in columns of {LANES_PER_COLUMN}")
    check(abs(min(columns) - core[0]) < 1e-3, "lanes: no lane column stands on the west edge")
    for x, members in sorted(columns.items()):
        north = sum(1 for lane in members if pairs[lane][1][1] >= channel[3])
        south = sum(1 for lane in members if pairs[lane][0][3] <= channel[1])
        check(north == south == LANES_PER_COLUMN // 2,
              f"lanes: the column at x = {x:.2f} um has {north} lanes north of the channel and {south} south")
        notes.append(f"lanes: column at x = {x:.2f} um holds lanes {', '.join(str(lane) for lane in sorted(members))}")

    lanes_east = max(box[2] for _, box, _ in lane_rectangles)
    obstacles = [(name, box) for name, box in boxes.items()] + [("PD_AON", box) for box in parts] \
        + [("a blockage", box) for box in layout["blockages"]]
    for lane, (upper, lower) in sorted((lane, (pair[0], pair[1])) for lane, pair in pairs.items()):
        for name, box in obstacles:
            if overlap(lower[2], lanes_east, box[0], box[2]) > 1e-3 and overlap(lower[3], upper[1], box[1], box[3]) > 1e-3:
                failures.append(f"lanes: {name} closes the channel of lane {lane} east of its pair")

    stores = sorted((box for box in boxes.values() if box[5] == RECORD_STORE), key=lambda b: b[1])
    names = {box: name for name, box in boxes.items()}
    if check(len(stores) == 4, f"store: {len(stores)} record store macros, expected 4"):
        check([box[4] for box in stores] == ["FS", "N", "FS", "N"] and len({box[0] for box in stores}) == 1,
              "store: not two facing pairs, upper pins down over lower pins up")
        for lower, upper in (stores[0:2], stores[2:4]):
            halves = {re.search(r"g_half\[(\d+)\]", names[box]).group(1) for box in (lower, upper)
                      if re.search(r"g_half\[(\d+)\]", names[box])}
            check(len(halves) == 1, f"store: {names[upper]} and {names[lower]} face each other but hold different records")
        check(abs(stores[0][1] - core[1]) < 1e-3, "store: the lower pair is not flush with the south edge")
        check(stores[-1][3] <= channel[1], "store: the record store is not south of the always-on channel")
        check(stores[0][0] >= lanes_east, "store: the record store is not east of the lane columns")
        notes.append(f"store: x = {stores[0][0]:.2f} um, y = {stores[0][1]:.2f} to {stores[-1][3]:.2f} um")
    tables = [box for box in boxes.values() if box[5] == BAND_TABLE]
    if check(len(tables) == 1, f"table: {len(tables)} band table macros, expected 1"):
        table = tables[0]
        check(table[1] >= channel[3] and table[0] >= lanes_east,
              "table: the band table is not north of the channel and east of the lane columns")
        notes.append(f"table: x = {table[0]:.2f} um, y = {table[1]:.2f} um, {table[4]}")


def check_taps(layout, parts):
    if parts is None:
        return
    channel, strip, box = parts
    taps = layout["taps"]
    for net, count in TAPS.items():
        check(len(taps.get(net, [])) == count, f"taps: {len(taps.get(net, []))} {net} taps, expected {count}")
    in_channel = sorted(x for x, y in taps.get("VDD_AON", []) if inside(channel, x, y))
    width = channel[2] - channel[0]
    thirds = sorted(int((x - channel[0]) // (width / 3)) for x in in_channel)
    check(thirds == [0, 1, 2], "taps: VDD_AON has no tap in each third of the channel")
    check(sum(1 for x, y in taps.get("VDD_AON", []) if inside(box, x, y)) == 1, "taps: VDD_AON has no tap in the box")
    north = sum(1 for x, y in taps.get("VDD_SW", []) if y > channel[3])
    south = sum(1 for x, y in taps.get("VDD_SW", []) if y < channel[1])
    check(north == 3 and south == 3, f"taps: VDD_SW has {north} taps north of the channel and {south} south, expected 3 and 3")
    supplies = taps.get("VDD_AON", []) + taps.get("VDD_SW", [])
    ground = taps.get("VSS", [])
    alone = [(x, y) for x, y in supplies if not any(abs(gx - x) + abs(gy - y) <= TAP_BESIDE for gx, gy in ground)]
    check(len(ground) == len(supplies) and not alone,
          f"taps: {len(ground)} VSS taps for {len(supplies)} supply taps, {len(alone)} without one beside them")
    notes.append("taps: " + ", ".join(f"{net} {len(points)}" for net, points in sorted(taps.items())))


def check_pins(layout, core, parts):
    die = layout["die"]
    pins = layout["pins"]
    if parts is None:
        return
    channel, strip, box = parts
    sides = {"west": [], "east": [], "north": [], "south": []}
    for name, pin in pins.items():
        if pin["layer"] and pin["layer"].startswith("Top"):
            continue
        if not check(pin["at"] is not None, f"pins: {name} is not placed"):
            continue
        x, y = pin["at"]
        side = min((abs(x - die[0]), "west"), (abs(x - die[2]), "east"), (abs(y - die[1]), "south"),
                   (abs(y - die[3]), "north"))[1]
        sides[side].append(name)

        def expect(condition, where):
            check(condition, f"pins: {name} at ({x:.2f}, {y:.2f}) is not {where}")

        check(pin["layer"] in SIGNAL_LAYERS, f"pins: {name} on {pin['layer']}")
        if name.startswith("bus_in_"):
            expect(side == "west" and channel[1] <= y <= channel[3], "on the west edge of the channel")
            mate = pins.get(name.replace("bus_in_", "bus_out_"))
            check(mate and mate["at"] and abs(mate["at"][1] - y) < 1e-3, f"pins: {name} and its bus_out differ in y")
        elif name.startswith("bus_out_"):
            expect(side == "east" and channel[1] <= y <= channel[3], "on the east edge of the channel")
        elif name.startswith("pix_"):
            expect(side == "east" and strip[1] <= y <= strip[3], "on the east edge beside the strip")
        elif name.startswith("obj_"):
            expect(side == "north" and x >= (core[0] + core[2]) / 2, "on the north edge, east half")
        else:
            expect(side == "north" and box[0] <= x <= box[2], "on the north edge over the always-on box")
    notes.append("pins: " + ", ".join(f"{side} {len(names)}" for side, names in sides.items()))


def check_domains(layout, masters, netlist):
    region = layout["regions"].get("PD_AON", [])
    members = layout["groups"].get("PD_AON", set())
    supply = layout["supply"]
    counts = defaultdict(int)
    misplaced = wrong_supply = 0
    for name, component in layout["components"].items():
        master = masters[component["master"]]
        aon = name in members
        counts["always-on" if aon else "switched"] += 1
        if component["at"] and not master["block"]:
            width, height = master["size"]
            x, y = component["at"]
            within = any(inside(b, x, y) and inside(b, x + width, y + height) for b in region)
            if within != aon:
                misplaced += 1
                if misplaced <= 3:
                    failures.append(f"domains: {name} stands in the wrong domain")
        for pin, info in master["pins"].items():
            if info["use"] not in ("POWER", "GROUND"):
                continue
            expected = "VSS" if info["use"] == "GROUND" else ("VDD_AON" if aon else "VDD_SW")
            # A wildcard connection, ( * VSS ), stands for every instance with that pin.
            actual = supply.get((name, pin), supply.get(("*", pin)))
            if actual != expected:
                wrong_supply += 1
                if wrong_supply <= 3:
                    failures.append(f"domains: {name}/{pin} is on {actual}, not {expected}")
    notes.append(f"domains: {counts['always-on']} always-on and {counts['switched']} switched instances")
    spares = [name for name in layout["components"] if name.startswith("spare_")]
    notes.append(f"domains: {sum(1 for name in spares if name in members)} of {len(spares)} spares always-on")
    core = core_box(layout)
    third = (core[2] - core[0]) / 3
    stages = [c for name, c in layout["components"].items() if re.match(r"u_aon[./]u_bus_pipe[./]", name)]
    outside = [c for c in stages if not core[0] + third - 1e-3 <= c["at"][0] <= core[2] - third + 1e-3]
    notes.append(f"domains: {len(stages)} bus stage cells, {len(outside)} outside the middle third")
    check(stages and not outside, f"domains: {len(outside)} of {len(stages)} bus stage cells outside the middle third")
    check(misplaced == 0, f"domains: {misplaced} cells stand outside their domain")
    check(wrong_supply == 0, f"domains: {wrong_supply} supply pins are not on their domain's rail")


def check_scan(layout, netlist):
    members = layout["groups"].get("PD_AON", set())
    flops = {name for name, c in layout["components"].items() if c["master"].startswith("sg13g2_sdfrbp")}
    plain_flops = [name for name, c in layout["components"].items() if re.match(r"sg13g2_dfrbp", c["master"])]
    check(not plain_flops, f"scan: {len(plain_flops)} flops without scan, such as {plain_flops[:1]}")
    seen = set()
    lengths = []
    spare_counts = []
    for index in range(CHAINS):
        start = netlist.net_of.get(("PIN", f"scan_in[{index}]"))
        if not check(start is not None, f"scan: scan_in[{index}] drives nothing"):
            lengths.append(0)
            spare_counts.append(0)
            continue
        chain = []
        net = start
        while True:
            following = [(i, p) for i, p in netlist.through_buffers_forward(net) if p == "SCD" and i in flops]
            if not following:
                break
            check(len(following) == 1, f"scan: chain {index} forks after {chain[-1] if chain else 'its input'}")
            flop = following[0][0]
            if not check(flop not in seen, f"scan: {flop} is in a chain twice"):
                break
            seen.add(flop)
            chain.append(flop)
            net = netlist.net_of.get((flop, "Q"))
        lengths.append(len(chain))
        spare_counts.append(sum(1 for flop in chain if flop.startswith("spare_")))
        if not chain:
            continue
        domains = {flop in members for flop in chain}
        clocks = {netlist.clock_root(flop) for flop in chain}
        check(len(domains) == 1, f"scan: chain {index} crosses the domain boundary")
        check(len(clocks) == 1, f"scan: chain {index} runs on clocks {sorted(map(str, clocks))}")
        expected = ({False} if index < SWITCHED_CHAINS else {True},
                    {"clk"} if index < CHAINS - 1 else {"reg_clk"})
        check(domains == expected[0] and clocks == expected[1],
              f"scan: chain {index} is {'always-on' if True in domains else 'switched'} on {sorted(map(str, clocks))}")
        check(not FIRST_STAGE.search(chain[-1]), f"scan: chain {index} ends on a synchronizer's first stage")
        ends = netlist.through_buffers_forward(net)
        port = f"scan_out[{index}]"
        if index < SWITCHED_CHAINS:
            # A switched chain passes its scan output gate (scan_out_gate_N, input A) ahead of the clamp.
            gates = [i for i, p in ends if i == f"scan_out_gate_{index}" and p == "A"]
            check(len(gates) == 1, f"scan: chain {index} does not pass scan_out_gate_{index}")
            if gates:
                ends = netlist.through_buffers_forward(netlist.net_of.get((gates[0], "X")))
            clamps = [i for i, p in ends if i != "PIN" and "clamp" in i]
            passed = any(netlist.through_buffers_forward(netlist.net_of.get((c, "X"))) == [("PIN", port)]
                         for c in clamps)
            check(passed, f"scan: chain {index} does not reach {port} through a clamp")
        else:
            check(("PIN", port) in ends, f"scan: chain {index} does not reach {port}")
    check(len(seen) == len(flops), f"scan: {len(flops) - len(seen)} scan flops in no chain")
    switched = lengths[:SWITCHED_CHAINS]
    if switched and max(switched):
        spread = (max(switched) - min(switched)) / max(switched)
        check(spread <= CHAIN_BALANCE, f"scan: switched chains differ by {100 * spread:.1f}%")
    notes.append("scan: chain lengths " + " ".join(str(n) for n in lengths))
    notes.append("scan: spare flops per chain " + " ".join(str(n) for n in spare_counts))
    enable = netlist.net_of.get(("PIN", "scan_en"))
    reached = {i for i, p in netlist.through_buffers_forward(enable) if p == "SCE"} if enable else set()
    check(flops <= reached, f"scan: {len(flops - reached)} scan flops miss scan_en")


def check_wide_metal(layout):
    shapes = layout["wide_shapes"]
    conflicts = 0
    for i, (net_a, a) in enumerate(shapes):
        for net_b, b in shapes[i + 1:]:
            width_a = min(a[2] - a[0], a[3] - a[1])
            width_b = min(b[2] - b[0], b[3] - b[1])
            if max(width_a, width_b) <= WIDE_METAL:
                continue
            run_x = overlap(a[0], a[2], b[0], b[2])
            run_y = overlap(a[1], a[3], b[1], b[3])
            space = max(-run_x, -run_y)
            run = max(run_x, run_y)
            if 0 < space < WIDE_SPACE and run > WIDE_RUN:
                conflicts += 1
                failures.append(f"TopMetal2: {net_a} and {net_b} lines {space:.2f} um apart over {run:.1f} um")
    notes.append(f"TopMetal2: {len(shapes)} shapes checked for the wide-metal spacing")
    check(conflicts == 0, f"TopMetal2: {conflicts} pairs of wide lines closer than {WIDE_SPACE} um")


def check_routing(layout):
    stray = sorted(layout["signal_layers"] - set(SIGNAL_LAYERS) - {"*"})
    check(not stray, f"routing: signal wires on {', '.join(stray)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="placed DEF, or the floorplan's DEF with --floorplan")
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("--floorplan", action="store_true",
                        help="check a floorplan before placement, without the checks of placed cells")
    arguments = parser.parse_args()
    masters = read_lefs()
    layout = read_def(arguments.layout)
    with open(arguments.layout) as handle:
        pins_text = re.search(r"^PINS \d+ ;(.*?)^END PINS", handle.read(), re.M | re.S).group(1)
    layout["port_directions"] = {
        plain(name): direction for name, direction in re.findall(r"- (\S+) \+ NET \S+ \+ DIRECTION (\S+)", pins_text)
    }
    netlist = Netlist(layout, masters)
    core = core_box(layout)

    synthesized = synthesized_cells(masters, arguments.netlist)
    macros = sum(count for master, count in synthesized.items() if masters[master]["block"])
    lanes = synthesized.get(SPAN_BUFFER, 0) // 2

    check_settings()
    check_outline(layout, masters, core, synthesized, after_placement=not arguments.floorplan)
    parts = always_on_parts(layout)
    check_regions(layout, core, parts)
    boxes = check_macros(layout, masters, core, macros)
    lane_rectangles = check_lanes(layout, boxes, lanes)
    check_arrangement(layout, boxes, core, parts, lane_rectangles)
    check_keepouts(layout, masters, boxes)
    check_pins(layout, core, parts)
    check_taps(layout, parts)
    check_wide_metal(layout)
    check_routing(layout)
    if arguments.floorplan:
        notes.append("not checked before placement: placed utilization, the spares, cells per region, domains, scan chains")
    else:
        report_regions(layout, masters, boxes, lane_rectangles, core, parts)
        check_domains(layout, masters, netlist)
        check_scan(layout, netlist)

    for note in notes:
        print(note)
    for failure in failures:
        print("FAIL " + failure)
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'}, {len(failures)} faults")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
