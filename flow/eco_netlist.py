#!/usr/bin/env python3
"""ECO edits for status counter 9"""

import argparse
import math
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
CHAIN_COUNT = 16
COUNTER = 9
COUNTER_BITS = 32
LEAF_GROUPS = 1
LEAF_BUFFER = "BUFx12_ASAP7_75t_L"
LEAF_SINKS = 12


# netlist and layout readers

def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path):
    text = open(path).read()
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        width = match.group(2)
        for name in match.group(3).split(","):
            name = clean(name)
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = match.group(1)
            else:
                ports[name] = match.group(1)
    cells = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[\w.\[\]$]+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[clean(name)] = (master, pins)
    return cells, ports


def is_output(master, pin):
    return pin in OUTPUT_PINS or pin.startswith("rd_out")


class Netlist:
    def __init__(self, path):
        self.cells, self.ports = read_netlist(path)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if not net:
                    continue
                if is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.cells[name][0]


def read_positions(path):
    positions = {}
    units = 1000.0
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = re.match(r"\s*- (\S+) (\S+) .*(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
        if match and not match.group(2).startswith(("FILLER", "TAPCELL")):
            positions[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
        if line.startswith("END COMPONENTS"):
            break
    return positions, units


def is_buffer(master):
    return re.match(r"(BUF|HB\d)", master) is not None


def is_inverter(master):
    return master.startswith("INV")


def is_register(master):
    return re.match(r"(DFF|SDF)", master) is not None


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


# ECO builder

class Eco:
    def __init__(self, reference, final, positions, release_registers, eco_registers):
        self.reference = reference
        self.final = final
        self.positions = positions
        self.new_registers = sorted(eco_registers - release_registers)
        self.cells = {}        # new cell: [master, {pin: net}]
        self.nets = set()      # new nets
        self.rewired = []      # (existing cell, pin, old net, new net)
        self.copied = {}       # reference cell -> new cell
        self.inverters = {}    # (kind, source) -> new cell
        self.taps = {}         # (kind, source, parity, consumer) -> net
        self.counter = 0

    def new_name(self, kind):
        self.counter += 1
        return f"eco_{kind}_{self.counter}"

    def add_cell(self, master, pins, name=None):
        name = name or self.new_name("cell")
        self.cells[name] = [master, dict(pins)]
        return name

    def add_net(self, name=None):
        name = name or self.new_name("net")
        self.nets.add(name)
        return name

    # trace a reference net back through buffers and inverters to a register, a port or a logic cell
    def trace(self, net):
        parity = 0
        for _ in range(64):
            if net in ("1'b0", "1'b1"):
                return ("constant", net, parity)
            if net in self.reference.ports and self.reference.ports[net] == "input":
                return ("port", net, parity)
            if net not in self.reference.driver:
                raise SystemExit(f"ECO: reference net {net} has no driver")
            cell, pin = self.reference.driver[net]
            master = self.reference.master(cell)
            if is_buffer(master):
                net = self.reference.cells[cell][1]["A"]
            elif is_inverter(master):
                net = self.reference.cells[cell][1]["A"]
                parity ^= 1
            elif is_register(master):
                return ("register", cell, parity)
            else:
                return ("cell", cell, parity)
        raise SystemExit(f"ECO: reference net {net} is behind a chain of 64 buffers")

    # copy the logic cone of a reference net, and give a source reference for it
    def copy_cone(self, net):
        kind, source, parity = self.trace(net)
        if kind != "cell":
            return (kind, source, parity)
        if source not in self.copied:
            master, pins = self.reference.cells[source]
            name = self.add_cell(master, {})
            self.copied[source] = name
            for pin, pin_net in pins.items():
                if is_output(master, pin):
                    self.cells[name][1][pin] = self.add_net()
            for pin, pin_net in pins.items():
                if not is_output(master, pin):
                    self.cells[name][1][pin] = self.copy_cone(pin_net)
        return ("new", self.copied[source], parity)

    # existing nets that carry a source, through buffers and inverters, with their parity
    def carriers(self, start_net, start_parity):
        found = []
        stack = [(start_net, start_parity)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in self.final.ports and not self.feeds_output(net):
                found.append((net, parity))
            for cell, pin in self.final.loads.get(net, []):
                master = self.final.master(cell)
                if pin == "A" and (is_buffer(master) or is_inverter(master)):
                    output = self.final.cells[cell][1].get("Y")
                    if output:
                        stack.append((output, parity ^ (1 if is_inverter(master) else 0)))
        return found

    # A net that drives an output port's buffer is left alone, because a load there adds its delay to
    # the port's clock-to-output time (31 ps at SS on quote_data[13] in a first run).
    def feeds_output(self, net):
        for cell, pin in self.final.loads.get(net, []):
            master, pins = self.final.cells[cell]
            if any(is_output(master, other) and pins[other] in self.final.ports for other in pins):
                return True
        return False

    def net_position(self, net):
        if net in self.final.driver:
            return self.positions.get(self.final.driver[net][0])
        return None

    # resolve a source reference to a net near a consumer
    def resolve(self, reference, near):
        kind, source, parity = reference
        if kind == "constant":
            raise SystemExit(f"ECO: constant {source} in a cone is not expected")
        if kind == "new":
            output_pin = "Y" if "Y" in self.cells[source][1] else next(
                pin for pin in self.cells[source][1] if is_output(self.cells[source][0], pin))
            net = self.cells[source][1][output_pin]
            return net if parity == 0 else self.inverted(("new", source), net)
        if kind == "register" and source in self.new_registers:
            net = self.cells[source][1]["QN"]
            return net if parity == 0 else self.inverted(("register", source), net)
        if kind == "register":
            if source not in self.final.cells:
                raise SystemExit(f"ECO: register {source} is not in the final netlist")
            start = self.final.cells[source][1]["QN"]
        else:
            start = source
        candidates = [(net, net_parity) for net, net_parity in self.carriers(start, 0)]
        matching = [net for net, net_parity in candidates if net_parity == parity]
        if matching:
            return min(matching, key=lambda net: distance(self.net_position(net) or near, near))
        opposite = min((net for net, net_parity in candidates), key=lambda net: distance(self.net_position(net) or near, near))
        return self.inverted((kind, source), opposite)

    def inverted(self, key, net):
        if key not in self.inverters:
            output = self.add_net()
            self.inverters[key] = self.add_cell("INVx1_ASAP7_75t_R", {"A": net, "Y": output})
        return self.cells[self.inverters[key]][1]["Y"]


def read_registers(path):
    names = set()
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) > 2 and fields[1] == "kept":
            names.add(fields[2])
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="netlist of the patched RTL")
    parser.add_argument("--reference-registers", required=True)
    parser.add_argument("--release-registers", required=True)
    parser.add_argument("--netlist", required=True, help="final netlist of the release")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the release")
    parser.add_argument("--out", required=True, help="Tcl file of edits")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    print("ECO: reading the netlists and the layout")
    reference = Netlist(arguments.reference)
    final = Netlist(arguments.netlist)
    positions, units = read_positions(arguments.def_file)
    eco = Eco(reference, final, positions, read_registers(arguments.release_registers),
              read_registers(arguments.reference_registers))
    print(f"ECO: {len(eco.new_registers)} new registers")
    expected = {f"u_control.counter[{COUNTER * COUNTER_BITS + bit}]$_SDFFE_PP0P_" for bit in range(COUNTER_BITS)}
    expected.add("u_quote.count_quote_terms$_SDFF_PP0_")
    if set(eco.new_registers) != expected:
        raise SystemExit(f"ECO: the new registers are not the expected ones: {sorted(set(eco.new_registers) ^ expected)}")

    # create the new registers as scan flops
    for name in eco.new_registers:
        eco.add_cell("SDFHx1_ASAP7_75t_R", {"QN": eco.add_net()}, name=name)

    # copy the next-state cones of the new registers from the reference
    for name in eco.new_registers:
        eco.cells[name][1]["D"] = eco.copy_cone(reference.cells[name][1]["D"])

    # select counter 9 in the response word
    # The response takes counter_value while the command state is STATE_COUNTER (3), and counter_value
    # was zero at address 9. OR-ing counter 9 into those 32 response bits, selected by that state and
    # address, gives the patched function without touching the other counters' selection.
    address = [("register", f"u_ring.command_address[{bit}]$_DFF_P_", 0) for bit in range(10)]
    state = [("register", f"u_control.state[{bit}]$_SDFFE_PP0P_", 0) for bit in range(2)]
    low = eco.add_cell("AND4x1_ASAP7_75t_R", {"A": address[1], "B": address[2], "C": address[4], "D": address[5],
                                              "Y": eco.add_net()})
    high = eco.add_cell("AND4x1_ASAP7_75t_R", {"A": address[6], "B": address[7], "C": address[8], "D": address[9],
                                               "Y": eco.add_net()})
    ones = eco.add_cell("NOR2x1_ASAP7_75t_R", {"A": address[0], "B": address[3], "Y": eco.add_net()})
    counting = eco.add_cell("NOR2x1_ASAP7_75t_R", {"A": state[0], "B": state[1], "Y": eco.add_net()})
    select = eco.add_cell("AND4x2_ASAP7_75t_R", {"A": ("new", low, 0), "B": ("new", high, 0), "C": ("new", ones, 0),
                                                 "D": ("new", counting, 0), "Y": eco.add_net()})
    for bit in range(COUNTER_BITS):
        register = f"u_control.response_data[{bit}]$_DFF_P_"
        if register not in final.cells:
            raise SystemExit(f"ECO: {register} is not in the final netlist")
        old = final.cells[register][1]["D"]
        new = eco.add_net()
        counter = f"u_control.counter[{COUNTER * COUNTER_BITS + bit}]$_SDFFE_PP0P_"
        eco.add_cell("AO21x1_ASAP7_75t_R", {"A1": ("new", select, 0), "A2": ("register", counter, 1), "B": old,
                                            "Y": new})
        eco.rewired.append((register, "D", old, new))

    # estimate the positions of the new cells
    # Each new cell goes to the mean of the centres of its nets, found by repeated averaging, and the
    # legalizer then takes it to the nearest free sites. The terms flop is held beside the flop that
    # counts error quotes, so that, as for counter 2, the long wire runs from the quote output to the
    # counters after the flop.
    anchors = {"u_quote.count_quote_terms$_SDFF_PP0_": positions["u_quote.count_quote_error$_SDFF_PP0_"]}
    net_pins = defaultdict(list)
    cell_nets = defaultdict(list)

    def output_net(cell):
        master, pins = eco.cells[cell]
        return next(net for pin, net in pins.items() if is_output(master, pin) and isinstance(net, str))

    def join(key, pin):
        net_pins[key].append(pin)

    for name, (master, pins) in eco.cells.items():
        for pin, value in pins.items():
            if isinstance(value, str):
                key = value
                if value not in eco.nets and value in final.driver:
                    join(key, ("fixed", positions[final.driver[value][0]], None))
            else:
                kind, source, _ = value
                if kind == "new" or source in eco.cells:
                    key = output_net(source)
                elif kind == "register":
                    key = "register:" + source
                    if key not in net_pins:
                        join(key, ("fixed", positions[source], None))
                else:
                    continue
            join(key, ("new", None, name))
            cell_nets[name].append(key)
    for register, pin, old, new in eco.rewired:
        join(new, ("fixed", positions[register], None))

    fixed_points = [pin[1] for pins in net_pins.values() for pin in pins if pin[0] == "fixed"]
    centre = (sum(point[0] for point in fixed_points) / len(fixed_points),
              sum(point[1] for point in fixed_points) / len(fixed_points))
    estimate = {name: anchors.get(name, centre) for name in eco.cells}
    for _ in range(300):
        updated = {}
        for name in eco.cells:
            if name in anchors:
                updated[name] = anchors[name]
                continue
            points = []
            for key in set(cell_nets[name]):
                others = [pin[1] if pin[0] == "fixed" else estimate[pin[2]] for pin in net_pins[key] if pin[2] != name]
                if others:
                    points.append((sum(point[0] for point in others) / len(others),
                                   sum(point[1] for point in others) / len(others)))
            updated[name] = (sum(point[0] for point in points) / len(points),
                             sum(point[1] for point in points) / len(points)) if points else estimate[name]
        estimate = updated

    # resolve every source to a net near its consumer
    for name, (master, pins) in list(eco.cells.items()):
        for pin, value in list(pins.items()):
            if isinstance(value, tuple):
                pins[pin] = eco.resolve(value, estimate[name])
    # place each inverter that the resolution added
    # One on an existing net goes beside that net's driver, so that the long wire to its loads is its
    # own and the existing net gains little load. One on a new net goes to the mean of its loads.
    for name, (master, pins) in eco.cells.items():
        if name in estimate:
            continue
        if pins["A"] not in eco.nets and pins["A"] in final.driver:
            estimate[name] = positions[final.driver[pins["A"]][0]]
            continue
        loads = [estimate[owner] for owner, (_, owner_pins) in eco.cells.items()
                 if owner != name and pins["Y"] in owner_pins.values() and owner in estimate]
        estimate[name] = (sum(point[0] for point in loads) / len(loads), sum(point[1] for point in loads) / len(loads))

    # clock the new flops from the free-running main clock tree
    # The counter flops get leaf buffers of their own, each on the net that feeds a nearby leaf and placed
    # beside that leaf's buffer, because four more sinks on one existing leaf slowed its edge enough to
    # take 18 ps from a path that starts there, and a buffer placed at its sinks lengthened the feeding
    # net enough to take 9 ps from the paths below it. The lone terms flop joins the nearest leaf that
    # drives few sinks.
    leaves = clock_leaves(final)
    clock_report = []
    counters = sorted((name for name in eco.new_registers if name.startswith("u_control.counter")),
                      key=lambda name: estimate[name][0])
    size = -(-len(counters) // LEAF_GROUPS)
    groups = [counters[start:start + size] for start in range(0, len(counters), size)]
    parents = set()
    for group in groups:
        here = (sum(estimate[name][0] for name in group) / len(group), sum(estimate[name][1] for name in group) / len(group))
        ranked = sorted(leaves, key=lambda net: distance(positions[final.driver[net][0]], here))
        nearest = next(net for net in ranked if final.cells[final.driver[net][0]][1]["A"] not in parents)
        parent = final.cells[final.driver[nearest][0]][1]["A"]
        parents.add(parent)
        leaf = eco.add_net(eco.new_name("clock"))
        buffer = eco.add_cell(LEAF_BUFFER, {"A": parent, "Y": leaf}, name=eco.new_name("clock_leaf"))
        estimate[buffer] = positions[final.driver[nearest][0]]
        for name in group:
            eco.cells[name][1]["CLK"] = leaf
            clock_report.append((name, f"{leaf} (new {LEAF_BUFFER} on {parent})", distance(here, estimate[name])))
    for name in eco.new_registers:
        if name in counters:
            continue
        here = estimate[name]
        quiet = [net for net in leaves if len(final.loads[net]) < LEAF_SINKS]
        leaf = min(quiet, key=lambda net: distance(positions[final.driver[net][0]], here))
        eco.cells[name][1]["CLK"] = leaf
        clock_report.append((name, leaf, distance(positions[final.driver[leaf][0]], here)))

    # take scan enable from the nearest main-clock flop
    flops = [cell for cell, (master, pins) in final.cells.items() if master.startswith("SDFH")]
    for name in eco.new_registers:
        nearest = min(flops, key=lambda cell: distance(positions[cell], estimate[name]))
        eco.cells[name][1]["SE"] = final.cells[nearest][1]["SE"]

    # put the new flops on the chains
    chains = trace_chains(final)
    scan_report = stitch(eco, final, positions, chains, estimate)

    write_edits(eco, final, estimate, units, arguments.out)
    write_report(eco, estimate, clock_report, scan_report, chains, arguments.report)
    print(f"ECO: {len(eco.cells)} new cells, {len(eco.nets)} new nets, {len(eco.rewired)} rewired pins")
    print(f"ECO: edits in {arguments.out}, report in {arguments.report}")


def clock_leaves(final):
    """Leaf nets of the main clock tree that reach clk through buffers alone and drive flops"""
    leaves = []
    for net, loads in final.loads.items():
        if net not in final.driver:
            continue
        if not any(final.master(cell).startswith("SDFH") and pin == "CLK" for cell, pin in loads):
            continue
        current = net
        free = True
        for _ in range(64):
            if current == "clk":
                break
            if current not in final.driver:
                free = False
                break
            cell, _ = final.driver[current]
            if not is_buffer(final.master(cell)):
                free = False
                break
            current = final.cells[cell][1]["A"]
        if free and current == "clk":
            leaves.append(net)
    if not leaves:
        raise SystemExit("ECO: no leaf of the clk tree found")
    return leaves


def clock_source(final, net):
    """Clock port behind a clock net, through buffers, inverters and clock gates"""
    for _ in range(64):
        if net in final.ports:
            return net
        if net not in final.driver:
            return None
        cell, _ = final.driver[net]
        master = final.master(cell)
        if master.startswith("ICG"):
            net = final.cells[cell][1]["CLK"]
        elif is_buffer(master) or is_inverter(master):
            net = final.cells[cell][1]["A"]
        else:
            return None
    return None


def trace_chains(final):
    """Chains from scan_in to scan_out, as lists of (cell, link) where link is the net into the cell's SI"""
    source_of = {}
    for cell, (master, pins) in final.cells.items():
        pin = "SI" if master.startswith("SDFH") else ("D" if master.startswith("DLL") else None)
        if not pin:
            continue
        net = pins[pin]
        current = net
        for _ in range(64):
            if current in final.ports:
                break
            driver, driver_pin = final.driver[current]
            master_driver = final.master(driver)
            if is_buffer(master_driver) or is_inverter(master_driver):
                current = final.cells[driver][1]["A"]
                continue
            break
        source = current if current in final.ports else final.driver[current][0]
        source_of[cell] = (source, net)
    following = {}
    for cell, (source, net) in source_of.items():
        if source in following:
            raise SystemExit(f"ECO: {source} feeds two scan inputs")
        following[source] = (cell, net)
    chains = []
    for index in range(CHAIN_COUNT):
        chain = []
        current = f"scan_in[{index}]"
        while current in following:
            cell, net = following[current]
            chain.append((cell, net))
            current = cell
        chains.append(chain)
    return chains


def stitch(eco, final, positions, chains, estimate):
    """Insert each new flop after a main-clock flop of a chain placed near it, keeping lengths within one"""
    lengths = [sum(1 for cell, _ in chain if final.master(cell).startswith("SDFH")) for chain in chains]
    total = sum(lengths) + len(eco.new_registers)
    low = total // CHAIN_COUNT
    high = low + (1 if total % CHAIN_COUNT else 0)
    need = [max(0, low - length) for length in lengths]
    room = [high - length for length in lengths]
    if sum(need) > len(eco.new_registers) or min(room) < 0:
        raise SystemExit(f"ECO: chains of {lengths} cannot take {len(eco.new_registers)} flops within one")

    # eligible insertion points: a main-clock flop whose next element is a main-clock flop
    domain = {}
    for chain in chains:
        for cell, _ in chain:
            net = final.cells[cell][1].get("CLK")
            if net and net not in domain:
                domain[net] = clock_source(final, net)
    eligible = []
    for index, chain in enumerate(chains):
        for position in range(len(chain) - 1):
            cell = chain[position][0]
            following = chain[position + 1][0]
            if not (final.master(cell).startswith("SDFH") and final.master(following).startswith("SDFH")):
                continue
            if any(domain.get(final.cells[name][1]["CLK"]) != "clk" or "sync" in name or "u_reset" in name
                   for name in (cell, following)):
                continue
            eligible.append((index, position))

    used = set()
    assigned = {}
    pending = list(eco.new_registers)
    report = []
    while pending:
        short = sum(need)
        best = None
        for name in pending:
            for index, position in eligible:
                if (index, position) in used or room[index] <= 0:
                    continue
                # keep enough flops for the chains still below the lower length
                if need[index] == 0 and len(pending) - 1 < short:
                    continue
                cell = chains[index][position][0]
                gap = distance(positions[cell], estimate[name])
                if best is None or gap < best[0]:
                    best = (gap, name, index, position)
        gap, name, index, position = best
        used.add((index, position))
        pending.remove(name)
        room[index] -= 1
        need[index] = max(0, need[index] - 1)
        assigned[name] = (index, position)
        report.append((name, index, chains[index][position][0], gap))

    # rewire: previous -> new flop -> following
    for name, (index, position) in assigned.items():
        following, link = chains[index][position + 1]
        eco.cells[name][1]["SI"] = link
        eco.rewired.append((following, "SI", link, eco.cells[name][1]["QN"]))
    report.sort(key=lambda row: (row[1], row[0]))
    final_lengths = list(lengths)
    for _, index, _, _ in report:
        final_lengths[index] += 1
    print(f"ECO: chains of {min(lengths)} to {max(lengths)} flops become {min(final_lengths)} to {max(final_lengths)}")
    return report, final_lengths


def write_edits(eco, final, estimate, units, path):
    with open(path, "w") as out:
        out.write("# ECO edits, written by flow/eco_netlist.py. Do not edit.\n")
        for net in sorted(eco.nets):
            out.write(f"eco_net {{{net}}}\n")
        for name, (master, pins) in eco.cells.items():
            x, y = estimate[name]
            out.write(f"eco_cell {{{name}}} {master} {int(x * units)} {int(y * units)}\n")
        for name, (master, pins) in eco.cells.items():
            for pin, net in sorted(pins.items()):
                out.write(f"eco_connect {{{name}}} {pin} {{{net}}}\n")
        for cell, pin, old, new in eco.rewired:
            out.write(f"eco_rewire {{{cell}}} {pin} {{{old}}} {{{new}}}\n")


def write_report(eco, estimate, clock_report, scan_report, chains, path):
    kinds = defaultdict(int)
    for master, _ in eco.cells.values():
        kinds[master] += 1
    rows, final_lengths = scan_report
    with open(path, "w") as out:
        out.write("ECO edits\n\n")
        out.write(f"new cells: {len(eco.cells)}\nnew nets: {len(eco.nets)}\nrewired pins: {len(eco.rewired)}\n\n")
        for master in sorted(kinds):
            out.write(f"cell {master} {kinds[master]}\n")
        out.write("\n")
        for name in eco.new_registers:
            out.write(f"place {name} {estimate[name][0]:.1f} {estimate[name][1]:.1f}\n")
        out.write("\n")
        for name, leaf, gap in clock_report:
            out.write(f"clock {name} {leaf} {gap:.1f} um\n")
        out.write("\n")
        for name, index, previous, gap in rows:
            out.write(f"scan {name} chain {index} after {previous} {gap:.1f} um\n")
        out.write("\n")
        out.write("chain lengths " + " ".join(str(length) for length in final_lengths) + "\n")


if __name__ == "__main__":
    main()
