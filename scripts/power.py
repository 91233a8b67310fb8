#!/usr/bin/env python3
# ============================================================================
# power.py
# Full-load, idle and quarter-load power from simulated activity
# ============================================================================

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, read_directions  # noqa: E402

# Each load: the bench run, and the figures that bound its window
LOADS = {
    "full":    ("workload", "traffic_start_ns", "traffic_end_ns"),
    "idle":    ("idle", "idle_start_ns", "idle_end_ns"),
    "quarter": ("quarter", "traffic_start_ns", "traffic_end_ns"),
}
# The core clock's period, given by --period-ns from the grade's file. The
# specification's SRAM power of 1.5 mW at one access a cycle holds at
# 1066.67 MHz and is scaled with the clock (1.69 mW at 1200 MHz).
PERIOD_NS = 0.9375
SEED = 1
SCOPE = "tof_depth_tb/dut"
SRAM_MASTER = "fakeram_256x64"
SRAM_MW_AT_1066 = 1.5
SRAM_FULL_RATE_MW = SRAM_MW_AT_1066
IDLE_LIMIT = 0.15
QUARTER_LIMIT = 0.40
ANNOTATED_LEAST = 0.95


def fail(message):
    print(f"power: FAIL, {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Bench build
# ----------------------------------------------------------------------------

def line_runs(numbers):
    """Consecutive runs of line numbers, as (first, last) pairs."""
    runs = []
    for number in sorted(numbers):
        if runs and number == runs[-1][1] + 1:
            runs[-1][1] = number
        else:
            runs.append([number, number])
    return runs


def trace_config(arguments, path):
    """Verilator settings that keep the trace to the netlist's cell outputs
    and ports: the bench and the netlist's wires are left out."""
    bench = open(arguments.bench).read().split("\n")
    instance = next((number for number, line in enumerate(bench, 1) if re.match(r"\s*tof_depth\s+dut\b", line)), None)
    if instance is None:
        fail(f"{arguments.bench} holds no instance dut of tof_depth")
    close = next(number for number in range(instance, len(bench) + 1) if re.match(r"\s*\);", bench[number - 1]))
    netlist = open(arguments.netlist).read().split("\n")
    wires = [number for number, line in enumerate(netlist, 1) if re.match(r"\s*wire\b", line)]

    lines = ["`verilator_config"]
    bench_path = os.path.abspath(arguments.bench)
    lines.append(f'tracing_off -file "{bench_path}" -lines 1-{instance - 1}')
    lines.append(f'tracing_off -file "{bench_path}" -lines {close + 1}-{len(bench) + 1}')
    for first, last in line_runs(wires):
        lines.append(f'tracing_off -file "{os.path.abspath(arguments.netlist)}" -lines {first}-{last}')
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def build(arguments):
    """Builds the bench on the netlist, unless a build of the same sources
    and command is already there."""
    folder = arguments.build
    os.makedirs(folder, exist_ok=True)
    config = os.path.join(folder, "trace.vlt")
    trace_config(arguments, config)
    sources = [config, arguments.cells] + arguments.models + [arguments.netlist, arguments.bench, arguments.harness]
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY", "--timescale", "1ns/1ps",
               "--top-module", "tof_depth_tb", "-j", str(arguments.threads), "--threads", "1",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               "-Mdir", os.path.join(folder, "obj"), "-o", "Vpower"]
    command += [os.path.abspath(source) for source in sources]

    digest = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        digest.update(open(source, "rb").read())
    binary = os.path.join(folder, "obj", "Vpower")
    stamp = os.path.join(folder, "build.stamp")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        return binary
    if os.path.exists(stamp):
        os.remove(stamp)
    with open(os.path.join(folder, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"the bench did not build on the netlist (see {folder}/build.log)")
    with open(stamp, "w") as file:
        file.write(digest.hexdigest())
    return binary


def read_loads(path):
    """A table of loads in place of the standard one: name, run, start and
    end figure on each line."""
    loads = {}
    for line in open(path):
        words = line.split("#", 1)[0].split()
        if words:
            loads[words[0]] = tuple(words[1:4])
    if set(loads) != set(LOADS) or any(len(entry) != 3 for entry in loads.values()):
        fail(f"{path} must give the loads {', '.join(LOADS)}, each with a run and two figures")
    return loads


# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------

def plusargs(arguments, name, run, window=None):
    """Plusargs of a bench run, traced over the window if one is given."""
    words = [f"+test={run}", f"+seed={SEED}", f"+period_ns={PERIOD_NS}"]
    if window:
        words += [f"+trace_file={os.path.join(arguments.work, name + '.saif')}",
                  f"+trace_from_ns={window[0]}", f"+trace_to_ns={window[1]}"]
    return words


def run_bench(binary, arguments, name, run, window=None):
    """Runs the bench once, traced over the window if one is given, and
    returns the figures it printed."""
    log = os.path.join(arguments.work, f"{name}{'_traced' if window else ''}.log")
    command = [binary] + plusargs(arguments, name, run, window)
    with open(log, "w") as file:
        try:
            status = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, cwd=arguments.root,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            return None, f"the {run} run on the netlist ran past {arguments.timeout} s"
    text = open(log).read()
    verdict = [line for line in text.split("\n") if line and not line.startswith("- ")][-1:]
    if status != 0 or verdict != ["BENCH PASS"]:
        return None, f"the {run} run on the netlist did not pass (see {log})"
    return {key: int(value) for key, value in re.findall(r"^FIGURE (\w+) (-?\d+)", text, re.M)}, None


def activities(binary, arguments):
    """Two runs a load: the first finds the window, the second traces it."""
    windows = {}
    problems = []
    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        first = {name: pool.submit(run_bench, binary, arguments, name, run) for name, (run, _, _) in LOADS.items()}
        for name, (run, start, end) in LOADS.items():
            figures, problem = first[name].result()
            if problem:
                problems.append(problem)
            elif start not in figures or end not in figures:
                problems.append(f"the {run} run printed no FIGURE {start} and {end}")
            else:
                windows[name] = (figures[start], figures[end], figures)
        if problems:
            return None, problems

        second = {name: pool.submit(run_bench, binary, arguments, name, LOADS[name][0], windows[name][:2])
                  for name in LOADS}
        for name, (run, _, _) in LOADS.items():
            figures, problem = second[name].result()
            if problem:
                problems.append(problem)
            elif figures != windows[name][2]:
                problems.append(f"the traced {run} run printed other figures than the first")
    return windows, problems


# ----------------------------------------------------------------------------
# Power analysis
# ----------------------------------------------------------------------------

def analyse(arguments, name):
    output = os.path.join(arguments.work, f"{name}.power")
    environment = dict(os.environ,
                       POWER_LEFS=" ".join(arguments.lef), POWER_LIBERTY=" ".join(arguments.liberty),
                       POWER_DEF=arguments.layout, POWER_SDC=" ".join(arguments.sdc),
                       POWER_SPEF=arguments.spef or "", POWER_RC=arguments.rc, POWER_SCOPE=SCOPE,
                       POWER_SAIF=os.path.join(arguments.work, f"{name}.saif"), POWER_OUT=output)
    if os.path.exists(output):
        os.remove(output)
    with open(os.path.join(arguments.work, f"{name}_power.log"), "w") as log:
        try:
            subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                            os.path.join(arguments.root, "scripts", "power.tcl")],
                           stdout=log, stderr=subprocess.STDOUT, env=environment, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            return None
    if not os.path.exists(output):
        return None
    figures = {}
    for line in open(output):
        words = line.split()
        figures[words[0]] = [float(word) for word in words[1:]]
    if "total" not in figures or "annotated" not in figures:
        return None
    return figures


