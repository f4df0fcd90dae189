#!/usr/bin/env python3
"""Port timing of two hand-off Liberty views"""

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import model_figures, view_arcs  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--slew", type=float, default=40.0, help="ps")
parser.add_argument("--load", type=float, default=46.08, help="fF")
parser.add_argument("--pin-load", action="store_true", help="add each output pin's capacitance to the load")
parser.add_argument("--largest", type=int, default=0, help="list this many of the largest changes")
parser.add_argument("--csv", help="write every arc with its figure in both views")
arguments = parser.parse_args()

# compare every arc of both views at one slew and load
print(f"Views: comparing {arguments.before} with {arguments.after}", flush=True)
before, before_pins = model_figures(arguments.before, arguments.pin_load)
after, after_pins = model_figures(arguments.after, arguments.pin_load)
keys_before = view_arcs(before_pins)
keys_after = view_arcs(after_pins)
if keys_before != keys_after:
    print(f"Views differ in arcs: {len(keys_before - keys_after)} only before, {len(keys_after - keys_before)} only after")
    sys.exit(1)

rows = []
worst = {}
counts = {}
for port, clock, name in sorted(keys_after):
    kind = name.split("_")[0]
    old = before(port, clock, name, arguments.slew, arguments.load)
    new = after(port, clock, name, arguments.slew, arguments.load)
    if old is None or new is None:
        continue
    change = new - old
    rows.append((port, clock, name, old, new, change))
    total, moved = counts.get(kind, (0, 0))
    counts[kind] = (total + 1, moved + (abs(change) >= 0.005))
    if kind not in worst or abs(change) > abs(worst[kind][0]):
        worst[kind] = (change, port, clock, name)
reading = "load plus pin capacitance" if arguments.pin_load else "load alone"
print(f"Views compared: {len(keys_after)} arcs at {arguments.slew:g} ps and {arguments.load:g} fF ({reading})")
for kind, (change, port, clock, name) in sorted(worst.items()):
    total, moved = counts[kind]
    print(f"  {kind}: largest change {change:+.2f} ps, {name} of {port} against {clock}; {moved} of {total} arcs moved")

# list the largest changes
if arguments.largest:
    print(f"Largest {arguments.largest} changes:")
    for port, clock, name, old, new, change in sorted(rows, key=lambda row: -abs(row[5]))[:arguments.largest]:
        print(f"  {port} {name} against {clock}: {old:.2f} to {new:.2f} ps, {change:+.2f} ps")

# write every arc
if arguments.csv:
    with open(arguments.csv, "w", newline="", encoding="utf-8") as handle:
        writer = csv.writer(handle)
        writer.writerow(["port", "clock", "figure", "before_ps", "after_ps", "change_ps"])
        for port, clock, name, old, new, change in rows:
            writer.writerow([port, clock, name, f"{old:.2f}", f"{new:.2f}", f"{change:+.2f}"])
    print(f"Views: {len(rows)} arcs written to {arguments.csv}")
