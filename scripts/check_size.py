#!/usr/bin/env python3
# ============================================================================
# check_size.py
# Placed cell count by unit and class against the plan
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

# Planned cells at LANES = 24, counted after placement and its repair and
# before the clock tree. "About" is taken as within 10%. The plan of release
# 1.3 is the placed trial at 0.8333 ns (56,234 cells), since the faster
# clock moves the placement's repair and no unit changes (specification,
# section 11.1).
PLANNED_CELLS = 56200
TOLERANCE     = 0.10

SKIPPED_CLASSES = {"BLOCK", "WELLTAP", "SPACER", "ENDCAP", "ANTENNACELL"}
SCAN_ENABLE     = "scan_en"

# Units by the first part of an instance name
UNITS = {
    "u_lane_array":       "lane array",
    "u_densifier":        "densifier",
    "u_spot_tracker":     "spot tracker",
    "u_phase_cordic":     "CORDIC",
    "u_valley_estimator": "valley estimator",
    "u_peak_detector":    "peak detector",
    "u_spot_output":      "outputs",
    "u_dense_output":     "outputs",
    "u_register_file":    "configuration",
    "u_config_sync":      "configuration",
    "core_reset":         "configuration",
    "reg_reset":          "configuration",
    "u_tap_combiner":     "tap combiner",
    "u_depth_scale":      "depth scale",
}
UNATTRIBUTED = "unattributed"

CLASSES = [
    ("registers",   "Registers"),
    ("inverters",   "Inverters"),
    ("gates",       "Gates"),
    ("scan_enable", "Scan enable"),
    ("buffers",     "Buffers"),
    ("logic",       "Logic"),
]

REGISTER   = re.compile(r"(SDF|DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"ICG")
BUFFER     = re.compile(r"(BUF|INV|HB)")
INVERTER   = re.compile(r"INV")

# The layout names its own cells by a word and a number (rebuffer12,
# hold40, output7), the tree builder its buffers clkbuf_*. Synthesis
# names cells _N_ or by their hierarchy.
LAYOUT_NAME     = re.compile(r"[a-z_]+\d+")
CLOCK_TREE_NAME = re.compile(r"clkbuf")
HOLD_NAME       = re.compile(r"hold\d+")


class SizeError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_lefs(paths):
    """Class and output pins of each macro."""
    macros = {}
    for path in paths:
        macro = pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro, pin = words[1], None
                macros[macro] = {"class": set(), "outputs": set()}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[macro]["class"] = {word for word in words[1:] if word != ";"}
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and len(words) >= 2 and words[1] == "OUTPUT":
                macros[macro]["outputs"].add(pin)
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return macros


def statements(lines, section):
    """Statements of a DEF section, each joined up to its semicolon."""
    inside = False
    parts = []
    for line in lines:
        stripped = line.strip()
        if not inside:
            inside = stripped.startswith(section + " ") and stripped.endswith(";")
            continue
        if stripped.startswith("END " + section):
            return
        parts.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(parts)
            parts = []
    raise SizeError(f"no complete {section} section")


def read_layout(path, with_nets):
    """Components (name to master) and, if asked, the pins of each net."""
    components = {}
    nets = []
    with open(path, errors="replace") as lines:
        for statement in statements(lines, "COMPONENTS"):
            words = statement.split()
            if len(words) >= 3 and words[0] == "-":
                components[words[1]] = words[2]
        if with_nets:
            for statement in statements(lines, "NETS"):
                match = re.match(r"-\s+(\S+)", statement)
                if match:
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0])
                    nets.append((match.group(1), pins))
    if not components:
        raise SizeError("no components")
    if with_nets and not nets:
        raise SizeError("no nets")
    return components, nets


def cells_of(components, macros):
    """Instances counted as cells: no taps, fill, decap, end caps or macros."""
    unknown = sorted({master for master in components.values() if master not in macros})
    if unknown:
        raise SizeError(f"{len(unknown)} masters are in no LEF, such as {unknown[0]}")
    return [name for name, master in components.items() if not macros[master]["class"] & SKIPPED_CLASSES]


# ----------------------------------------------------------------------------
# Units and classes
# ----------------------------------------------------------------------------

def named_unit(name):
    head = re.split(r"[./]", name.lstrip("\\"), maxsplit=1)
    if len(head) < 2:
        return None
    return UNITS.get(head[0], head[0])


