#!/usr/bin/env python3
# ============================================================================
# grade_design.py
# Design description of a speed grade
# ============================================================================
"""Write or check the design description of a speed grade.

Each grade's core period is set once, in constraints/grade_G.sdc. Usage:

    grade_design.py write SDC OUT     design.json with SDC's period, to OUT
    grade_design.py check SDC JSON    exit 1 unless JSON's core clock has SDC's period
"""

import json
import re
import sys

CLOCK = "core_clk"


def period_ns(sdc_path):
    """The core period of a grade file in ns; exactly one setting is required."""
    found = re.findall(r"^\s*set\s+core_period\s+([0-9.]+)\s*$", open(sdc_path).read(), re.M)
    if len(found) != 1:
        sys.exit(f"FAIL: {sdc_path} sets core_period {len(found)} times, not once")
    return round(float(found[0]) / 1000.0, 6)


def core_clock(design, path):
    clocks = [clock for clock in design["clocks"] if clock["port"] == CLOCK]
    if len(clocks) != 1:
        sys.exit(f"FAIL: {path} has {len(clocks)} clocks on port {CLOCK}, not one")
    return clocks[0]


def main(argv):
    if len(argv) != 4 or argv[1] not in ("write", "check"):
        sys.exit(__doc__)
    action, sdc_path, json_path = argv[1:]
    period = period_ns(sdc_path)
    if action == "write":
        design = json.load(open("design.json"))
        clock = core_clock(design, "design.json")
        clock["period_ns"] = period
        clock["target_ns"] = period
        with open(json_path, "w") as out:
            json.dump(design, out, indent=2)
            out.write("\n")
        print(f"grade_design: {json_path} written with {CLOCK} at {period} ns from {sdc_path}")
        return 0
    design = json.load(open(json_path))
    clock = core_clock(design, json_path)
    bad = [key for key in ("period_ns", "target_ns") if clock.get(key) != period]
    if bad:
        print(f"FAIL: {json_path} gives {CLOCK} " + ", ".join(f"{key} {clock.get(key)}" for key in bad)
              + f" where {sdc_path} sets {period} ns")
        return 1
    expected = json.load(open("design.json"))
    core_clock(expected, "design.json").update(period_ns=period, target_ns=period)
    if design != expected:
        keys = sorted(key for key in set(design) | set(expected) if design.get(key) != expected.get(key))
        print(f"FAIL: {json_path} differs from design.json in {', '.join(keys)}, beyond the core period")
        return 1
    print(f"PASS: {json_path} gives {CLOCK} {period} ns as {sdc_path} sets it, and is design.json otherwise")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
