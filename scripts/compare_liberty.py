"""Compares the timing arcs of two Liberty views of the block.

Usage: compare_liberty.py OLD.lib NEW.lib [LIMIT_NS]

An arc is a pin, its related pin and its timing type, and its figure is the largest entry of each of
its tables. Prints the arcs that one view has and the other lacks, and those whose figure moves by more
than LIMIT_NS (0.05 by default).
"""

import re
import sys


def arcs(path):
    """{(pin, related pin, timing type, table): largest value}"""
    result = {}
    pin = None
    related = None
    kind = None
    table = None
    depth = 0
    pin_depth = None
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", line)
            if match:
                pin = match.group(1)
                pin_depth = depth
            if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
                related = None
                kind = "combinational"
            match = re.match(r"\s*related_pin\s*:\s*\"?([^\";]+)\"?\s*;", line)
            if match:
                related = match.group(1)
            match = re.match(r"\s*timing_type\s*:\s*\"?([^\";]+)\"?\s*;", line)
            if match:
                kind = match.group(1)
            match = re.match(r"\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\s*\(", line)
            if match:
                table = match.group(1)
            match = re.match(r"\s*values\s*\((.*)", line)
            if match and table and pin and related:
                text = match.group(1)
                while ");" not in text:
                    text += next(source)
                values = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", text.split(");")[0])]
                result[(pin, related, kind, table)] = max(values)
                table = None
            depth += line.count("{") - line.count("}")
            if pin_depth is not None and depth <= pin_depth:
                pin = None
                pin_depth = None
    return result


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__)
    old = arcs(sys.argv[1])
    new = arcs(sys.argv[2])
    limit = float(sys.argv[3]) if len(sys.argv) == 4 else 0.05
    if not old or not new:
        raise SystemExit("compare_liberty: no timing arcs read")
    only_old = sorted(set(old) - set(new))
    only_new = sorted(set(new) - set(old))
    moved = sorted((abs(new[key] - old[key]), key) for key in set(old) & set(new) if abs(new[key] - old[key]) > limit)
    print(f"compare_liberty: {len(old)} and {len(new)} arc tables, {len(only_old)} only in the first, {len(only_new)} only in the second")
    for key in only_old + only_new:
        print(f"    missing on one side: {' '.join(key)}")
    print(f"compare_liberty: {len(moved)} move by more than {limit} ns")
    for delta, key in reversed(moved):
        print(f"    {' '.join(key)}: {old[key]:.4f} -> {new[key]:.4f}")


if __name__ == "__main__":
    main()
