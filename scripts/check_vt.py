#!/usr/bin/env python3
# ============================================================================
# check_vt.py
# Threshold-voltage mix and utilization of a layout
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter

SLVT_LIMIT = 0.32
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
SKIPPED_CLASSES = {"SPACER", "ENDCAP", "ANTENNACELL"}


def read_lefs(paths):
    """Class and size of each macro, and the size of each site, in microns."""
    macros = {}
    sites = {}
    for path in paths:
        kind = name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                kind, name = words[0], words[1]
                if kind == "MACRO":
                    macros[name] = {"class": None, "size": None}
            elif name and len(words) >= 2 and words[0] == "CLASS" and kind == "MACRO":
                macros[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif name and len(words) >= 4 and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
                if kind == "MACRO":
                    macros[name]["size"] = size
                else:
                    sites[name] = size
            elif name and len(words) == 2 and words[0] == "END" and words[1] == name:
                kind = name = None
    return macros, sites


def read_def(path):
    text = open(path, errors="replace").read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(site, int(x), int(y), int(count), int(step)) for site, x, y, count, step in
            re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)
    return units, rows, components


def flavour(master):
    return FLAVOURS.get(master.rsplit("_", 1)[-1], "other")


def main():
    parser = argparse.ArgumentParser(description="Checks the SLVT share of the cells of a layout.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    faults = []
    for path in [arguments.layout] + arguments.lef:
        if not os.path.isfile(path):
            print(f"check-vt: FAIL, {path} is missing")
            sys.exit(1)
    macros, sites = read_lefs(arguments.lef)
    try:
        units, rows, components = read_def(arguments.layout)
    except (AttributeError, ValueError) as error:
        print(f"check-vt: FAIL, {arguments.layout} cannot be read ({error})")
        sys.exit(1)
    if not rows or not components:
        print(f"check-vt: FAIL, {arguments.layout} has no rows or no components")
        sys.exit(1)

    # Cells as sign-off counts them: no taps, fill, decap or macros
    counts = Counter()
    area = Counter()
    unknown = set()
    for _, master in components:
        entry = macros.get(master)
        if entry is None or entry["size"] is None:
            unknown.add(master)
            continue
        size = entry["size"][0] * entry["size"][1]
        words = (entry["class"] or "").split()
        if words[:1] == ["BLOCK"]:
            area["macro"] += size
        elif "WELLTAP" in words:
            area["tap"] += size
        elif SKIPPED_CLASSES & set(words):
            area["fill"] += size
        else:
            counts[flavour(master)] += 1
            area["cell"] += size
    if unknown:
        faults.append(f"{len(unknown)} masters are in no LEF, such as {sorted(unknown)[0]}")

    site_height = {site: size[1] for site, size in sites.items()}
    missing_sites = {row[0] for row in rows} - set(site_height)
    if missing_sites:
        faults.append(f"row sites are in no LEF: {', '.join(sorted(missing_sites))}")
        core_area = 0.0
    else:
        left = min(row[1] for row in rows) / units
        bottom = min(row[2] for row in rows) / units
        right = max(row[1] + row[3] * row[4] for row in rows) / units
        top = max(row[2] / units + site_height[row[0]] for row in rows)
        core_area = (right - left) * (top - bottom)

    cells = sum(counts.values())
    share = counts["SLVT"] / cells if cells else 1.0
    utilization = (area["cell"] + area["tap"] + area["macro"]) / core_area if core_area else 0.0
    if cells == 0:
        faults.append("the layout holds no standard cells")
    if share > SLVT_LIMIT:
        faults.append(f"SLVT cells are {100 * share:.1f}% of all cells, over {100 * SLVT_LIMIT:.0f}%")

    lines = [
        "Threshold-voltage mix and utilization",
        "=====================================",
        "",
        f"Layout  {arguments.layout}",
        "",
        "Flavour  Cells    Share",
        "-------  -------  ------",
    ]
    for name in ("LVT", "SLVT", "RVT", "SRAM", "other"):
        if counts[name] or name in ("LVT", "SLVT"):
            lines.append(f"{name:<7}  {counts[name]:>7}  {100 * counts[name] / max(cells, 1):5.1f}%")
    lines.append(f"{'total':<7}  {cells:>7}")
    lines += [
        "",
        "Area         um2",
        "-----------  ----------",
        f"cells        {area['cell']:>10.1f}",
        f"taps         {area['tap']:>10.1f}",
        f"macros       {area['macro']:>10.1f}",
        f"fill, decap  {area['fill']:>10.1f}",
        f"core         {core_area:>10.1f}",
        "",
        f"Utilization (cells, taps and macros over the core): {100 * utilization:.1f}%",
        "",
    ]
    lines += [f"fault: {fault}" for fault in faults] or ["No faults."]
    verdict = "FAIL" if faults else "PASS"
    summary = (f"check-vt: {verdict}, SLVT {100 * share:.1f}% of {cells} cells (limit {100 * SLVT_LIMIT:.0f}%), "
               f"utilization {100 * utilization:.1f}%")
    lines += ["", summary]
    os.makedirs(os.path.dirname(arguments.report) or ".", exist_ok=True)
    with open(arguments.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    for fault in faults:
        print(f"check-vt: {fault}")
    print(summary)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
