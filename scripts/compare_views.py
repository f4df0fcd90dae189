#!/usr/bin/env python3
"""Port timing of two hand-off Liberty views"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import model_figures, view_arcs  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--slew", type=float, default=40.0, help="ps")
parser.add_argument("--load", type=float, default=46.08, help="fF")
arguments = parser.parse_args()

# compare every arc of both views at one slew and load
before, before_pins = model_figures(arguments.before)
after, after_pins = model_figures(arguments.after)
keys_before = view_arcs(before_pins)
keys_after = view_arcs(after_pins)
if keys_before != keys_after:
    print(f"Views differ in arcs: {len(keys_before - keys_after)} only before, {len(keys_after - keys_before)} only after")
    sys.exit(1)

worst = {}
for port, clock, name in sorted(keys_after):
    kind = name.split("_")[0]
    old = before(port, clock, name, arguments.slew, arguments.load)
    new = after(port, clock, name, arguments.slew, arguments.load)
    if old is None or new is None:
        continue
    change = new - old
    if kind not in worst or abs(change) > abs(worst[kind][0]):
        worst[kind] = (change, port, clock, name)
print(f"Views compared: {len(keys_after)} arcs at {arguments.slew:g} ps and {arguments.load:g} fF")
for kind, (change, port, clock, name) in sorted(worst.items()):
    print(f"  {kind}: largest change {change:+.2f} ps, {name} of {port} against {clock}")
