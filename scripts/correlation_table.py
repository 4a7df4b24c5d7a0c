#!/usr/bin/env python3
"""Setup and hold slack of the flow's timer beside sign-off's, per mode and corner, as an RST table."""
import json
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: correlation_table.py FLOW_SLACKS REPORT_JSON")
    flow = {}
    with open(sys.argv[1]) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 6 or words[2] != "setup" or words[4] != "hold":
                sys.exit(f"{sys.argv[1]}:{number}: cannot read '{line.strip()}'")
            flow[(words[0], words[1])] = (float(words[3]), float(words[5]))
    with open(sys.argv[2]) as handle:
        figures = json.load(handle)["figures"]

    rows = []
    worst = 0.0
    for (mode, corner), (setup, hold) in sorted(flow.items()):
        name = CORNERS[corner]
        keys = [f"setup_slack_{mode}_{name}_ns", f"hold_slack_{mode}_{name}_ns"]
        missing = [key for key in keys if key not in figures]
        if missing:
            sys.exit(f"{sys.argv[2]}: no figure {missing[0]}")
        signoff_setup, signoff_hold = (figures[key] for key in keys)
        rows.append((mode, corner, setup, signoff_setup, hold, signoff_hold))
        worst = max(worst, abs(setup - signoff_setup), abs(hold - signoff_hold))
    if len(rows) != 9:
        sys.exit(f"{sys.argv[1]}: {len(rows)} of 9 mode and corner pairs")

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for cells in [("Mode", "Corner", "Setup, flow", "Setup, sign-off", "Hold, flow", "Hold, sign-off")] + [
            (mode, corner, *(f"{value:+.3f}" for value in values)) for mode, corner, *values in rows]:
        print("   * - " + "\n     - ".join(cells))
    print()
    print(f"Largest difference: {worst * 1000:.0f} ps")


if __name__ == "__main__":
    main()
