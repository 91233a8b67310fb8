#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed design held to the floorplan and scan plan
# ============================================================================
"""Checks a placed DEF of tof_depth and the flow's settings.

Usage: check_floorplan.py DEF CONFIG LEF...
"""

import re
import sys

NORTH_ORDER = (
    [f"s_pixel_tdata[{bit}]" for bit in range(128)]
    + ["s_pixel_tuser", "s_pixel_tlast", "s_pixel_tvalid", "s_pixel_tready", "core_clk"]
    + [f"m_spot_tdata[{bit}]" for bit in range(64)]
    + ["m_spot_tlast", "m_spot_tvalid", "m_spot_tready"]
    + [f"m_dense_tdata[{bit}]" for bit in range(64)]
    + ["m_dense_tuser", "m_dense_tlast", "m_dense_tvalid", "m_dense_tready"]
)
WEST_PATTERN = re.compile(r"(reg_\w+(\[\d+\])?|core_rst_n|scan_en|scan_(in|out)\[\d+\])$")

# West to east, with the side on which each SRAM's pins face a channel
SRAM_ROW = [
    ("line_buffer_0", "N"), ("line_buffer_1", "FN"),
    ("line_buffer_2", "N"), ("line_buffer_3", "FN"),
    ("valley_memory", "N"),
    ("spot_list_0", "N"), ("spot_list_1", "FN"),
    ("guide_strip_0", "N"), ("guide_strip_1", "FN"),
]
SRAM_MASTER       = "fakeram_256x64"
CHANNEL_LEAST_UM  = 10.0
HALO_UM           = 2.0
ROW_HEIGHT_UM     = 0.27
UTILIZATION_RANGE = (0.50, 0.72)
CHAINS            = 16
REGISTER_CHAIN    = 15
ROUTING_LAYERS    = ("M2", "M7")


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    """Width and height of each LEF macro, in microns."""
    sizes = {}
    for path in paths:
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Die, rows, pins, components, blockages and nets of a DEF."""
    text = open(path, errors="replace").read()
    design = {"rows": [], "pins": {}, "components": {}, "blockages": [], "nets": {}}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, rows, step, _ = (int(value) for value in match.groups())
        design["rows"].append((x, y, x + count * step, y))

    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in pins.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        if name and place:
            design["pins"][unescape(name.group(1))] = (int(place.group(1)), int(place.group(2)), layer.group(1))

    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", components.group(1), re.S):
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        design["components"][unescape(match.group(1))] = {
            "master": match.group(2),
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
        }

    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        for match in re.finditer(r"PLACEMENT([^;]*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1)):
            design["blockages"].append(tuple(int(value) for value in match.groups()[1:]))

    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for match in re.finditer(r"-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)", nets.group(1)):
        pins = [tuple(unescape(word) for word in pair.split())
                for pair in re.findall(r"\(\s*(\S+\s+\S+)\s*\)", match.group(2))]
        design["nets"][unescape(match.group(1))] = pins
    return design


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


class Check:
    def __init__(self):
        self.faults = []

    def expect(self, condition, fault):
        if not condition:
            self.faults.append(fault)
        return condition


def check_utilization(check, design, sizes):
    units = design["units"]
    rows = design["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + round(ROW_HEIGHT_UM * units))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    area = 0.0
    for component in design["components"].values():
        width, height = sizes.get(component["master"], (0.0, 0.0))
        area += width * height
    utilization = area / core_area
    low, high = UTILIZATION_RANGE
    check.expect(low <= utilization <= high,
                 f"utilization {utilization:.3f} lies outside {low:.2f} to {high:.2f}")
    print(f"utilization {utilization:.3f} of a {core_area:.0f} um2 core")
    return core


def check_outline(check, design):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    check.expect(abs(width - 2 * height) <= 0.01 * width, f"die {width} x {height} is not 2:1 with the long edge north")


def check_pins(check, design):
    x0, y0, x1, y1 = design["die"]
    north, west = [], []
    low, high = ROUTING_LAYERS
    for name, (x, y, layer) in design["pins"].items():
        check.expect(layer_index(low) <= layer_index(layer) <= layer_index(high), f"pin {name} on {layer}")
        edges = {"north": abs(y - y1), "south": abs(y - y0), "west": abs(x - x0), "east": abs(x - x1)}
        edge = min(edges, key=edges.get)
        if edge == "north":
            north.append((x, name))
        elif edge == "west":
            west.append((y, name))
        else:
            check.expect(False, f"pin {name} on the {edge} edge")

    order = [name for _, name in sorted(north)]
    check.expect(order == NORTH_ORDER, "north pins are not in the stream DMA's order")
    steps = {b[0] - a[0] for a, b in zip(sorted(north), sorted(north)[1:])}
    check.expect(len(steps) == 1, f"north pins stand at {len(steps)} different pitches")
    for _, name in west:
        check.expect(WEST_PATTERN.match(name) is not None, f"pin {name} does not belong on the west edge")


def layer_index(name):
    return int(name[1:]) if re.match(r"M\d+$", name) else 0


def check_srams(check, design, sizes, core):
    units = design["units"]
    srams = {re.split(r"[./]", name)[-2]: component
             for name, component in design["components"].items() if component["master"] == SRAM_MASTER}
    check.expect(sorted(srams) == sorted(name for name, _ in SRAM_ROW), f"SRAMs found: {sorted(srams)}")
    width = sizes[SRAM_MASTER][0] * units
    boxes = []
    for name, orientation in SRAM_ROW:
        if name not in srams or not srams[name]["place"]:
            check.expect(False, f"{name} is not placed")
            return
        x, y, placed = srams[name]["place"]
        check.expect(placed == orientation, f"{name} is {placed}, not {orientation}")
        check.expect(y == core[1], f"{name} does not stand on the south edge of the core")
        boxes.append((name, x, x + width, orientation))

    xs = [box[1] for box in boxes]
    check.expect(xs == sorted(xs), "SRAMs are not in data-flow order from west to east")
    edges = [core[0]] + [edge for box in boxes for edge in (box[1], box[2])] + [core[2]]
    for index, (name, left, right, orientation) in enumerate(boxes):
        gap = (left - edges[2 * index]) if orientation == "N" else (edges[2 * index + 3] - right)
        check.expect(gap >= CHANNEL_LEAST_UM * units,
                     f"{name} faces a channel of {gap / units:.1f} um at its pins")

    # Halos: no row within the halo of a macro, and a partial blockage in each channel
    halo = HALO_UM * units
    for name, left, right, _ in boxes:
        top = core[1] + sizes[SRAM_MASTER][1] * units
        for row in design["rows"]:
            inside = row[0] < right + halo - 1 and row[2] > left - halo + 1 and row[1] < top + halo - 1
            check.expect(not inside, f"a row enters the halo of {name}")
            if inside:
                break
    spans = [(edges[2 * index], edges[2 * index + 1]) for index in range(len(boxes) + 1)]
    spans = [span for span in spans if span[1] - span[0] >= CHANNEL_LEAST_UM * units]
    covered = [span for span in spans
               if any(span[0] <= x0 and x1 <= span[1] and y0 <= core[1] for x0, y0, x1, y1 in design["blockages"])]
    check.expect(len(spans) == 6, f"{len(spans)} SRAM channels, not 6")
    check.expect(len(covered) == len(spans), f"{len(covered)} of {len(spans)} SRAM channels have a keep-out")


def check_chains(check, design):
    components = design["components"]
    nets = design["nets"]
    net_of = {}
    for net, pins in nets.items():
        for owner, pin in pins:
            net_of[(owner, pin)] = net

    def is_scan(name):
        return components.get(name, {}).get("master", "").startswith("SDF")

    def follow(net):
        """Scan inputs and ports reached from a net through buffers and inverters."""
        found = []
        for owner, pin in nets.get(net, []):
            if owner == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("PIN", pin))
            elif pin == "SI" and is_scan(owner):
                found.append((owner, pin))
            elif re.match(r"(BUF|INV|HB|CKINV)", components.get(owner, {}).get("master", "")) and pin == "A":
                found += follow(net_of.get((owner, "Y")))
        return found

    def domain(owner):
        """The clock port that reaches a flop, through buffers and clock gates."""
        pin = "CLK"
        for _ in range(64):
            net = net_of.get((owner, pin))
            if net is None:
                return None
            for other, other_pin in nets[net]:
                if other == "PIN":
                    return other_pin
            drivers = [(other, other_pin) for other, other_pin in nets[net] if other_pin in ("Y", "GCLK")]
            if not drivers:
                return None
            owner, driver_pin = drivers[0]
            pin = "CLK" if driver_pin == "GCLK" else "A"
        return None

    scan_flops = {name for name in components if is_scan(name)}
    chained = set()
    for index in range(CHAINS):
        start = net_of.get(("PIN", f"scan_in[{index}]"))
        chain = []
        reached = [hit for hit in follow(start) if hit[0] != "PIN"] if start else []
        while reached:
            flop = reached[0][0]
            if flop in chain:
                check.expect(False, f"chain {index} loops at {flop}")
                break
            chain.append(flop)
            hits = follow(net_of.get((flop, "QN")))
            ends = [hit for hit in hits if hit[0] == "PIN"]
            reached = [hit for hit in hits if hit[0] != "PIN"]
            if ends:
                check.expect(ends[0][1] == f"scan_out[{index}]", f"chain {index} ends at {ends[0][1]}")
                break
        else:
            check.expect(False, f"chain {index} does not reach scan_out[{index}]")
        if not check.expect(chain, f"chain {index} is empty"):
            continue
        clocks = {domain(flop) for flop in chain}
        wanted = "reg_clk" if index == REGISTER_CHAIN else "core_clk"
        check.expect(clocks == {wanted}, f"chain {index} is clocked by {sorted(map(str, clocks))}, not {wanted}")
        check.expect(".stage_1" not in chain[-1], f"chain {index} ends on the synchronizer stage {chain[-1]}")
        chained.update(chain)
        print(f"chain {index}: {len(chain)} flops")
    check.expect(chained == scan_flops, f"{len(scan_flops - chained)} scan flops are on no chain")
    plain = [name for name, component in components.items() if re.match(r"DFF|DHL|DLL", component["master"])]
    check.expect(not plain, f"{len(plain)} flops have no scan twin, such as {plain[:3]}")


def check_settings(check, settings):
    low, high = ROUTING_LAYERS
    check.expect(settings.get("MIN_ROUTING_LAYER") == low, f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}, not {low}")
    check.expect(settings.get("MAX_ROUTING_LAYER") == high, f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {high}")


def main(arguments):
    if len(arguments) < 3:
        print(__doc__)
        return 2
    def_path, config_path, *lef_paths = arguments
    design = read_def(def_path)
    sizes = read_lef_sizes(lef_paths)
    check = Check()
    check_outline(check, design)
    core = check_utilization(check, design, sizes)
    check_pins(check, design)
    check_srams(check, design, sizes, core)
    check_chains(check, design)
    check_settings(check, read_settings(config_path))
    for fault in check.faults:
        print(f"FAULT: {fault}")
    print(f"check_floorplan: {len(check.faults)} faults in {def_path}")
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
