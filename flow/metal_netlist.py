#!/usr/bin/env python3
# Metal-only ECO netlist edits

import argparse
import gzip
import json
import math
import random
import re
import sys
from collections import defaultdict

WIDTH = 1024
MASK = (1 << WIDTH) - 1
SEED = 20261224

# spare kinds that the search may use, with their pins and function over the inputs
SPARE_FUNCTIONS = {
    "xor2": (["A", "B"], lambda a, b: a ^ b),
    "xnor2": (["A", "B"], lambda a, b: ~(a ^ b) & MASK),
    "nand2": (["A", "B"], lambda a, b: ~(a & b) & MASK),
    "nor2": (["A", "B"], lambda a, b: ~(a | b) & MASK),
}
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")


# liberty functions
def tokenize(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[()!*+^&|']", text)


def parse_expression(text):
    tokens = tokenize(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", MASK if token == "1" else 0)
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor_term():
        node = term()
        while peek() == "^":
            take()
            node = ("xor", node, term())
        return node

    def expression():
        node = xor_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_term())
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return ~evaluate(tree[1], values) & MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            variables(child, found)
    return found


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            cell = {"outputs": {}, "inputs": set(), "state": None, "gate": "clock_gating_integrated_cell" in body}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                direction = re.search(r"direction\s*:\s*(\w+)", pin.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                if direction and direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = parse_expression(function.group(1)) if function else None
                elif direction:
                    cell["inputs"].add(pin.group(1))
            flop = re.search(r"\n\s*ff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{(.*?)\}", body, re.S)
            if flop:
                next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop.group(3)).group(1)
                clocked_on = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", flop.group(3)).group(1)
                cell["state"] = ("ff", flop.group(1), flop.group(2), parse_expression(next_state), clocked_on)
            latch = re.search(r"\n\s*latch\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", body)
            if latch:
                cell["state"] = ("latch", latch.group(1), latch.group(2), None, None)
            cells[name] = cell
    return cells


# netlists
def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, cells, macros):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    body = module.group(3)
    ports = {"input": [], "output": []}
    for statement in body.split(";"):
        statement = statement.strip()
        declaration = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$", statement)
        if declaration:
            direction, high, low, name = declaration.groups()
            if high is None:
                ports[direction].append(name)
            else:
                for bit in range(int(low), int(high) + 1):
                    ports[direction].append(f"{name}[{bit}]")
    instances = {}
    for match in re.finditer(r"(?:^|;)\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\)\s*(?=;)", body, re.S):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)", connections):
            if net:
                pins[pin] = clean(net)
        instances[clean(name)] = (master, pins)
    assigns = [(clean(a), clean(b)) for a, b in re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;", body)]
    unknown = {master for master, _ in instances.values() if master not in cells and master not in macros}
    unknown = {master for master in unknown if not re.match(r"^(TAPCELL|FILLER|DECAP)", master)}
    if unknown:
        sys.exit(f"ECO netlist: no function for {sorted(unknown)} in {path}")
    return ports, instances, assigns


class Design:
    """Signatures of a netlist's nets under shared random states and inputs."""

    def __init__(self, path, cells, macros, seeds):
        self.cells = cells
        self.macros = macros
        self.ports, self.instances, assigns = read_netlist(path, cells, macros)
        self.seeds = seeds
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            if master not in cells and master not in macros:
                continue
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for target, source in assigns:
            self.driver[target] = ("assign", source)
        self.values = {"1'b0": 0, "1'b1": MASK, "scan_en": 0}

    def is_output(self, master, pin):
        if master in self.macros:
            return pin in self.macros[master]
        return pin in self.cells[master]["outputs"]

    def seed(self, key):
        if key not in self.seeds:
            self.seeds[key] = random.getrandbits(WIDTH)
        return self.seeds[key]

    def state(self, instance):
        master = self.instances[instance][0]
        kind, var, _, _, _ = self.cells[master]["state"]
        values = {var: self.seed(("state", instance))}
        values[self.cells[master]["state"][2]] = ~values[var] & MASK
        return values

    def net(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = self.seed(("input", current))
                stack.pop()
                continue
            name, pin = self.driver[current]
            if name == "assign":
                if pin in self.values:
                    self.values[current] = self.values[pin]
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            master, pins = self.instances[name]
            if master in self.macros:
                self.values[current] = self.seed(("macro", name, pin))
                stack.pop()
                continue
            cell = self.cells[master]
            if cell["state"] is not None or cell["gate"]:
                if cell["gate"] or cell["outputs"][pin] is None:
                    self.values[current] = self.seed(("clock", name, pin))
                else:
                    self.values[current] = evaluate(cell["outputs"][pin], self.state(name))
                stack.pop()
                continue
            tree = cell["outputs"][pin]
            needed = [pins.get(var) for var in variables(tree)]
            missing = [n for n in needed if n is not None and n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {var: (self.values[pins[var]] if var in pins else self.seed(("open", name, var))) for var in variables(tree)}
            self.values[current] = evaluate(tree, inputs)
            stack.pop()
        return self.values[net]

    def clock_enable(self, net):
        """AND of the clock gates' enables between a clock pin and its port."""
        enable = MASK
        for _ in range(64):
            if net not in self.driver:
                return enable
            name, pin = self.driver[net]
            if name == "assign":
                net = pin
                continue
            master, pins = self.instances[name]
            cell = self.cells.get(master)
            if cell is None:
                return enable
            if cell["gate"]:
                enable &= self.net(pins["ENA"]) | self.net(pins.get("SE", "1'b0"))
                net = pins["CLK"]
            elif len(cell["outputs"]) == 1 and len(cell["inputs"]) == 1:
                net = pins[next(iter(cell["inputs"]))]
            else:
                return enable
        return enable

    def next_state(self, instance, pins=None):
        master, own = self.instances[instance]
        pins = own if pins is None else pins
        kind, var, _, tree, clocked_on = self.cells[master]["state"]
        values = self.state(instance)
        for name in variables(tree):
            if name not in values:
                values[name] = self.net(pins[name])
        captured = evaluate(tree, values)
        enable = self.clock_enable(pins[clocked_on])
        return (enable & captured) | (~enable & values[var] & MASK)

    def registers(self):
        return {name for name, (master, _) in self.instances.items()
                if master in self.cells and self.cells[master]["state"] and self.cells[master]["state"][0] == "ff"}

    def compare_points(self):
        points = {}
        for port in self.ports["output"]:
            if not port.startswith("scan_out"):
                points[("output", port)] = self.net(port)
        for name, (master, pins) in self.instances.items():
            if master in self.macros:
                for pin, net in pins.items():
                    if pin not in self.macros[master]:
                        points[("macro", name, pin)] = self.net(net)
        return points


def read_macros(lef_paths):
    macros = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO\s+(\w+)(.*?)^END\s+\1", text, re.S | re.M):
            outputs = set()
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", macro.group(2), re.S | re.M):
                if re.search(r"DIRECTION\s+OUTPUT", pin.group(2)):
                    outputs.add(pin.group(1))
            macros[macro.group(1)] = outputs
    return macros


def read_locations(def_path):
    locations = {}
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"): text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        locations[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units, match.group(2))
    return locations


def main():
    parser = argparse.ArgumentParser(description="derive a metal-only ECO onto spare cells")
    parser.add_argument("--base", required=True, help="netlist of the base layout")
    parser.add_argument("--base-def", required=True, help="DEF of the base layout")
    parser.add_argument("--reference", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--edits", required=True, help="Tcl file of pin edits")
    parser.add_argument("--report", required=True, help="JSON record of the change")
    args = parser.parse_args()

    random.seed(SEED)
    cells = read_liberty(args.liberty)
    macros = read_macros(args.macro_lef)
    seeds = {}
    print(f"ECO netlist: {len(cells)} cells, {len(macros)} macros, {WIDTH} random states and inputs", flush=True)
    base = Design(args.base, cells, macros, seeds)
    reference = Design(args.reference, cells, macros, seeds)
    print(f"ECO netlist: base {len(base.instances)} instances, reference {len(reference.instances)}", flush=True)

    # compare the registers and the outputs
    base_registers = base.registers()
    reference_registers = reference.registers()
    only_reference = sorted(reference_registers - base_registers)
    if only_reference:
        print(f"FAIL: {len(only_reference)} registers of the reference are not in the base, such as {only_reference[:5]}")
        print("FAIL: a new register needs a spare flop, which this script does not map")
        return 1
    changed = {}
    for name in sorted(reference_registers):
        wanted = reference.next_state(name)
        if base.next_state(name) != wanted:
            changed[name] = wanted
    base_points = base.compare_points()
    reference_points = reference.compare_points()
    differing_points = sorted(str(key) for key in reference_points if base_points.get(key) != reference_points[key])
    print(f"ECO netlist: {len(reference_registers)} registers compared, {len(changed)} changed: {sorted(changed)}", flush=True)
    if differing_points:
        print(f"ECO netlist: outputs and macro pins that differ: {differing_points[:10]}")
    if not changed:
        print("FAIL: the base already matches the reference")
        return 1

    # spares and places
    locations = read_locations(args.base_def)
    spares = defaultdict(list)
    for name, (master, pins) in base.instances.items():
        match = SPARE_NAME.match(name)
        if match and match.group(2) in SPARE_FUNCTIONS:
            spares[match.group(2)].append(name)
    used = set()

    def place_of_net(net):
        if net in base.driver and base.driver[net][0] in locations:
            return locations[base.driver[net][0]][:2]
        return None

    edits = []
    record = {"changed_registers": sorted(changed), "edits": []}
    for register in sorted(changed):
        master, pins = base.instances[register]
        old_net = pins["D"]
        anchor = locations[register][:2]

        # search one spare gate over the old D net and any other net of the base
        # A candidate must give the register the reference's next state under every random pattern.
        old = base.net(old_net)
        candidates = []
        for kind, (spare_pins, function) in SPARE_FUNCTIONS.items():
            if not spares[kind]:
                continue
            for net in list(base.driver):
                if net == old_net or net.startswith("spare_"):
                    continue
                value = base.net(net)
                trial = dict(pins)
                trial_value = function(old, value)
                base.values["__trial__"] = trial_value
                trial["D"] = "__trial__"
                if base.next_state(register, trial) == changed[register]:
                    place = place_of_net(net)
                    if place is None:
                        continue
                    candidates.append((math.dist(place, anchor), kind, net))
                del base.values["__trial__"]
        if not candidates:
            print(f"FAIL: no single spare gate of {sorted(SPARE_FUNCTIONS)} gives {register} its new next state")
            return 1
        candidates.sort()
        distance, kind, other_net = candidates[0]
        print(f"ECO netlist: {register}: {len(candidates)} rewirings found, nearest {kind} with {other_net} at {distance:.1f} um", flush=True)

        # take the free spare of that kind nearest to the cone
        cone = [anchor, place_of_net(old_net) or anchor, place_of_net(other_net)]
        middle = (sum(p[0] for p in cone) / 3, sum(p[1] for p in cone) / 3)
        free = [name for name in spares[kind] if name not in used]
        spare = min(free, key=lambda name: (math.dist(locations[name][:2], middle), name))
        used.add(spare)
        spare_pins = SPARE_FUNCTIONS[kind][0]
        new_net = f"eco_{register.split('$')[0].replace('.', '_').replace('[', '_').replace(']', '')}_d"
        edits += [
            f"eco_create_net {{{new_net}}}",
            f"eco_disconnect {{{register}}} D",
            f"eco_connect {{{register}}} D {{{new_net}}}",
            f"eco_disconnect {{{spare}}} {spare_pins[0]}",
            f"eco_connect {{{spare}}} {spare_pins[0]} {{{old_net}}}",
            f"eco_disconnect {{{spare}}} {spare_pins[1]}",
            f"eco_connect {{{spare}}} {spare_pins[1]} {{{other_net}}}",
            f"eco_connect {{{spare}}} Y {{{new_net}}}",
        ]
        record["edits"].append({"register": register, "spare": spare, "kind": kind, "master": base.instances[spare][0],
                                "inputs": [old_net, other_net], "output": new_net,
                                "spare_to_register_um": round(math.dist(locations[spare][:2], anchor), 2),
                                "candidates": len(candidates)})
        print(f"ECO netlist: {register}: {spare} ({base.instances[spare][0]}) takes {old_net} and {other_net}, "
              f"{math.dist(locations[spare][:2], anchor):.1f} um from the register", flush=True)

        # check the edit on the base's signatures
        base.instances[spare][1].update({spare_pins[0]: old_net, spare_pins[1]: other_net, "Y": new_net})
        base.values[new_net] = SPARE_FUNCTIONS[kind][1](old, base.net(other_net))
        pins["D"] = new_net
        if base.next_state(register) != changed[register]:
            print(f"FAIL: {register} does not take its new next state after the edit")
            return 1

    # every register and output of the edited base against the reference
    mismatched = [name for name in sorted(reference_registers) if base.next_state(name) != reference.next_state(name)]
    if mismatched:
        print(f"FAIL: {len(mismatched)} registers still differ after the edits, such as {mismatched[:5]}")
        return 1
    print(f"ECO netlist: after the edits every one of {len(reference_registers)} registers matches the reference under {WIDTH} patterns")

    with open(args.edits, "w") as handle:
        handle.write("# Pin edits of the metal-only ECO, written by flow/metal_netlist.py\n")
        handle.write("\n".join(edits) + "\n")
    record["differing_points_before"] = differing_points
    with open(args.report, "w") as handle:
        json.dump(record, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
