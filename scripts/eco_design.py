#!/usr/bin/env python3
"""Design description of a patched copy of the sources, for the ECO or a speed grade"""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--source", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--clock-period-ns", type=float, help="period of the first clock, for a speed grade")
parser.add_argument("--sdc", nargs="+", help="the grade's constraints of the functional mode")
arguments = parser.parse_args()

# point the sources, the model and the bench into the copy, and keep the specification
design = json.load(open(arguments.design))
prefix = arguments.source.rstrip("/") + "/"
design["files"] = [prefix + name for name in design["files"]]
design["inc"] = [prefix + name for name in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [prefix + name for name in bench[key]]
design["model"] = prefix + design["model"]

# a speed grade takes its main clock and constraints from the command line
if arguments.clock_period_ns is not None:
    first = design["clocks"][0]
    first["period_ns"] = arguments.clock_period_ns
    first["target_ns"] = arguments.clock_period_ns
if arguments.sdc:
    design["flow"]["sdc"] = arguments.sdc

with open(arguments.out, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
print(f"Patched design: {arguments.out}, sources in {prefix}")
