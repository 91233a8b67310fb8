#!/usr/bin/env python3
# ============================================================================
# stage_timing.py
# Stage slack table beside sign-off's
# ============================================================================
"""Table of each stage's slack: the flow's own figures under its constraints,
the same database under sign-off's func and shift modes, and sign-off's slack
check where the stage is routed.

    stage_timing.py --stages STAGE:RESULTS ... --work DIR --output FILE

Every figure that the table names must be found, or the script fails.
"""

import argparse
import json
import os
import sys


def fail(message):
    sys.exit(f"stage_timing: FAIL, {message}")


def read_pairs(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    pairs = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2:
            pairs[words[0]] = float(words[1])
    return pairs


def signoff_slack(path):
    """Worst setup and hold of sign-off's slack check, in ps, by mode."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    figures = json.load(open(path)).get("figures", {})
    found = {}
    for mode in ("func", "shift"):
        for kind, corner in (("setup", "SS"), ("hold", "FF")):
            key = f"{kind}_slack_{mode}_{corner}_ns"
            if key not in figures:
                fail(f"{path} has no figure {key}")
            found[(mode, kind)] = 1000.0 * figures[key]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stages", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    rows = []
    for entry in arguments.stages:
        stage, results = entry.split(":", 1)
        reports = results.replace("/results/", "/reports/")
        # The placement writes its figures as 3_figures.txt, the recovery
        # under the final stage's name in its own folder
        figures_name = {"recovery": "6_final", "3_place": "3"}.get(stage, stage)
        flow = read_pairs(os.path.join(reports, f"{figures_name}_figures.txt"))
        if "setup_wns_ps" not in flow or "hold_wns_ps" not in flow:
            fail(f"the flow's figures of {stage} lack setup_wns_ps or hold_wns_ps")
        modes = {mode: read_pairs(os.path.join(arguments.work, stage, mode, "slack.txt")) for mode in ("func", "shift")}
        for mode, pairs in modes.items():
            if "setup_ps" not in pairs or "hold_ps" not in pairs:
                fail(f"the {mode} timing of {stage} lacks setup_ps or hold_ps")
        signoff = None
        if stage in ("6_final", "recovery"):
            name = "signoff_flow" if stage == "6_final" else "signoff_recovery"
            signoff = signoff_slack(os.path.join(arguments.work, name, "report.json"))
        rows.append((stage, flow, modes, signoff))

    lines = [
        "Setup at SS and hold at FF, ps. Flow: the stage's own figures under the flow's constraints.",
        "Modes: the same database and wires under sign-off's func and shift constraints.",
        "Sign-off: the slack check of the sign-off command, on routed stages only.",
        "",
        f"{'Stage':<10} {'Flow setup':>10} {'Flow hold':>9} {'Func setup':>10} {'Func hold':>9} "
        f"{'Shift setup':>11} {'Shift hold':>10} {'SO func setup':>13} {'SO func hold':>12} "
        f"{'SO shift hold':>13}",
    ]
    for stage, flow, modes, signoff in rows:
        cells = [f"{stage:<10}", f"{flow['setup_wns_ps']:>10.1f}", f"{flow['hold_wns_ps']:>9.1f}",
                 f"{modes['func']['setup_ps']:>10.1f}", f"{modes['func']['hold_ps']:>9.1f}",
                 f"{modes['shift']['setup_ps']:>11.1f}", f"{modes['shift']['hold_ps']:>10.1f}"]
        if signoff:
            cells += [f"{signoff[('func', 'setup')]:>13.1f}", f"{signoff[('func', 'hold')]:>12.1f}",
                      f"{signoff[('shift', 'hold')]:>13.1f}"]
        else:
            cells += [f"{'not routed':>13}", f"{'':>12}", f"{'':>13}"]
        lines.append(" ".join(cells))
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
