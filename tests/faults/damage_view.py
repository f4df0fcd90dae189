#!/usr/bin/env python3
"""Hand-off view damage for the planted faults"""

import argparse
import os
import re
import sys


def replace_once(text, pattern, replacement, what):
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.S | re.M)
    if count != 1:
        sys.exit(f"damage: {what} not found")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view")
    parser.add_argument("fault", choices=["move-pin", "change-arc", "swap-gate", "rename-port"])
    arguments = parser.parse_args()
    if os.path.isabs(arguments.view):
        sys.exit("damage: give the view by a relative path")

    with open(arguments.view) as handle:
        text = handle.read()

    # move the quote valid pin of the abstract 2 um down the east edge
    if arguments.fault == "move-pin":
        def moved(match):
            x1, y1, x2, y2 = (float(value) for value in match.group(2).split())
            return f"{match.group(1)}{x1:g} {y1 - 2:g} {x2:g} {y2 - 2:g} ;"
        text = replace_once(text, r"(PIN quote_valid\b.*?RECT\s+)([-0-9. ]+?) ;", moved, "quote_valid pin")

    # add 20 ps to the setup table of the request valid input
    elif arguments.fault == "change-arc":
        start = text.index('pin("req_valid")')
        setup = text.index("timing_type : setup_rising;", start)
        values = text.index("values(", setup)
        end = text.index(");", values)
        table = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + 20:.2f}", text[values + 7:end])
        text = text[:values + 7] + table + text[end:]

    # turn one two-input AND of the netlist into an OR
    elif arguments.fault == "swap-gate":
        text = replace_once(text, r"^(\s*)AND2x2_ASAP7_75t_R(\s)", r"\1OR2x2_ASAP7_75t_R\2", "AND2x2 gate")

    # misname one port in the constraints
    else:
        text = replace_once(text, r"\[get_ports \{scan_in\[6\]\}\]", "[get_ports {scan_in[66]}]", "scan_in[6] port")

    # write a new file, so that a linked build is never written through
    temporary = arguments.view + ".damaged"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, arguments.view)
    print(f"damage: {arguments.fault} in {arguments.view}", flush=True)


if __name__ == "__main__":
    main()
