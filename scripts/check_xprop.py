#!/usr/bin/env python3
# ============================================================================
# check_xprop.py
# Verdict of the four-state runs on the control outputs
# ============================================================================

import argparse
import os
import re
import sys

OUTPUTS = ("s_pixel_tready", "m_spot_tvalid", "m_spot_tlast", "m_dense_tvalid", "m_dense_tlast",
           "m_dense_tuser", "reg_ack")


def read_run(folder, run):
    """Samples, unknown counts and first reports of one run, with its problems."""
    log = os.path.join(folder, f"{run}.log")
    status = os.path.join(folder, f"{run}.status")
    if not os.path.isfile(log) or not os.path.isfile(status):
        return None, [f"{run}: the run left no log or exit status"]
    text = open(log).read()
    code = open(status).read().strip()
    problems = []

    samples = re.search(r"^xprop: (\d+) core_clk and (\d+) reg_clk samples after reset acted", text, re.M)
    unknown = {name: int(count) for name, count in re.findall(r"^xprop: output (\w+)\s+unknown in (\d+) samples",
                                                              text, re.M)}
    reports = re.findall(r"^xprop: (\w+ is \S+ at .*)$", text, re.M)
    verdict = [line for line in text.split("\n") if line.startswith("BENCH ")][-1:]

    if samples is None or set(unknown) != set(OUTPUTS):
        problems.append(f"{run}: the monitor gave no summary (see {log})")
        return None, problems
    if int(samples.group(1)) == 0 or int(samples.group(2)) == 0:
        problems.append(f"{run}: a reset never acted, so nothing was checked")
    if verdict != ["BENCH PASS"]:
        problems.append(f"{run}: the testbench did not pass (see {log})")
    if code not in ("0", "1") or (code == "1" and not any(unknown.values()) and verdict == ["BENCH PASS"]):
        problems.append(f"{run}: the simulator ended with status {code} (see {log})")
    return {"samples": (int(samples.group(1)), int(samples.group(2))), "unknown": unknown,
            "reports": reports}, problems


def main():
    parser = argparse.ArgumentParser(description="Judges the four-state runs of the control monitor.")
    parser.add_argument("folder")
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    faults = []
    results = {}
    for run in arguments.runs:
        result, problems = read_run(arguments.folder, run)
        faults += problems
        if result:
            results[run] = result

    totals = {name: sum(result["unknown"][name] for result in results.values()) for name in OUTPUTS}
    for name, count in totals.items():
        if count:
            faults.append(f"{name} is unknown in {count} samples after reset")

    lines = [
        "Four-state check of the control outputs",
        "=======================================",
        "",
        "Each output is sampled on every falling edge of its clock, from the third",
        "rising edge with its domain's reset pin low onwards.",
        "",
        "Run         core_clk  reg_clk",
        "----------  --------  -------",
    ]
    for run, result in results.items():
        lines.append(f"{run:<10}  {result['samples'][0]:>8}  {result['samples'][1]:>7}")
    lines += [
        "",
        "Output          " + "  ".join(f"{run:>10}" for run in results),
        "--------------  " + "  ".join("-" * 10 for _ in results),
    ]
    for name in OUTPUTS:
        lines.append(f"{name:<14}  " + "  ".join(f"{result['unknown'][name]:>10}" for result in results.values()))
    lines.append("")
    for run, result in results.items():
        lines += [f"{run}: {report}" for report in result["reports"][:5]]
    lines.append("")
    lines += [f"fault: {fault}" for fault in faults] or ["No faults."]
    verdict = "FAIL" if faults else "PASS"
    known = sum(1 for count in totals.values() if count == 0)
    summary = (f"check-xprop: {verdict}, {known} of {len(OUTPUTS)} control outputs known after reset "
               f"in {len(results)} of {len(arguments.runs)} runs")
    lines += ["", summary]
    with open(arguments.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    for fault in faults:
        print(f"check-xprop: {fault}")
    print(summary)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
