"""Splices the wiring of routed nets into a DEF.

Usage: splice_def.py BASE.def ROUTED.def NETS.txt OUTPUT.def

Each net named in NETS.txt takes its entry in the NETS section of ROUTED.def in place of its entry in
BASE.def. Both DEFs come from one design, so an entry's connections must agree; only the wiring moves.
Every other line of BASE.def is copied unchanged.
"""

import re
import sys

ENTRY = re.compile(r"^\s*-\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def net_entries(path):
    """Entries of the NETS section by net name, each a list of lines, and the section's line span"""
    entries = {}
    with open(path) as source:
        lines = source.readlines()
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END NETS"))
    name = None
    for index in range(start + 1, end):
        line = lines[index]
        match = ENTRY.match(line)
        if name is None:
            if not match:
                raise SystemExit(f"{path}:{index + 1}: no net entry starts here")
            name = match.group(1)
            entries[name] = [index, index]
        entries[name][1] = index
        if line.rstrip().endswith(";"):
            name = None
    if name is not None:
        raise SystemExit(f"{path}: the entry of {name} does not end")
    return lines, entries, (start, end)


def connections(lines):
    """The (instance, pin) pairs of an entry, up to its first wiring statement"""
    pairs = []
    for line in lines:
        if "+ ROUTED" in line or "+ FIXED" in line or "+ COVER" in line or "+ USE" in line:
            pairs.extend(CONNECTION.findall(line.split("+")[0]))
            break
        pairs.extend(CONNECTION.findall(line))
    return sorted(pairs)


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    base_path, routed_path, nets_path, output_path = sys.argv[1:]
    with open(nets_path) as listing:
        nets = [line.strip() for line in listing if line.strip()]
    base_lines, base_entries, _ = net_entries(base_path)
    routed_lines, routed_entries, _ = net_entries(routed_path)

    replacements = {}
    for net in nets:
        key = net.replace("[", "\\[").replace("]", "\\]")
        found = [name for name in (net, key) if name in base_entries and name in routed_entries]
        if not found:
            raise SystemExit(f"net {net} is missing from one of the DEFs")
        name = found[0]
        first, last = routed_entries[name]
        entry = routed_lines[first:last + 1]
        if not any("+ ROUTED" in line for line in entry):
            raise SystemExit(f"net {net} has no wiring in {routed_path}")
        base_first, base_last = base_entries[name]
        if connections(base_lines[base_first:base_last + 1]) != connections(entry):
            raise SystemExit(f"net {net} connects other pins in the two DEFs")
        replacements[base_first] = (base_last, entry)

    with open(output_path, "w") as output:
        index = 0
        while index < len(base_lines):
            if index in replacements:
                last, entry = replacements[index]
                output.writelines(entry)
                index = last + 1
            else:
                output.write(base_lines[index])
                index += 1
    print(f"spliced the wiring of {len(replacements)} nets into {output_path}")


if __name__ == "__main__":
    main()
