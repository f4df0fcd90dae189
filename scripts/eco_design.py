#!/usr/bin/env python3
"""Design description of the patched copy"""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--source", required=True)
parser.add_argument("--out", required=True)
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

with open(arguments.out, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
print(f"Patched design: {arguments.out}, sources in {prefix}")
