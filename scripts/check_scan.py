#!/usr/bin/env python3
# ============================================================================
# check_scan.py
# Scan chains traced in a netlist and flushed in simulation
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, read_directions  # noqa: E402

CHAINS = 16
CLOCKS = ("core_clk", "reg_clk")
BUFFER = re.compile(r"^(BUF|CKBUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")


class Trace:
    def __init__(self, netlist):
        self.netlist = netlist
        self.faults = []
        self.clock_of = {}

    def stages_from(self, net, inversions=0, seen=None):
        """Scan inputs and ports reached from a net through buffers and inverters."""
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        reached = []
        if net.startswith("scan_out["):
            reached.append(("port", net, inversions))
        for instance, pin in self.netlist.loads.get(net, []):
            if instance is None:
                reached += self.stages_from(pin, inversions, seen)
                continue
            master = self.netlist.masters[instance]
            output = self.netlist.pins[instance].get("Y")
            if SCAN_FLOP.match(master) and pin == "SI":
                reached.append(("flop", instance, inversions))
            elif BUFFER.match(master) and pin == "A" and output:
                reached += self.stages_from(output, inversions, seen)
            elif INVERTER.match(master) and pin == "A" and output:
                reached += self.stages_from(output, inversions + 1, seen)
        return reached

    def source(self, net, through):
        """The input port that drives a net through the given cells, with the
        number of inverters on the way."""
        inversions = 0
        for _ in range(1000):
            if self.netlist.ports.get(net) == "input":
                return net, inversions
            if net in self.netlist.aliases:
                net = self.netlist.aliases[net]
                continue
            if net not in self.netlist.driver:
                return None, inversions
            instance, _ = self.netlist.driver[net]
            master = self.netlist.masters[instance]
            pin = next((pin for pattern, pin in through if pattern.match(master)), None)
            if pin is None:
                return None, inversions
            inversions += bool(INVERTER.match(master))
            net = self.netlist.pins[instance].get(pin)
        return None, inversions

    def clock(self, flop):
        net = self.netlist.pins[flop].get("CLK")
        if net not in self.clock_of:
            port, _ = self.source(net, [(BUFFER, "A"), (INVERTER, "A"), (CLOCK_GATE, "CLK")])
            self.clock_of[net] = port
        return self.clock_of[net]

    def enabled(self, flop):
        """Whether the flop's scan enable follows scan_en."""
        port, inversions = self.source(self.netlist.pins[flop].get("SE"), [(BUFFER, "A"), (INVERTER, "A")])
        return port == "scan_en" and inversions % 2 == 0

    def chain(self, index):
        """Flops of one chain in shift order, and the inversions from input to output."""
        net = f"scan_in[{index}]"
        flops = []
        inversions = 0
        visited = set()
        while True:
            reached = self.stages_from(net)
            if len(reached) != 1:
                what = ", ".join(name for _, name, _ in reached) or "nothing"
                self.faults.append(f"chain {index}: after {len(flops)} flops the scan path reaches {what}")
                return flops, inversions, False
            kind, name, count = reached[0]
            inversions += count
            if kind == "port":
                if name != f"scan_out[{index}]":
                    self.faults.append(f"chain {index}: ends on {name}")
                    return flops, inversions, False
                return flops, inversions, True
            if name in visited:
                self.faults.append(f"chain {index}: returns to {name}")
                return flops, inversions, False
            visited.add(name)
            flops.append(name)
            output = "QN" if "QN" in self.netlist.pins[name] else "Q"
            inversions += output == "QN"
            net = self.netlist.pins[name].get(output)


def trace_chains(netlist):
    trace = Trace(netlist)
    chains = []
    for index in range(CHAINS):
        flops, inversions, complete = trace.chain(index)
        clocks = sorted({str(trace.clock(flop)) for flop in flops})
        if len(clocks) > 1:
            counts = ", ".join(f"{sum(str(trace.clock(flop)) == clock for flop in flops)} on {clock}" for clock in clocks)
            trace.faults.append(f"chain {index}: crosses clock domains ({counts})")
        elif clocks and clocks[0] not in CLOCKS:
            trace.faults.append(f"chain {index}: clocked from {clocks[0]}, not a clock port")
        stray = [flop for flop in flops if not trace.enabled(flop)]
        if stray:
            trace.faults.append(f"chain {index}: the scan enable of {len(stray)} flops does not follow scan_en, "
                                f"such as {stray[0]}")
        chains.append({"index": index, "flops": flops, "inverted": inversions % 2,
                       "clocks": clocks, "complete": complete})

    on_chains = [flop for chain in chains for flop in chain["flops"]]
    scan_flops = [name for name, master in netlist.masters.items() if SCAN_FLOP.match(master)]
    if len(set(on_chains)) != len(on_chains):
        trace.faults.append("a flop lies on two chains")
    left = set(scan_flops) - set(on_chains)
    if left:
        trace.faults.append(f"{len(left)} scan flops are on no chain, such as {sorted(left)[0]}")
    return chains, len(scan_flops), trace.faults


