#!/usr/bin/env python3
"""Check the hand-off LEF, GDS and Liberty views against the settings, the final netlist and the flat block."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SUPPLY_LAYER = "TopMetal1"
CHIP_LAYERS = {"TopVia2", "TopMetal2"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
TOLERANCE = 0.0005

# The kit's cells are about twice as fast at the fast corner as at the slow
# one. A fast view within 20% of the slow one was modelled with slow delays,
# as happens when both corners are loaded in one session.
FAST_TO_SLOW_MAX = 0.8

# Largest difference between a Liberty view and the flat block's own timing
PORT_TIMING_MAX_NS = 0.020

# The floorplan rounds each pin to the nearest track of its layer, and no
# pin layer has tracks more than 0.48 um apart.
SPAN_TOLERANCE = 0.24

SETTINGS_TCL = r"""
source [lindex $argv 0]
puts "die $die_area"
puts "notch $notch"
puts "async $async_inputs"
foreach {edge patterns layer span} $pin_groups {
    puts "pins $edge $layer [join $span] [join $patterns]"
}
"""


def read_setup(setup):
    """Outline, notch, asynchronous inputs and pin groups from the block's settings."""
    env = dict(os.environ)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    env.setdefault("PDK_ROOT", "/opt/pdk")
    result = subprocess.run(["tclsh", "/dev/stdin", str(setup)], input=SETTINGS_TCL, capture_output=True, text=True, env=env)
    if result.returncode:
        raise SystemExit(f"cannot read {setup}: {result.stderr.strip()}")
    settings = {"pins": []}
    for line in result.stdout.splitlines():
        key, *values = line.split()
        if key in ("die", "notch"):
            settings[key] = tuple(float(value) for value in values)
        elif key == "async":
            settings[key] = set(values)
        elif key == "pins":
            edge, layer, low, high, *patterns = values
            settings["pins"].append((edge, layer, (float(low), float(high)), patterns))
    if "die" not in settings or "notch" not in settings or not settings["pins"]:
        raise SystemExit(f"{setup}: no die_area, notch or pin_groups")
    return settings


def glob(name, pattern):
    """Port patterns as the flow writes them, where brackets hold a bus index."""
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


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
            pin = {"direction": None, "use": "SIGNAL", "shapes": [], "antenna": {}}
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
                points = list(zip(numbers[0::2], numbers[1::2])) if word == "POLYGON" else None
                shapes = pin["shapes"] if top == "PORT" else macro["obstructions"]
                shapes.append((layer, box, points))
            elif top == "PIN" and word in ("DIRECTION", "USE"):
                pin[word.lower()] = arguments[0]
            elif top == "PIN" and word in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                try:
                    pin["antenna"][word] = float(arguments[0])
                except (ValueError, IndexError):
                    failures.append(f"{path.name}: unread {word} {' '.join(arguments)}")
            elif top == "MACRO" and word == "SIZE":
                macro["size"] = (float(arguments[0]), float(arguments[2]))
            elif top == "MACRO" and word == "CLASS":
                macro["class"] = arguments[0]
            elif top == "MACRO" and word == "ORIGIN":
                macro["origin"] = tuple(float(value) for value in arguments)
    if context:
        failures.append(f"{path.name}: sections left open: {' '.join(context)}")
    return macros


def l_outline(die, notch):
    """Corners of the L: the die's corners and the notch's, less the one they share."""
    die_corners = {(x, y) for x in (die[0], die[2]) for y in (die[1], die[3])}
    notch_corners = {(x, y) for x in (notch[0], notch[2]) for y in (notch[1], notch[3])}
    shared = die_corners & notch_corners
    if len(shared) != 1:
        raise SystemExit(f"the notch {notch} does not lie at one corner of the die {die}")
    return (die_corners | notch_corners) - shared


def on_edge(box, edge, die, notch):
    """A pin shape touches its edge: the die's, or the notch's inner north-facing one."""
    if edge == "west":
        return abs(box[0] - die[0]) < TOLERANCE
    if edge == "east":
        return abs(box[2] - die[2]) < TOLERANCE
    if edge == "south":
        return abs(box[1] - die[1]) < TOLERANCE
    if edge == "north":
        return abs(box[3] - die[3]) < TOLERANCE
    if edge == "notch":
        return abs(box[3] - notch[1]) < TOLERANCE and notch[0] - TOLERANCE <= box[0] and box[2] <= notch[2] + TOLERANCE
    raise SystemExit(f"unknown pin edge {edge}")


