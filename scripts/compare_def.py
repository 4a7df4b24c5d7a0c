"""Compares a changed DEF with its start: cells, special nets, and the nets whose wiring differs.

Usage: compare_def.py START.def CHANGED.def [MAX_NETS]

Prints the cells added, removed, resized and moved, whether the special nets (the power grid) are
unchanged, each net whose connections or wiring differ, and the layers and vias of the wiring that
differs, which are the masks that the change alters. Fails when a cell differs, the special nets differ,
or more than MAX_NETS nets differ.
"""

import re
import sys
from collections import Counter

ENTRY = re.compile(r"^\s*-\s+(\S+)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
VIA_METALS = {"Via1": ["Metal1", "Metal2"], "Via2": ["Metal2", "Metal3"], "Via3": ["Metal3", "Metal4"],
              "Via4": ["Metal4", "Metal5"], "TopVia1": ["Metal5", "TopMetal1"], "TopVia2": ["TopMetal1", "TopMetal2"]}


def sections(path):
    """COMPONENTS, SPECIALNETS and NETS of a DEF: each a dict of entry name to its text"""
    result = {"COMPONENTS": {}, "SPECIALNETS": {}, "NETS": {}}
    section = None
    name = None
    with open(path) as source:
        for line in source:
            head = line.split(" ", 1)[0].strip()
            if head in result and not line.startswith("END"):
                section = head
                continue
            if line.startswith("END "):
                if name is not None:
                    raise SystemExit(f"{path}: the entry of {name} in {section} does not end")
                section = None
                continue
            if section is None:
                continue
            match = ENTRY.match(line)
            if name is None:
                if not match:
                    raise SystemExit(f"{path}: a line of {section} starts no entry: {line.strip()}")
                name = match.group(1)
                result[section][name] = []
            result[section][name].append(line.strip())
            if line.rstrip().endswith(";"):
                result[section][name] = " ".join(result[section][name])
                name = None
    for section, entries in result.items():
        if not entries:
            raise SystemExit(f"{path}: no {section}")
    return result


def wiring_words(text):
    """Layer and via words of a net's wiring"""
    if "+ ROUTED" not in text:
        return []
    words = text.split("+ ROUTED", 1)[1].split()
    return [word for word in words if word in LAYERS or word.startswith("Via") or word.startswith("TopVia")]


def cut_layer(via):
    """The cut layer of a via by its name (Via1_XY is on Via1)"""
    return via.split("_", 1)[0]


def geometry(text):
    """Segments, patches and vias of a net's wiring: {layer: set of shapes}, in database units"""
    shapes = {}
    if "+ ROUTED" not in text:
        return shapes
    words = text.split("+ ROUTED", 1)[1].replace(";", " ").split()
    index = 0
    layer = None
    last = None
    while index < len(words):
        word = words[index]
        if word == "NEW":
            layer = words[index + 1]
            last = None
            index += 2
        elif layer is None:
            layer = word
            index += 1
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                ends = tuple(sorted([last, (x, y)]))
                shapes.setdefault(layer, set()).add(("segment",) + ends)
            last = (x, y)
            index = close + 1
        elif word == "RECT":
            x1, y1, x2, y2 = (int(value) for value in words[index + 2:index + 6])
            shapes.setdefault(layer, set()).add(("rect", last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
            index += 7
        else:
            for via_layer in [cut_layer(word)] + VIA_METALS.get(cut_layer(word), []):
                shapes.setdefault(via_layer, set()).add(("via", word, last))
            index += 1
    return shapes


def merged(shapes):
    """Segments joined where they lie on one line and overlap or touch, so that a split wire reads as one"""
    lines = {}
    others = set()
    for shape in shapes:
        if shape[0] != "segment":
            others.add(shape)
            continue
        (x1, y1), (x2, y2) = shape[1], shape[2]
        key = ("h", y1) if y1 == y2 else ("v", x1)
        span = (x1, x2) if y1 == y2 else (y1, y2)
        lines.setdefault(key, []).append(span)
    result = set(others)
    for key, spans in lines.items():
        spans.sort()
        start, end = spans[0]
        for low, high in spans[1:]:
            if low <= end:
                end = max(end, high)
            else:
                result.add(key + (start, end))
                start, end = low, high
        result.add(key + (start, end))
    return result


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__)
    start = sections(sys.argv[1])
    changed = sections(sys.argv[2])
    max_nets = int(sys.argv[3]) if len(sys.argv) == 4 else None
    failed = False

    cells = {"added": [], "removed": [], "resized": [], "moved": []}
    for name, text in changed["COMPONENTS"].items():
        if name not in start["COMPONENTS"]:
            cells["added"].append(name)
            continue
        old = COMPONENT.match(start["COMPONENTS"][name])
        new = COMPONENT.match(text)
        if old.group(2) != new.group(2):
            cells["resized"].append(name)
        if old.group(3) != new.group(3):
            cells["moved"].append(name)
    cells["removed"] = [name for name in start["COMPONENTS"] if name not in changed["COMPONENTS"]]
    for kind, names in cells.items():
        print(f"cells {kind}: {len(names)}")
        for name in names[:20]:
            print(f"    {name}")
        failed |= bool(names)

    special_same = start["SPECIALNETS"] == changed["SPECIALNETS"]
    print(f"special nets unchanged: {'yes' if special_same else 'no'}")
    failed |= not special_same

    nets = []
    for name, text in changed["NETS"].items():
        if start["NETS"].get(name) != text:
            nets.append(name)
    removed_nets = [name for name in start["NETS"] if name not in changed["NETS"]]
    new_nets = [name for name in nets if name not in start["NETS"]]
    print(f"nets changed: {len(nets)} ({len(new_nets)} new), nets removed: {len(removed_nets)}")
    masks = Counter()
    for name in sorted(nets):
        words = wiring_words(changed["NETS"][name])
        masks.update(words)
        print(f"    {name}: {' '.join(sorted(set(words)))}")
    print("layers and vias of the changed nets' new wiring: " + " ".join(f"{word} {count}" for word, count in sorted(masks.items())))

    # A mask changes where the changed nets' shapes on it differ, with wires joined along their lines. A
    # via counts on its cut and on both metals, which hold its pads.
    before = {}
    after = {}
    for name in nets:
        for layer, shapes in geometry(start["NETS"].get(name, "")).items():
            before.setdefault(layer, set()).update(shapes)
        for layer, shapes in geometry(changed["NETS"][name]).items():
            after.setdefault(layer, set()).update(shapes)
    changed_masks = []
    for layer in sorted(set(before) | set(after)):
        old_shapes = merged(before.get(layer, set()))
        new_shapes = merged(after.get(layer, set()))
        if old_shapes != new_shapes:
            changed_masks.append(layer)
            print(f"mask {layer}: {len(old_shapes - new_shapes)} shapes removed, {len(new_shapes - old_shapes)} added")
        else:
            print(f"mask {layer}: unchanged")
    print("masks changed: " + " ".join(changed_masks))
    failed |= bool(removed_nets)
    if max_nets is not None and len(nets) > max_nets:
        print(f"FAIL: {len(nets)} nets changed, more than {max_nets}")
        failed = True
    print("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