def read_saif(path):
    """Duration, and the high time and transitions of each pin below the
    design's scope, keyed by instance and pin ('' for a port)."""
    depth = len(SCOPE.split("/"))
    stack = []
    pins = {}
    duration = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "(DURATION":
            duration = int(words[1].rstrip(")"))
        elif words[0] == "(INSTANCE":
            stack.append(words[1].replace("\\", ""))
        elif words[0] == "(NET":
            stack.append(None)
        elif words[0] == ")" and stack:
            stack.pop()
        elif len(words) >= 5 and words[1] == "(T0" and stack and stack[-1] is None:
            scope = [name for name in stack if name is not None]
            if scope[:depth] == SCOPE.split("/"):
                instance = "/".join(scope[depth:])
                high = int(words[4].rstrip(")"))
                transitions = int(words[-1].rstrip(")"))
                pins[(instance, words[0][1:].replace("\\", ""))] = (high, transitions)
    return duration, pins


def bench_start(arguments, name):
    """Seed and case that the traced run of a load names in its log."""
    text = open(os.path.join(arguments.work, f"{name}_traced.log")).read()
    seed = re.search(r"^test \S+, seed (\d+),", text, re.M)
    case = re.search(r"^case (\S+):", text, re.M)
    return (int(seed.group(1)) if seed else None), (case.group(1) if case else None)