def check_lef(path, design, settings, ports, failures):
    die, notch = settings["die"], settings["notch"]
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

    # outline
    overlap = [shape for shape in macro["obstructions"] if shape[0] == "OVERLAP"]
    corners = l_outline(die, notch)
    if len(overlap) != 1 or overlap[0][2] is None:
        failures.append(f"{path.name}: the OVERLAP layer holds {len(overlap)} shapes, not one polygon")
    elif len(overlap[0][2]) != len(corners) or {(round(x, 3), round(y, 3)) for x, y in overlap[0][2]} != corners:
        failures.append(f"{path.name}: the OVERLAP polygon {overlap[0][2]} is not the L {sorted(corners)}")

    # pins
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
        if name in SUPPLIES:
            if any(layer != SUPPLY_LAYER for layer, _, _ in pin["shapes"]):
                failures.append(f"{path.name}: supply pin {name} has a shape off {SUPPLY_LAYER}")
            continue
        groups = [group for group in settings["pins"] if any(glob(name, pattern) for pattern in group[3])]
        if len(groups) != 1:
            failures.append(f"{path.name}: pin {name} is in {len(groups)} pin groups of the settings")
            continue
        edge, layer, span, _ = groups[0]
        for shape_layer, box, _ in pin["shapes"]:
            along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
            if shape_layer != layer:
                failures.append(f"{path.name}: pin {name} is on {shape_layer}, the settings have {layer}")
            elif not on_edge(box, edge, die, notch):
                failures.append(f"{path.name}: pin {name} at {box} is not on the {edge} edge")
            elif not span[0] - SPAN_TOLERANCE <= along <= span[1] + SPAN_TOLERANCE:
                failures.append(f"{path.name}: pin {name} at {along:.3f} um lies outside its span {span[0]:g} to {span[1]:g} um")
        figure = "ANTENNAGATEAREA" if ports.get(name) == "input" else "ANTENNADIFFAREA"
        if pin["antenna"].get(figure, 0.0) <= 0.0:
            failures.append(f"{path.name}: pin {name} has no {figure}")

    # shapes against the notch, the die and the chip's layers
    shapes = [(f"pin {name}", layer, box, points) for name, pin in pins.items() for layer, box, points in pin["shapes"]]
    shapes += [("an obstruction", layer, box, points) for layer, box, points in macro["obstructions"] if layer != "OVERLAP"]
    for owner, layer, box, points in shapes:
        if points is not None:
            failures.append(f"{path.name}: {owner} has a polygon on {layer}, where only rectangles are written")
        if overlaps(box, notch):
            failures.append(f"{path.name}: shape of {owner} on {layer} at {box} lies in the notch")
        if box[0] < die[0] - TOLERANCE or box[1] < die[1] - TOLERANCE or box[2] > die[2] + TOLERANCE or box[3] > die[3] + TOLERANCE:
            failures.append(f"{path.name}: shape of {owner} on {layer} at {box} leaves the die")
        if layer in CHIP_LAYERS:
            failures.append(f"{path.name}: shape of {owner} on {layer}, which belongs to the chip")
    return f"{len(pins)} pins, {len(macro['obstructions'])} obstructions, outline as one OVERLAP polygon"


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
    """Check one Liberty file and return {output: clock-to-output}, its pins by bit and its comment."""
    try:
        groups = parse_liberty(liberty_tokens(path.read_text()))
    except (ValueError, IndexError, KeyError) as error:
        failures.append(f"{path.name}: unread Liberty ({error})")
        return {}, {}, ""
    libraries = [group for group in groups if group[0] == "library"]
    if len(libraries) != 1:
        failures.append(f"{path.name}: {len(libraries)} library groups")
        return {}, {}, ""
    library = libraries[0]
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == design]
    if len(cells) != 1:
        failures.append(f"{path.name}: no cell {design}")
        return {}, {}, ""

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
    return delays, pins, library[2].get("comment", "")


TIMING_CHECKS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output"}
TABLE_EDGES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


def numbers(table, key):
    return [float(value) for row in table.get(key, []) for item in row for value in item.split(",") if value.strip()]


def at_load(index, values, load):
    """Linear interpolation in a table over output load, or None outside it."""
    if len(index) != len(values) or len(index) < 2 or not index[0] <= load <= index[-1]:
        return None
    for (x0, y0), (x1, y1) in zip(zip(index, values), zip(index[1:], values[1:])):
        if x0 <= load <= x1:
            return y0 + (y1 - y0) * (load - x0) / (x1 - x0)
    return None


