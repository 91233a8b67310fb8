#!/usr/bin/env python3
# ============================================================================
# move_pin.py
# Copy of a DEF with one pin moved along its edge
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin", required=True)
    parser.add_argument("--um", type=float, required=True, help="distance along x")
    parser.add_argument("source")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.source) as file:
        lines = file.read().splitlines(keepends=True)
    units = next(int(match[1]) for line in lines if (match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line)))
    shift = round(arguments.um * units)

    inside = False
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["-"]:
            inside = words[1] == arguments.pin
        if inside:
            match = re.match(r"(\s*\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \).*)", line, re.S)
            if match:
                lines[index] = f"{match[1]}{int(match[2]) + shift}{match[3]}"
                moved += 1
                inside = False
    if moved != 1:
        print(f"move_pin: pin {arguments.pin} not found", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as file:
        file.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