def driver_pins(netlist, directions):
    """Output pins of the cells and ports of the design."""
    pins = {("", port) for port in netlist.ports}
    for instance, connections in netlist.pins.items():
        kinds = directions.get(netlist.masters[instance], {})
        pins |= {(instance, pin) for pin in connections if kinds.get(pin) == "output"}
    return pins


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Measures the three power figures of the layout.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--bench", required=True)
    parser.add_argument("--harness", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--period-ns", type=float, required=True, help="core clock period of the grade")
    parser.add_argument("--rc", required=True)
    parser.add_argument("--build", required=True, help="folder of the bench build")
    parser.add_argument("--work", required=True, help="folder of the runs and traces")
    parser.add_argument("--loads", help="table of loads in place of the standard one")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    arguments.root = os.getcwd()
    global PERIOD_NS, SRAM_FULL_RATE_MW
    if not 0.5 <= arguments.period_ns <= 2.0:
        fail(f"a core period of {arguments.period_ns} ns is outside 0.5 to 2 ns")
    PERIOD_NS = arguments.period_ns
    SRAM_FULL_RATE_MW = round(SRAM_MW_AT_1066 * 0.9375 / PERIOD_NS, 2)

    inputs = [arguments.netlist, arguments.layout, arguments.cells, arguments.bench, arguments.harness,
              arguments.rc] + arguments.models + arguments.lef + arguments.liberty + arguments.sdc
    inputs += [path for path in (arguments.spef, arguments.loads) if path]
    missing = [path for path in inputs if not os.path.isfile(path)]
    missing += [tool for tool in ("verilator", "openroad") if shutil.which(tool) is None]
    if missing:
        fail(f"{missing[0]} is missing")
    if arguments.loads:
        LOADS.update(read_loads(arguments.loads))
    os.makedirs(arguments.work, exist_ok=True)

    directions = read_directions([arguments.cells] + arguments.models)
    netlist = Netlist(arguments.netlist, directions)
    srams = sorted(name for name, master in netlist.masters.items() if master == SRAM_MASTER)
    drivers = driver_pins(netlist, directions)

    binary = build(arguments)
    windows, problems = activities(binary, arguments)
    if problems:
        fail("; ".join(problems))

    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        results = dict(zip(LOADS, pool.map(lambda name: analyse(arguments, name), LOADS)))
    for name, figures in results.items():
        if figures is None:
            fail(f"the power analysis of the {name} load gave no figures (see {arguments.work}/{name}_power.log)")

    # Standard cells are every group but the macros, whose Liberty power is
    # replaced by the SRAM estimate.
    faults = []
    loads = {}
    for name, figures in results.items():
        duration, traced = read_saif(os.path.join(arguments.work, f"{name}.saif"))
        coverage = len(drivers & set(traced)) / len(drivers)
        if coverage < ANNOTATED_LEAST:
            faults.append(f"the {name} trace holds {100 * coverage:.1f}% of the driver pins")
        if figures["annotated"][0] < len(traced):
            faults.append(f"the power analysis found {figures['annotated'][0]:.0f} of the {len(traced)} "
                          f"pins of the {name} trace")
        rates = {}
        for instance in srams:
            enable = traced.get((instance, "ce_in"))
            rates[instance] = enable[0] / duration if enable and duration else None
        unread = [instance for instance, rate in rates.items() if rate is None]
        if unread or not rates:
            faults.append(f"the {name} trace has no chip enable for {', '.join(unread) or 'any SRAM'}")
        start, end, _ = windows[name]
        seed, case = bench_start(arguments, name)
        if seed != SEED or case is None:
            faults.append(f"the traced {name} run names no case or another seed than {SEED}")
        cells_mw = 1000 * (figures["total"][3] - figures.get("macro", [0, 0, 0, 0])[3])
        sram_mw = sum(SRAM_FULL_RATE_MW * (rate or 0.0) for rate in rates.values())
        loads[name] = {
            "window": (start, end), "cycles": round((end - start) / PERIOD_NS), "coverage": coverage,
            "seed": seed, "case": case, "plusargs": plusargs(arguments, name, LOADS[name][0], (start, end)),
            "cells_mw": cells_mw, "sram_mw": sram_mw, "total_mw": cells_mw + sram_mw, "rates": rates,
            "groups": {group: 1000 * figures[group][3] for group in ("sequential", "combinational", "clock")
                       if group in figures},
            "parts": [1000 * (total - macro) for total, macro
                      in zip(figures["total"][:3], figures.get("macro", [0, 0, 0])[:3])],
        }

    idle_share = loads["idle"]["cells_mw"] / loads["full"]["cells_mw"]
    quarter_share = loads["quarter"]["total_mw"] / loads["full"]["total_mw"]
    if idle_share > IDLE_LIMIT:
        faults.append(f"idle standard-cell power is {100 * idle_share:.1f}% of full load, over {100 * IDLE_LIMIT:.0f}%")
    if quarter_share > QUARTER_LIMIT:
        faults.append(f"quarter-load power is {100 * quarter_share:.1f}% of full load, over {100 * QUARTER_LIMIT:.0f}%")

    stage = "routed, extracted wires" if arguments.spef else "placed, wires estimated from placement, no clock tree"
    mark = "" if arguments.spef else " (estimate)"
    here = os.path.dirname(os.path.abspath(arguments.report))
    activity = {name: os.path.relpath(os.path.join(arguments.work, f"{name}.saif"), here) for name in LOADS}
    lines = [
        "Power at TT, 0.70 V, 25 C",
        "=========================",
        "",
        f"Clock      core_clk at {PERIOD_NS} ns ({1000 / PERIOD_NS:.2f} MHz)",
        f"Layout     {arguments.layout} ({stage})",
        f"Netlist    {arguments.netlist}",
        f"Activity   Verilator SAIF of the bench on the netlist, scope {SCOPE}, one file a load",
        "",
        "Load     Bench run  Case      Seed  Window (ns)      Cycles  Annotated  Activity",
        "-------  ---------  --------  ----  ---------------  ------  ---------  " + "-" * max(8, *map(len, activity.values())),
    ]
    for name, (run, _, _) in LOADS.items():
        load = loads[name]
        lines.append(f"{name:<7}  {run:<9}  {load['case'] or '?':<8}  {load['seed'] or '?':>4}  "
                     f"{load['window'][0]:>6} to {load['window'][1]:<6}  {load['cycles']:>6}  "
                     f"{100 * load['coverage']:8.1f}%  {activity[name]}")
    lines += ["", "Plusargs of the traced runs, with the activity file named from this report's folder", ""]
    for name, load in loads.items():
        words = [f"+trace_file={activity[name]}" if word.startswith("+trace_file=") else word
                 for word in load["plusargs"]]
        lines.append(f"{name:<7}  {' '.join(words)}")
    lines += [
        "",
        f"Power by kind, in mW (SRAMs estimated as below){mark}",
        "",
        "Load     Clock tree  Registers    Logic    SRAMs    Total",
        "-------  ----------  ---------  -------  -------  -------",
    ]
    for name, load in loads.items():
        groups = load["groups"]
        lines.append(f"{name:<7}  {groups.get('clock', 0):10.3f}  {groups.get('sequential', 0):9.3f}  "
                     f"{groups.get('combinational', 0):7.3f}  {load['sram_mw']:7.3f}  {load['total_mw']:7.3f}")
    lines += [
        "",
        "The clock tree holds the buffers and clock gates on clock nets with the wires they drive,",
        "the registers hold the flops with their clock pins, and the logic every other standard cell.",
        "",
        f"Standard cells, in mW{mark}",
        "",
        "Load     Internal  Switching  Leakage    Total",
        "-------  --------  ---------  -------  -------",
    ]
    for name, load in loads.items():
        internal, switching, leakage = load["parts"]
        lines.append(f"{name:<7}  {internal:8.3f}  {switching:9.3f}  {leakage:7.3f}  {load['cells_mw']:7.3f}")
    width = max(len(instance) for instance in srams)
    lines += [
        "",
        f"SRAMs (estimate: {SRAM_FULL_RATE_MW} mW each at one access a cycle, scaled by the share of cycles with the",
        "chip enable high)",
        "",
        f"{'SRAM':<{width}}  " + "  ".join(f"{name + ' rate':>12}  {'mW':>6}" for name in LOADS),
        f"{'-' * width}  " + "  ".join(f"{'-' * 12}  {'-' * 6}" for _ in LOADS),
    ]
    for instance in srams:
        cells = []
        for name in LOADS:
            rate = loads[name]["rates"].get(instance) or 0.0
            cells.append(f"{rate:12.3f}  {SRAM_FULL_RATE_MW * rate:6.3f}")
        lines.append(f"{instance:<{width}}  " + "  ".join(cells))
    lines += [
        "",
        "Totals, in mW (estimate)",
        "",
        "Load     Cells    SRAMs    Total",
        "-------  -------  -------  -------",
    ]
    for name, load in loads.items():
        lines.append(f"{name:<7}  {load['cells_mw']:7.3f}  {load['sram_mw']:7.3f}  {load['total_mw']:7.3f}")
    lines += [
        "",
        f"Idle over full load, standard cells ({LOADS['idle'][0]} run over {LOADS['full'][0]} run): "
        f"{100 * idle_share:.1f}% "
        f"(target at most {100 * IDLE_LIMIT:.0f}%){mark}",
        f"Quarter over full load, cells and SRAMs ({LOADS['quarter'][0]} run over {LOADS['full'][0]} run): "
        f"{100 * quarter_share:.1f}% "
        f"(target at most {100 * QUARTER_LIMIT:.0f}%) (estimate)",
        f"Leakage is {loads['idle']['parts'][2]:.3f} mW of the idle standard-cell figure of "
        f"{loads['idle']['cells_mw']:.3f} mW.",
        "",
        "A pin that is high when the window opens counts one transition more, which is",
        "below one in 6000 cycles for every load.",
        "",
    ]
    lines += [f"fault: {fault}" for fault in faults] or ["No faults."]
    verdict = "FAIL" if faults else "PASS"
    summary = (f"power: {verdict}, full {loads['full']['total_mw']:.2f} mW, idle cells {100 * idle_share:.1f}% "
               f"of full (at most {100 * IDLE_LIMIT:.0f}%), quarter {100 * quarter_share:.1f}% of full "
               f"(at most {100 * QUARTER_LIMIT:.0f}%), estimates")
    lines += ["", summary]
    with open(arguments.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    for fault in faults:
        print(f"power: {fault}")
    print(summary)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