def flush(chains, arguments):
    """Builds the flush bench on the netlist and returns its chain lines."""
    build = arguments.work
    os.makedirs(build, exist_ok=True)
    binary = os.path.join(build, "obj", "Vscan_flush_tb")
    sources = [arguments.bench, arguments.netlist, arguments.cells] + arguments.models
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", "scan_flush_tb", "-j", str(arguments.threads),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               "-Mdir", os.path.join(build, "obj"), "-o", "Vscan_flush_tb"] + sources
    with open(os.path.join(build, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            return None, f"the flush bench did not build (see {build}/build.log)"

    plusargs = []
    for chain in chains:
        index = chain["index"]
        plusargs += [f"+length_{index}={len(chain['flops'])}", f"+inverted_{index}={chain['inverted']}",
                     f"+domain_{index}={int(chain['clocks'] == ['reg_clk'])}"]
    with open(os.path.join(build, "flush.log"), "w") as log:
        try:
            subprocess.run([binary] + plusargs, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            return None, f"the flush bench ran past {arguments.timeout} s"
    text = open(os.path.join(build, "flush.log")).read()
    lines = re.findall(r"^scan: chain (\d+) clock\s+(\S+) length (\d+) measured (-?\d+) wrong (\d+) of (\d+) first (-?\d+)",
                       text, re.M)
    verdicts = re.findall(r"^SCAN (PASS|FAIL)$", text, re.M)
    if len(lines) != CHAINS or len(verdicts) != 1:
        return None, f"the flush bench gave no verdict (see {build}/flush.log)"
    return {int(line[0]): line for line in lines}, None


def main():
    parser = argparse.ArgumentParser(description="Traces and flushes the scan chains of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="models of the kit cells")
    parser.add_argument("--models", nargs="*", default=[], help="the project's own macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    missing = [path for path in [arguments.netlist, arguments.cells, arguments.bench] + arguments.models
               if not os.path.isfile(path)]
    missing += [tool for tool in ("verilator",) if shutil.which(tool) is None]
    if missing:
        print(f"check-scan: FAIL, {missing[0]} is missing")
        sys.exit(1)

    directions = read_directions([arguments.cells] + arguments.models)
    netlist = Netlist(arguments.netlist, directions)
    chains, scan_flops, faults = trace_chains(netlist)

    results, problem = flush(chains, arguments)
    if problem:
        faults.append(problem)
        results = {}
    for chain in chains:
        line = results.get(chain["index"])
        if line and int(line[4]) != 0:
            seen = f"appears after {line[3]} cycles" if int(line[3]) >= 0 else "never appears"
            faults.append(f"chain {chain['index']}: the output missed the pattern in {line[4]} of {line[5]} cycles "
                          f"from cycle {line[6]}, and the pattern {seen}")

    lines = [
        "Scan shift check",
        "================",
        "",
        f"Netlist    {arguments.netlist}",
        f"Scan flops {scan_flops}",
        "",
        "Chain  Clock             Flops  Output    Flush",
        "-----  ----------------  -----  --------  ------------------------",
    ]
    for chain in chains:
        line = results.get(chain["index"])
        if line is None:
            flushed = "not run"
        elif int(line[4]) == 0:
            flushed = f"pattern after {line[3]} cycles"
        else:
            flushed = f"{line[4]} wrong bits of {line[5]}"
        lines.append(f"{chain['index']:>5}  {'+'.join(chain['clocks']) or '-':<16}  {len(chain['flops']):>5}  "
                     f"{'inverted' if chain['inverted'] else 'true':<8}  {flushed}")
    lines.append("")
    lines += [f"fault: {fault}" for fault in faults] or ["No faults."]
    verdict = "FAIL" if faults else "PASS"
    longest = max(len(chain["flops"]) for chain in chains)
    summary = (f"check-scan: {verdict}, {CHAINS} chains of {scan_flops} scan flops, longest {longest}"
               + (f", {len(faults)} faults" if faults else ", each flushed"))
    lines += ["", summary]
    os.makedirs(os.path.dirname(arguments.report) or ".", exist_ok=True)
    with open(arguments.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    for fault in faults[:10]:
        print(f"check-scan: {fault}")
    print(summary)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
