#!/usr/bin/env python3
"""Output arcs of a timing view"""

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty  # noqa: E402

TOP = "pricing_engine"
PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TABLE = re.compile(r"^\s*(cell_rise|cell_fall)\(")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def model_times(library, arrivals, pin_load=False):
    """Return the model's clock to output time for every measured arc.

    With pin_load, the tables are read at the measured load plus the output pin's own capacitance,
    which is where a timer reads them."""
    templates, pins = liberty.cell_pins(library, TOP)
    times = {}
    for (port, clock, side, edge), (slew, load, _) in arrivals.items():
        tables = []
        for timing in pins[port].children("timing"):
            if timing.attributes.get("timing_type") != "rising_edge":
                continue
            if timing.attributes.get("related_pin") != clock:
                continue
            if ("sdf_cond" in timing.attributes) != (side == "early"):
                continue
            tables += [liberty.Table(group, templates) for group in timing.groups if group.kind == f"cell_{edge}"]
        if len(tables) != 1:
            raise ValueError(f"{port} has {len(tables)} {side} cell_{edge} tables against {clock}")
        if pin_load:
            load += float(pins[port].attributes.get("capacitance", 0))
        times[(port, clock, side, edge)] = tables[0].at(input_net_transition=slew, total_output_net_capacitance=load)
    return times


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True)
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin-load", action="store_true",
                        help="read the tables at the load plus the output pin's capacitance, as a timer does")
    args = parser.parse_args()

    # read the measured times and the model
    arrivals = {}
    with open(args.arrivals, newline="", encoding="utf-8") as handle:
        for row in csv.DictReader(handle):
            key = (row["port"], row["clock"], row["side"], row["edge"])
            arrivals[key] = (float(row["slew_ps"]), float(row["load_ff"]), float(row["arrival_ps"]))
    if not arrivals:
        sys.exit(f"no clock to output times in {args.arrivals}")
    text = Path(args.model).read_text(encoding="utf-8")
    times = model_times(liberty.parse(text), arrivals, args.pin_load)
    offsets = {key: arrivals[key][2] - time for key, time in times.items()}

    # shift each output arc's delay tables by its offset
    lines = text.splitlines(keepends=True)
    pin = clock = None
    early = False
    offset = None
    shifted = set()
    result = []
    for line in lines:
        match = PIN.match(line)
        if match:
            pin = match.group(1)
        if re.match(r"^\s*timing\(\)\s*\{", line):
            clock = None
            early = False
        match = re.match(r'^\s*related_pin : "([^"]+)";', line)
        if match:
            clock = match.group(1)
        if re.match(r"^\s*sdf_cond :", line):
            early = True
        match = TABLE.match(line)
        if match and clock is not None:
            key = (pin, clock, "early" if early else "late", match.group(1)[5:])
            offset = offsets.get(key)
            if offset is not None:
                shifted.add(key)
        if offset is not None and "values(" in line or (offset is not None and line.lstrip().startswith('"')):
            head, quoted, tail = line.partition('"')
            body, quote, rest = tail.partition('"')
            body = NUMBER.sub(lambda number: f"{float(number.group(0)) + offset:.2f}", body)
            line = head + quoted + body + quote + rest
        if offset is not None and line.strip() == "}":
            offset = None
        result.append(line)
    missing = set(offsets) - shifted
    if missing:
        sys.exit(f"no table found for {len(missing)} arcs, e.g. {sorted(missing)[0]}")

    # label the file as this project's
    if not result[0].startswith("/* generated-by:"):
        sys.exit(f"{args.model} does not begin with the writer's stamp")
    result[0] = (f"/* Timing view of {TOP} at {args.corner.upper()}, written by make views (flow/timing_view.tcl and "
                 "flow/adjust_view.py) from the final layout. Do not edit. */\n")
    Path(args.out).write_text("".join(result), encoding="utf-8")
    worst = max(offsets.items(), key=lambda item: abs(item[1]))
    print(f"Views: {len(shifted)} output arcs shifted, the most by {worst[1]:+.2f} ps on {worst[0][0]} "
          f"({worst[0][2]} {worst[0][3]})", flush=True)


if __name__ == "__main__":
    main()