def view_port_timing(path, pins, load, derates, failures):
    """{(port, check, edge): (clock, ns)} of a Liberty view, its clock-to-output taken at the load with the derates."""
    figures = {}
    for name, (_, group) in pins.items():
        if group[0] != "pin":
            continue
        for kind, _, attributes, tables in group[3]:
            if kind != "timing":
                continue
            check = TIMING_CHECKS.get(attributes.get("timing_type"))
            clock = attributes.get("related_pin")
            if attributes.get("timing_type") in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            if check is None:
                failures.append(f"{path.name}: {attributes.get('timing_type')} arc on {name} is not compared")
                continue
            for table_kind, template, table, _ in tables:
                edge = TABLE_EDGES.get(table_kind)
                if edge is None:
                    continue
                values = numbers(table, "values")
                if check != "clock_to_output":
                    if template != "scalar" or len(values) != 1:
                        failures.append(f"{path.name}: {table_kind} of {name} is not one scalar")
                        continue
                    figures[name, check, edge] = (clock, values[0])
                    continue
                value = at_load(numbers(table, "index_1"), values, load)
                if value is None:
                    failures.append(f"{path.name}: {table_kind} of {name} has no value at {load} pF")
                    continue
                figures[name, check, edge] = (clock, value * derates[1])
                figures[name, "clock_to_output_min", edge] = (clock, value * derates[0])
    return figures


def read_port_timing(path, failures):
    """The flat block's table: corner, load, derates and {(port, check, edge): (clock, ns)}."""
    if not path.exists():
        failures.append(f"{path} is missing")
        return None
    lines = path.read_text().splitlines()
    header = re.fullmatch(r"# corner (\S+), load ([0-9.]+) pF, derate ([0-9.]+) ([0-9.]+), parasitics (\S+)", lines[0] if lines else "")
    if not header or len(lines) < 3 or lines[1].split() != ["port", "clock", "check", "edge", "ns"]:
        failures.append(f"{path.name}: unread heading")
        return None
    figures = {}
    for line in lines[2:]:
        fields = line.split()
        if len(fields) != 5 or fields[2] not in ("setup", "hold", "clock_to_output", "clock_to_output_min") \
                or fields[3] not in ("rise", "fall"):
            failures.append(f"{path.name}: unread line '{line}'")
            continue
        try:
            figures[fields[0], fields[2], fields[3]] = (fields[1], float(fields[4]))
        except ValueError:
            failures.append(f"{path.name}: unread line '{line}'")
    corner, load, early, late, _ = header.groups()
    return corner, float(load), (float(early), float(late)), figures


def compare_port_timing(liberty, pins, comment, table, async_inputs, failures):
    """Hold a Liberty view to the flat block's timing at its corner and return a summary line."""
    flat = read_port_timing(table, failures)
    if flat is None:
        return f"{liberty.name}: not compared"
    corner, load, derates, flat_figures = flat
    if f" at {corner}," not in comment:
        failures.append(f"{liberty.name} is not a view at {corner} ({comment})")
    view = view_port_timing(liberty, pins, load, derates, failures)
    worst = {}
    skipped = 0
    for key in sorted(set(view) | set(flat_figures)):
        port, check, edge = key
        if key not in flat_figures:
            if port in async_inputs:
                skipped += 1
            else:
                failures.append(f"{liberty.name}: {check} of {port} ({edge}), which the flat block does not time at {corner}")
            continue
        if key not in view:
            failures.append(f"{liberty.name}: no {check} of {port} ({edge}), the flat block has {flat_figures[key][1]:.3f} ns at {corner}")
            continue
        (view_clock, view_ns), (flat_clock, flat_ns) = view[key], flat_figures[key]
        if view_clock != flat_clock:
            failures.append(f"{liberty.name}: {check} of {port} ({edge}) is to {view_clock}, the flat block's to {flat_clock}")
        difference = view_ns - flat_ns
        if abs(difference) > PORT_TIMING_MAX_NS:
            failures.append(f"{liberty.name}: {check} of {port} ({edge}) is {view_ns:.3f} ns, "
                            f"the flat block's {flat_ns:.3f} ns at {corner}, {difference * 1000:+.0f} ps")
        if check not in worst or abs(difference) > abs(worst[check][0]):
            worst[check] = (difference, port, edge)
    parts = [f"{check} {value * 1000:+.1f} ps ({port} {edge})" for check, (value, port, edge) in sorted(worst.items())]
    compared = sum(1 for key in view if key in flat_figures)
    return (f"{liberty.name} against the flat block at {corner}, {compared} figures, worst {', '.join(parts) or 'none'}"
            f"; {skipped} arcs of asynchronous inputs not compared")


