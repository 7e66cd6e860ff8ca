#!/usr/bin/env python3
"""Writes the fan-in cones of named registers of a mapped netlist as a patch for an ECO."""

import argparse
import fnmatch
import json
import re
import sys

# liberty

CELL_RE = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
PIN_RE = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
DIRECTION_RE = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
SEQUENTIAL_RE = re.compile(r'^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell')


def read_liberty(path, cells, macro):
    """Adds each cell's pin directions and kind to cells."""
    depth = 0
    cell = None
    cell_depth = 0
    pin = None
    pin_depth = 0
    with open(path) as text:
        for line in text:
            match = CELL_RE.match(line)
            if match and cell is None:
                cell = match.group(1)
                cell_depth = depth
                cells[cell] = {"pins": {}, "sequential": macro, "macro": macro}
            elif cell is not None:
                match = PIN_RE.match(line)
                if match and pin is None:
                    pin = match.group(2)
                    pin_depth = depth
                match = DIRECTION_RE.match(line)
                if match and pin is not None:
                    cells[cell]["pins"][pin] = match.group(1)
                if SEQUENTIAL_RE.search(line):
                    cells[cell]["sequential"] = True
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None


# netlist

NAME = r'(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)'
INSTANCE_RE = re.compile(r'^\s*' + NAME + r'\s+' + NAME + r'\s*\(\s*$')
CONNECTION_RE = re.compile(r'^\s*\.(\w+)\((.*)\),?\s*$')
ASSIGN_RE = re.compile(r'^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;\s*$')
PORT_RE = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?' + NAME + r'\s*;')
CONSTANT_RE = re.compile(r"^\d*'[bh]([0-9a-fA-F]+)$")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def split_bits(expression):
    """The nets of a pin's connection, most significant bit first."""
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return [clean(item) for item in expression[1:-1].split(",")]
    return [clean(expression)]


def read_netlist(path, cells):
    instances = {}
    drivers = {}
    aliases = {}
    inputs = set()
    current = None
    with open(path) as text:
        for line in text:
            if current is None:
                match = PORT_RE.match(line)
                if match:
                    name = clean(match.group(4))
                    if match.group(1) == "input":
                        if match.group(2) is None:
                            inputs.add(name)
                        else:
                            high, low = int(match.group(2)), int(match.group(3))
                            for bit in range(min(high, low), max(high, low) + 1):
                                inputs.add(f"{name}[{bit}]")
                    continue
                match = ASSIGN_RE.match(line)
                if match:
                    aliases[clean(match.group(1))] = clean(match.group(2))
                    continue
                match = INSTANCE_RE.match(line)
                if match and clean(match.group(1)) in cells:
                    current = {"name": clean(match.group(2)), "master": clean(match.group(1)), "pins": {}}
                continue
            match = CONNECTION_RE.match(line)
            if match:
                pin, expression = match.group(1), match.group(2)
                bits = split_bits(expression)
                if len(bits) == 1:
                    current["pins"][pin] = bits[0]
                else:
                    for index, net in enumerate(bits):
                        current["pins"][f"{pin}[{len(bits) - 1 - index}]"] = net
                continue
            if line.strip().startswith(");"):
                instances[current["name"]] = current
                directions = cells[current["master"]]["pins"]
                for pin, net in current["pins"].items():
                    if directions.get(pin.split("[")[0]) == "output":
                        drivers[net] = (current["name"], pin)
                current = None
    return instances, drivers, aliases, inputs


# cones

class Cones:
    def __init__(self, cells, instances, drivers, aliases, inputs, prefix):
        self.cells = cells
        self.instances = instances
        self.drivers = drivers
        self.aliases = aliases
        self.inputs = inputs
        self.prefix = prefix
        self.copied = {}
        self.order = []
        self.nets = {}

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def reference(self, net):
        """What a copied input pin connects to: a leaf or a net of the patch."""
        net = self.resolve(net)
        match = CONSTANT_RE.match(net)
        if match:
            return ["const", int(match.group(1), 16) & 1]
        if net in self.inputs:
            return ["port", net]
        if net not in self.drivers:
            raise SystemExit(f"net {net} has no driver")
        name, pin = self.drivers[net]
        instance = self.instances[name]
        kind = self.cells[instance["master"]]
        if kind["sequential"]:
            return ["pin", name, pin]
        # ABC's buffers are left out, as the flow removes them before placement
        if instance["master"].startswith("sg13g2_buf_"):
            return self.reference(instance["pins"]["A"])
        if instance["master"].startswith("sg13g2_tiehi"):
            return ["const", 1]
        if instance["master"].startswith("sg13g2_tielo"):
            return ["const", 0]
        self.copy(name)
        return ["net", self.nets[net]]

    def copy(self, name):
        if name in self.copied:
            return
        instance = self.instances[name]
        directions = self.cells[instance["master"]]["pins"]
        entry = {"name": f"{self.prefix}_cell{len(self.copied)}", "master": instance["master"], "pins": {}}
        self.copied[name] = entry
        for pin, net in instance["pins"].items():
            if directions.get(pin) == "output":
                net = self.resolve(net)
                if net not in self.nets:
                    self.nets[net] = f"{self.prefix}_net{len(self.nets)}"
                entry["pins"][pin] = ["net", self.nets[net]]
        for pin, net in instance["pins"].items():
            if directions.get(pin) == "input":
                entry["pins"][pin] = self.reference(net)
        self.order.append(entry)

    def register(self, name, clock_pins):
        instance = self.instances[name]
        directions = self.cells[instance["master"]]["pins"]
        entry = {"name": name, "master": instance["master"], "pins": {}}
        for pin, net in instance["pins"].items():
            if directions.get(pin) != "input" or pin in clock_pins:
                continue
            entry["pins"][pin] = self.reference(net)
        return entry


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--register", action="append", required=True,
                        help="instance name of a register to copy; * matches any text")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells, False)
    for path in args.macro_liberty:
        read_liberty(path, cells, True)
    instances, drivers, aliases, inputs = read_netlist(args.netlist, cells)
    cones = Cones(cells, instances, drivers, aliases, inputs, args.prefix)

    registers = []
    for pattern in args.register:
        names = sorted(name for name, instance in instances.items()
                       if fnmatch.fnmatchcase(name, pattern) and cells[instance["master"]]["sequential"])
        if len(names) != 1:
            print(f"FAIL: {pattern} matches {len(names)} registers of {args.netlist}", file=sys.stderr)
            return 1
        registers.append(cones.register(names[0], {"CLK"}))

    with open(args.out, "w") as out:
        json.dump({"netlist": args.netlist, "registers": registers, "cells": cones.order}, out, indent=1)
    print(f"{len(registers)} registers, {len(cones.order)} cells, {len(cones.nets)} nets written to {args.out}")
    for entry in registers:
        leaves = sorted({tuple(ref) for cell in cones.order + [entry] for ref in cell["pins"].values() if ref[0] == "pin"})
        print(f"{entry['name']}: {len(leaves)} leaf pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
