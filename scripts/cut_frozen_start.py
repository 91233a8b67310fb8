#!/usr/bin/env python3
# ============================================================================
# cut_frozen_start.py
# Frozen floorplan cut from a routed DEF
# ============================================================================

import argparse
import fnmatch
import hashlib
import re
import sys
import textwrap

# Statements of the DEF's head that the cut keeps. Tracks and the gcell grid
# are the router's and are left out.
HEAD_KEYWORDS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "DIEAREA")
SKIPPED_HEAD  = ("TRACKS", "GCELLGRID", "HISTORY", "PROPERTYDEFINITIONS")

WIRING  = re.compile(r"\+\s+(ROUTED|FIXED|COVER)\s|\bNEW\s")
POINT   = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(\s+-?\d+)?\s*\)")
NUMBER  = re.compile(r"-?\d+")


class CutError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def statements(lines):
    """Joins the lines of a section into its statements, each ending in ';'."""
    text, found = [], []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            found.append(" ".join(text))
            text = []
    if text:
        raise CutError(f"a statement does not end: {' '.join(text)[:80]}")
    return found


def read_def(path):
    """Head lines, rows, and each section's lines, by section name."""
    head, rows, sections = [], [], {}
    with open(path) as file:
        lines = file.read().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        words = line.split()
        index += 1
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "END" and len(words) > 1 and words[1] == "DESIGN":
            break
        if len(words) >= 3 and words[-1] == ";" and NUMBER.fullmatch(words[1]) and keyword.isupper() \
                and keyword not in HEAD_KEYWORDS + ("ROW",) + SKIPPED_HEAD:
            body = []
            while index < len(lines) and lines[index].split()[:2] != ["END", keyword]:
                body.append(lines[index])
                index += 1
            if index == len(lines):
                raise CutError(f"section {keyword} has no END")
            index += 1
            sections[keyword] = (int(words[1]), body)
        elif keyword in HEAD_KEYWORDS:
            head.append(line.strip())
        elif keyword == "ROW":
            rows.append(line.strip())
        elif keyword in SKIPPED_HEAD:
            continue
        else:
            raise CutError(f"line {index} is not understood: {line.strip()[:80]}")
    for keyword in ("UNITS", "DIEAREA"):
        if not any(line.startswith(keyword) for line in head):
            raise CutError(f"the DEF has no {keyword}")
    for keyword in ("PINS", "SPECIALNETS"):
        if keyword not in sections:
            raise CutError(f"the DEF has no {keyword} section")
    return head, rows, sections


