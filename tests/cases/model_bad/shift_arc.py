#!/usr/bin/env python3
# ============================================================================
# shift_arc.py
# Timing model with one arc moved by a fixed time
# ============================================================================

import argparse
import re
import sys


def group_end(text, start):
    """Index after the brace that closes the group opened before start."""
    depth = 1
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("shift_arc: a group is not closed")


def shift_values(group, picoseconds):
    """Adds the time to every number of the group's value tables."""
    def shift_number(number):
        places = len(number.group(2) or "")
        return f"{float(number.group(0)) + picoseconds:.{places}f}"

    def shift_table(table):
        return re.sub(r"-?(\d+)\.?(\d*)", shift_number, table.group(0))
    return re.sub(r"values\s*\((.*?)\);", shift_table, group, flags=re.S)


def main():
    parser = argparse.ArgumentParser(description="Moves one timing arc of a Liberty model by a fixed time.")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--type", required=True, help="timing_type of the arc, for example setup_rising")
    parser.add_argument("--ps", type=float, required=True)
    parser.add_argument("model")
    parser.add_argument("output")
    arguments = parser.parse_args()

    text = open(arguments.model).read()
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        sys.exit(f"shift_arc: {arguments.model} does not count time in ps")
    pin = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(arguments.pin), text)
    if not pin:
        sys.exit(f"shift_arc: {arguments.model} has no pin {arguments.pin}")
    pin_end = group_end(text, pin.end())

    shifted = 0
    position = pin.end()
    pieces = [text[:position]]
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[pin.end():pin_end]):
        start = pin.end() + timing.end()
        end = group_end(text, start)
        group = text[start:end]
        if re.search(r"timing_type\s*:\s*%s\s*;" % re.escape(arguments.type), group):
            pieces += [text[position:start], shift_values(group, arguments.ps)]
            position = end
            shifted += 1
    pieces.append(text[position:])
    if shifted != 1:
        sys.exit(f"shift_arc: {arguments.pin} has {shifted} arcs of type {arguments.type}, not one")

    with open(arguments.output, "w") as file:
        file.write("".join(pieces))


if __name__ == "__main__":
    main()
