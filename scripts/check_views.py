#!/usr/bin/env python3
"""Hand-off views check"""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import liberty  # noqa: E402

TOP = "pricing_engine"


class Result:
    def __init__(self, part):
        self.part = part
        self.passed = 0
        self.failed = 0

    def check(self, ok, text):
        if ok:
            self.passed += 1
            print(f"PASS: {self.part}: {text}", flush=True)
        else:
            self.failed += 1
            print(f"FAIL: {self.part}: {text}", flush=True)

    def close(self):
        print(f"{self.part}: {self.passed} passed, {self.failed} failed", flush=True)
        return self.failed == 0 and self.passed > 0


def bus_name(port):
    return re.sub(r"\[\d+\]$", "", port)


# Liberty against flat timing

DELAY_FIGURE = re.compile(r"(output|latency)_(early|late)_(rise|fall)")


def model_figures(library_path, pin_load=False):
    """Return a function giving the view's figure of a port at a slew and a load.

    With pin_load, an output arc is read at the external load plus the output pin's own capacitance,
    as a timer reads the view; without it, at the external load alone, as the released views were
    checked."""
    library = liberty.read(library_path)
    templates, pins = liberty.cell_pins(library, TOP)

    def tables(pin, clock, timing_type, early=None):
        found = []
        for timing in pins[pin].children("timing"):
            if timing.attributes.get("timing_type") != timing_type:
                continue
            if timing_type not in ("min_clock_tree_path", "max_clock_tree_path"):
                if timing.attributes.get("related_pin") != clock:
                    continue
            if early is not None and ("sdf_cond" in timing.attributes) != early:
                continue
            for group in timing.groups:
                found.append((group.kind, liberty.Table(group, templates)))
        return found

    def figure(port, clock, name, slew, load):
        point = {
            "related_pin_transition": slew,
            "constrained_pin_transition": slew,
            "input_net_transition": slew,
            "total_output_net_capacitance": load,
        }
        match = re.fullmatch(r"(setup|hold)_(rise|fall)", name)
        if match:
            kind = f"{match.group(2)}_constraint"
            found = tables(port, clock, f"{match.group(1)}_rising")
        else:
            match = DELAY_FIGURE.fullmatch(name)
            if not match:
                raise ValueError(f"unknown figure {name}")
            kind = f"cell_{match.group(3)}"
            if match.group(1) == "output":
                found = tables(port, clock, "rising_edge", early=(match.group(2) == "early"))
                if pin_load:
                    point["total_output_net_capacitance"] = load + float(pins[port].attributes.get("capacitance", 0))
            else:
                found = tables(port, clock, "min_clock_tree_path" if match.group(2) == "early" else "max_clock_tree_path")
        values = [table.at(**point) for group, table in found if group == kind]
        if len(values) > 1:
            raise ValueError(f"{port} has {len(values)} {kind} tables for {name} against {clock}")
        return values[0] if values else None

    return figure, pins


def view_arcs(pins):
    """Return the (port, clock, figure) keys that the view holds."""
    keys = set()
    for port, pin in pins.items():
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "")
            clock = timing.attributes.get("related_pin", "")
            kinds = [group.kind for group in timing.groups]
            if kind in ("setup_rising", "hold_rising"):
                for edge in ("rise", "fall"):
                    if f"{edge}_constraint" in kinds:
                        keys.add((port, clock, f"{kind.split('_')[0]}_{edge}"))
            elif kind == "rising_edge":
                side = "early" if "sdf_cond" in timing.attributes else "late"
                for edge in ("rise", "fall"):
                    if f"cell_{edge}" in kinds:
                        keys.add((port, clock, f"output_{side}_{edge}"))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                side = "early" if kind.startswith("min") else "late"
                for edge in ("rise", "fall"):
                    if f"cell_{edge}" in kinds:
                        keys.add((port, port, f"latency_{side}_{edge}"))
            elif kind not in ("min_pulse_width", "minimum_period"):
                keys.add((port, clock, kind))
    return keys


