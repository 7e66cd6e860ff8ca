#!/usr/bin/env python3
"""Check the hand-off LEF and Liberty views against the outline and the final netlist."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SIGNAL_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYERS = {"TopVia2", "TopMetal2"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
TOLERANCE = 0.0005

# The kit's cells are about twice as fast at the fast corner as at the slow
# one. A fast view within 20% of the slow one was modelled with slow delays,
# as happens when both corners are loaded in one session.
FAST_TO_SLOW_MAX = 0.8


def read_outline(setup):
    env = dict(os.environ)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    env.setdefault("PDK_ROOT", "/opt/pdk")
    script = 'source [lindex $argv 0]; puts $die_area; puts $notch'
    result = subprocess.run(["tclsh", "/dev/stdin", str(setup)], input=script, capture_output=True, text=True, env=env)
    if result.returncode:
        raise SystemExit(f"cannot read {setup}: {result.stderr.strip()}")
    die, notch = (tuple(float(value) for value in line.split()) for line in result.stdout.splitlines()[:2])
    return die, notch


def netlist_ports(path, design):
    """{bit name: direction} of the design's ports, from a written netlist."""
    text = path.read_text()
    start = re.search(rf"^module {re.escape(design)}\b", text, re.M)
    if not start:
        raise SystemExit(f"{path}: no module {design}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", body, re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise SystemExit(f"{path}: module {design} has no ports")
    return ports


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def read_lef(path, failures):
    """Macros of a LEF file, each with its size, pins and obstructions."""
    words = re.sub(r"#[^\n]*", "", path.read_text()).split()
    macros = {}
    context = []
    macro = pin = None
    layer = None
    index = 0

    def statement():
        nonlocal index
        start = index
        while index < len(words) and words[index] != ";":
            index += 1
        index += 1
        return words[start:index - 1]

    while index < len(words):
        word = words[index]
        index += 1
        if word == "END":
            name = words[index] if index < len(words) else ""
            top = context[-1] if context else None
            if top in ("PORT", "OBS"):
                context.pop()
                layer = None
            elif top in ("PIN", "MACRO", "UNITS", "PROPERTYDEFINITIONS") or name == "LIBRARY":
                index += 1
                if context:
                    context.pop()
            else:
                failures.append(f"{path.name}: END {name} outside any section")
            continue
        if word == "MACRO":
            macro = {"name": words[index], "pins": {}, "obstructions": [], "size": None, "class": None, "origin": None}
            macros[macro["name"]] = macro
            index += 1
            context.append("MACRO")
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            context.append(word)
        elif word == "PIN" and context[-1:] == ["MACRO"]:
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[index]] = pin
            index += 1
            context.append("PIN")
        elif word == "PORT" and context[-1:] == ["PIN"]:
            context.append("PORT")
        elif word == "OBS" and context[-1:] == ["MACRO"]:
            context.append("OBS")
        else:
            arguments = statement()
            top = context[-1] if context else None
            if word == "LAYER" and top in ("PORT", "OBS"):
                layer = arguments[0]
            elif word in ("RECT", "POLYGON") and top in ("PORT", "OBS"):
                if arguments and arguments[0] == "MASK":
                    arguments = arguments[2:]
                try:
                    numbers = [float(value) for value in arguments]
                except ValueError:
                    failures.append(f"{path.name}: unread {word} {' '.join(arguments)}")
                    continue
                if (word == "RECT" and len(numbers) != 4) or (word == "POLYGON" and len(numbers) < 6):
                    failures.append(f"{path.name}: unread {word} {' '.join(arguments)}")
                    continue
                box = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                shapes = pin["shapes"] if top == "PORT" else macro["obstructions"]
                shapes.append((layer, box))
            elif top == "PIN" and word in ("DIRECTION", "USE"):
                pin[word.lower()] = arguments[0]
            elif top == "MACRO" and word == "SIZE":
                macro["size"] = (float(arguments[0]), float(arguments[2]))
            elif top == "MACRO" and word == "CLASS":
                macro["class"] = arguments[0]
            elif top == "MACRO" and word == "ORIGIN":
                macro["origin"] = tuple(float(value) for value in arguments)
    if context:
        failures.append(f"{path.name}: sections left open: {' '.join(context)}")
    return macros


