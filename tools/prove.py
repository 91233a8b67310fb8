#!/usr/bin/env python3
# ============================================================================
# prove.py
# Equivalence of a flow netlist to the RTL with eqcheck
# ============================================================================
"""Usage: prove.py TOP NETLIST STAGES WORK LIBERTY... -- SOURCE...

Writes the reference of the RTL with gatesyn, a copy of the netlist without
the scan outputs, and an eqcheck job, then runs the job in WORK.
"""

import os
import re
import shutil
import subprocess
import sys

SCAN_OUTPUT = "scan_out"
IGNORED_CELLS = ["TAPCELL_ASAP7_75t_L"]
CLOCKS = ["core_clk", "reg_clk"]
NEEDS = "# the job needs "

# Findings that leave a value of the RTL open, and a read past an end
OPEN_KINDS = ("x", "undriven", "full_case", "parallel_case")
PAST_END = re.compile(r"^warning (\S+): this read of (\S+) can pass the end")

# Two x values of the reference remain, and the proof holds the netlist to
# every value of each: the default of an if chain whose register is not
# enabled when no arm holds (Const), and the shift that reads the peak
# detector's past rows, whose place operand is wider than the index behind
# it (Index).
REVIEWED = ["x Const in tof_depth", "x Index in tof_depth"]


def strip_port(text, top, port):
    """The netlist with one output port of the top turned into a wire."""
    start = text.index(f"module {top}")
    end = text.index("endmodule", start)
    module = text[start:end]
    header_end = module.index(");")
    header = re.sub(rf"\s*,\s*\\?{port}\b|\b\\?{port}\s*,\s*", "", module[:header_end], count=1)
    body = re.sub(rf"\boutput(\s*\[[^]]*\])?\s+{port}\s*;", rf"wire\1 {port};", module[header_end:], count=1)
    return text[:start] + header + body + text[end:]


def main(arguments):
    split = arguments.index("--")
    top, netlist, stages, work, *libraries = arguments[:split]
    sources = arguments[split + 1:]
    threads = os.environ.get("PROVE_THREADS", "4")

    # eqcheck refuses paths through links and inputs in its own folder
    work = os.path.realpath(work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    reference = os.path.join(inputs, "ref.v")
    findings = os.path.join(work, "findings.txt")
    command = ["gatesyn", "ref", "--top", top, "-o", reference, "--remove-port", SCAN_OUTPUT,
               "--findings", findings, "--threads", threads]
    for library in libraries:
        command += ["--lib", library]
    subprocess.run(command + sources, check=True)

    # A read past an end, or an open value other than the reviewed ones,
    # stops the run here and is named.
    lines = [line.rstrip() for line in open(findings)]
    past_end = [match for match in map(PAST_END.match, lines) if match]
    open_values = [line for line in lines
                   if line.split()[:1] and line.split()[0] in OPEN_KINDS and line not in REVIEWED]
    for match in past_end:
        print(f"prove: read past the end of {match.group(2)} at {match.group(1)}")
    for line in open_values:
        print(f"prove: open value in the RTL: {line}")
    if past_end or open_values:
        print(f"prove: {len(past_end)} reads past an end and {len(open_values)} open values, no proof run")
        return 1

    text = open(netlist).read()
    open(os.path.join(inputs, "net.v"), "w").write(strip_port(text, top, SCAN_OUTPUT))
    shutil.copytree(stages, os.path.join(inputs, "stages"))

    quoted = ", ".join(f"'{os.path.realpath(library)}'" for library in libraries)
    job = "\n".join([
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: [{quoted}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{', '.join(CLOCKS)}]",
        "constants: {scan_en: 0}",
        "control_rule: off",
        "clock_gates: as_enables",
        f"ignored_cells: [{', '.join(IGNORED_CELLS)}]",
        "hints: ['in/stages']",
        "report_json: report.json",
        "log_file: eqcheck.log",
        "budget_wall_s: 1200",
        f"threads: {threads}",
        "",
    ])

    # The hints name the settings that the job must hold for them to apply
    needed = [line[len(NEEDS):].strip() for line in open(os.path.join(stages, "hints.lec"))
              if line.startswith(NEEDS)]
    missing = [setting for setting in needed if setting not in job.splitlines()]
    if missing:
        print(f"prove: the hints need a setting that the job lacks: {missing[0]}")
        return 1
    open(os.path.join(work, "job.yaml"), "w").write(job)
    return subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work).returncode


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