def connect(components, nets, macros):
    """Driver and loads of each net, and the nets each instance drives and reads."""
    driver = {}
    loads = {}
    drives = defaultdict(list)
    reads = defaultdict(list)
    for net, pins in nets:
        loads[net] = []
        for instance, pin in pins:
            if instance == "PIN":
                continue
            master = components.get(instance)
            if master and pin in macros[master]["outputs"]:
                driver[net] = instance
                drives[instance].append(net)
            else:
                loads[net].append(instance)
                reads[instance].append(net)
    return driver, loads, drives, reads


def attribute(cells, components, driver, loads, drives, reads):
    """Unit of each cell.

    Registers, clock gates and SRAMs carry their unit in their names. Any
    other cell joins the unit of most of its loads, taken from the loads
    back towards the drivers, and a cell that feeds output ports alone joins
    the unit of most of its drivers."""
    unit = {name: named_unit(name) for name in components}
    counted = set(cells)
    open_cells = [name for name in cells if unit[name] is None]
    sinks = {name: [load for net in drives[name] for load in loads[net]] for name in open_cells}

    waiting = {}
    users = defaultdict(list)
    for name in open_cells:
        pending = [load for load in sinks[name] if unit.get(load) is None and load in counted]
        waiting[name] = len(pending)
        for load in pending:
            users[load].append(name)

    def drivers_of(name):
        return Counter(unit[driver[net]] for net in reads[name] if unit.get(driver.get(net)))

    # A tie between loads goes to the unit of the drivers, then by name
    def choose(votes, name):
        most = max(votes.values())
        tied = sorted(candidate for candidate, count in votes.items() if count == most)
        if len(tied) > 1:
            inputs = drivers_of(name)
            tied.sort(key=lambda candidate: -inputs[candidate])
        return tied[0]

    ready = [name for name in open_cells if waiting[name] == 0]
    without_loads = []
    mixed = 0
    while ready:
        name = ready.pop()
        votes = Counter(unit[load] for load in sinks[name] if unit.get(load))
        if votes:
            unit[name] = choose(votes, name)
            mixed += len(votes) > 1
        else:
            without_loads.append(name)
        for user in users[name]:
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)

    # Cells that feed ports alone, from their drivers forward
    while without_loads:
        later = []
        for name in without_loads:
            votes = drivers_of(name)
            if votes:
                unit[name] = max(sorted(votes), key=votes.get)
            else:
                later.append(name)
        if len(later) == len(without_loads):
            break
        without_loads = later

    return {name: unit[name] or UNATTRIBUTED for name in cells}, mixed


def scan_enable_tree(components, driver, loads, drives):
    """Buffers and inverters that carry the scan enable from its port."""
    tree = set()
    front = [net for net in loads if net == SCAN_ENABLE]
    while front:
        net = front.pop()
        for load in loads[net]:
            if load not in tree and BUFFER.match(components[load]):
                tree.add(load)
                front.extend(drives[load])
    return tree