def check_lef(path, design, die, notch, ports, failures):
    macros = read_lef(path, failures)
    if design not in macros:
        failures.append(f"{path.name}: no macro {design}")
        return "no macro"
    macro = macros[design]
    if macro["class"] != "BLOCK":
        failures.append(f"{path.name}: class is {macro['class']}, not BLOCK")
    if macro["origin"] not in (None, (0.0, 0.0)):
        failures.append(f"{path.name}: origin is {macro['origin']}, not 0 0")
    width, height = die[2] - die[0], die[3] - die[1]
    if macro["size"] is None or abs(macro["size"][0] - width) > TOLERANCE or abs(macro["size"][1] - height) > TOLERANCE:
        failures.append(f"{path.name}: SIZE is {macro['size']}, the die is {width:g} x {height:g} um")

    pins = macro["pins"]
    for name, direction in sorted(ports.items()):
        if name not in pins:
            failures.append(f"{path.name}: port {name} has no pin")
        elif (pins[name]["direction"] or "").lower() != direction:
            failures.append(f"{path.name}: pin {name} is {pins[name]['direction']}, the netlist has {direction}")
    for name, use in SUPPLIES.items():
        if name not in pins or pins[name]["use"] != use:
            failures.append(f"{path.name}: no {use} pin {name}")
    for name, pin in sorted(pins.items()):
        if name not in ports and name not in SUPPLIES:
            failures.append(f"{path.name}: pin {name} is no port of the netlist")
        if not pin["shapes"]:
            failures.append(f"{path.name}: pin {name} has no shape")
        allowed = {SUPPLY_LAYER} if name in SUPPLIES else SIGNAL_LAYERS
        for layer, box in pin["shapes"]:
            if layer not in allowed:
                failures.append(f"{path.name}: pin {name} has a shape on {layer}")
                break

    shapes = [(f"pin {name}", layer, box) for name, pin in pins.items() for layer, box in pin["shapes"]]
    shapes += [("an obstruction", layer, box) for layer, box in macro["obstructions"]]
    for owner, layer, box in shapes:
        if overlaps(box, notch):
            failures.append(f"{path.name}: shape of {owner} on {layer} at {box} lies in the notch")
        if box[0] < die[0] - TOLERANCE or box[1] < die[1] - TOLERANCE or box[2] > die[2] + TOLERANCE or box[3] > die[3] + TOLERANCE:
            failures.append(f"{path.name}: shape of {owner} on {layer} at {box} leaves the die")
        if layer in CHIP_LAYERS:
            failures.append(f"{path.name}: shape of {owner} on {layer}, which belongs to the chip")
    return f"{len(pins)} pins, {len(macro['obstructions'])} obstructions"


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)


def parse_liberty(tokens):
    """Nested groups as (kind, name, attributes, children)."""
    position = 0

    def group_body():
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes[name] = value
            elif position < len(tokens) and tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_children = group_body()
                    position += 1
                    children.append((name, arguments[0] if arguments else "", inner_attributes, inner_children))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes.setdefault(name, []).append(arguments)
            elif tokens[position] == ";":
                position += 1
            else:
                raise ValueError(f"unexpected '{tokens[position]}' after '{name}'")
        return attributes, children

    attributes, children = group_body()
    if position != len(tokens):
        raise ValueError(f"unexpected '{tokens[position]}'")
    return children


def bus_width(library, bus):
    for kind, name, attributes, _ in library[3]:
        if kind == "type" and name == bus[2].get("bus_type"):
            return int(attributes["bit_from"]), int(attributes["bit_to"])
    raise ValueError(f"bus {bus[1]} has no type")


def clock_to_output(pin):
    """Clock-to-output of a pin at the smallest load, the later of rise and fall, or None."""
    delays = []
    for kind, _, attributes, tables in pin[3]:
        if kind != "timing" or attributes.get("timing_type") not in ("rising_edge", "falling_edge"):
            continue
        for table_kind, _, table, _ in tables:
            if table_kind in ("cell_rise", "cell_fall"):
                values = [float(value) for row in table.get("values", []) for item in row
                          for value in item.split(",") if value.strip()]
                if values:
                    delays.append(min(values))
    return max(delays) if delays else None