def via_layers(vias_lines):
    """Each via of the DEF with its definition and the layers it draws on."""
    vias = {}
    for statement in statements(vias_lines):
        match = re.match(r"-\s+(\S+)\s+(.*);$", statement)
        if not match:
            raise CutError(f"via not understood: {statement[:80]}")
        name, body = match.groups()
        rule = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
        if rule:
            layers = set(rule.groups())
        else:
            layers = set(re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", body))
        if not layers:
            raise CutError(f"via {name} names no layer")
        vias[name] = (statement, layers)
    return vias


# ----------------------------------------------------------------------------
# Rows that bound the core
# ----------------------------------------------------------------------------

def bounding_rows(rows):
    """The rows that reach the lowest and highest origin in x and y, and the
    furthest end in x. With one site for every row, these span the core."""
    parsed = []
    for row in rows:
        match = re.match(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+"
                         r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?)?", row)
        if not match:
            raise CutError(f"row not understood: {row[:80]}")
        _, site, x, y, across, up, step_x, step_y = match.groups()
        x, y = int(x), int(y)
        across, up = int(across or 1), int(up or 1)
        step_x, step_y = int(step_x or 0), int(step_y or 0)
        parsed.append((row, site, x, y, x + (across - 1) * step_x, y + (up - 1) * step_y))
    if not parsed:
        return []
    if len({site for _, site, *_ in parsed}) > 1:
        return [row for row, *_ in parsed]
    chosen = []
    for key in (lambda row: row[2], lambda row: row[3], lambda row: -row[4], lambda row: -row[5]):
        row = min(parsed, key=key)[0]
        if row not in chosen:
            chosen.append(row)
    return [row for row, *_ in parsed if row in chosen]


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

def macros(lines, masters):
    """The components whose master matches one of the patterns, as placed."""
    kept = []
    for statement in statements(lines):
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise CutError(f"component not understood: {statement[:80]}")
        if any(fnmatch.fnmatchcase(match[2], pattern) for pattern in masters):
            kept.append(statement)
    return kept


# ----------------------------------------------------------------------------
# Supply wires on the kept layers
# ----------------------------------------------------------------------------

def path_touches(path, layers, vias):
    """Whether a path draws on the kept layers: its own layer, or a via of it."""
    words = path.split()
    if not words:
        raise CutError("an empty path")
    used = []
    rest = POINT.sub(" ", path)
    rest = re.sub(r"\+\s+(SHAPE|MASK|STYLE)\s+\S+", " ", rest)
    rest = re.sub(r"\bRECT\b|\bVIRTUAL\b|\bDO\s+\d+\s+BY\s+\d+\s+STEP\s+-?\d+\s+-?\d+", " ", rest)
    for word in rest.split()[1:]:
        if NUMBER.fullmatch(word):
            continue
        if word not in vias:
            raise CutError(f"path not understood at '{word}': {path[:80]}")
        used.append(word)
    touches = words[0] in layers or any(vias[name][1] & layers for name in used)
    return touches, used if touches else []


def cut_special_nets(lines, layers, vias):
    """Each special net with the paths that draw on the kept layers, and the vias they use."""
    nets, used = [], set()
    for statement in statements(lines):
        body = statement[:-1].rstrip()
        marks = list(WIRING.finditer(body))
        if not marks:
            continue
        net_head = body[:marks[0].start()].rstrip()
        if not net_head.startswith("- "):
            raise CutError(f"special net not understood: {statement[:80]}")
        kept = []
        wiring = None
        for number, mark in enumerate(marks):
            if mark.group(1):
                wiring = mark.group(1)
            end = marks[number + 1].start() if number + 1 < len(marks) else len(body)
            path = body[mark.end():end].strip()
            if re.search(r"\+\s+(?!SHAPE|MASK|STYLE)\w", path):
                raise CutError(f"a property follows the wiring of {net_head.split()[1]}: {path[:80]}")
            touches, names = path_touches(path, layers, vias)
            if touches:
                kept.append((wiring, path))
                used.update(names)
        if kept:
            nets.append((net_head, kept))
    return nets, used


# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------

def write_cut(output, head, rows, components, sections, nets, vias, used, header):
    with open(output, "w") as file:
        for line in header:
            file.write(f"# {line}\n".replace("# \n", "#\n"))
        for line in head:
            file.write(line + "\n")
        for row in rows:
            file.write(row + "\n")

        if used:
            file.write(f"VIAS {len(used)} ;\n")
            for name in sorted(used):
                file.write(f"    {vias[name][0]}\n")
            file.write("END VIAS\n")

        file.write(f"COMPONENTS {len(components)} ;\n")
        for component in components:
            file.write(f"    {component}\n")
        file.write("END COMPONENTS\n")

        count, pin_lines = sections["PINS"]
        file.write(f"PINS {count} ;\n")
        for line in pin_lines:
            file.write(line + "\n")
        file.write("END PINS\n")

        file.write(f"SPECIALNETS {len(nets)} ;\n")
        for net_head, paths in nets:
            file.write(f"    {net_head}\n")
            wiring = None
            for number, (path_wiring, path) in enumerate(paths):
                start = f"+ {path_wiring}" if path_wiring != wiring else "NEW"
                wiring = path_wiring
                end = " ;" if number == len(paths) - 1 else ""
                file.write(f"      {start} {path}{end}\n")
        file.write("END SPECIALNETS\n")
        file.write("END DESIGN\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="routed DEF")
    parser.add_argument("output", help="cut DEF")
    parser.add_argument("--layers", nargs="+", required=True, help="supply layers whose wires are kept")
    parser.add_argument("--macros", nargs="+", required=True, help="masters of the components that are kept")
    parser.add_argument("--origin", default="", help="what the routed DEF is, for the header")
    parser.add_argument("--command", default="", help="command that writes the cut again, for the header")
    arguments = parser.parse_args()

    try:
        head, rows, sections = read_def(arguments.source)
        vias = via_layers(sections["VIAS"][1]) if "VIAS" in sections else {}
        layers = set(arguments.layers)
        nets, used = cut_special_nets(sections["SPECIALNETS"][1], layers, vias)
        if not nets:
            raise CutError(f"no supply wire lies on {', '.join(arguments.layers)}")
        core_rows = bounding_rows(rows)
        components = macros(sections.get("COMPONENTS", (0, []))[1], arguments.macros)
        if not components:
            raise CutError(f"no component is of {', '.join(arguments.macros)}")
    except (CutError, OSError) as error:
        print(f"cut_frozen_start: {error}", file=sys.stderr)
        return 1

    with open(arguments.source, "rb") as file:
        digest = hashlib.sha256(file.read()).hexdigest()
    shapes = sum(len(paths) for _, paths in nets)
    layer_words = " and ".join(arguments.layers)
    summary = (f"Start of the frozen floorplan: outline, the {len(core_rows)} rows that bound the core, "
               f"{len(components)} macros in their places, {sections['PINS'][0]} pins and the {layer_words} "
               f"supply wires ({shapes} paths), cut from {arguments.origin or 'a routed DEF'}. "
               "It holds no other cell and no signal net.")
    header = ["Generated file, do not edit."] + textwrap.wrap(summary, 76) + [f"Source sha256: {digest}"]
    if arguments.command:
        header.append(f"Written by: {arguments.command}")
    write_cut(arguments.output, head, core_rows, components, sections, nets, vias, used, header)
    print(f"cut_frozen_start: {arguments.output}: {len(core_rows)} rows, {len(components)} macros, {sections['PINS'][0]} pins, "
          f"{len(nets)} supply nets with {shapes} paths on {layer_words}, {len(used)} vias")
    return 0


if __name__ == "__main__":
    sys.exit(main())
