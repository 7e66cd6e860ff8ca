#!/usr/bin/env python3
"""Power of one sign-off power run by instance group."""

import argparse
import csv
import re
import sys
from pathlib import Path

# The first group whose test matches takes the instance. Clock tree cells
# are named by the tree builder and the flow (clkbuf*, delaybuf*, clkload*).
GROUPS = [
    ("SRAMs", lambda name, cell: cell.startswith("RM_IHPSG13")),
    ("Clock gates", lambda name, cell: "lgcp" in cell),
    ("Registers", lambda name, cell: re.match(r"sg13g2_(s?dfr|dfr|dll)", cell) is not None),
    ("Clock tree", lambda name, cell: re.match(r"(clkbuf|delaybuf|clkload|clknet)", name) is not None),
    ("Hold cells", lambda name, cell: cell.startswith("sg13g2_dlygate")),
    ("Repair buffers", lambda name, cell: re.match(r"sg13g2_(buf|inv)_", cell) is not None
        and re.match(r"_\d+_$", name) is None),
    ("Other logic", lambda name, cell: True),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", type=Path, help="power/instances.tsv of a sign-off run")
    args = parser.parse_args()
    totals = {name: [0, 0.0] for name, _ in GROUPS}
    with args.table.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"{args.table}: no rows")
    for row in rows:
        for name, test in GROUPS:
            if test(row["instance"], row["cell"]):
                totals[name][0] += 1
                totals[name][1] += float(row["total_w"])
                break
    whole = sum(power for _, power in totals.values())
    print(f"{'group':16} {'instances':>9} {'mW':>8}")
    for name, _ in GROUPS:
        count, power = totals[name]
        print(f"{name:16} {count:9d} {power * 1e3:8.2f}")
    print(f"{'total':16} {len(rows):9d} {whole * 1e3:8.2f}")


if __name__ == "__main__":
    main()