def read_layer_map(path):
    """GDS layer and datatype pairs by the platform map's layer name and type."""
    pairs = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 or line.startswith("#"):
            continue
        name, kinds, layer, datatype = fields
        if name == "NAME":
            name, _, kinds = kinds.partition("/")
            kinds = "LABEL" if kinds == "PIN" else kinds
        for kind in kinds.split(","):
            pairs.setdefault((name, kind), set()).add((int(layer), int(datatype)))
    return pairs


def check_gds(path, design, settings, layer_map, failures):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != design:
        failures.append(f"{path.name}: top cells {[cell.name for cell in tops]}, not {design} alone")
        return "no top cell"
    top = tops[0]
    pairs = read_layer_map(layer_map)
    chip = set().union(*(layers for (name, _), layers in pairs.items() if name in CHIP_LAYERS))
    labels = pairs.get((SUPPLY_LAYER, "LABEL"), set())
    supply = pairs.get((SUPPLY_LAYER, "NET"), set()) | pairs.get((SUPPLY_LAYER, "PIN"), set())
    if not chip or not labels or not supply:
        failures.append(f"{layer_map.name}: no GDS layers for {sorted(CHIP_LAYERS)} or {SUPPLY_LAYER}")
        return "no layer map"

    def um(value):
        return int(round(value / layout.dbu))

    notch = db.Box(*(um(value) for value in settings["notch"]))
    supply_region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        pair = (info.layer, info.datatype)
        if pair in chip and not top.begin_shapes_rec(index).at_end():
            failures.append(f"{path.name}: shapes on {pair[0]}/{pair[1]}, a layer of the chip")
        inside = db.Region(top.begin_shapes_rec_touching(index, notch)) & db.Region(notch)
        if not inside.is_empty():
            failures.append(f"{path.name}: {inside.count()} shapes on {pair[0]}/{pair[1]} reach into the notch, "
                            f"within {inside.bbox().to_dtype(layout.dbu)}")
        if pair in supply:
            supply_region += db.Region(top.begin_shapes_rec(index))

    found = {name: 0 for name in SUPPLIES}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in labels:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.is_text() and shape.text_string in found:
                position = shapes.trans() * shape.text_pos
                if not supply_region.interacting(db.Region(db.Box(position, position).enlarged(1, 1))).is_empty():
                    found[shape.text_string] += 1
            shapes.next()
    for name, count in found.items():
        if not count:
            failures.append(f"{path.name}: no {name} label on a {SUPPLY_LAYER} shape")
    return ", ".join(f"{count} {name} labels on {SUPPLY_LAYER}" for name, count in found.items())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--setup", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--slow", type=Path, required=True, help="Liberty view at the slow corner")
    parser.add_argument("--fast", type=Path, required=True, help="Liberty view at the fast corner")
    parser.add_argument("--liberty", type=Path, nargs="*", default=[], help="further Liberty views")
    parser.add_argument("--gds", type=Path, help="the hand-off GDS, read with the klayout module")
    parser.add_argument("--layer-map", type=Path, help="the platform's LEF/DEF layer map, for --gds")
    parser.add_argument("--timing", type=Path, nargs=2, action="append", default=[], metavar=("LIBERTY", "TABLE"),
                        help="a Liberty view and the flat block's port timing at its corner")
    args = parser.parse_args()

    failures = []
    settings = read_setup(args.setup)
    ports = netlist_ports(args.netlist, args.design)
    liberty_files = [args.slow, args.fast, *args.liberty, *(liberty for liberty, _ in args.timing)]
    for path in [args.lef, *liberty_files, *([args.gds] if args.gds else [])]:
        if not path.exists():
            failures.append(f"{path} is missing")
    lef_summary = "not read"
    if args.lef.exists():
        lef_summary = check_lef(args.lef, args.design, settings, ports, failures)
    gds_summary = "not checked"
    if args.gds and args.gds.exists():
        if not args.layer_map or not args.layer_map.exists():
            failures.append("--gds needs the platform's --layer-map")
        else:
            gds_summary = check_gds(args.gds, args.design, settings, args.layer_map, failures)

    views = {}
    for path in dict.fromkeys(liberty_files):
        if path.exists():
            views[path] = check_liberty(path, args.design, ports, failures)

    timing = "not compared"
    slow, fast = views.get(args.slow, ({},))[0], views.get(args.fast, ({},))[0]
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

    port_timing = []
    for liberty, table in args.timing:
        if liberty in views:
            _, pins, comment = views[liberty]
            port_timing.append(compare_port_timing(liberty, pins, comment, table, settings["async"], failures))

    print(f"netlist: {len(ports)} signal ports")
    print(f"LEF {args.lef.name}: {lef_summary}")
    print(f"GDS: {gds_summary}")
    print(f"Liberty: {timing}")
    for line in port_timing:
        print(f"port timing: {line}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"check-views: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
