#!/usr/bin/env python3
"""Hold each clock's arrival spread, SRAM clock lead and register insertion at each corner to their bars."""

import argparse
import re
import sys
from pathlib import Path

SINKS = ("registers", "macros", "all")
ROW = re.compile(r"^(\S+)\s+(\S+)\s+(registers|macros|all)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$")


def read_report(path, corner, failures):
    """Rows of one corner's report by (clock, sinks), and its comment lines."""
    rows, notes = {}, []
    lines = path.read_text().splitlines()
    for line in lines[2:]:
        if line.startswith("#"):
            notes.append(line[2:])
            continue
        match = ROW.match(line.strip())
        if not match:
            failures.append(f"{path.name}: unread line '{line}'")
            continue
        clock, row_corner, sinks, count = match.group(1), match.group(2), match.group(3), int(match.group(4))
        if row_corner != corner:
            failures.append(f"{path.name}: a row of corner {row_corner}")
        figures = None
        if count:
            figures = tuple(float(value) for value in match.group(5, 6, 7, 8))
        rows[clock, sinks] = (count, figures)
    if lines and lines[0].startswith("#"):
        notes.insert(0, lines[0][2:])
    return rows, notes


def windows(items, count):
    """CLOCK=CORNER:LOW[:HIGH] options by (clock, corner)."""
    found = {}
    for item in items:
        clock, _, rest = item.partition("=")
        corner, *values = rest.split(":")
        if len(values) != count:
            sys.exit(f"FAIL: option {item} is not CLOCK=CORNER:{':'.join(['NS'] * count)}")
        found[clock, corner] = tuple(float(value) for value in values)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", type=Path, required=True, help="folder of clock_tree_CORNER.txt")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--spread", action="append", default=[], metavar="CLOCK=[SINKS:]NS", required=True,
                        help="largest spread of the clock's arrivals over its registers, macros or all sinks (default)")
    parser.add_argument("--sram-lead", action="append", default=[], metavar="CLOCK=CORNER:LOW:HIGH",
                        help="window of registers' mean arrival minus the arrival at each SRAM clock pin")
    parser.add_argument("--insertion", action="append", default=[], metavar="CLOCK=CORNER:NS",
                        help="largest mean arrival at the clock's registers")
    args = parser.parse_args()

    bars = {}
    for item in args.spread:
        clock, _, value = item.partition("=")
        sinks, _, value = value.rpartition(":")
        bars[clock] = (sinks or "all", float(value))
    leads = windows(args.sram_lead, 2)
    insertions = windows(args.insertion, 1)

    failures = []
    worst = {}
    figures_of = {}
    print(f"{'clock':8} {'corner':6} {'sinks':9} {'count':>6} {'min_ns':>8} {'mean_ns':>8} {'max_ns':>8} {'spread_ns':>9}")
    notes = []
    for corner in args.corners:
        path = args.reports / f"clock_tree_{corner}.txt"
        if not path.exists():
            failures.append(f"no report for {corner} at {path}")
            continue
        rows, corner_notes = read_report(path, corner, failures)
        notes += [f"{corner}: {note}" for note in corner_notes]
        for (clock, sinks), (count, figures) in sorted(rows.items(), key=lambda row: (row[0][0], SINKS.index(row[0][1]))):
            figures_of[clock, corner, sinks] = figures
            if figures is None:
                print(f"{clock:8} {corner:6} {sinks:9} {count:6d} {'-':>8} {'-':>8} {'-':>8} {'-':>9}")
                continue
            low, mean, high, spread = figures
            print(f"{clock:8} {corner:6} {sinks:9} {count:6d} {low:8.3f} {mean:8.3f} {high:8.3f} {spread:9.3f}")
        for clock, (sinks, bar) in bars.items():
            count, figures = rows.get((clock, sinks), (0, None))
            if not count:
                failures.append(f"{clock} reaches no {sinks} sinks at {corner}")
                continue
            spread = figures[3]
            if clock not in worst or spread > worst[clock][0]:
                worst[clock] = (spread, corner)
            if spread > bar:
                failures.append(f"{clock} {sinks} arrivals spread {spread:.3f} ns at {corner}, the bar is {bar} ns")

    # SRAM clock lead and register insertion
    lead_figures = {}
    order = {corner: index for index, corner in enumerate(args.corners)}
    for (clock, corner), (low, high) in sorted(leads.items(), key=lambda item: (item[0][0], order.get(item[0][1], -1))):
        registers = figures_of.get((clock, corner, "registers"))
        macros = figures_of.get((clock, corner, "macros"))
        if registers is None or macros is None:
            failures.append(f"{clock} has no register and SRAM clock pin rows at {corner}")
            continue
        least, most = registers[1] - macros[2], registers[1] - macros[0]
        print(f"{clock} SRAM lead at {corner}: {least:.3f} to {most:.3f} ns, window {low} to {high} ns")
        margin = min(least - low, high - most)
        if clock not in lead_figures or margin < lead_figures[clock][0]:
            lead_figures[clock] = (margin, least, most, corner)
        if least < low or most > high:
            failures.append(f"{clock} SRAM lead {least:.3f} to {most:.3f} ns at {corner}, the window is {low} to {high} ns")
    insertion_figures = []
    for (clock, corner), (bar,) in sorted(insertions.items(), key=lambda item: (item[0][0], order.get(item[0][1], -1))):
        registers = figures_of.get((clock, corner, "registers"))
        if registers is None:
            failures.append(f"{clock} has no register row at {corner}")
            continue
        insertion_figures.append(f"{clock} insertion {registers[1]:.3f} ns at {corner} (bar {bar})")
        if registers[1] > bar:
            failures.append(f"{clock} mean register insertion {registers[1]:.3f} ns at {corner}, the bar is {bar} ns")

    for note in notes:
        print(note)
    for failure in failures:
        print(f"FAIL: {failure}")
    figures = [f"{clock}{'' if bars[clock][0] == 'all' else ' ' + bars[clock][0]} spread {spread:.3f} ns at {corner} (bar {bars[clock][1]})"
               for clock, (spread, corner) in sorted(worst.items())]
    figures += insertion_figures
    figures += [f"{clock} SRAM lead {least:.3f} to {most:.3f} ns at {corner}"
                for clock, (_, least, most, corner) in sorted(lead_figures.items())]
    print(f"clock-tree: {'FAIL' if failures else 'PASS'} ({', '.join(figures) or 'no figures'})")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
