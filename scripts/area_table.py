import argparse
import pathlib
import sys

FIELDS = ["category", "kind", "count", "area_um2", "label"]
OUTSIDE_CELLS = {"fill", "taps", "macros"}


def read_table(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != FIELDS:
            sys.exit(f"{path}: header is not {' '.join(FIELDS)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(FIELDS):
                sys.exit(f"{path}:{number}: expected {len(FIELDS)} fields, found {len(fields)}")
            category, kind, count, area, label = fields
            if kind not in ("cells", "change"):
                sys.exit(f"{path}:{number}: unknown kind {kind}")
            try:
                rows.append((category, kind, int(count), float(area), label))
            except ValueError:
                sys.exit(f"{path}:{number}: count or area is not a number")
    if not rows:
        sys.exit(f"{path}: no rows")
    return rows


def stage_name(path):
    return pathlib.Path(path).name.split(".")[0]


def totals(rows):
    cells = sum(count for category, kind, count, _, _ in rows if kind == "cells" and category not in OUTSIDE_CELLS)
    area = sum(area for category, _, _, area, _ in rows if category not in OUTSIDE_CELLS)
    return cells, area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="area tables in stage order, synthesis first")
    parser.add_argument("--rst", action="store_true", help="write an RST list-table")
    arguments = parser.parse_args()

    stages = [stage_name(path) for path in arguments.tables]
    tables = [read_table(path) for path in arguments.tables]
    categories = [(row[0], row[4]) for row in tables[0]]
    for path, table in zip(arguments.tables, tables):
        if [(row[0], row[4]) for row in table] != categories:
            sys.exit(f"{path}: its categories differ from those of {arguments.tables[0]}")

    header = ["category"] + stages + ["growth"]
    lines = []
    for index, (category, label) in enumerate(categories):
        counts = [table[index][2] for table in tables]
        areas = [table[index][3] for table in tables]
        if not any(counts) and not any(areas):
            continue
        lines.append([label] + [f"{area:,.0f} ({count:,})" for area, count in zip(areas, counts)]
                     + [f"{areas[-1] - areas[0]:+,.0f}"])
    cell_totals = [totals(table) for table in tables]
    lines.append(["standard cells without fill"] + [f"{area:,.0f} ({cells:,})" for cells, area in cell_totals]
                 + [f"{cell_totals[-1][1] - cell_totals[0][1]:+,.0f}"])

    if arguments.rst:
        print(".. list-table::")
        print("   :header-rows: 1")
        print()
        for line in [header] + lines:
            print(f"   * - {line[0]}")
            for cell in line[1:]:
                print(f"     - {cell}")
        return

    widths = [max(len(line[column]) for line in [header] + lines) for column in range(len(header))]
    for line in [header] + lines:
        print("  ".join(cell.ljust(widths[0]) if column == 0 else cell.rjust(widths[column])
                        for column, cell in enumerate(line)))


if __name__ == "__main__":
    main()
