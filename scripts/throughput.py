#!/usr/bin/env python3
"""Throughput of the workload run against one input every 256/LANES cycles and one channel sample every 128/LANES."""

import argparse
import re
import sys
from pathlib import Path

FIGURE = re.compile(r"^FIGURE (\w+) (\S+)\s*$")
NAMES = ("lanes", "cycles_per_input", "cycles_per_output")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", type=Path, required=True, help="the workload run's log")
    parser.add_argument("--lanes", type=int, required=True, help="LANES of the build")
    parser.add_argument("--clock-ps", type=int, required=True, help="the compute clock's period")
    args = parser.parse_args()

    failures = []
    figures = {}
    if not args.log.exists():
        print(f"FAIL: no workload log at {args.log}")
        print("throughput: FAIL (no log)")
        sys.exit(1)
    text = args.log.read_text(errors="replace")
    for line in text.splitlines():
        match = FIGURE.match(line)
        if match and match.group(1) in NAMES:
            if match.group(1) in figures:
                failures.append(f"figure {match.group(1)} is printed twice")
            try:
                figures[match.group(1)] = float(match.group(2))
            except ValueError:
                failures.append(f"figure {match.group(1)} is not a number: {match.group(2)}")
    for name in NAMES:
        if name not in figures:
            failures.append(f"figure {name} is missing from {args.log}")
    if "BENCH PASS" not in text:
        failures.append("the workload run did not end with BENCH PASS")

    # The bench must have run the compute clock at the target period, so
    # that its cycle counts are those of the block at 133 MHz.
    command = args.log.with_name(args.log.name + ".cmd")
    period = None
    if command.exists():
        match = re.search(r"\+period_ns=(\S+)", command.read_text())
        if match:
            period = float(match.group(1))
    if period is None:
        failures.append(f"no +period_ns in {command}")
    elif abs(period * 1000 - args.clock_ps) > 0.5:
        failures.append(f"the bench ran clk at {period} ns, the target is {args.clock_ps / 1000} ns")

    summary = "no figures"
    if all(name in figures for name in NAMES):
        lanes = figures["lanes"]
        if lanes != args.lanes:
            failures.append(f"the block reports {lanes:g} lanes, the build has LANES = {args.lanes}")
        clock_ns = args.clock_ps / 1000
        print(f"{'figure':18} {'measured':>9} {'required':>9} {'measured_ns':>12} {'required_ns':>12}")
        parts = []
        for name, budget in (("cycles_per_input", 256), ("cycles_per_output", 128)):
            required = budget / lanes
            measured = figures[name]
            print(f"{name:18} {measured:9g} {required:9g} {measured * clock_ns:12.2f} {required * clock_ns:12.2f}")
            if measured > required:
                failures.append(f"{name} is {measured:g}, at most {required:g} with {lanes:g} lanes")
            parts.append(f"{measured:g} {name.replace('_', ' ')}")
        rate = 1000 / (figures["cycles_per_input"] * clock_ns)
        summary = f"LANES {lanes:g}, {', '.join(parts)}, {rate:.2f} Msample/s in at {1000 / clock_ns:.0f} MHz"

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"throughput: {'FAIL' if failures else 'PASS'} ({summary})")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
