#!/usr/bin/env python3
"""Hold the largest hold constraint of any input pin in each Liberty view to a bar."""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:]|[^\s{}();:"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind, self.arguments = kind, arguments
        self.attributes, self.children = {}, []


def parse(text):
    """Tree of Liberty groups, with simple and complex attributes as lists of words."""
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("/*", "\\"))]
    root = Group("file", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise ValueError("a closing brace without its group")
            position += 1
            continue
        if tokens[position + 1] == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[token] = tokens[position + 2:end]
            position = end + 1
            continue
        if tokens[position + 1] != "(":
            raise ValueError(f"unexpected '{token}'")
        close = tokens.index(")", position)
        arguments = [word.strip('"') for word in tokens[position + 2:close]]
        if tokens[close + 1] == "{":
            group = Group(token, arguments)
            stack[-1].children.append(group)
            stack.append(group)
            position = close + 2
        else:
            stack[-1].attributes.setdefault(token, []).extend(arguments)
            position = close + 1 + (tokens[close + 1] == ";")
    if len(stack) != 1:
        raise ValueError(f"{len(stack) - 1} groups are not closed")
    return root


def walk(group):
    yield group
    for child in group.children:
        yield from walk(child)


def hold_figures(path, failures):
    """Largest hold constraint of each input pin that has a hold arc."""
    try:
        root = parse(path.read_text())
    except (OSError, ValueError, IndexError) as error:
        failures.append(f"{path.name}: not read ({error or 'cut off'})")
        return {}
    figures = {}
    for pin in (group for group in walk(root) if group.kind == "pin"):
        if pin.attributes.get("direction") != ["input"]:
            continue
        for timing in (child for child in pin.children if child.kind == "timing"):
            kind = "".join(timing.attributes.get("timing_type", []))
            if not kind.startswith("hold_"):
                continue
            tables = [child for child in timing.children if child.kind in ("rise_constraint", "fall_constraint")]
            if not tables:
                failures.append(f"{path.name}: {kind} of {pin.arguments[0]} has no constraint table")
            for table in tables:
                words = ",".join(word.strip('"') for word in table.attributes.get("values", [])).split(",")
                try:
                    values = [float(word) for word in words if word.strip()]
                except ValueError:
                    values = []
                if not values:
                    failures.append(f"{path.name}: unreadable {table.kind} in {kind} of {pin.arguments[0]}")
                    continue
                figures[pin.arguments[0]] = max(figures.get(pin.arguments[0], values[0]), *values)
    if not figures:
        failures.append(f"{path.name}: no input pin has a hold arc")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", type=Path, nargs="+", required=True)
    parser.add_argument("--bar", type=float, required=True, help="largest hold constraint allowed, ns")
    parser.add_argument("--worst", type=int, default=5, help="pins listed per view")
    args = parser.parse_args()

    failures = []
    worst = None
    print(f"{'view':32} {'pin':24} {'hold_ns':>8}")
    for path in args.liberty:
        view = path.stem
        if not path.is_file():
            failures.append(f"no Liberty view at {path}")
            continue
        figures = hold_figures(path, failures)
        ranked = sorted(figures.items(), key=lambda item: -item[1])
        for pin, value in ranked[:args.worst]:
            print(f"{view:32} {pin:24} {value:8.3f}")
        if ranked:
            pin, value = ranked[0]
            print(f"{view}: {len(figures)} input pins with hold arcs, largest {value:.3f} ns on {pin}")
            if value > args.bar:
                failures.append(f"hold of {pin} is {value:.3f} ns in {view}, the bar is {args.bar} ns")
            if worst is None or value > worst[0]:
                worst = (value, pin, view)
    for failure in failures:
        print(f"FAIL: {failure}")
    figure = f"largest hold {worst[0]:.3f} ns on {worst[1]} in {worst[2]}; bar {args.bar} ns" if worst else "no figures"
    print(f"port-hold: {'FAIL' if failures else 'PASS'} ({figure})")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
