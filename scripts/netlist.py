# ============================================================================
# netlist.py
# Flat structural Verilog reader for the checks
# ============================================================================

import re
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", re.M)
MODULE_PORTS = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.M | re.S)
ANSI_PORT = re.compile(r"(input|output|inout)\s+(?:(?:wire|reg|logic)\s+)?(?:\[[^\]]*\]\s*)?(\w+)")


def plain(name):
    """A net or instance name without the escape and its closing space."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_directions(paths):
    """Pin directions of each cell model, from Verilog module headers."""
    directions = {}
    for path in paths:
        text = open(path).read()
        for module, header, body in MODULE_PORTS.findall(text):
            pins = {}
            for kind, name in ANSI_PORT.findall(header):
                pins[name] = kind
            for kind, _, _, name in DECLARATION.findall(body):
                pins[name] = kind
            directions[module] = pins
    return directions


class Netlist:
    """One flat module: instances, their pins, and each net's driver and loads."""

    def __init__(self, path, directions):
        text = open(path).read()
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = {}

        top = re.search(r"^\s*module\s+\w+\s*\(.*?\)\s*;", text, re.M | re.S)
        body = text[top.end():]
        for kind, high, low, name in DECLARATION.findall(body):
            if high:
                for bit in range(int(low), int(high) + 1):
                    self.ports[f"{name}[{bit}]"] = kind
            else:
                self.ports[name] = kind

        for master, name, connections in INSTANCE.findall(body):
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = plain(name)
            self.masters[name] = master
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if not net or net.startswith("{"):
                    continue
                net = plain(net)
                pins[pin] = net
                kind = directions.get(master, {}).get(pin)
                if kind == "output":
                    self.driver[net] = (name, pin)
                elif kind == "input":
                    self.loads[net].append((name, pin))
            self.pins[name] = pins

        # An assign joins two nets, and is taken as a buffer
        self.aliases = {}
        for target, source in ASSIGN.findall(body):
            self.aliases[plain(target)] = plain(source)
            self.loads[plain(source)].append((None, plain(target)))
