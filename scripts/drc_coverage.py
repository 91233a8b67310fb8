#!/usr/bin/env python3
# ============================================================================
# drc_coverage.py
# DRC window coverage and markers over seeded runs
# ============================================================================

import argparse
import hashlib
import json
import math
import os
import re
import sys
from collections import Counter

import klayout.db as db
import numpy

# The die is divided evenly from its lower left corner into as many columns
# and rows as windows of the given size need, so no window is partial and
# each is a little under that size (9.945 um for this die). A clip holds the
# shapes that come within about 0.6 um of its window, kept whole, so the
# window is the grid cell that holds nearly all of them within 1 um. A sparse
# clip over the SRAMs can also hold a stray cell several um away.
SMALL_SHAPE_UM = 1.0
BOUNDARY_LAYER = 235
HALO_UM        = 1.0
WINDOW_SHARE   = 0.90
SHARE_MARGIN   = 0.05


class CoverageError(Exception):
    pass


def die_area(def_path):
    units = None
    with open(def_path) as file:
        for line in file:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                if units is None:
                    raise CoverageError(f"{def_path}: DIEAREA comes before UNITS")
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                return x0, y0, x1, y1
    raise CoverageError(f"{def_path}: no rectangular DIEAREA")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Grid:
    def __init__(self, die, size):
        self.x0, self.y0, self.x1, self.y1 = die
        self.size = size
        self.columns = math.ceil(round((self.x1 - self.x0) / size, 6))
        self.rows = math.ceil(round((self.y1 - self.y0) / size, 6))
        self.width = (self.x1 - self.x0) / self.columns
        self.height = (self.y1 - self.y0) / self.rows

    def count(self):
        return self.columns * self.rows

    def box(self, column, row):
        left = self.x0 + column * self.width
        bottom = self.y0 + row * self.height
        return left, bottom, left + self.width, bottom + self.height

    def cell(self, x, y):
        column = min(max(int((x - self.x0) // self.width), 0), self.columns - 1)
        row = min(max(int((y - self.y0) // self.height), 0), self.rows - 1)
        return column, row


def place_clip(path, grid):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for layer in layout.layer_indexes():
        if layout.get_info(layer).layer == BOUNDARY_LAYER:
            continue
        shapes = top.begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            boxes.append((box.left, box.bottom, box.right, box.top))
            shapes.next()
    if not boxes:
        raise CoverageError(f"{path}: the clip is empty, so its window cannot be placed on the grid")
    boxes = numpy.array(boxes, dtype=float) * layout.dbu

    # Candidates are the grid cells under the clip's small shapes
    small = boxes[((boxes[:, 2] - boxes[:, 0]) <= SMALL_SHAPE_UM) & ((boxes[:, 3] - boxes[:, 1]) <= SMALL_SHAPE_UM)]
    if len(small) == 0:
        raise CoverageError(f"{path}: no small shapes, so the window cannot be placed on the grid")
    first = grid.cell(small[:, 0].min(), small[:, 1].min())
    last = grid.cell(small[:, 2].max(), small[:, 3].max())

    shares = []
    for column in range(first[0], last[0] + 1):
        for row in range(first[1], last[1] + 1):
            x0, y0, x1, y1 = grid.box(column, row)
            distance = numpy.maximum.reduce([x0 - boxes[:, 2], boxes[:, 0] - x1, y0 - boxes[:, 3], boxes[:, 1] - y1])
            shares.append((float(numpy.mean(distance <= HALO_UM)), (column, row)))
    shares.append((0.0, None))
    shares.sort(key=lambda entry: entry[0], reverse=True)
    (best, cell), (second, _) = shares[:2]
    if best < WINDOW_SHARE or best - second < SHARE_MARGIN:
        ranked = ", ".join(f"{cell} {share:.3f}" for share, cell in shares[:3] if cell)
        raise CoverageError(f"{path}: no single grid window holds the clip within {HALO_UM:g} um ({ranked})")
    return cell


def read_markers(path):
    markers = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                raise CoverageError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            try:
                box = tuple(float(value) for value in fields[1:])
            except ValueError:
                raise CoverageError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            markers.append((fields[0], box))
    return markers


def read_run(folder, grid, layout_hashes):
    name = os.path.basename(os.path.normpath(folder))
    match = re.fullmatch(r"seed_(\d+)", name)
    if not match:
        raise CoverageError(f"{folder}: the folder must be named seed_N")
    seed = int(match.group(1))

    # Report and check status
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        raise CoverageError(f"{folder}: no report.json, so the run is missing or unfinished")
    try:
        with open(report_path) as file:
            report = json.load(file)
        drc = report["checks"]["drc"]
        status = drc["status"]
        items = drc["items"]
        notes = drc.get("notes", [])
        violations = int(report["figures"]["drc_violations"])
        stock = int(report["figures"]["drc_stock_markers"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CoverageError(f"{report_path}: unreadable drc check ({error!r})")
    if status not in ("pass", "fail"):
        raise CoverageError(f"{report_path}: drc check status is {status}")
    failed = [item for item in items if item.get("status") != "pass"]
    other = [item["name"] for item in failed if not item.get("name", "").startswith("rule/")]
    if other:
        raise CoverageError(f"{report_path}: drc failed for a reason other than markers: {', '.join(other)}")
    failed_rules = {item["name"][len("rule/"):] for item in failed}

    # Same layout as the one judged now
    inputs = report.get("inputs", {})
    for path, digest in layout_hashes.items():
        recorded = next((value for key, value in inputs.items() if os.path.basename(key) == os.path.basename(path)),
                        None)
        if recorded is None:
            raise CoverageError(f"{report_path}: the run does not record {os.path.basename(path)}")
        if recorded != digest:
            raise CoverageError(f"{report_path}: the run judged another {os.path.basename(path)}")

    # Windows judged
    drc_folder = os.path.join(folder, "drc")
    clips = sorted((name for name in os.listdir(drc_folder) if re.fullmatch(r"window\d+\.gds", name)),
                   key=lambda name: int(re.search(r"\d+", name).group()))
    if not clips:
        raise CoverageError(f"{drc_folder}: no window clips")
    windows = {}
    for clip in clips:
        stem = clip[:-len(".gds")]
        if not os.path.isfile(os.path.join(drc_folder, stem + ".lyrdb")):
            raise CoverageError(f"{drc_folder}: {clip} has no {stem}.lyrdb, so the run is unfinished")
        cell = place_clip(os.path.join(drc_folder, clip), grid)
        if cell in windows.values():
            raise CoverageError(f"{drc_folder}: {clip} falls on window {cell}, which another clip holds")
        windows[stem] = cell
    judged = None
    for note in notes:
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            judged, total = int(match.group(1)), int(match.group(2))
    if judged is None:
        raise CoverageError(f"{report_path}: no note of the windows judged")
    if judged != len(windows) or total != grid.count():
        raise CoverageError(f"{report_path}: the run judged {judged} of {total} windows, but {len(windows)} clips "
                            f"were found on a grid of {grid.count()}")

    # Markers by rule class
    markers = read_markers(os.path.join(drc_folder, "violations.txt"))
    by_rule = Counter(rule for rule, _ in markers)
    stock_count = sum(count for rule, count in by_rule.items() if rule not in failed_rules)
    own_markers = [(rule, box) for rule, box in markers if rule in failed_rules]
    if stock_count != stock or len(own_markers) != violations:
        raise CoverageError(f"{folder}: violations.txt holds {stock_count} stock and {len(own_markers)} other markers, "
                            f"the report {stock} and {violations}")
    stock_rules = sorted(set(by_rule) - failed_rules)
    noted = [re.search(r"(\d+) markers lie in (\d+) rules that stock blocks break", note) for note in notes]
    noted = [match for match in noted if match]
    if stock and not noted:
        raise CoverageError(f"{report_path}: no note of the stock markers")
    if noted and (int(noted[0].group(1)), int(noted[0].group(2))) != (stock, len(stock_rules)):
        raise CoverageError(f"{report_path}: the note gives {noted[0].group(1)} stock markers in {noted[0].group(2)} "
                            f"rules, violations.txt {stock} in {len(stock_rules)}")
    missing = failed_rules - set(by_rule)
    if missing:
        raise CoverageError(f"{folder}: failed rules without markers: {', '.join(sorted(missing))}")

    return {"seed": seed, "folder": folder, "windows": set(windows.values()), "stock": stock,
            "own": own_markers, "stock_rules": stock_rules}


def main():
    parser = argparse.ArgumentParser(description="DRC window coverage over seeded runs")
    parser.add_argument("runs", nargs="+", help="out folders of drc runs, named seed_N")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", help="layout that every run must have judged")
    parser.add_argument("--window", type=float, default=10.0, help="window size in um")
    parser.add_argument("--threshold", type=float, default=90.0, help="least coverage in percent")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    failures = []
    try:
        grid = Grid(die_area(arguments.def_path), arguments.window)
        layout_hashes = {arguments.def_path: sha256(arguments.def_path)}
        if arguments.gds:
            layout_hashes[arguments.gds] = sha256(arguments.gds)
        runs = [read_run(folder, grid, layout_hashes) for folder in arguments.runs]
    except (CoverageError, OSError) as error:
        runs = None
        failures.append(str(error))

    if runs is not None:
        # Seeds
        lines.append(f"die {grid.x1 - grid.x0:.2f} x {grid.y1 - grid.y0:.2f} um in {grid.columns} columns x "
                     f"{grid.rows} rows = {grid.count()} windows of {grid.width:.3f} x {grid.height:.3f} um")
        lines.append("")
        lines.append(f"{'seed':>6} {'judged':>7} {'new':>5} {'coverage':>9} {'stock':>8} {'non-stock':>10}")
        covered = set()
        for run in runs:
            new = run["windows"] - covered
            covered |= run["windows"]
            lines.append(f"{run['seed']:>6} {len(run['windows']):>7} {len(new):>5} "
                         f"{100.0 * len(covered) / grid.count():>8.1f}% {run['stock']:>8} {len(run['own']):>10}")

        # Union and windows never judged
        coverage = 100.0 * len(covered) / grid.count()
        lines.append("")
        lines.append(f"union coverage: {len(covered)} of {grid.count()} windows, {coverage:.1f}% "
                     f"(threshold {arguments.threshold:g}%)")
        stock_rules = sorted(set(rule for run in runs for rule in run["stock_rules"]))
        lines.append(f"stock rule classes: {' '.join(stock_rules) if stock_rules else 'none'}")
        lines.append("")
        never = sorted(set((column, row) for column in range(grid.columns) for row in range(grid.rows)) - covered)
        lines.append(f"windows never judged: {len(never)}")
        for column, row in never:
            x0, y0, x1, y1 = grid.box(column, row)
            lines.append(f"  column {column:>2} row {row:>2}  ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}) um")

        # Non-stock markers
        own = [(run["seed"], rule, box) for run in runs for rule, box in run["own"]]
        lines.append("")
        lines.append(f"non-stock markers: {len(own)}")
        for seed, rule, (x0, y0, x1, y1) in own:
            column, row = grid.cell((x0 + x1) / 2, (y0 + y1) / 2)
            lines.append(f"  seed {seed} {rule} ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) um, "
                         f"column {column} row {row}")

        if coverage < arguments.threshold:
            failures.append(f"coverage {coverage:.1f}% is under {arguments.threshold:g}%")
        if own:
            failures.append(f"{len(own)} markers of rules outside the stock classes")

    lines.append("")
    for failure in failures:
        lines.append(f"FAIL: {failure}")
    lines.append("DRC coverage " + ("FAIL" if failures else "PASS"))

    os.makedirs(os.path.dirname(arguments.report) or ".", exist_ok=True)
    with open(arguments.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
