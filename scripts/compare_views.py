#!/usr/bin/env python3
"""Compare a release's LEF and Liberty views with an earlier release's."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


def lef_sections(path):
    """Outline statements, each pin's text without antenna lines, antenna lines, and the OBS text."""
    lines = [line.strip() for line in path.read_text().splitlines()]
    outline = [line for line in lines if line.startswith(("SIZE", "SYMMETRY", "ORIGIN", "CLASS"))]
    pins = {}
    antenna = {}
    obstruction = []
    overlap = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("PIN "):
            name = line.split()[1]
            body = []
            index += 1
            while not lines[index].startswith(f"END {name}"):
                target = antenna if lines[index].startswith("ANTENNA") else None
                if target is not None:
                    antenna.setdefault(name, []).append(lines[index])
                else:
                    body.append(lines[index])
                index += 1
            pins[name] = body
        elif line == "OBS":
            index += 1
            layer = None
            while lines[index] != "END":
                if lines[index].startswith("LAYER"):
                    layer = lines[index]
                if layer == "LAYER OVERLAP ;":
                    overlap.append(lines[index])
                else:
                    obstruction.append(lines[index])
                index += 1
        index += 1
    if not pins or not outline:
        raise SystemExit(f"{path}: no pins or no outline read")
    return outline, overlap, pins, antenna, obstruction


def liberty_tables(path):
    """Values of every timing table and pin capacitance, keyed by pin, arc and table."""
    tables = {}
    stack = []
    arc = None
    for raw in path.read_text().splitlines():
        line = raw.strip()
        opened = re.match(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if opened:
            kind, name = opened.groups()
            stack.append((kind, name))
            if kind == "timing":
                arc = {"related": "", "type": ""}
            continue
        if line == "}":
            kind, _ = stack.pop()
            if kind == "timing":
                arc = None
            continue
        pin = next((name for kind, name in reversed(stack) if kind == "pin"), None)
        if pin is None:
            continue
        match = re.match(r'^related_pin\s*:\s*"?([^";]+)"?\s*;', line)
        if match and arc is not None:
            arc["related"] = match.group(1)
            continue
        match = re.match(r'^timing_type\s*:\s*(\w+)\s*;', line)
        if match and arc is not None:
            arc["type"] = match.group(1)
            continue
        match = re.match(r'^capacitance\s*:\s*([-0-9.eE]+)\s*;', line)
        if match and arc is None:
            tables[(pin, "-", "capacitance", "")] = [float(match.group(1))]
            continue
        match = re.match(r'^values\s*\((.*)\)\s*;', line)
        if match and arc is not None:
            numbers = [float(value) for value in re.findall(r"[-0-9.eE]+", match.group(1))]
            table = stack[-1][0]
            tables[(pin, arc["related"], arc["type"], table)] = numbers
    if not tables:
        raise SystemExit(f"{path}: no timing tables read")
    return tables


def compare_lef(old, new, out):
    old_outline, old_overlap, old_pins, old_antenna, old_obs = lef_sections(old)
    new_outline, new_overlap, new_pins, new_antenna, new_obs = lef_sections(new)
    faults = 0

    out.append(f"LEF outline statements: {'same' if old_outline == new_outline else 'DIFFERENT'}")
    out.append(f"LEF OVERLAP polygon ({len(new_overlap)} lines): {'same' if old_overlap == new_overlap else 'DIFFERENT'}")
    faults += old_outline != new_outline
    faults += old_overlap != new_overlap

    moved = sorted(name for name in set(old_pins) | set(new_pins) if old_pins.get(name) != new_pins.get(name))
    out.append(f"LEF pins: {len(new_pins)}, {len(moved)} with other names, directions or shapes")
    for name in moved[:20]:
        out.append(f"  pin {name} differs")
    faults += bool(moved)

    out.append(f"LEF obstructions ({len(new_obs)} lines): {'same' if old_obs == new_obs else 'DIFFERENT'}")
    faults += old_obs != new_obs

    changed = sorted(name for name in new_pins if old_antenna.get(name) != new_antenna.get(name))
    out.append(f"LEF antenna areas: {len(changed)} pins changed")
    for name in changed:
        out.append(f"  {name}: {' '.join(old_antenna.get(name, []))} -> {' '.join(new_antenna.get(name, []))}")
    return faults


def compare_liberty(old, new, corner, out):
    old_tables = liberty_tables(old)
    new_tables = liberty_tables(new)
    if set(old_tables) != set(new_tables):
        missing = sorted(set(old_tables) ^ set(new_tables))
        out.append(f"Liberty {corner}: {len(missing)} arcs or tables in one view only, first {missing[0]}")
        return 1

    # the largest move of each arc, in ns or pF
    moves = []
    for key, values in old_tables.items():
        other = new_tables[key]
        if len(values) != len(other):
            out.append(f"Liberty {corner}: table sizes differ at {key}")
            return 1
        move, before, after = max((abs(a - b), a, b) for a, b in zip(values, other))
        moves.append((move, key, before, after))
    moves.sort(reverse=True)
    same = sum(1 for move, *_ in moves if move == 0)
    out.append(f"Liberty {corner}: {len(moves)} tables, {same} unchanged, largest move {moves[0][0]:.5f}")

    by_type = {}
    for move, (pin, related, kind, table), before, after in moves:
        group = "capacitance" if kind == "capacitance" else f"{kind} {table}"
        best = by_type.get(group)
        if best is None or move > best[0]:
            by_type[group] = (move, pin, related, before, after)
    for group, (move, pin, related, before, after) in sorted(by_type.items()):
        out.append(f"  {group:36s} {move:8.5f} at {pin} ({related}): {before:.5f} -> {after:.5f}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", type=Path, required=True, help="views folder of the earlier release")
    parser.add_argument("--new", type=Path, required=True, help="views folder of this release")
    parser.add_argument("--design", default="campbellite_chn")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    out = [f"old: {args.old}", f"new: {args.new}"]
    faults = compare_lef(args.old / f"{args.design}.lef", args.new / f"{args.design}.lef", out)
    for corner in CORNERS:
        name = f"{args.design}_{corner}.lib"
        faults += compare_liberty(args.old / name, args.new / name, corner, out)
    out.append(f"compare-views: {'PASS' if faults == 0 else 'FAIL'} ({faults} differences in outline, pins or obstructions)")

    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if args.out:
        args.out.write_text(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
