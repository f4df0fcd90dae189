#!/usr/bin/env python3
"""Worst hold slack of each port class, from the timing tables of sign-off folders.

For every folder given, each mode and corner, the hold rows of timing/MODE/CORNER/sta.tsv are read.
Each row is the worst hold path into one endpoint, with its startpoint. A row whose endpoint is an
output port belongs to that port's class, and a row whose startpoint is an input port to that
port's class, so an input port's paths that are not the worst into their endpoint are not seen. The
table gives, for each class, the least slack in ps and the port behind it, with the folders side by
side. A missing table, a row that does not parse, or a class with no path in a folder fails.
"""

import argparse
import re
import sys

CLASSES = [
    ("request in", ("req_valid", "req_data")),
    ("req_ready out", ("req_ready",)),
    ("ticks in", ("tick_valid", "tick_data")),
    ("quote_ready in", ("quote_ready",)),
    ("quote out", ("quote_valid", "quote_data")),
    ("ring in", ("ring_in_valid", "ring_in_data")),
    ("ring out", ("ring_out_valid", "ring_out_data")),
    ("scan in", ("scan_in",)),
    ("scan out", ("scan_out",)),
]
CLASS_OF = {port: name for name, ports in CLASSES for port in ports}


def port_class(pin):
    """The class of a port name, or None for a cell pin or a port outside the classes."""
    if "/" in pin:
        return None
    return CLASS_OF.get(re.sub(r"\[\d+\]$", "", pin))


def read_table(path):
    """Least hold slack and port of each class in one timing table."""
    worst = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL: {error}")
    rows = 0
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "slack" or len(fields) < 2 or fields[1] != "min":
            continue
        if len(fields) != 7 or fields[2] not in ("hold", "output hold"):
            sys.exit(f"FAIL: {path} line {number} is not a hold row of 7 fields: {line[:120]}")
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            sys.exit(f"FAIL: {path} line {number} has no slack: {line[:120]}")
        rows += 1
        endpoint, startpoint = fields[5], fields[6]
        for pin in (endpoint, startpoint):
            name = port_class(pin)
            if name and (name not in worst or slack < worst[name][0]):
                worst[name] = (slack, pin)
    if rows == 0:
        sys.exit(f"FAIL: {path} has no hold rows")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--signoff", action="append", required=True, metavar="LABEL=FOLDER",
                        help="a sign-off folder and its column label")
    parser.add_argument("--corners", nargs="+", default=["FF", "TT", "SS"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    args = parser.parse_args()

    folders = []
    for item in args.signoff:
        if "=" not in item:
            sys.exit(f"FAIL: --signoff {item} is not LABEL=FOLDER")
        folders.append(item.split("=", 1))

    for corner in args.corners:
        for mode in args.modes:
            tables = [(label, read_table(f"{folder}/timing/{mode}/{corner}/sta.tsv")) for label, folder in folders]
            print(f"Worst hold by port class, {mode} mode at {corner}, ps")
            print("  " + f"{'class':16}" + "".join(f"{label:>34}" for label, _ in tables))
            for name, _ in CLASSES:
                cells = []
                for label, worst in tables:
                    if name not in worst:
                        sys.exit(f"FAIL: {label} has no hold path of class {name} in {mode} at {corner}")
                    slack, pin = worst[name]
                    cells.append(f"{slack:8.1f} {pin:>25}")
                print("  " + f"{name:16}" + "".join(f"{cell:>34}" for cell in cells))
            print()


if __name__ == "__main__":
    main()
