#!/usr/bin/env python3
"""Worst setup and hold slack per mode with both revisions of the cell views, as an RST table; fails on a miss."""
import sys

MODES = ("func", "standby", "shift")
CORNERS = ("slow", "fast", "slow_kit", "fast_kit")
SETUP = ("slow", "slow_kit")
HOLD = ("fast", "fast_kit")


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
    print("   * - Mode\n     - Setup, slow\n     - Hold, fast\n     - Setup, slow_kit\n     - Hold, fast_kit")
    misses = []
    for mode in MODES:
        row = []
        for setup_corner, hold_corner in zip(SETUP, HOLD):
            setup = slacks[(mode, setup_corner)][0]
            hold = slacks[(mode, hold_corner)][1]
            row += [setup, hold]
            misses += [f"{mode} setup {setup:+.3f} ns at {setup_corner}"] * (setup < 0)
            misses += [f"{mode} hold {hold:+.3f} ns at {hold_corner}"] * (hold < 0)
        print(f"   * - {mode}" + "".join(f"\n     - {slack:+.3f}" for slack in row))
    print()
    if misses:
        print("kit_timing: FAIL, " + ", ".join(misses))
        sys.exit(1)
    print("kit_timing: PASS")


if __name__ == "__main__":
    main()