def check_liberty(args):
    result = Result(f"liberty {args.corner}")
    figure, pins = model_figures(args.liberty, args.pin_load)
    rows = []
    with open(args.flat, newline="", encoding="utf-8") as handle:
        for row in csv.DictReader(handle):
            if row["corner"] == args.corner:
                rows.append(row)
    result.check(len(rows) > 0, f"{len(rows)} flat figures read from {args.flat}")

    # compare every figure, then keep the worst bit of each bus
    # Delay arcs of the view carry no derate, so the top's derate is applied to them here.
    groups = {}
    seen = set()
    for row in rows:
        port, clock, name = row["port"], row["clock"], row["figure"]
        slew = float(row["slew_ps"])
        load = float(row["load_ff"])
        flat = float(row["value_ps"])
        seen.add((port, clock, name))
        if port not in pins:
            result.check(False, f"{port} has no pin in the view")
            continue
        model = figure(port, clock, name, slew, load)
        if model is None:
            result.check(False, f"{port} {name} against {clock} at {slew:g} ps, {load:g} fF has no arc in the view")
            continue
        match = DELAY_FIGURE.fullmatch(name)
        if match:
            model *= args.derate_early if match.group(2) == "early" else args.derate_late
        difference = model - flat
        allowed = max(args.tolerance_ps, abs(flat) * args.tolerance_pct / 100)
        key = (bus_name(port), clock, name, slew, load)
        worst = groups.get(key)
        if worst is None or abs(difference) - allowed > abs(worst[3]) - worst[4]:
            groups[key] = (port, flat, model, difference, allowed)

    # find arcs of the view that flat timing does not have
    for port, clock, name in sorted(view_arcs(pins) - seen):
        result.check(False, f"{port} {name} against {clock} is in the view, and flat timing has no such path")

    lines = []
    for (bus, clock, name, slew, load), (port, flat, model, difference, allowed) in sorted(groups.items()):
        ok = abs(difference) <= allowed
        lines.append((bus, clock, name, slew, load, port, flat, model, difference, allowed, ok))
        result.check(ok, f"{bus} {name} against {clock} at {slew:g} ps, {load:g} fF: view {model:.2f} ps, "
                     f"flat {flat:.2f} ps on {port}, difference {difference:+.2f} ps within {allowed:.2f} ps")
    if args.table:
        write_table(args.table, args.corner, lines)
    return result.close()


