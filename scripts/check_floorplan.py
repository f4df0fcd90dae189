#!/usr/bin/env python3
"""Holds the floorplan and the placed design to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
HELD_OUTLINE = False
CHAINS = 16
HALO = 2.0
CHANNEL = 12.0
MACRO_WIDTH = 16.72
ROW_START = 20.0
ROW_HEIGHT = 0.27
GRID = 0.001
SIDES = {
    "west": ["clk", "rst_n", "req_*", "tick_*"],
    "east": ["quote_*"],
    "south": ["ring_*", "scan_*"],
}
LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "south": {"M5", "M7"}}
TOP_SIGNAL_LAYER = 7
ASYNC_PORTS = {"rst_n", "ring_rst_n"}
CLOCKS = {"clk", "ring_clk"}
# DEF orientations of R0, MY and MX
R0, MY, MX = "N", "FN", "FS"


class Failures:
    def __init__(self):
        self.count = 0

    def check(self, passed, text):
        print(("PASS  " if passed else "FAIL  ") + text, flush=True)
        if not passed:
            self.count += 1
        return passed


def read_lef(paths):
    """Size and pin directions of every LEF macro."""
    sizes, directions = {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, directions


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [" ".join(part.split()) for part in match.group(1).split(";") if part.strip()]


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = [float(value) / self.dbu for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = box
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
            x, y, count, _, step, _ = match.groups()
            x, y = float(x) / self.dbu, float(y) / self.dbu
            self.rows.append((x, y, x + int(count) * float(step) / self.dbu, y + ROW_HEIGHT))
        self.components = {}
        for statement in statements(text, "COMPONENTS"):
            words = statement.lstrip("- ").split()
            placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", statement)
            location = None
            if placed:
                location = (float(placed.group(2)) / self.dbu, float(placed.group(3)) / self.dbu, placed.group(4), placed.group(1))
            self.components[words[0]] = (words[1], location)
        self.pins = {}
        self.directions = {}
        for statement in statements(text, "PINS"):
            name = statement.lstrip("- ").split()[0]
            layer = re.search(r"\+ LAYER (\S+)", statement)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", statement)
            special = "+ SPECIAL" in statement
            direction = re.search(r"\+ DIRECTION (\S+)", statement)
            self.pins[name] = (layer.group(1) if layer else None,
                               (float(placed.group(1)) / self.dbu, float(placed.group(2)) / self.dbu) if placed else None,
                               special)
            self.directions[name] = direction.group(1) if direction else None
        self.blockages = []
        for statement in statements(text, "BLOCKAGES"):
            rect = re.search(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)
            if rect and "PLACEMENT" in statement:
                self.blockages.append(("SOFT" in statement, [float(value) / self.dbu for value in rect.groups()]))
        self.nets = {}
        for statement in statements(text, "NETS"):
            name = statement.lstrip("- ").split()[0]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement)

    @property
    def core(self):
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))


def matches(name, patterns):
    base = re.sub(r"\\?\[.*", "", name)
    return any(re.fullmatch(pattern.replace("*", ".*"), base) for pattern in patterns)


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > 1e-6 and
            min(first[3], second[3]) - max(first[1], second[1]) > 1e-6)


def macro_box(design, sizes, name):
    master, (x, y, orientation, _) = design.components[name]
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_floorplan(design, sizes, failures):
    print(f"Floorplan: {design.path}", flush=True)
    core = design.core
    core_area = area(core)
    macros = [name for name, (master, _) in design.components.items() if master.startswith("fakeram")]
    macro_area = sum(area(macro_box(design, sizes, name)) for name in macros)
    cell_area = sum(sizes[master][0] * sizes[master][1] for name, (master, _) in design.components.items()
                    if name not in macros and master in sizes)
    utilization = (macro_area + cell_area) / core_area
    if HELD_OUTLINE:
        failures.check(utilization <= UTILIZATION + UTILIZATION_TOLERANCE,
                       f"utilization {100 * utilization:.1f}% at the floorplan (at most {100 * UTILIZATION:.0f}% + "
                       f"{100 * UTILIZATION_TOLERANCE:.0f} on the held outline), core {core[2] - core[0]:.2f} x "
                       f"{core[3] - core[1]:.2f} um")
    else:
        failures.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                       f"utilization {100 * utilization:.1f}% at the floorplan (target {100 * UTILIZATION:.0f}% +- "
                       f"{100 * UTILIZATION_TOLERANCE:.0f}), core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    die = design.die
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    failures.check(abs(aspect - 1.4) <= 0.005, f"outline {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
                   f"aspect {aspect:.3f} (target 1.4)")
    unswapped = [name for name, (master, _) in design.components.items() if master.startswith("DFFHQN")]
    failures.check(not unswapped, f"every flop swapped to a scan flop ({len(unswapped)} DFFHQN left)")


def check_macros(design, sizes, failures):
    core = design.core
    by_master = defaultdict(list)
    for name, (master, location) in design.components.items():
        if master.startswith("fakeram"):
            by_master[master].append(name)
    terms = sorted(by_master["fakeram_256x128"])
    store = sorted(by_master["fakeram_256x64"])
    benchmark = by_master["fakeram7_128x64"]
    if not failures.check(len(terms) == 4 and len(store) == 2 and len(benchmark) == 1,
                          f"macros: {len(terms)} fakeram_256x128, {len(store)} fakeram_256x64, {len(benchmark)} fakeram7_128x64"):
        return
    boxes = {name: macro_box(design, sizes, name) for name in terms + store + benchmark}
    for name in terms + store + benchmark:
        master, (x, y, orientation, status) = design.components[name]
        on_row = abs(((y - core[1]) / ROW_HEIGHT) - round((y - core[1]) / ROW_HEIGHT)) < 1e-6
        failures.check(status in ("FIXED", "FIRM") and on_row and
                       abs(x / GRID - round(x / GRID)) < 1e-6 and abs(y / GRID - round(y / GRID)) < 1e-6,
                       f"{name} at ({x:.3f}, {y:.3f}) {orientation} {status.lower()}, on a row and the grid")

    expected = list(zip(terms, [MY, R0, MY, R0])) + list(zip(store, [MY, MY]))
    for name, orientation in expected:
        failures.check(design.components[name][1][2] == orientation,
                       f"{name} faces its channel ({design.components[name][1][2]}, expected {orientation})")
    failures.check(design.components[benchmark[0]][1][2] == MX,
                   f"{benchmark[0]} is flipped (MX) so that its read data faces the logic")

    for name in terms + store[:1]:
        failures.check(core[3] - boxes[name][3] < 2.16 + 1e-6, f"{name} stands against the north edge "
                       f"({core[3] - boxes[name][3]:.2f} um below it)")
    failures.check(abs(boxes[terms[0]][0] - core[0] - ROW_START) < 0.06,
                   f"the macro row starts {boxes[terms[0]][0] - core[0]:.2f} um from the west edge (about {ROW_START})")
    gaps = [boxes[terms[1]][0] - boxes[terms[0]][2], boxes[terms[2]][0] - boxes[terms[1]][2],
            boxes[terms[3]][0] - boxes[terms[2]][2], boxes[store[0]][0] - boxes[terms[3]][2]]
    failures.check(all(abs(gap - want) < 1e-3 for gap, want in zip(gaps, [CHANNEL, 0.0, CHANNEL, 0.0])),
                   "channels of 12 um between T0 and T1 and between T2 and T3, other columns abut "
                   f"(gaps {', '.join(f'{gap:.2f}' for gap in gaps)})")
    failures.check(abs(boxes[store[0]][0] - boxes[store[1]][0]) < 1e-6 and boxes[store[0]][1] >= boxes[store[1]][3],
                   f"{store[0]} stands over {store[1]}")
    failures.check(abs(boxes[benchmark[0]][1] - core[1]) < 1e-6, f"{benchmark[0]} stands on the south edge")
    overlapping = [f"{first} and {second}" for first in boxes for second in boxes
                   if first < second and overlap(boxes[first], boxes[second])]
    failures.check(not overlapping, "no two macros overlap" + ("" if not overlapping else ": " + ", ".join(overlapping)))


def check_keepouts(design, sizes, failures):
    macros = [name for name, (master, _) in design.components.items() if master.startswith("fakeram")]
    halos = {name: (box[0] - HALO + 1e-3, box[1] - HALO + 1e-3, box[2] + HALO - 1e-3, box[3] + HALO - 1e-3)
             for name, box in ((name, macro_box(design, sizes, name)) for name in macros)}
    crossing = [row for row in design.rows for halo in halos.values() if overlap(row, halo)]
    failures.check(not crossing, f"no row reaches into a macro's {HALO} um halo ({len(crossing)} do)")
    soft = [box for is_soft, box in design.blockages if is_soft]
    failures.check(len(soft) >= 3, f"soft blockages at the channel mouths ({len(soft)} found, 3 expected)")
    terms = sorted(name for name in macros if design.components[name][0] == "fakeram_256x128")
    if len(terms) == 4:
        for low, high in ((terms[0], terms[1]), (terms[2], terms[3])):
            channel = (macro_box(design, sizes, low)[2], macro_box(design, sizes, low)[1],
                       macro_box(design, sizes, high)[0], macro_box(design, sizes, low)[3])
            failures.check(any(overlap(box, channel) and box[1] <= channel[1] + 1e-6 for box in soft),
                           f"the channel between {low} and {high} has a soft blockage at its mouth")


def check_pins(design, failures):
    x0, y0, x1, y1 = design.die
    wrong = []
    counted = defaultdict(int)
    for name, (layer, location, special) in design.pins.items():
        if special:
            continue
        side = [side for side, patterns in SIDES.items() if matches(name, patterns)]
        if not side or location is None:
            wrong.append(f"{name} (no side or not placed)")
            continue
        side = side[0]
        x, y = location
        edge = {"west": abs(x - x0) < 0.5, "east": abs(x - x1) < 0.5, "south": abs(y - y0) < 0.5}[side]
        if not edge or layer not in LAYERS[side]:
            wrong.append(f"{name} on {layer} at ({x:.2f}, {y:.2f}), expected {side} on {'/'.join(sorted(LAYERS[side]))}")
        counted[side] += 1
    failures.check(not wrong, f"pins on their edges and layers ({', '.join(f'{count} {side}' for side, count in sorted(counted.items()))})"
                   + ("" if not wrong else ": " + "; ".join(wrong[:8])))
    clock = design.pins.get("clk")
    if failures.check(clock is not None and clock[1] is not None, "clk is placed"):
        share = (clock[1][1] - y0) / (y1 - y0)
        failures.check(0.4 <= share <= 0.6, f"clk enters mid-west ({100 * share:.0f}% of the height)")
    supply = [layer for layer, _, special in design.pins.values() if special]
    failures.check(supply and set(supply) == {"M9"}, f"supply pins on M9 ({', '.join(sorted(set(supply)))})")


def check_layers(design, flow_dir, failures):
    settings = []
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set_routing_layers\b.*-signal\s+(\S+)", line)
                if match:
                    settings.append((os.path.basename(path), match.group(1)))
    failures.check(bool(settings) and all(value == "M1-M7" for _, value in settings),
                   "signal routing layers M1-M7 in the flow (" +
                   (", ".join(f"{path}: {value}" for path, value in settings) or "none set") + ")")
    high = [name for name, (layer, _, special) in design.pins.items()
            if not special and layer and int(layer[1:]) > TOP_SIGNAL_LAYER]
    failures.check(not high, f"no signal pin above M{TOP_SIGNAL_LAYER} ({len(high)} found)")


class Netlist:
    def __init__(self, design, directions):
        self.design = design
        self.directions = directions
        self.pin_net = {}
        for net, pins in design.nets.items():
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = net

    def master(self, inst):
        return self.design.components[inst][0]

    def is_output(self, inst, pin):
        return self.directions.get(self.master(inst), {}).get(pin) == "OUTPUT"

    def driver(self, net):
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN":
                if self.design.directions.get(pin) == "INPUT":
                    return ("PIN", pin)
            elif self.is_output(inst, pin):
                return (inst, pin)
        return None

    def trace_back(self, net, through_gates=False):
        """The pin or register that drives a net, through buffers and inverters (and clock gates)."""
        for _ in range(64):
            found = self.driver(net)
            if found is None or found[0] == "PIN":
                return found
            inst, _ = found
            master = self.master(inst)
            if through_gates and master.startswith("ICG"):
                net = self.pin_net.get((inst, "CLK"))
            elif re.match(r"(BUF|INV|HB)", master):
                net = self.pin_net.get((inst, "A"))
            else:
                return found
            if net is None:
                return None
        return None

    def loads(self, net):
        """Scan inputs, lockup latches and scan outputs reached from a net through buffers and inverters."""
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.design.nets.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    continue
                master = self.master(inst)
                if master.startswith("SDFH") and pin == "SI":
                    found.append((inst, pin))
                elif master.startswith("DLL") and pin == "D":
                    found.append((inst, pin))
                elif re.match(r"(BUF|INV|HB)", master) and pin == "A":
                    output = self.pin_net.get((inst, "Y"))
                    if output:
                        pending.append(output)
        return found


def check_chains(design, directions, failures):
    netlist = Netlist(design, directions)
    flops = [name for name, (master, _) in design.components.items() if master.startswith("SDFH")]
    domain = {}
    for flop in flops:
        source = netlist.trace_back(netlist.pin_net.get((flop, "CLK")), through_gates=True)
        domain[flop] = source[1] if source and source[0] == "PIN" else None
    failures.check(all(domain[flop] in CLOCKS for flop in flops),
                   f"every scan flop is clocked by clk or ring_clk ({sum(domain[f] is None for f in flops)} not traced)")
    first_stages = set()
    for flop in flops:
        source = netlist.trace_back(netlist.pin_net.get((flop, "D")))
        if source and source[0] == "PIN" and source[1] in ASYNC_PORTS:
            first_stages.add(flop)
        elif source and source[0] in domain and domain[source[0]] != domain[flop]:
            first_stages.add(flop)

    lengths, visited, ring_chains, problems = [], set(), [], []
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        net = next((name for name, pins in design.nets.items() if ("PIN", port) in pins), None)
        if net is None:
            problems.append(f"scan_in[{index}] drives nothing")
            lengths.append(0)
            continue
        members, crossings, end = [], 0, None
        while True:
            loads = netlist.loads(net)
            if len(loads) != 1:
                problems.append(f"chain {index} forks or stops after {len(members)} flops ({len(loads)} next pins)")
                break
            inst, pin = loads[0]
            if inst == "PIN":
                end = pin
                break
            if design.components[inst][0].startswith("DLL"):
                crossings += 1
                net = netlist.pin_net.get((inst, "Q"))
                continue
            if inst in visited:
                problems.append(f"chain {index} loops at {inst}")
                break
            visited.add(inst)
            members.append(inst)
            net = netlist.pin_net.get((inst, "QN"))
            if net is None:
                problems.append(f"chain {index} stops at {inst}, whose QN is open")
                break
        lengths.append(len(members))
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end}")
        if members and members[-1] in first_stages:
            problems.append(f"chain {index} ends on the synchronizer first stage {members[-1]}")
        domains = [domain[member] for member in members]
        changes = sum(1 for first, second in zip(domains, domains[1:]) if first != second)
        if "ring_clk" in domains:
            ring_chains.append(index)
            if changes != 1 or domains[0] != "ring_clk" or crossings != 1:
                problems.append(f"chain {index} changes clock {changes} times with {crossings} lockup latches")
        elif changes or crossings:
            problems.append(f"chain {index} changes clock {changes} times with {crossings} lockup latches")
    print(f"Chains: lengths {' '.join(str(length) for length in lengths)}; "
          f"{len(first_stages)} synchronizer first stages", flush=True)
    failures.check(len(lengths) == CHAINS and min(lengths) > 0 and max(lengths) - min(lengths) <= 1,
                   f"{CHAINS} chains balanced within one flop ({min(lengths)} to {max(lengths)})")
    failures.check(len(visited) == len(flops), f"every scan flop is on a chain ({len(visited)} of {len(flops)})")
    failures.check(len(ring_chains) == 1, f"the ring_clk flops lie in one chain (chains {ring_chains})")
    failures.check(not problems, "chains run from scan_in to scan_out without forks, loops or bad ends"
                   + ("" if not problems else ": " + "; ".join(problems[:8])))


def check_pin_order(design, reference, failures):
    """Each edge's pins in the order of a reference abstract."""
    with open(reference) as handle:
        text = handle.read()
    width = float(re.search(r"SIZE (\S+) BY (\S+)", text).group(1))
    order = defaultdict(list)
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M):
        rect = re.search(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+)", body)
        if not rect or rect.group(1) == "M9":
            continue
        x1, y1, x2, y2 = map(float, rect.groups()[1:])
        edge = "west" if x1 < 0.01 else "east" if x2 > width - 0.01 else "south"
        order[edge].append(((y1 + y2) / 2 if edge != "south" else (x1 + x2) / 2, name))
    x0, y0, x1, y1 = design.die
    for edge, pins in sorted(order.items()):
        wanted = [name for _, name in sorted(pins)]
        placed = []
        for name in wanted:
            layer, location, _ = design.pins.get(name, (None, None, False))
            if location is None:
                placed.append((float("inf"), name))
            else:
                placed.append((location[1] if edge != "south" else location[0], name))
        swapped = [f"{first[1]} and {second[1]}" for first, second in zip(placed, placed[1:]) if first[0] > second[0] + 1e-6]
        failures.check(not swapped, f"{edge} pins in the reference order ({len(wanted)} pins)"
                       + ("" if not swapped else ": out of order " + "; ".join(swapped[:6])))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placement stage")
    parser.add_argument("--flow", default="flow", help="folder of the flow's stage scripts")
    parser.add_argument("--lef", nargs="*", help="LEF files (default: the ASAP7 cells and the three macros)")
    parser.add_argument("--move-pin", metavar="PIN",
                        help="move this pin onto the west edge before checking, to see the check fail")
    parser.add_argument("--plan", choices=["release", "compact", "low_power"], default="release",
                        help="floorplan plan: release 1.0's, the compact derivative's, or the low-power revision's")
    parser.add_argument("--pin-order", default="views/pricing_engine.lef",
                        help="abstract whose pin order the compact plan keeps")
    args = parser.parse_args()

    # The compact derivative starts at 70% and its macro row at 14 um. The low-power revision keeps that
    # outline, and its synthesis may fill less of it.
    global UTILIZATION, ROW_START, HELD_OUTLINE
    if args.plan in ("compact", "low_power"):
        UTILIZATION = 0.70
        ROW_START = 14.0
    HELD_OUTLINE = args.plan == "low_power"

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lefs = args.lef or ([os.path.join(platform, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in "R L SL".split()]
                        + [os.path.join(platform, f"{macro}.lef") for macro in ["fakeram_256x128", "fakeram_256x64", "fakeram7_128x64"]])
    for path in [args.floorplan, args.placed] + lefs:
        if not os.path.isfile(path):
            print(f"FAIL  missing input {path}")
            sys.exit(1)
    sizes, directions = read_lef(lefs)

    failures = Failures()
    floorplan = Def(args.floorplan)
    check_floorplan(floorplan, sizes, failures)
    placed = Def(args.placed)
    print(f"Placed design: {args.placed}", flush=True)
    if args.move_pin:
        if args.move_pin not in placed.pins or placed.pins[args.move_pin][1] is None:
            print(f"FAIL  no placed pin {args.move_pin} to move")
            sys.exit(1)
        layer, (x, y), special = placed.pins[args.move_pin]
        placed.pins[args.move_pin] = (layer, (placed.die[0], y), special)
        print(f"Moved {args.move_pin} from ({x:.2f}, {y:.2f}) onto the west edge", flush=True)
    check_macros(placed, sizes, failures)
    check_keepouts(placed, sizes, failures)
    check_pins(placed, failures)
    if args.plan in ("compact", "low_power"):
        check_pin_order(placed, args.pin_order, failures)
    check_layers(placed, args.flow, failures)
    check_chains(placed, directions, failures)
    print(f"check_floorplan: {failures.count} failed", flush=True)
    sys.exit(1 if failures.count else 0)


if __name__ == "__main__":
    main()