def classify(cells, components, driver, reads, scan_tree):
    classes = {}
    for name in cells:
        master = components[name]
        if REGISTER.match(master):
            kind = "registers"
        elif CLOCK_GATE.match(master):
            kind = "gates"
        elif name in scan_tree:
            kind = "scan_enable"
        elif BUFFER.match(master) and LAYOUT_NAME.fullmatch(name):
            kind = "buffers"
        elif INVERTER.match(master) and any(
                driver.get(net) and REGISTER.match(components[driver[net]]) for net in reads[name]):
            kind = "inverters"
        else:
            kind = "logic"
        classes[name] = kind
    return classes


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(units, classes):
    total = len(units)
    grid = Counter((units[name], classes[name]) for name in units)
    by_unit = Counter(units.values())
    by_class = Counter(classes.values())
    order = [name for name, _ in by_unit.most_common() if name != UNATTRIBUTED]
    if by_unit[UNATTRIBUTED]:
        order.append(UNATTRIBUTED)

    header = f"{'Unit':<18}" + "".join(f"  {title:>11}" for _, title in CLASSES) + f"  {'Total':>7}  {'Share':>6}"
    rule = "-" * 18 + "".join("  " + "-" * 11 for _ in CLASSES) + "  " + "-" * 7 + "  " + "-" * 6
    lines = [header, rule]
    for name in order:
        lines.append(f"{name:<18}" + "".join(f"  {grid[(name, kind)]:>11}" for kind, _ in CLASSES)
                     + f"  {by_unit[name]:>7}  {100 * by_unit[name] / total:5.1f}%")
    lines.append(rule)
    lines.append(f"{'total':<18}" + "".join(f"  {by_class[kind]:>11}" for kind, _ in CLASSES)
                 + f"  {total:>7}  100.0%")
    lines.append(f"{'share':<18}" + "".join(f"  {100 * by_class[kind] / total:10.1f}%" for kind, _ in CLASSES))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Checks the placed cell count against the planned size.")
    parser.add_argument("--placed", required=True, help="DEF after placement and repair, before the clock tree")
    parser.add_argument("--routed", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    lines = ["Placed cells by unit and class", "==============================", ""]
    faults = []
    placed = routed = None
    try:
        for path in [arguments.placed, arguments.routed] + arguments.lef:
            if not os.path.isfile(path):
                raise SizeError(f"{path} is missing")
        macros = read_lefs(arguments.lef)

        # Placed layout
        try:
            components, nets = read_layout(arguments.placed, with_nets=True)
            cells = cells_of(components, macros)
        except SizeError as error:
            raise SizeError(f"{arguments.placed} cannot be read ({error})")
        driver, loads, drives, reads = connect(components, nets, macros)
        units, mixed = attribute(cells, components, driver, loads, drives, reads)
        scan_tree = scan_enable_tree(components, driver, loads, drives)
        classes = classify(cells, components, driver, reads, scan_tree)
        placed = len(cells)
        tree_in_placed = sum(1 for name in cells if CLOCK_TREE_NAME.match(name))

        lines += [f"Layout  {arguments.placed}", ""] + table(units, classes) + [
            "",
            f"{mixed} cells drive loads in more than one unit and are counted in the unit of most loads.",
            "Inverters: inverters on register outputs. Gates: clock gates. Buffers: port and repair",
            "buffers added by placement, other than the scan enable tree.",
            "",
        ]
        if tree_in_placed:
            faults.append(f"{arguments.placed} holds {tree_in_placed} clock-tree buffers, "
                          "so it is not the layout before the clock tree")

        # Routed layout
        try:
            components, _ = read_layout(arguments.routed, with_nets=False)
            cells = cells_of(components, macros)
        except SizeError as error:
            raise SizeError(f"{arguments.routed} cannot be read ({error})")
        routed = len(cells)
        tree = sum(1 for name in cells if CLOCK_TREE_NAME.match(name))
        hold = sum(1 for name in cells if HOLD_NAME.fullmatch(name))
        lines += [
            f"Layout  {arguments.routed}",
            f"{routed} routed cells, of which {tree} clock-tree buffers and {hold} hold buffers",
            "",
        ]
        if not tree:
            faults.append(f"{arguments.routed} holds no clock-tree buffer, so it is not the routed layout")
    except SizeError as error:
        faults.append(str(error))

    if placed is not None:
        deviation = 100.0 * (placed - PLANNED_CELLS) / PLANNED_CELLS
        if abs(placed - PLANNED_CELLS) > TOLERANCE * PLANNED_CELLS:
            faults.append(f"placed cells are {placed}, {deviation:+.1f}% against the planned {PLANNED_CELLS}, "
                          f"outside {100 * TOLERANCE:.0f}%")

    verdict = "FAIL" if faults else "PASS"
    lines += [f"fault: {fault}" for fault in faults] or ["No faults."]
    if placed is not None and routed is not None:
        summary = (f"check-size: {verdict}, {placed} placed cells, {deviation:+.1f}% against the planned "
                   f"{PLANNED_CELLS} ({100 * TOLERANCE:.0f}% allowed); {routed} routed, with {tree} clock-tree "
                   f"and {hold} hold buffers")
    else:
        summary = f"check-size: {verdict}, {faults[0]}"
    lines += ["", summary]

    text = "\n".join(lines) + "\n"
    if arguments.report:
        os.makedirs(os.path.dirname(arguments.report) or ".", exist_ok=True)
        with open(arguments.report, "w") as file:
            file.write(text)
    print(text, end="")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
