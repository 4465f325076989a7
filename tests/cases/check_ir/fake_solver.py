"""Stands in for the solver in the IR check's tests: writes the node voltages that FAKE_VOLTS gives."""
import os
import sys

net = os.environ["NET"]
mode = os.environ.get("FAKE_MODE", "ok")
if mode == "crash":
    sys.exit(1)
volts = os.environ["FAKE_VOLTS_" + net].split(",")
if mode != "silent":
    with open(os.environ["OUT"], "w") as out:
        out.write("Instance,Terminal,Layer,X location,Y location,Voltage\n")
        for index, value in enumerate(volts):
            out.write("u_%d,%s,M1,%d.0,1.0,%s\n" % (index, net, index, value))
print("ir_top: done")
