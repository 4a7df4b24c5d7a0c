#!/usr/bin/env python3
"""Worst setup and hold slack per mode with both revisions of the cell views, as an RST table; fails on a miss."""
import sys

MODES = ("func", "standby", "shift")
CORNERS = ("slow", "fast", "slow_kit", "fast_kit")
# Setup binds at the slow corner, hold at both
COLUMNS = (("setup", "slow"), ("hold", "slow"), ("hold", "fast"),
           ("setup", "slow_kit"), ("hold", "slow_kit"), ("hold", "fast_kit"))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: kit_timing_table.py SLACKS")
    slacks = {}
    with open(sys.argv[1]) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 6 or words[2] != "setup" or words[4] != "hold" or words[1] not in CORNERS:
                sys.exit(f"{sys.argv[1]}:{number}: cannot read '{line.strip()}'")
            slacks[(words[0], words[1])] = (float(words[3]), float(words[5]))
    missing = [f"{mode} {corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in slacks]
    if missing:
        sys.exit(f"{sys.argv[1]}: no slack for {', '.join(missing)}")

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Mode" + "".join(f"\n     - {check.capitalize()}, {corner}" for check, corner in COLUMNS))
    misses = []
    for mode in MODES:
        row = []
        for check, corner in COLUMNS:
            slack = slacks[(mode, corner)][0 if check == "setup" else 1]
            row.append(slack)
            misses += [f"{mode} {check} {slack:+.3f} ns at {corner}"] * (slack < 0)
        print(f"   * - {mode}" + "".join(f"\n     - {slack:+.3f}" for slack in row))
    print()
    if misses:
        print("kit_timing: FAIL, " + ", ".join(misses))
        sys.exit(1)
    print("kit_timing: PASS")


if __name__ == "__main__":
    main()
