#!/usr/bin/env python3
"""Count the hold cells (sg13g2_dlygate*) of a flat netlist by class: each hold cell's output is followed through buffers and hold cells to its first other sinks, and its input back to its first other driver; SRAM if a sink is a pin of a *u_macro instance, else scan if a sink is an SCD pin or the driver is a scan_in port, else port if the driver is another input port or a sink an output port, else functional."""

import argparse
import re
import sys
from pathlib import Path

HOLD = "sg13g2_dlygate"
PASS_THROUGH = ("sg13g2_buf_", HOLD)
CLASSES = ("SRAM", "scan", "port", "functional")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)\s*(?:,|$)")
DECLARATION = re.compile(r"^(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$")
ASSIGN = re.compile(r"^assign\s+(\S+)\s*=\s*(\S+)$")


class Netlist:
    def __init__(self, path, failures):
        self.cells, self.pins, self.ports, self.nets = {}, {}, {}, {}
        aliases = {}
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
        statements = [" ".join(part.split()) for part in text.split(";")]
        if not statements or statements[-1] != "endmodule":
            failures.append(f"{path.name}: does not end in endmodule")
        modules = sum(1 for statement in statements if statement.startswith("module "))
        if modules != 1:
            failures.append(f"{path.name}: {modules} modules, a flat netlist has one")

        # ports, wires and instances
        for statement in statements:
            statement = statement.removeprefix("endmodule").strip()
            if not statement or statement.startswith(("module ", "wire ")):
                continue
            match = DECLARATION.match(statement)
            if match:
                direction, high, low, name = match.groups()
                bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                self.ports.update((bit, direction) for bit in bits)
                continue
            match = ASSIGN.match(statement)
            if match:
                aliases[match.group(1)] = match.group(2)
                continue
            match = INSTANCE.match(statement)
            connections = CONNECTION.findall(match.group(3)) if match else []
            if not match or CONNECTION.sub("", match.group(3)).strip():
                failures.append(f"{path.name}: unread statement '{statement[:80]}'")
                continue
            name = match.group(2).removeprefix("\\")
            self.cells[name] = match.group(1)
            self.pins[name] = {}
            for pin, expression in connections:
                members = expression.strip("{}").split(",")
                for net in (member.strip() for member in members):
                    if net and "'" not in net:
                        self.pins[name][pin] = net
                        self.nets.setdefault(net, []).append((name, pin))

        # assigned nets join the net they copy
        for alias, net in aliases.items():
            self.nets.setdefault(net, []).extend(self.nets.pop(alias, []))
            self.ports[net] = self.ports.get(alias, self.ports.get(net))

    def passes(self, name):
        return self.cells[name].startswith(PASS_THROUGH)

    def sinks(self, net, seen):
        """First pins past buffers and hold cells on the net, and an output port if it reaches one."""
        found = [("port", net)] if self.ports.get(net) == "output" else []
        for name, pin in self.nets.get(net, []):
            if pin == "A" and self.passes(name) and name not in seen:
                seen.add(name)
                found += self.sinks(self.pins[name].get("X"), seen)
            elif pin != "X" or not self.passes(name):
                found.append((name, pin))
        return found

    def start(self, net):
        """Input port that drives the net through buffers and hold cells, if any."""
        for _ in range(len(self.cells)):
            if self.ports.get(net) == "input":
                return net
            drivers = [name for name, pin in self.nets.get(net, []) if pin == "X" and self.passes(name)]
            if not drivers:
                return None
            net = self.pins[drivers[0]].get("A")
        return None


def classify(netlist, name):
    sinks = netlist.sinks(netlist.pins[name]["X"], {name})
    start = netlist.start(netlist.pins[name]["A"]) or ""
    if any(sink != "port" and sink.endswith("u_macro") for sink, _ in sinks):
        return "SRAM"
    if any(pin == "SCD" for _, pin in sinks) or start.startswith("scan_in["):
        return "scan"
    if start or any(sink == "port" for sink, _ in sinks):
        return "port"
    return "functional"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--bar", type=int, required=True, help="most hold cells allowed")
    args = parser.parse_args()

    failures = []
    counts = dict.fromkeys(CLASSES, 0)
    if not args.netlist.is_file():
        failures.append(f"no netlist at {args.netlist}")
    else:
        netlist = Netlist(args.netlist, failures)
        if not any(name.endswith("u_macro") for name in netlist.cells):
            failures.append(f"{args.netlist.name}: no SRAM macro (*u_macro) to classify against")
        for name, cell in sorted(netlist.cells.items()):
            if not cell.startswith(HOLD):
                continue
            if "A" not in netlist.pins[name] or "X" not in netlist.pins[name]:
                failures.append(f"hold cell {name} is not connected on A and X")
                continue
            counts[classify(netlist, name)] += 1

    total = sum(counts.values())
    print(f"{'class':12} {'cells':>6}")
    for group in CLASSES:
        print(f"{group:12} {counts[group]:6d}")
    print(f"{'total':12} {total:6d}")
    if total > args.bar:
        failures.append(f"{total} hold cells, the bar is {args.bar}")
    for failure in failures:
        print(f"FAIL: {failure}")
    classes = ", ".join(f"{group} {counts[group]}" for group in CLASSES)
    print(f"hold-cells: {'FAIL' if failures else 'PASS'} ({total} hold cells: {classes}; bar {args.bar})")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
