#!/usr/bin/env python3
"""Port timing of a hand-off view by interface"""

import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import model_figures, view_arcs  # noqa: E402

INTERFACES = [
    ("request in", ["req_valid", "req_data*"]),
    ("request ready out", ["req_ready"]),
    ("ticks in", ["tick_*"]),
    ("quote ready in", ["quote_ready"]),
    ("quote out", ["quote_valid", "quote_data*"]),
    ("ring in", ["ring_in_*"]),
    ("ring out", ["ring_out_*"]),
    ("scan in", ["scan_in*", "scan_en"]),
    ("scan out", ["scan_out*"]),
]

parser = argparse.ArgumentParser()
parser.add_argument("view")
parser.add_argument("--slew", type=float, default=40.0, help="ps")
parser.add_argument("--load", type=float, default=46.08, help="fF")
parser.add_argument("--pin-load", action="store_true", help="add each output pin's capacitance to the load")
arguments = parser.parse_args()

figure, pins = model_figures(arguments.view, arguments.pin_load)
keys = view_arcs(pins)
if not keys:
    print(f"FAIL: {arguments.view} holds no timing arcs")
    sys.exit(1)

# the largest setup and hold, and the latest and earliest output, of each interface
print(f"Port timing of {arguments.view} at {arguments.slew:g} ps and {arguments.load:g} fF")
print(f"{'interface':18s} {'setup':>8s} {'hold':>8s} {'latest out':>11s} {'earliest out':>13s}")
for interface, patterns in INTERFACES:
    worst = {"setup": None, "hold": None, "output_late": None, "output_early": None}
    for port, clock, name in keys:
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            continue
        kind = "_".join(name.split("_")[:2]) if name.startswith("output") else name.split("_")[0]
        if kind not in worst:
            continue
        value = figure(port, clock, name, arguments.slew, arguments.load)
        if value is None:
            continue
        pick = min if kind == "output_early" else max
        worst[kind] = value if worst[kind] is None else pick(worst[kind], value)
    cells = [("-" if worst[kind] is None else f"{worst[kind]:.1f}") for kind in ("setup", "hold", "output_late", "output_early")]
    print(f"{interface:18s} {cells[0]:>8s} {cells[1]:>8s} {cells[2]:>11s} {cells[3]:>13s}")
