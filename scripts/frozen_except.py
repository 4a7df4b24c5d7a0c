#!/usr/bin/env python3
"""Writes the removed cells of the polarity ECO's stages into the except list of its sign-off configuration."""
import argparse
import re
import sys

BEGIN = "# REMOVED CELLS (written by scripts/frozen_except.py from the ECO stage's list of changes)"
END = "# END OF REMOVED CELLS"


# Sign-off's frozen check leaves fillers out, and fails on a listed name that matches no change, so
# the fillers that new cells replace stay in the stage's list alone.
def removed_cells(lists):
    cells = []
    fillers = 0
    lines = [line for changes in lists for line in open(changes)]
    for line in lines:
        match = re.match(r"removed (\S+): (.+)$", line.strip())
        if not match:
            continue
        if match.group(2).startswith("filler"):
            fillers += 1
        else:
            cells.append(match.group(1))
    if not cells and not fillers:
        sys.exit(f"frozen_except: no removed cell in {' '.join(lists)}")
    return cells


def block(cells):
    lines = [BEGIN, "except = [" if cells else "except = []"]
    if cells:
        lines += [f'  "{name}",' for name in cells]
        lines += ["]"]
    lines += [END]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("changes", nargs="+", help="the stages' lists of changes, in order")
    parser.add_argument("configuration")
    parser.add_argument("--check", action="store_true", help="fail if the list differs, and write nothing")
    arguments = parser.parse_args()

    text = open(arguments.configuration).read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        sys.exit(f"frozen_except: no list of removed cells in {arguments.configuration}")
    cells = removed_cells(arguments.changes)
    updated = pattern.sub(lambda match: block(cells), text)
    if arguments.check:
        if updated != text:
            listed = set(re.findall(r'^  "(\S+)",$', pattern.search(text).group(0), re.M))
            missing = sorted(set(cells) - listed)
            extra = sorted(listed - set(cells))
            print(f"frozen_except: FAIL, {len(missing)} removed cells not listed, {len(extra)} listed cells not removed"
                  f"{', such as ' + (missing + extra)[0] if missing + extra else ''}")
            sys.exit(1)
        print(f"frozen_except: PASS, the {len(cells)} removed cells are listed")
        return
    open(arguments.configuration, "w").write(updated)
    print(f"frozen_except: {len(cells)} removed cells written")


if __name__ == "__main__":
    main()