def write_table(path, corner, lines):
    """Write the worst difference of each port or bus and figure over edges and conditions."""
    worst = {}
    for bus, clock, name, slew, load, port, flat, model, difference, allowed, ok in lines:
        family = re.sub(r"_(rise|fall)$", "", name)
        key = (bus, clock, family)
        if key not in worst or abs(difference) - allowed > abs(worst[key][5]) - worst[key][6]:
            worst[key] = (f"{slew:g}/{load:g}", port[len(bus):] or "-", name[len(family) + 1:], flat, model,
                          difference, allowed)
    header = ("port", "clock", "figure", "at ps/fF", "bit", "edge", "flat", "view", "diff", "limit")
    body = []
    for (bus, clock, family), (condition, bit, edge, flat, model, difference, allowed) in sorted(worst.items()):
        mark = "" if abs(difference) <= allowed else " FAIL"
        body.append((f"``{bus}``", clock, family.replace("_", " "), condition, bit, edge, f"{flat:.1f}",
                     f"{model:.1f}", f"{difference:+.1f}{mark}", f"{allowed:.1f}"))
    widths = [max(len(header[column]), *(len(row[column]) for row in body)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    text += [rule, ""]
    Path(path).write_text("\n".join(text), encoding="utf-8")


# LEF against the layout

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def rounded(rect):
    return tuple(round(value, 3) for value in rect)


def read_lef(path):
    """Return the macro's size, pins and obstructions."""
    macro = {"size": None, "pins": {}, "obs": defaultdict(list)}
    pin = None
    layer = None
    section = None
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and section is None:
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "END" and section == "pin" and len(words) > 1 and pin is macro["pins"].get(words[1]):
                section = None
            elif words[0] == "END" and section == "obs" and len(words) == 1:
                section = None
            elif words[0] == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif words[0] == "USE" and section == "pin":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = rounded([float(value) for value in words[-4:]])
                if section == "pin":
                    pin["shapes"].append((layer, rect))
                elif section == "obs":
                    macro["obs"][layer].append(rect)
    if macro["size"] is None:
        raise ValueError(f"{path} has no SIZE")
    return macro


def read_def(path):
    """Return the die, the pins with their shapes, and the wiring points of each layer."""
    die = None
    units = None
    pins = {}
    points = defaultdict(list)
    section = None
    entry = []
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)")
    rect_part = re.compile(r"RECT\s*\([^)]*\)")
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("PINS "):
                section = "pins"
            elif line.startswith("END PINS"):
                section = None
            elif line.startswith("SPECIALNETS ") or line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END SPECIALNETS") or line.startswith("END NETS"):
                section = None
            elif section == "pins":
                entry.append(line)
                if line.rstrip().endswith(";"):
                    name, pin = parse_def_pin(" ".join(entry), units)
                    pins[name] = pin
                    entry = []
            elif section == "nets":
                match = re.search(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)", line)
                if not match:
                    continue
                x = y = None
                for px, py in point.findall(rect_part.sub("", line[match.end():])):
                    x = float(px) if px != "*" else x
                    y = float(py) if py != "*" else y
                    if x is not None and y is not None:
                        points[match.group(1)].append((x / units, y / units))
    if die is None or units is None:
        raise ValueError(f"{path} has no DIEAREA or UNITS")
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return width, height, pins, points


def parse_def_pin(text, units):
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    name = words[1]
    pin = {"direction": None, "use": None, "shapes": []}
    pending = []
    position = 2
    while position < len(words):
        word = words[position]
        if word == "DIRECTION":
            pin["direction"] = words[position + 1]
        elif word == "USE":
            pin["use"] = words[position + 1]
        elif word == "LAYER":
            numbers = [float(value) for value in words[position + 2:position + 10] if value not in "()"]
            pending.append((words[position + 1], numbers[:4]))
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y = float(words[position + 2]), float(words[position + 3])
            transform = ORIENT[words[position + 5]]
            for layer, (x1, y1, x2, y2) in pending:
                ax, ay = transform(x1, y1)
                bx, by = transform(x2, y2)
                rect = (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)
                pin["shapes"].append((layer, rounded([value / units for value in rect])))
            pending = []
        position += 1
    return name, pin


def side(rect, width, height):
    x1, y1, x2, y2 = rect
    sides = []
    if x1 <= 0.001:
        sides.append("west")
    if x2 >= width - 0.001:
        sides.append("east")
    if y1 <= 0.001:
        sides.append("south")
    if y2 >= height - 0.001:
        sides.append("north")
    return "/".join(sides) or "inside"


def check_lef(args):
    result = Result("lef")
    macro = read_lef(args.lef)
    width, height, def_pins, points = read_def(args.def_file)
    print(f"lef: read {len(macro['pins'])} pins from {args.lef} and {len(def_pins)} from {args.def_file}", flush=True)

    # compare size, pins and their shapes
    lef_width, lef_height = macro["size"]
    result.check(abs(lef_width - width) < 0.0005 and abs(lef_height - height) < 0.0005,
                 f"size {lef_width:g} by {lef_height:g} um, die {width:g} by {height:g} um")
    for name in sorted(set(def_pins) - set(macro["pins"])):
        result.check(False, f"{name} is in the layout and not in the abstract")
    for name in sorted(set(macro["pins"]) - set(def_pins)):
        result.check(False, f"{name} is in the abstract and not in the layout")
    moved = []
    for name in sorted(set(def_pins) & set(macro["pins"])):
        lef_pin, def_pin = macro["pins"][name], def_pins[name]
        if lef_pin["direction"] != def_pin["direction"] or lef_pin["use"] != def_pin["use"]:
            result.check(False, f"{name} is {lef_pin['direction']} {lef_pin['use']} in the abstract and "
                         f"{def_pin['direction']} {def_pin['use']} in the layout")
        if sorted(lef_pin["shapes"]) != sorted(def_pin["shapes"]):
            lef_shape = sorted(lef_pin["shapes"])[:1]
            def_shape = sorted(def_pin["shapes"])[:1]
            moved.append(name)
            result.check(False, f"{name} is at {lef_shape} in the abstract and at {def_shape} in the layout")
    signal = [name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")]
    result.check(not moved, f"{len(signal)} signal pins and the supply pins on the layout's layers and positions")
    inside = [name for name in signal for layer, rect in macro["pins"].get(name, {"shapes": []})["shapes"]
              if side(rect, width, height) == "inside"]
    result.check(not inside, f"every signal pin of the abstract on the die's edge ({len(inside)} inside)")
    sides = defaultdict(int)
    for name in signal:
        for layer, rect in def_pins[name]["shapes"]:
            sides[(side(rect, width, height), layer)] += 1
    print("lef: signal pins by side and layer: " + ", ".join(f"{key[0]} {key[1]} {count}" for key, count in sorted(sides.items())))

    # hold the supply pins to M9
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(name)
        layers = sorted({layer for layer, rect in pin["shapes"]}) if pin else []
        result.check(pin is not None and pin["use"] == use and layers == ["M9"] and pin["shapes"],
                     f"{name} is a {use} pin with {len(pin['shapes']) if pin else 0} shapes on {layers}")

    # cover the layout's wiring by obstructions
    for layer in sorted(points, key=lambda name: int(name[1:])):
        rects = macro["obs"].get(layer, [])
        if not rects:
            result.check(False, f"{layer} carries wiring and has no obstruction")
            continue
        outside = 0
        for x, y in points[layer]:
            if not any(x1 - 0.001 <= x <= x2 + 0.001 and y1 - 0.001 <= y <= y2 + 0.001 for x1, y1, x2, y2 in rects):
                outside += 1
        result.check(outside == 0, f"{layer}: {len(points[layer])} wiring points, {outside} outside the "
                     f"{len(rects)} obstruction rectangles")
    return result.close()


# constraints against the flow's timing

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
    "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "set_case_analysis", "set_timing_derate", "set_driving_cell",
    "set_load", "set_input_delay", "set_output_delay", "set_input_transition", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_disable_timing", "set_units",
}


def check_sdc(args):
    result = Result("sdc")
    flow = {}
    views = {}
    for path in args.slacks:
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                source, mode, corner, check, slack, endpoint = line.rstrip("\n").split(",", 5)
                target = flow if source == "flow" else views
                target[(mode, corner, check)] = (float(slack), endpoint)
    result.check(len(flow) > 0 and set(flow) == set(views),
                 f"{len(flow)} worst slacks of the flow and {len(views)} of the views read")
    for key in sorted(flow):
        if key not in views:
            result.check(False, f"{' '.join(key)}: no slack from the views")
            continue
        (flow_slack, flow_end), (view_slack, view_end) = flow[key], views[key]
        difference = view_slack - flow_slack
        where = f"at {view_end}" if view_end == flow_end else f"at {view_end} (flow {flow_end})"
        result.check(abs(difference) <= args.tolerance_ps,
                     f"{key[0]} {key[1]} worst {key[2]}: views {view_slack:.2f} ps, flow {flow_slack:.2f} ps, "
                     f"difference {difference:+.2f} ps within {args.tolerance_ps:g} ps, {where}")

    # hold every object and command to the written files
    for path in args.logs:
        text = Path(path).read_text(encoding="utf-8")
        match = re.search(r"Views check: reading (\S+)\n(.*?)Views check: read \1\n", text, re.S)
        if not match:
            result.check(False, f"{path}: the constraints were not read to their end")
            continue
        messages = [line for line in match.group(2).splitlines() if "WARNING" in line or "ERROR" in line]
        result.check(not messages, f"{match.group(1)} read in {Path(path).name} with {len(messages)} warnings"
                     + (f", first: {messages[0]}" if messages else ""))
    for path in args.sdc:
        commands = []
        statement = ""
        for line in Path(path).read_text(encoding="utf-8").splitlines():
            if not statement and (not line.strip() or line.lstrip().startswith("#")):
                continue
            statement += line.rstrip("\\") + " "
            if not line.endswith("\\"):
                commands.append(statement.split()[0])
                statement = ""
        others = sorted(set(commands) - SDC_COMMANDS)
        result.check(commands and not others, f"{path}: {len(commands)} commands, all SDC"
                     + (f", but also {others}" if others else ""))
    return result.close()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parts = parser.add_subparsers(dest="part", required=True)
    part = parts.add_parser("liberty", help="the timing view against flat timing")
    part.add_argument("--liberty", required=True)
    part.add_argument("--flat", required=True)
    part.add_argument("--corner", required=True)
    part.add_argument("--tolerance-ps", type=float, default=1.0)
    part.add_argument("--tolerance-pct", type=float, default=0.5)
    part.add_argument("--derate-late", type=float, default=1.05)
    part.add_argument("--derate-early", type=float, default=0.95)
    part.add_argument("--pin-load", action="store_true",
                      help="read output arcs at the load plus the output pin's capacitance, as a timer does")
    part.add_argument("--table")
    part = parts.add_parser("lef", help="the abstract against the layout")
    part.add_argument("--lef", required=True)
    part.add_argument("--def", dest="def_file", required=True)
    part = parts.add_parser("sdc", help="the constraints in a fresh session against the flow's timing")
    part.add_argument("--slacks", nargs="+", required=True)
    part.add_argument("--logs", nargs="+", required=True)
    part.add_argument("--sdc", nargs="+", required=True)
    part.add_argument("--tolerance-ps", type=float, default=1.0)
    args = parser.parse_args()
    try:
        ok = {"liberty": check_liberty, "lef": check_lef, "sdc": check_sdc}[args.part](args)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: {args.part}: {error}")
        print(f"{args.part}: 0 passed, 1 failed")
        ok = False
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
