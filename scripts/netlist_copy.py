#!/usr/bin/env python3
"""Copy a flat netlist with top-level outputs turned into wires, and optionally one output inverted at its driver."""

import argparse
import re
import sys
from pathlib import Path


def drop_output(text, port):
    """Remove the port from the module's port list and declare it as a wire, so its drivers stay."""
    end = text.index(");")
    port_list, body = text[:end], text[end:]
    port_list, listed = re.subn(rf",(\s*){port}\b", "", port_list, count=1)
    body, declared = re.subn(rf"^(\s*)output\s+(\[\d+:\d+\]\s*)?{port}\s*;", rf"\1wire \2{port};", body,
                             count=1, flags=re.M)
    if listed != 1 or declared != 1:
        raise ValueError(f"no output '{port}' in the module's port list and declarations")
    return port_list + body


def invert_output(text, port, inverter):
    """Invert a scalar output at its driver, through an inverter given as CELL/INPUT/OUTPUT."""
    cell, input_pin, output_pin = inverter.split("/")
    connections = list(re.finditer(rf"\.(\w+)\(\s*{port}\s*\)", text))
    declarations = list(re.finditer(rf"^\s*output\s+{port}\s*;\n", text, flags=re.M))
    if len(connections) != 1 or len(declarations) != 1:
        raise ValueError(f"'{port}' is not a scalar output with exactly one driver pin")
    driver = connections[0]
    print(f"output {port}: driver pin {driver.group(1)} inverted by {cell}")
    text = text[:driver.start()] + f".{driver.group(1)}({port}_inverted)" + text[driver.end():]
    end = declarations[0].end()
    return (text[:end] + f" wire {port}_inverted;\n"
            + f" {cell} fault_inverter (.{input_pin}({port}_inverted), .{output_pin}({port}));\n" + text[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--drop-output", action="append", default=[], metavar="PORT")
    parser.add_argument("--invert-output", metavar="PORT")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L/A/Y", metavar="CELL/INPUT/OUTPUT")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    try:
        for port in args.drop_output:
            text = drop_output(text, port)
        if args.invert_output:
            text = invert_output(text, args.invert_output, args.inverter)
    except ValueError as error:
        print(f"FAIL  {args.netlist}: {error}")
        return 1
    Path(args.copy).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
