#!/usr/bin/env python3
"""Hold the clock arrival spread of each clock at each corner to its bar."""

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", type=Path, required=True, help="folder of clock_tree_CORNER.txt")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--spread", action="append", default=[], metavar="CLOCK=NS", required=True,
                        help="largest spread of the clock's arrivals over all its sinks")
    args = parser.parse_args()

    bars = {}
    for item in args.spread:
        clock, _, value = item.partition("=")
        bars[clock] = float(value)

    failures = []
    worst = {}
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
            if figures is None:
                print(f"{clock:8} {corner:6} {sinks:9} {count:6d} {'-':>8} {'-':>8} {'-':>8} {'-':>9}")
                continue
            low, mean, high, spread = figures
            print(f"{clock:8} {corner:6} {sinks:9} {count:6d} {low:8.3f} {mean:8.3f} {high:8.3f} {spread:9.3f}")
        for clock, bar in bars.items():
            count, figures = rows.get((clock, "all"), (0, None))
            if not count:
                failures.append(f"{clock} reaches no register at {corner}")
                continue
            spread = figures[3]
            if clock not in worst or spread > worst[clock][0]:
                worst[clock] = (spread, corner)
            if spread > bar:
                failures.append(f"{clock} arrivals spread {spread:.3f} ns at {corner}, the bar is {bar} ns")
    for note in notes:
        print(note)
    for failure in failures:
        print(f"FAIL: {failure}")
    figures = ", ".join(f"{clock} spread {spread:.3f} ns at {corner} (bar {bars[clock]})"
                        for clock, (spread, corner) in sorted(worst.items()))
    print(f"clock-tree: {'FAIL' if failures else 'PASS'} ({figures or 'no figures'})")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
