#!/usr/bin/env python3
"""DEF damage for the planted faults"""

import argparse
import os
import re
import sys


def section(text, name):
    match = re.search(rf"^{name} \d+ ;.*?^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"damage: no {name} section")
    return match.start(), match.end()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("fault", choices=["all-slvt", "move-pin", "fast-clock"])
    parser.add_argument("--pin", default="quote_valid")
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        text = handle.read()

    # give every cell of the RVT and LVT libraries its SLVT twin
    if arguments.fault == "all-slvt":
        start, end = section(text, "COMPONENTS")
        components, count = re.subn(r"(_ASAP7_75t_)(R|L)\b", r"\1SL", text[start:end])
        if count == 0:
            sys.exit("damage: no RVT or LVT cell found")
        text = text[:start] + components + text[end:]
        print(f"damage: {count} cells moved to SLVT", flush=True)

    # give the clock tree's buffers their SLVT twins, which moves the clock's latency
    elif arguments.fault == "fast-clock":
        start, end = section(text, "COMPONENTS")
        components, count = re.subn(r"^(\s*- (?:clkbuf|clock_root)\S* BUF\w+_ASAP7_75t_)(R|L)\b", r"\1SL",
                                    text[start:end], flags=re.M)
        if count == 0:
            sys.exit("damage: no clock tree buffer found")
        text = text[:start] + components + text[end:]
        print(f"damage: {count} clock tree buffers moved to SLVT", flush=True)

    # move one pin onto the west edge of the die, keeping its height and layer
    else:
        west = re.search(r"DIEAREA \( (-?\d+) ", text)
        start, end = section(text, "PINS")
        pin = re.search(r"^\s*- " + re.escape(arguments.pin) + r" .*?\+ PLACED \( (-?\d+) (-?\d+) \)",
                        text[start:end], re.S | re.M)
        if not west or not pin:
            sys.exit(f"damage: no die area or no placed pin {arguments.pin}")
        x_start, x_end = start + pin.start(1), start + pin.end(1)
        text = text[:x_start] + west.group(1) + text[x_end:]
        print(f"damage: {arguments.pin} moved from x = {pin.group(1)} to x = {west.group(1)}", flush=True)

    # Write a new file and rename it over the old one, so that a linked copy never writes through to
    # the build it was copied from.
    with open(arguments.def_file + ".damaged", "w") as handle:
        handle.write(text)
    os.replace(arguments.def_file + ".damaged", arguments.def_file)
    print(f"damage: wrote {arguments.def_file}", flush=True)


if __name__ == "__main__":
    main()
