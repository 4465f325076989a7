#!/usr/bin/env python3
"""Run the unit benches in the simulator, or run each bench on copies of the RTL with its planted faults."""

import argparse
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

def simulate(simulator, files, top, folder, timeout):
    """Exit code of one run, or None when it timed out, with the log kept in the folder."""
    folder.mkdir(parents=True, exist_ok=True)
    file_list = folder / "files.f"
    file_list.write_text("".join(f"{name}\n" for name in files))
    command = [word.format(files=file_list, top=top) for word in shlex.split(simulator)]
    (folder / "command").write_text(shlex.join(command) + "\n")
    with open(folder / "log", "w") as log:
        try:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None


def pass_line(text, top):
    """A bench passes by its own line that names it and says PASS."""
    pattern = re.compile(rf"(\b{top}\b.*\bPASS\b)|(\bPASS\b.*\b{top}\b)")
    return any(pattern.search(line) for line in text.splitlines())


def errors(text, pattern):
    """The bench's own failure messages, without the simulator's prefix."""
    return [pattern.sub("", line, count=1) for line in text.splitlines() if pattern.search(line)]


def run_benches(args):
    failed = []
    for bench in args.bench:
        top = Path(bench).stem
        folder = args.out / top
        code = simulate(args.simulator, args.files + [bench], top, folder, args.timeout)
        text = (folder / "log").read_text()
        if code == 0 and pass_line(text, top) and not errors(text, args.errors):
            print(f"PASS  {top}")
            continue
        reason = "timed out" if code is None else f"exit {code}"
        first = (errors(text, args.errors) or ["no pass line"])[0]
        print(f"FAIL  {top}: {reason}, {first}; see {folder / 'log'}")
        failed.append(top)
    if failed:
        print(f"FAIL  {len(failed)} of {len(args.bench)} unit benches: {', '.join(failed)}")
        return 1
    print(f"PASS  all {len(args.bench)} unit benches")
    return 0


def run_faults(args):
    faults = tomllib.loads(args.faults.read_text())["fault"]
    benches = {Path(bench).stem: bench for bench in args.bench}
    missed = []
    for fault in faults:
        name = fault["name"]
        top = fault["bench"]
        folder = args.out / "faults" / name
        if top not in benches or fault["file"] not in args.files:
            print(f"FAIL  {name}: no bench {top} or no RTL file {fault['file']}")
            missed.append(name)
            continue
        original = Path(fault["file"]).read_text()
        if original.count(fault["text"]) != 1:
            print(f"FAIL  {name}: the text to change is not found exactly once in {fault['file']}")
            missed.append(name)
            continue

        # faulted copy in place of the RTL file
        folder.mkdir(parents=True, exist_ok=True)
        copy = folder / Path(fault["file"]).name
        copy.write_text(original.replace(fault["text"], fault["change"]))
        files = [str(copy) if path == fault["file"] else path for path in args.files]

        code = simulate(args.simulator, files + [benches[top]], top, folder, args.timeout)
        text = (folder / "log").read_text()
        found = errors(text, args.errors)
        if code is None:
            print(f"FAIL  {name}: {top} timed out without a verdict; see {folder / 'log'}")
            missed.append(name)
        elif code == 0 and pass_line(text, top) and not found:
            print(f"FAIL  {name}: {top} passed with {fault['reason']}")
            missed.append(name)
        elif not found:
            print(f"FAIL  {name}: {top} did not run to a check (exit {code}); see {folder / 'log'}")
            missed.append(name)
        else:
            print(f"caught  {name} by {top}: {found[0]}")
    if missed:
        print(f"FAIL  {len(missed)} of {len(faults)} planted faults not caught: {', '.join(missed)}")
        return 1
    print(f"PASS  all {len(faults)} planted faults caught")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="RTL and simulation models, in compile order")
    parser.add_argument("--bench", action="append", required=True, help="a unit bench, named after its module")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top} in it")
    parser.add_argument("--errors", type=re.compile, required=True,
                        help="regular expression of the simulator's lines for a failed check at run time")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one run")
    parser.add_argument("--faults", type=Path, help="planted faults, each of which a bench must catch")
    args = parser.parse_args()
    return run_faults(args) if args.faults else run_benches(args)


if __name__ == "__main__":
    sys.exit(main())
