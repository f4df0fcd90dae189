#!/usr/bin/env python3
"""Routed wire of a DEF by class of net.

Each net of the NETS section goes to the first class that fits it: clock (USE CLOCK), spare cells
(a pin on a spare_* instance), hold buffers (a pin on a hold* instance), repair (a pin on a
buffer of the repair, named as in scripts/power_split.py), scan (a pin SI or a scan port) and the
rest. Its wire is the centre line of its routes: the Manhattan length between the successive points of
each ROUTED or NEW segment, in the DEF's units. Vias and patches add nothing. With several DEFs the
classes are set side by side. A DEF without a NETS section, or a route point that does not parse,
fails.
"""

import argparse
import re
import sys

REPAIR = re.compile(r"^(rebuffer|split|load_slew|wire|max_cap|max_length|fanout)\d+$")
CLASSES = ["clock", "spare cells", "hold buffers", "repair", "scan", "the rest"]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def plain(name):
    return name.replace("\\", "")


def net_class(head):
    """Class of a net from its head: the name, the pins and the properties up to the routes."""
    if re.search(r"\+\s*USE\s+CLOCK\b", head):
        return "clock"
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+", 1)[0])
    instances = [plain(inst) for inst, _ in pins]
    if any(inst.startswith("spare_") for inst in instances):
        return "spare cells"
    if any(inst.startswith("hold") for inst in instances):
        return "hold buffers"
    if any(REPAIR.match(inst) for inst in instances):
        return "repair"
    if any(pin == "SI" or (inst == "PIN" and pin.startswith("scan_")) for inst, pin in pins):
        return "scan"
    return "the rest"


def wire_length(routes, where):
    """Centre-line length of the routes of one net."""
    total = 0
    for segment in re.split(r"\b(?:ROUTED|NEW)\b", routes)[1:]:
        last = None
        for x, y in POINT.findall(segment):
            if last is None:
                if "*" in (x, y):
                    sys.exit(f"FAIL: {where}: a segment starts with a * point")
                point = (int(x), int(y))
            else:
                try:
                    point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                except ValueError:
                    sys.exit(f"FAIL: {where}: route point ({x} {y}) does not parse")
                total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return total


def read_def(path):
    """Wire by class, in um, and nets by class."""
    units = None
    wire = dict.fromkeys(CLASSES, 0)
    nets = dict.fromkeys(CLASSES, 0)
    in_nets = False
    seen_nets = False
    statement = []
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if units is None and stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            if not in_nets:
                if re.match(r"^NETS\s+\d+\s*;", stripped):
                    in_nets = seen_nets = True
                continue
            if stripped.startswith("END NETS"):
                in_nets = False
                continue
            statement.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(statement)
                statement = []
                if not text.startswith("- "):
                    sys.exit(f"FAIL: {path}: a NETS statement does not start with '-': {text[:80]}")
                head, _, routes = text.partition("+ ROUTED")
                kind = net_class(head)
                nets[kind] += 1
                if routes:
                    wire[kind] += wire_length("ROUTED" + routes, f"{path} net {text.split()[1]}")
    if not seen_nets:
        sys.exit(f"FAIL: {path} has no NETS section")
    if units is None:
        sys.exit(f"FAIL: {path} gives no UNITS DISTANCE MICRONS")
    return {kind: wire[kind] / units for kind in CLASSES}, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="defs", action="append", required=True, metavar="LABEL=DEF")
    args = parser.parse_args()
    results = []
    for item in args.defs:
        if "=" not in item:
            sys.exit(f"FAIL: --def {item} is not LABEL=DEF")
        label, path = item.split("=", 1)
        print(f"Wire classes: reading {path}", file=sys.stderr)
        results.append((label, *read_def(path)))
    print(f"{'class':14}" + "".join(f"{label:>26}" for label, _, _ in results))
    for kind in CLASSES + ["all"]:
        cells = []
        for _, wire, nets in results:
            length = sum(wire.values()) if kind == "all" else wire[kind]
            count = sum(nets.values()) if kind == "all" else nets[kind]
            cells.append(f"{length:12,.0f} um {count:7,} nets")
        print(f"{kind:14}" + "".join(f"{cell:>26}" for cell in cells))


if __name__ == "__main__":
    main()
