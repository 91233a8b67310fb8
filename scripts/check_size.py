#!/usr/bin/env python3
# ============================================================================
# check_size.py
# Placed cell count against the planned size
# ============================================================================

import argparse
import os
import sys

from check_vt import read_def, read_lefs

# The specification plans about 52,000 placed cells, counted with scan, clock
# tree and hold buffers; "about" is taken as within 10%.
PLANNED_CELLS = 52000
TOLERANCE = 0.10


def main():
    parser = argparse.ArgumentParser(description="Checks the placed cell count against the planned size.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    for path in [arguments.layout] + arguments.lef:
        if not os.path.isfile(path):
            print(f"check-size: FAIL, {path} is missing")
            sys.exit(1)
    macros, _ = read_lefs(arguments.lef)
    try:
        _, _, components = read_def(arguments.layout)
    except (AttributeError, ValueError) as error:
        print(f"check-size: FAIL, {arguments.layout} cannot be read ({error})")
        sys.exit(1)

    # Cells as sign-off counts them: no taps, fill, decap or macros
    cells = 0
    unknown = set()
    for _, master in components:
        entry = macros.get(master)
        if entry is None:
            unknown.add(master)
            continue
        words = set((entry["class"] or "").split())
        if words & {"BLOCK", "WELLTAP", "SPACER", "ENDCAP", "ANTENNACELL"}:
            continue
        cells += 1
    if unknown:
        print(f"check-size: FAIL, {len(unknown)} masters are in no LEF, such as {sorted(unknown)[0]}")
        sys.exit(1)

    low = PLANNED_CELLS * (1 - TOLERANCE)
    high = PLANNED_CELLS * (1 + TOLERANCE)
    deviation = 100.0 * (cells - PLANNED_CELLS) / PLANNED_CELLS
    verdict = "PASS" if low <= cells <= high else "FAIL"
    print(f"check-size: {verdict}, {cells} cells in {arguments.layout}, "
          f"{deviation:+.1f}% against the planned {PLANNED_CELLS}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
