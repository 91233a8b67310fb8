#!/usr/bin/env python3
# ============================================================================
# make_runs.py
# Writes two small DRC run folders on a 2 x 2 grid
# ============================================================================

import argparse
import hashlib
import json
import os

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
DIE  = os.path.join(HERE, "die.def")

# Seed 1 judges one window and breaks a stock rule there. Seed 2 judges a
# second window and breaks V1.S.1, which is not a stock class.
RUNS = {
    1: {"windows": [(0, 0)],
        "markers": [("M1.S.2", (2.0, 3.0, 2.1, 3.1)), ("M1.S.2", (4.0, 3.0, 4.1, 3.1))],
        "failed": []},
    2: {"windows": [(1, 1)],
        "markers": [("M1.S.2", (12.0, 13.0, 12.1, 13.1)), ("V1.S.1", (15.2, 16.4, 15.3, 16.5))],
        "failed": ["V1.S.1"]},
}


def write_clip(path, column, row):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("tof_depth")
    boundary = layout.layer(235, 0)
    metal = layout.layer(19, 0)
    top.shapes(boundary).insert(db.DBox(0, 0, 20, 20))

    # Rows of short M1 pieces over the window, as a cell area would leave
    for step_x in range(20):
        for step_y in range(20):
            x = column * 10 + 0.25 + step_x * 0.5
            y = row * 10 + 0.25 + step_y * 0.5
            top.shapes(metal).insert(db.DBox(x, y, x + 0.2, y + 0.1))
    layout.write(path)


def write_run(folder, seed, run, die_hash):
    drc = os.path.join(folder, f"seed_{seed}", "drc")
    os.makedirs(drc, exist_ok=True)
    for index, (column, row) in enumerate(run["windows"]):
        write_clip(os.path.join(drc, f"window{index}.gds"), column, row)
        with open(os.path.join(drc, f"window{index}.lyrdb"), "w") as file:
            file.write("<?xml version=\"1.0\" encoding=\"utf-8\"?>\n<report-database/>\n")
    with open(os.path.join(drc, "violations.txt"), "w") as file:
        for rule, box in run["markers"]:
            file.write(f"{rule} {' '.join(f'{value:g}' for value in box)}\n")

    stock = sum(1 for rule, _ in run["markers"] if rule not in run["failed"])
    items = [{"name": "deck", "status": "pass", "text": "markers in violations.txt"}]
    items += [{"name": f"rule/{rule}", "status": "fail", "text": "markers outside the stock classes"}
              for rule in run["failed"]]
    report = {
        "verdict": "PARTIAL",
        "figures": {"drc_violations": len(run["markers"]) - stock, "drc_stock_markers": stock},
        "checks": {"drc": {
            "status": "fail" if run["failed"] else "pass",
            "items": items,
            "notes": [f"the deck ran on {len(run['windows'])} of the die's 4 windows; --seed draws others",
                      f"{stock} markers lie in 1 rules that stock blocks break too, and are not judged"],
        }},
        "inputs": {"tests/cases/drc_coverage_bad/die.def": die_hash},
    }
    with open(os.path.join(folder, f"seed_{seed}", "report.json"), "w") as file:
        json.dump(report, file, indent=1)


def main():
    parser = argparse.ArgumentParser(description="Small DRC run folders for the coverage check")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(DIE, "rb") as file:
        die_hash = hashlib.sha256(file.read()).hexdigest()
    for seed, run in RUNS.items():
        write_run(arguments.output, seed, run, die_hash)


if __name__ == "__main__":
    main()
