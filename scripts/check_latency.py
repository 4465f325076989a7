#!/usr/bin/env python3
"""Hold the testbench's per-slice latency table to the specification's limit and to equal slices."""

import argparse
import re
import sys
from pathlib import Path

SLICES = 8
TABLE_HEADER = ["slice", "tx", "min", "tx", "max", "rx", "min", "rx", "max"]


def read_lanes(package):
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", Path(package).read_text())
    if not match:
        raise ValueError(f"{package}: no LANES")
    return int(match.group(1))


def read_table(log):
    """Rows of slice, tx min, tx max, rx min and rx max, from the last table in the log."""
    lines = Path(log).read_text().splitlines()
    starts = [number for number, line in enumerate(lines) if line.split() == TABLE_HEADER]
    if not starts:
        raise ValueError(f"{log}: no latency table")
    rows = []
    for number in range(starts[-1] + 1, starts[-1] + 1 + SLICES):
        words = lines[number].split() if number < len(lines) else []
        if len(words) != 5 or not all(word.isdigit() for word in words):
            raise ValueError(f"{log}:{number + 1}: cannot read the row of slice {len(rows)}: '{' '.join(words)}'")
        rows.append([int(word) for word in words])
    if [row[0] for row in rows] != list(range(SLICES)):
        raise ValueError(f"{log}: the table does not list slices 0 to {SLICES - 1} in order")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="output of the testbench's latency run")
    parser.add_argument("--package", default="rtl/lce_pkg.sv")
    args = parser.parse_args()

    text = Path(args.log).read_text()
    if "BENCH PASS" not in text.splitlines():
        print(f"FAIL  the latency run did not pass; see {args.log}")
        return 1
    lanes = read_lanes(args.package)
    limit = 14 + 32 // lanes
    rows = read_table(args.log)

    failures = []
    print(f"latency limit {limit} cycles at {lanes} lanes")
    print("slice  tx min  tx max  rx min  rx max")
    for slice_number, tx_min, tx_max, rx_min, rx_max in rows:
        print(f"{slice_number:5d} {tx_min:7d} {tx_max:7d} {rx_min:7d} {rx_max:7d}")
        if tx_max == 0 or rx_max == 0 or tx_min > tx_max or rx_min > rx_max:
            failures.append(f"slice {slice_number} measured no line in one direction")
        if tx_max > limit:
            failures.append(f"slice {slice_number} transmits in {tx_max} cycles, over {limit}")
        if rx_max > limit:
            failures.append(f"slice {slice_number} receives in {rx_max} cycles, over {limit}")
    # The limit and the equality hold for the worst line of each slice. The shortest lines are only
    # reported, because the first line after reset takes a cycle more whichever slice it goes to.
    for column, name in ((2, "transmit"), (4, "receive")):
        values = sorted({row[column] for row in rows})
        if len(values) > 1:
            failures.append(f"the {name} latency differs between slices: {values}")
    for column, name in ((1, "transmit"), (3, "receive")):
        values = sorted({row[column] for row in rows})
        if len(values) > 1:
            print(f"note: the shortest {name} latency differs between slices: {values}")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"{'FAILED' if failures else 'PASSED'}: latency of {SLICES} slices")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL  the check could not run: {error}")
        sys.exit(1)
