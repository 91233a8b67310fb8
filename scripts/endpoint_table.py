#!/usr/bin/env python3
# ============================================================================
# endpoint_table.py
# Setup endpoints by unit and endpoint class
# ============================================================================
"""Summarize the endpoint lists of flow/endpoint_table.tcl.

    endpoint_table.py --goal PS --output FILE STAGE=LIST ...

For each stage, the endpoints are counted by unit and class: those that fail
(slack under 0), those under the goal, and all that the list holds, with the
worst slack, its endpoint and the cells on its path.
"""

import argparse
import collections
import os
import sys

CLASSES = ("register", "sram", "gate", "port")


def read_list(path):
    if not os.path.isfile(path):
        sys.exit(f"endpoint_table: FAIL, {path} is missing")
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != ["unit", "class", "endpoint", "slack_ps", "cells"]:
        sys.exit(f"endpoint_table: FAIL, {path} has no header")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if len(words) != 5 or words[1] not in CLASSES:
            sys.exit(f"endpoint_table: FAIL, {path} line {number} is not an endpoint")
        rows.append((words[0], words[1], words[2], float(words[3]), int(words[4])))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--goal", type=float, required=True)
    parser.add_argument("--limit", type=float, required=True, help="slack under which the lists hold endpoints")
    parser.add_argument("--output", required=True)
    parser.add_argument("lists", nargs="+")
    arguments = parser.parse_args()

    lines = []
    for entry in arguments.lists:
        stage, path = entry.split("=", 1)
        rows = read_list(path)
        groups = collections.defaultdict(list)
        for row in rows:
            groups[(row[0], row[1])].append(row)
        lines += ["", f"Stage {stage}: {len(rows)} endpoints under {arguments.limit:.0f} ps, "
                  f"{sum(row[3] < 0 for row in rows)} failing, {sum(row[3] < arguments.goal for row in rows)} "
                  f"under {arguments.goal:.0f} ps", ""]
        lines.append(f"{'Unit':<20} {'Class':<9} {'Fail':>5} {'<goal':>5} {'Listed':>6} {'Worst':>7} {'Cells':>5}  "
                     "Worst endpoint")
        order = sorted(groups.items(), key=lambda item: min(row[3] for row in item[1]))
        for (unit, kind), members in order:
            worst = min(members, key=lambda row: row[3])
            lines.append(f"{unit:<20} {kind:<9} {sum(row[3] < 0 for row in members):>5} "
                         f"{sum(row[3] < arguments.goal for row in members):>5} {len(members):>6} "
                         f"{worst[3]:>7.1f} {worst[4]:>5}  {worst[2]}")
        if not rows:
            lines.append("(none)")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines[1:]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