def check_liberty(path, design, ports, failures):
    """Check one Liberty file and return {output: clock-to-output}."""
    try:
        groups = parse_liberty(liberty_tokens(path.read_text()))
    except (ValueError, IndexError, KeyError) as error:
        failures.append(f"{path.name}: unread Liberty ({error})")
        return {}
    libraries = [group for group in groups if group[0] == "library"]
    if len(libraries) != 1:
        failures.append(f"{path.name}: {len(libraries)} library groups")
        return {}
    library = libraries[0]
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == design]
    if len(cells) != 1:
        failures.append(f"{path.name}: no cell {design}")
        return {}

    pins = {}
    supplies = {}
    for kind, name, attributes, children in cells[0][3]:
        if kind == "pg_pin":
            supplies[name] = attributes.get("pg_type")
        elif kind == "pin":
            pins[name] = (attributes.get("direction"), (kind, name, attributes, children))
        elif kind == "bus":
            inner = {child[1]: child for child in children if child[0] == "pin"}
            try:
                first, last = bus_width(library, (kind, name, attributes, children))
            except (ValueError, KeyError) as error:
                failures.append(f"{path.name}: {error}")
                continue
            for bit in range(min(first, last), max(first, last) + 1):
                bit_name = f"{name}[{bit}]"
                child = inner.get(bit_name)
                direction = (child[2].get("direction") if child else None) or attributes.get("direction")
                pins[bit_name] = (direction, child or (kind, name, attributes, children))
    for name, direction in sorted(ports.items()):
        if name not in pins:
            failures.append(f"{path.name}: port {name} is missing")
        elif pins[name][0] != direction:
            failures.append(f"{path.name}: port {name} is {pins[name][0]}, the netlist has {direction}")
    for name in sorted(set(pins) - set(ports)):
        failures.append(f"{path.name}: pin {name} is no port of the netlist")
    for name, use in SUPPLIES.items():
        if supplies.get(name) != f"primary_{use.lower()}":
            failures.append(f"{path.name}: no pg_pin {name} of type primary_{use.lower()}")
    delays = {}
    for name, (direction, group) in pins.items():
        if direction == "output":
            delay = clock_to_output(group)
            if delay is not None:
                delays[name] = delay
    return delays


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--setup", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--slow", type=Path, required=True, help="Liberty view at the slow corner")
    parser.add_argument("--fast", type=Path, required=True, help="Liberty view at the fast corner")
    parser.add_argument("--liberty", type=Path, nargs="*", default=[], help="further Liberty views")
    args = parser.parse_args()

    failures = []
    die, notch = read_outline(args.setup)
    ports = netlist_ports(args.netlist, args.design)
    for path in [args.lef, args.slow, args.fast, *args.liberty]:
        if not path.exists():
            failures.append(f"{path} is missing")
    lef_summary = "not read"
    if args.lef.exists():
        lef_summary = check_lef(args.lef, args.design, die, notch, ports, failures)
    delays = {}
    for role, path in [("slow", args.slow), ("fast", args.fast)] + [(str(p), p) for p in args.liberty]:
        if path.exists():
            delays[role] = check_liberty(path, args.design, ports, failures)

    timing = "not compared"
    slow, fast = delays.get("slow", {}), delays.get("fast", {})
    if args.slow.exists() and args.fast.exists():
        common = sorted(set(slow) & set(fast))
        if not common:
            failures.append("no output has a clock-to-output arc at both slow and fast")
        for name in common:
            if fast[name] > FAST_TO_SLOW_MAX * slow[name]:
                failures.append(f"clock-to-output of {name} is {fast[name]:.3f} ns at fast, "
                                f"more than {FAST_TO_SLOW_MAX:.0%} of {slow[name]:.3f} ns at slow")
        for name in sorted(set(slow) ^ set(fast)):
            failures.append(f"output {name} has a clock-to-output arc at only one of slow and fast")
        if common:
            latest = max(common, key=lambda name: slow[name])
            timing = (f"clock-to-output at the smallest load up to {slow[latest]:.3f} ns slow ({latest}), "
                      f"{max(fast.values()):.3f} ns fast")

    print(f"netlist: {len(ports)} signal ports")
    print(f"LEF {args.lef.name}: {lef_summary}")
    print(f"Liberty: {timing}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"check-views: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
