#!/usr/bin/env python3
"""Times the top flat, with every slice copy's routed netlist and SPEF, beside the top's own timing."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

VIEWS = ("top", "flat")
SUMMARY = {
    "wns max": "setup_wns",
    "tns max": "setup_tns",
    "wns min": "hold_wns",
    "tns min": "hold_tns",
}
CLOCK_LINE = re.compile(
    r"^  (all|port) registers +(\d+) registers, (-?[\d.]+) to (-?[\d.]+) ps, "
    r"mean (-?[\d.]+) ps, spread (-?[\d.]+) ps$"
)
BLOCK_LINE = re.compile(r"^  \S+ +-?[\d.]+ ps at the pin, -?[\d.]+ ps inside, -?[\d.]+ ps in all$")
ANNOTATION_COUNT = re.compile(r"^Found (\d+) (partially unannotated drivers|unannotated drivers with loads)\.$")


class CheckError(Exception):
    pass


def session_inputs(args, view, mode, corner):
    build = Path(args.build)
    inputs = {
        "TOP_NETLIST": build / "chintz_lce/final/chintz_lce.v",
        "TOP_SPEF": build / f"chintz_lce/final/chintz_lce_{corner}.spef",
        "SDC_FILE": Path(f"constraints/chintz_lce_{mode}.sdc"),
    }
    if view == "flat":
        inputs["SLICE_NETLIST"] = build / "lce_slice/final/lce_slice.v"
        inputs["SLICE_SPEF"] = build / f"lce_slice/final/lce_slice_{corner}.spef"
        inputs["MACRO_LEFS"] = Path(os.environ["SRAM_LEF"])
        inputs["MACRO_LIBS"] = Path(os.environ["SRAM_LIB"])
    else:
        inputs["MACRO_LEFS"] = build / "lce_slice/abstract/lce_slice.lef"
        inputs["MACRO_LIBS"] = build / f"lce_slice/abstract/lce_slice_{corner}.lib"
    missing = [f"{name} {path}" for name, path in inputs.items() if not path.is_file()]
    if missing:
        raise CheckError(f"{view} {mode} {corner}: missing " + ", ".join(missing))
    return {name: str(path) for name, path in inputs.items()}


def run_session(args, view, mode, corner):
    folder = Path(args.out) / f"{view}_{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.iterdir():
        old.unlink()
    env = dict(os.environ, VIEW=view, CORNER=corner, OUT_DIR=str(folder))
    env.pop("CORNERS", None)
    env.update(session_inputs(args, view, mode, corner))
    command = shlex.split(args.layout) + ["flow/flat_timing.tcl"]
    with open(folder / "log", "w") as log:
        try:
            result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{folder}: timed out after {args.timeout} s")
    if result.returncode != 0:
        raise CheckError(f"{folder}: session failed with exit code {result.returncode}, see {folder}/log")


def read_summary(folder):
    path = folder / "summary.rpt"
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        key = " ".join(words[:2])
        if key not in SUMMARY or len(words) != 3:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        try:
            figures[SUMMARY[key]] = float(words[2])
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
    missing = sorted(set(SUMMARY.values()) - figures.keys())
    if missing:
        raise CheckError(f"{path}: no figure for {', '.join(missing)}")
    return figures


def read_annotation(folder):
    path = folder / "annotation.rpt"
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    counts = {}
    for line in path.read_text().splitlines():
        match = ANNOTATION_COUNT.match(line.strip())
        if match:
            counts[match.group(2)] = int(match.group(1))
    if len(counts) != 2:
        raise CheckError(f"{path}: no count of partially annotated drivers or of unannotated drivers with loads")
    if sum(counts.values()):
        raise CheckError(f"{path}: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))


def read_clocks(folder):
    path = folder / "clock.rpt"
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    clocks = {}
    clock = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("Clock "):
            clock = line.split()[1]
            clocks[clock] = {}
            continue
        match = CLOCK_LINE.match(line)
        if clock and match:
            clocks[clock][match.group(1)] = {"mean": float(match.group(5)), "spread": float(match.group(6))}
        elif not (clock and BLOCK_LINE.match(line)):
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
    if "clk" not in clocks or "port" not in clocks["clk"]:
        raise CheckError(f"{path}: no port registers of clk")
    return clocks


def summarize(out, modes, corners):
    out = Path(out)
    rows = []
    for mode in modes:
        for corner in corners:
            row = {"mode": mode, "corner": corner}
            for view in VIEWS:
                folder = out / f"{view}_{mode}_{corner}"
                row[view] = read_summary(folder)
                row[view + "_clock"] = read_clocks(folder)["clk"]
                if view == "flat":
                    read_annotation(folder)
            rows.append(row)
    groups = ("setup WNS", "setup TNS", "hold WNS", "hold TNS", "port clock")
    lines = [
        "Setup and hold of chintz_lce: the top's own view (slices by their timing views) against the flat view",
        "(every slice copy by its routed netlist and SPEF). Slack in ps, TNS in ns; clock figures are the mean",
        "arrival and the spread over the top's port registers, in ps.",
        "",
        f"{'':13}" + "".join(f" {group:>19}" for group in groups),
        f"{'mode':6} {'corner':6}" + " {:>9} {:>9}".format("top", "flat") * 4 + " {:>9} {:>9}".format("mean", "spread"),
    ]
    for row in rows:
        top, flat = row["top"], row["flat"]
        clock = row["flat_clock"]["port"]
        figures = (top["setup_wns"], flat["setup_wns"], top["setup_tns"] / 1000, flat["setup_tns"] / 1000,
                   top["hold_wns"], flat["hold_wns"], top["hold_tns"] / 1000, flat["hold_tns"] / 1000,
                   clock["mean"], clock["spread"])
        lines.append(f"{row['mode']:6} {row['corner']:6}" + "".join(f" {figure:9.2f}" for figure in figures))
    report = "\n".join(lines) + "\n"
    (out / "flat_timing.rpt").write_text(report)
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/flat_timing")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--run", action="store_true", help="run the sessions before reading their reports")
    parser.add_argument("--layout", help="command that runs a layout session on a script")
    parser.add_argument("--build", default="build")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    args = parser.parse_args()

    try:
        if args.run:
            if not args.layout:
                raise CheckError("--run needs --layout")
            for mode in args.modes:
                for corner in args.corners:
                    for view in VIEWS:
                        session_inputs(args, view, mode, corner)
            for mode in args.modes:
                for corner in args.corners:
                    for view in VIEWS:
                        print(f"flat timing: {view} {mode} {corner}", flush=True)
                        run_session(args, view, mode, corner)
        print(summarize(args.out, args.modes, args.corners), end="")
    except CheckError as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
