#!/usr/bin/env python3
"""Writes the removed cells of the polarity ECO into the except list of its sign-off configuration."""
import argparse
import re
import sys

BEGIN = "# REMOVED CELLS (written by scripts/frozen_except.py from the ECO stage's list of changes)"
END = "# END OF REMOVED CELLS"


def removed_cells(changes):
    cells = []
    for line in open(changes):
        match = re.match(r"removed (\S+): (.+)$", line.strip())
        if match:
            cells.append(match.group(1))
    if not cells:
        sys.exit(f"frozen_except: no removed cell in {changes}")
    return cells


def block(cells):
    lines = [BEGIN, "except = ["]
    lines += [f'  "{name}",' for name in cells]
    lines += ["]", END]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("changes")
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
