#!/usr/bin/env python3
"""Fails on negative slack of a flow stage, or a router DRC violation, that signoff/pending does not list."""

import argparse
import re
import sys
from pathlib import Path

FIGURES = {"wns max": "setup", "wns min": "hold"}


def read_summary(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        key = " ".join(words[:2])
        if key in FIGURES:
            try:
                figures[FIGURES[key]] = float(words[2])
            except (IndexError, ValueError):
                sys.exit(f"{path}:{number}: cannot read '{line}'")
        elif key in ("tns max", "tns min") or words[0] in ("Design", "Cells"):
            continue
        else:
            sys.exit(f"{path}:{number}: unknown line '{line}'")
    missing = sorted(set(FIGURES.values()) - figures.keys())
    if missing:
        sys.exit(f"{path}: no figure for {', '.join(missing)}")
    return figures


def read_drc(path):
    """Counts the violations in the router's DRC report; an empty report is clean."""
    count = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if line.startswith("violation type:"):
            count += 1
        elif words[0] not in ("srcs:", "bbox", "comment:", "layer:"):
            sys.exit(f"{path}:{number}: unknown line '{line}'")
    return count


def read_pending(path):
    rows = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            if line.strip() and not line.lstrip().startswith("#"):
                key, _, reason = line.strip().partition(" ")
                rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("stages", nargs="+", help="LEVEL/STAGE, such as lce_slice/place; a detail stage also has its DRC report read")
    args = parser.parse_args()

    pending = read_pending(Path(args.pending))
    failed = False
    for stage in args.stages:
        level, _, name = stage.partition("/")
        summary = Path(args.build) / level / name / "summary.rpt"
        if not summary.is_file():
            sys.exit(f"{summary}: missing")
        figures = read_summary(summary)
        if name == "detail":
            drc = Path(args.build) / level / name / "drc.rpt"
            if not drc.is_file():
                sys.exit(f"{drc}: missing")
            figures["drc"] = -read_drc(drc)
        for kind, slack in figures.items():
            key = f"flow-{level}-{name}-{kind}"
            listed = key in pending
            value = f"{-slack:.0f} violations" if kind == "drc" else f"{slack:.1f} ps"
            if slack < 0 and not listed:
                print(f"FAIL {key}: {value}, not in {args.pending}")
                failed = True
            elif slack < 0:
                print(f"OPEN {key}: {value} ({pending[key]})")
            elif listed:
                print(f"FAIL {key}: {value} meets, so its row in {args.pending} must go")
                failed = True
            else:
                print(f"PASS {key}: {value}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
