#!/usr/bin/env python3
"""Hold cells of route-9 by the class of path that they fix."""

import collections
import csv
import sys

HOLD_MARGIN = 0.1
MACRO_PREFIXES = ("u_engine.u_bank", "u_engine.u_mask", "u_engine.u_coef")

# stage of insertion, from the name counter of each stage's database
STAGES = ((13469, "clock tree"), (13747, "global route"), (10**9, "ECO"))


def stage_of(name):
    number = int(name[len("hold"):])
    for last, stage in STAGES:
        if number <= last:
            return stage


def kind_of_load(load):
    kind, _, pin = load.partition(":")
    if kind == "register":
        return "SCD" if pin.endswith("/SCD") else "register"
    return kind


def path_class(start, end):
    if "/" not in start:
        return "port"
    if "/" not in end:
        return "port"
    if end.endswith("/SCD"):
        return "shift"
    if end.startswith(MACRO_PREFIXES):
        return "sram"
    return "functional"


def main():
    rows = list(csv.DictReader(open(sys.argv[1]), delimiter="\t"))
    names = {"shift": "scan Q to SCD (shift)", "port": "port paths", "sram": "SRAM input pins",
             "functional": "register to register (functional)"}
    counts = collections.Counter()
    areas = collections.Counter()
    stages = collections.defaultdict(collections.Counter)
    corners = collections.defaultdict(collections.Counter)
    structural = collections.Counter()
    mixed = collections.Counter()
    ports = collections.Counter()
    endpoints = collections.defaultdict(set)
    for row in rows:
        start, end = row["fast_start"], row["fast_end"]
        group = path_class(start, end)
        counts[group] += 1
        areas[group] += float(row["area"])
        stages[group][stage_of(row["cell"])] += 1
        endpoints[group].add(end)
        if group == "port":
            ports["in " + start if "/" not in start else "out " + end] += 1

        # corner that needs the cell: slack of its worst path less the hold cells' delay
        needs = []
        for corner in ("fast", "slow"):
            bare = float(row[f"{corner}_slack"]) - float(row[f"{corner}_hold_delay"])
            if bare < HOLD_MARGIN:
                needs.append(corner)
        corners[group]["+".join(needs) or "neither"] += 1

        # loads that the chain feeds, through buffers and other hold cells
        kinds = sorted({kind_of_load(load) for load in row["loads"].split(",")})
        structural[group, ",".join(kinds)] += 1
        if len(kinds) > 1:
            mixed[group] += 1

    total_count = sum(counts.values())
    total_area = sum(areas.values())
    print(f"{'class':36} {'cells':>6} {'area_um2':>9} {'endpoints':>9}  stages")
    for group in ("shift", "port", "sram", "functional"):
        stage_text = ", ".join(f"{stage} {stages[group][stage]}" for _, stage in STAGES if stages[group][stage])
        print(f"{names[group]:36} {counts[group]:6d} {areas[group]:9.1f} {len(endpoints[group]):9d}  {stage_text}")
    print(f"{'total':36} {total_count:6d} {total_area:9.1f}")
    print()
    print("corner whose unrepaired slack is under the 0.1 ns margin")
    for group in ("shift", "port", "sram", "functional"):
        print(f"  {names[group]:36} {dict(corners[group])}")
    print()
    print("loads reached through buffers and hold cells, by class")
    for (group, kinds), count in sorted(structural.items()):
        print(f"  {names[group]:36} {kinds:32} {count}")
    print()
    print("port paths")
    for port, count in sorted(ports.items()):
        print(f"  {port:40} {count}")


if __name__ == "__main__":
    main()
