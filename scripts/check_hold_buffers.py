#!/usr/bin/env python3
# ============================================================================
# check_hold_buffers.py
# Hold buffers of a routed DEF against their limit
# ============================================================================

import argparse
import re
import sys
from collections import Counter

# The hold repair names each buffer that it inserts hold<N>, at every stage
# of the flow and in the recovery. The layout's other buffers are named
# rebuffer<N>, load_slew<N>, input<N>, output<N> and clkbuf_*.
HOLD_NAME = re.compile(r"hold\d+")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)")


class DefError(Exception):
    pass


def count_hold_buffers(path):
    """(cells in COMPONENTS, hold buffers by master)"""
    declared = None
    cells = 0
    masters = Counter()
    with open(path) as file:
        for line in file:
            if declared is None:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match[1])
                continue
            stripped = line.strip()
            if stripped.startswith("END COMPONENTS"):
                break
            if not stripped.startswith("-"):
                continue
            match = COMPONENT.match(stripped)
            if not match:
                raise DefError(f"component not understood: {stripped[:80]}")
            cells += 1
            if HOLD_NAME.fullmatch(match[1]):
                masters[match[2]] += 1
        else:
            if declared is None:
                raise DefError("the DEF has no COMPONENTS section")
            raise DefError("the COMPONENTS section has no END")
    if cells != declared:
        raise DefError(f"COMPONENTS declares {declared} cells and lists {cells}")
    if cells == 0:
        raise DefError("the DEF places no cell")
    return cells, masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--max", type=int, required=True, help="most hold buffers allowed")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = [f"Hold buffers of {arguments.def_path}", ""]
    try:
        cells, masters = count_hold_buffers(arguments.def_path)
    except (DefError, OSError) as error:
        lines.append(f"FAIL: {error}")
        passed = False
    else:
        count = sum(masters.values())
        lines.append(f"{'Cell':<24} {'Hold buffers':>12}")
        for master, number in sorted(masters.items()):
            lines.append(f"{master:<24} {number:>12}")
        lines.append(f"{'All':<24} {count:>12}")
        lines.append("")
        lines.append(f"Components of the layout: {cells}")
        passed = count <= arguments.max
        if passed:
            lines.append(f"PASS: {count} hold buffers, at most {arguments.max}")
        else:
            lines.append(f"FAIL: {count} hold buffers, more than {arguments.max}")

    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as file:
        file.write(text)
    print(text, end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
