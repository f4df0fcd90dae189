#!/usr/bin/env python3
# Power split of a sign-off

import argparse
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
GATE = re.compile(r"^ICG")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIE = re.compile(r"^TIE")
HOLD = re.compile(r"^hold\d+$")
REPAIR = re.compile(r"^(rebuffer|split|load_slew|wire|max_cap|max_length|fanout)\d+$")
PORT_BUFFER = re.compile(r"^(input\d+|output\d+|scan_out_buffer_\d+)$")
SPARE = re.compile(r"^spare_")

PARTS = [
    ("clock", "clock network"),
    ("registers", "registers"),
    ("combinational", "combinational logic"),
    ("hold", "hold buffers"),
    ("repair", "repair buffers"),
    ("spare", "spare and tie cells"),
    ("port", "port buffers"),
    ("macros", "macros"),
    ("physical", "tap, fill and decap"),
]


class Failure(Exception):
    pass


def need(path, description):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{description} {path} is missing")
    return path


def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    cells = {}
    for path in paths:
        macro = pin = None
        with open(need(path, "LEF")) as lef:
            for line in lef:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = {"class": "", "size": (0.0, 0.0), "pins": {}, "clock_pins": set()}
                    cells[fields[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif fields[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(fields[1:]).rstrip(" ;")
                elif fields[0] == "SIZE":
                    macro["size"] = (float(fields[1]), float(fields[3]))
                elif fields[0] == "PIN":
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and pin:
                    macro["pins"][pin] = fields[1]
                elif fields[0] == "USE" and pin and fields[1] == "CLOCK":
                    macro["clock_pins"].add(pin)
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
    return cells


def read_def(path):
    components = {}
    nets = defaultdict(list)
    section = None
    net = None
    with open(need(path, "DEF")) as layout:
        for line in layout:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                fields = stripped.split()
                components[plain(fields[1])] = fields[2]
            elif section == "nets":
                if stripped.startswith("- "):
                    net = plain(stripped.split()[1])
                    nets[net]
                elif net is None or not stripped.startswith("("):
                    net = None
                    continue
                head = stripped.split("+", 1)[0]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    nets[net].append((plain(inst), plain(pin)))
                if "+" in stripped or stripped.endswith(";"):
                    net = None
    if not components:
        raise Failure(f"{path} has no components")
    return components, nets


def read_instances(path):
    rows = {}
    with open(need(path, "power table")) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or len(header) != 6:
            raise Failure(f"{path} has no instance power header")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path} line {number} has {len(fields)} fields, not 6")
            try:
                rows[fields[0]] = (fields[1], *(float(value) * 1e3 for value in fields[2:]))
            except ValueError:
                raise Failure(f"{path} line {number} holds a power that is no number")
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(need(path, "activity")) as text:
        for line in text:
            match = pattern.match(line)
            if match:
                activity[plain(match.group(1))] = float(match.group(2))
    if not activity:
        raise Failure(f"{path} annotates no activity")
    return activity


def read_wire_caps(path, wanted):
    names = {}
    caps = {}
    with open(need(path, "parasitics")) as spef:
        for line in spef:
            if line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = plain(fields[1])
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                name = names.get(name, plain(name))
                if name in wanted:
                    caps[name] = float(total)
    return caps


def macro_allowance(config_path):
    # Resolve the includes from the project root that holds signoff/, as the sign-off does.
    config_path = need(config_path, "sign-off configuration")
    root = config_path.resolve().parent.parent
    allowance = {}
    pending = [config_path]
    while pending:
        path = pending.pop(0)
        with open(path, "rb") as file:
            config = tomllib.load(file)
        for include in config.get("include", []):
            pending.append(need(root / include, "included configuration"))
        allowance.update(config.get("power", {}).get("macro_mw", {}))
    return allowance


def trace_clocks(clock_ports, components, nets, cells):
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    parent = {}
    gate_of = {}
    sinks = {}
    drivers = {}
    pending = []
    for port in clock_ports:
        net = pin_net.get(("PIN", port))
        if net is None:
            raise Failure(f"no net on clock port {port}")
        pending.append((net, None, None, port))
    seen = set()
    while pending:
        net, above, gate, clock = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if above:
            drivers[net] = above
        for inst, pin in nets[net]:
            if inst == "PIN":
                continue
            master = components.get(inst, "")
            cell = cells.get(master, {"pins": {}, "clock_pins": set()})
            direction = cell["pins"].get(pin, "INPUT")
            if direction == "OUTPUT" or inst in parent:
                continue
            outputs = [name for name, way in cell["pins"].items() if way == "OUTPUT"]
            is_gate = GATE.match(master) and (pin in cell["clock_pins"] or pin == "CLK")
            if (BUFFER.match(master) or is_gate) and len(outputs) == 1:
                parent[inst] = above
                gate_of[inst] = inst if is_gate else gate
                next_net = pin_net.get((inst, outputs[0]))
                if next_net:
                    pending.append((next_net, inst, gate_of[inst], clock))
            elif inst not in sinks:
                sinks[inst] = (above, gate, clock)
    return parent, gate_of, sinks, drivers


def classify(name, master, cells, clock_cells, clock_sinks):
    cell = cells.get(master, {"class": ""})
    if cell["class"].startswith("BLOCK"):
        return "macros"
    if PHYSICAL.match(master) or cell["class"] in ("CORE SPACER", "CORE WELLTAP"):
        return "physical"
    if SPARE.match(name) or TIE.match(master):
        return "spare"
    if name in clock_cells:
        return "clock"
    if HOLD.match(name):
        return "hold"
    if REPAIR.match(name):
        return "repair"
    if PORT_BUFFER.match(name):
        return "port"
    if name in clock_sinks or SEQUENTIAL.match(master):
        return "registers"
    return "combinational"


def area_of(master, cells):
    width, height = cells.get(master, {"size": (0.0, 0.0)})["size"]
    return width * height


def main():
    parser = argparse.ArgumentParser(description="split a sign-off's power by part of the design")
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF that the sign-off read")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--config", help="sign-off configuration; signoff/NAME.toml by default")
    parser.add_argument("--vdd", type=float, default=0.7, help="supply of the power corner in V, for the clock wire")
    parser.add_argument("--tolerance", type=float, default=2.0, help="largest gap to power_mw in percent")
    parser.add_argument("--large-gate", type=int, default=64, help="registers behind a gate listed alone")
    parser.add_argument("--table", help="write the split as TSV here")
    args = parser.parse_args()

    signoff = Path(args.signoff)
    print(f"Power split: reading {signoff}")
    report = json.loads(need(signoff / "report.json", "sign-off report").read_text())
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw", "clock_power_mw"):
        if key not in figures:
            raise Failure(f"{signoff}/report.json has no {key}")
    config = Path(args.config) if args.config else Path("signoff") / f"{report.get('name', '')}.toml"
    allowance = macro_allowance(config)
    cells = read_lef(args.lef)
    components, nets = read_def(args.def_file)
    print(f"Power split: {len(components)} components and {len(nets)} nets in {args.def_file}")
    instances = read_instances(signoff / "power" / "instances.tsv")
    missing = [name for name in components if name not in instances]
    if missing:
        raise Failure(f"{len(missing)} instances of the layout have no power, such as {missing[0]}")
    extra = [name for name in instances if name not in components]
    if extra:
        raise Failure(f"{len(extra)} powered instances are not in the layout, such as {extra[0]}")
    activity = read_activity(signoff / "activity" / "activity.tcl")

    # follow the clock networks
    clock_ports = sorted(key[len("period_"):-len("_ns")] for key in figures
                         if key.startswith("period_") and key.endswith("_ns") and key != "period_ns")
    if not clock_ports:
        raise Failure("the report names no clock (period_NAME_ns)")
    parent, gate_of, sinks, drivers = trace_clocks(clock_ports, components, nets, cells)
    print(f"Power split: clocks {' '.join(clock_ports)} reach {len(sinks)} sinks through {len(parent)} cells")

    # sum the parts
    parts = {key: [0, 0.0, 0.0, 0.0, 0.0, 0.0] for key, _ in PARTS}
    part_of = {}
    for name, master in components.items():
        part = classify(name, master, cells, parent, sinks)
        part_of[name] = part
        row = parts[part]
        row[0] += 1
        row[1] += area_of(master, cells)
        for index, value in enumerate(instances[name][1:], 2):
            row[index] += value
    macro_counts = Counter(master for name, master in components.items() if part_of[name] == "macros")
    unpriced = [master for master in macro_counts if master not in allowance]
    allowed = sum(count * allowance.get(master, 0.0) for master, count in macro_counts.items())

    # print the split
    total = sum(row[5] for row in parts.values()) + allowed
    sums = [sum(row[index] for row in parts.values()) for index in range(5)]
    print()
    print(f"{'part':<22} {'count':>7} {'area um2':>10} {'internal':>9} {'switching':>9} {'leakage':>9} "
          f"{'total mW':>9} {'share':>6}")
    for key, label in PARTS:
        count, area, internal, switching, leakage, power = parts[key]
        print(f"{label:<22} {count:>7d} {area:>10.1f} {internal:>9.3f} {switching:>9.3f} {leakage:>9.3f} "
              f"{power:>9.3f} {100 * power / total:>5.1f}%")
    print(f"{'macro allowance':<22} {'':>7} {'':>10} {'':>9} {'':>9} {'':>9} {allowed:>9.3f} "
          f"{100 * allowed / total:>5.1f}%")
    print(f"{'total':<22} {sums[0]:>7d} {sums[1]:>10.1f} {sums[2]:>9.3f} {sums[3]:>9.3f} {sums[4]:>9.3f} {total:>9.3f}")
    print()
    print("The switching power of a net is booked on its driver, so the clock network holds the clock wire and")
    print("every clock pin that it drives, the registers' included. The registers hold their own internal power,")
    print("clock pin included. The macro allowance is the sign-off's [power] macro_mw for each macro instance:")
    for master, count in sorted(macro_counts.items()):
        print(f"  {count} x {master} at {allowance.get(master, 0.0)} mW")
    if unpriced:
        print(f"  no macro_mw for {' '.join(sorted(unpriced))}, counted as 0")

    # clock wire and pins
    # The parasitics hold the wire alone, so the pins' share is what the switching power leaves.
    caps = read_wire_caps(signoff / "parasitics" / "TT.spef", set(drivers))
    wire = {"leaf": 0.0, "tree": 0.0}
    pins = {"leaf": 0.0, "tree": 0.0}
    for net, driver in drivers.items():
        outputs = [pin for pin, way in cells[components[driver]]["pins"].items() if way == "OUTPUT"]
        rate = activity.get(f"{driver}.{outputs[0]}", 0.0)
        switching = instances[driver][2]
        wire_mw = 0.5 * caps.get(net, 0.0) * 1e-12 * args.vdd ** 2 * rate * 1e3
        level = "leaf" if any(inst in sinks for inst, _ in nets[net]) else "tree"
        wire[level] += min(wire_mw, switching)
        pins[level] += max(switching - wire_mw, 0.0)
    print()
    print(f"Clock switching {parts['clock'][3]:.3f} mW, with the wire from the TT parasitics at {args.vdd} V:")
    print(f"  nets that reach registers or macros: {wire['leaf']:.3f} mW of wire, {pins['leaf']:.3f} mW of pins")
    print(f"  nets between tree cells: {wire['tree']:.3f} mW of wire, {pins['tree']:.3f} mW of pins")

    # clock gating at the workload
    gates = sorted(name for name in parent if GATE.match(components[name]))
    behind = Counter()
    register_power = {"gated": 0.0, "ungated": 0.0}
    register_count = {"gated": 0, "ungated": 0}
    labels = defaultdict(set)
    for sink, (above, gate, clock) in sinks.items():
        part = part_of[sink]
        kind = "macro" if part == "macros" else "spare" if part == "spare" else "gated" if gate else "ungated"
        if part == "registers":
            register_count[kind] += 1
            register_power[kind] += instances[sink][4]
            if gate:
                behind[gate] += 1
        cell = above
        while cell:
            labels[cell].add(kind)
            cell = parent[cell]

    # sort the clock cells by the sinks they reach
    # Cells above every gate toggle with their clock, and only those behind a gate follow its enable.
    branch_power = Counter()
    branch_count = Counter()
    for cell in parent:
        kinds = labels.get(cell, set())
        if GATE.match(components[cell]):
            branch = "gates"
        elif gate_of[cell]:
            branch = "behind"
        elif kinds == {"gated"}:
            branch = "to_gates"
        elif "gated" in kinds:
            branch = "shared"
        else:
            branch = "spare_reach" if "spare" in kinds else "ungated"
        branch_power[branch] += instances[cell][4]
        branch_count[branch] += 1
    registers = register_count["gated"] + register_count["ungated"]
    enabled = {}
    for gate in gates:
        source = activity.get(f"{gate}.CLK", 0.0)
        gated = activity.get(f"{gate}.GCLK")
        enabled[gate] = gated / source if gated is not None and source else None
    weighted = [(behind[gate], share) for gate, share in enabled.items() if share is not None]
    mean_enabled = sum(count * share for count, share in weighted) / max(sum(count for count, _ in weighted), 1)
    print()
    print(f"Clock gating: {len(gates)} gates, {register_count['gated']} of {registers} registers behind one "
          f"({100 * register_count['gated'] / max(registers, 1):.1f}%), enabled {100 * mean_enabled:.1f}% of cycles "
          f"on average over their registers")
    for kind, label in (("gated", "registers behind gates"), ("ungated", "ungated registers")):
        print(f"  {label}: {register_count[kind]}, {register_power[kind]:.3f} mW "
              f"({100 * register_power[kind] / max(parts['registers'][5], 1e-9):.1f}% of the registers' power)")
    for branch, label in (("shared", "trunk to gates and ungated sinks"), ("to_gates", "trunk to gates alone"),
                          ("ungated", "trunk to ungated registers and macros alone"),
                          ("spare_reach", "trunk to ungated sinks with spare flops"), ("gates", "clock gates"),
                          ("behind", "buffers behind the gates")):
        if branch_count[branch]:
            print(f"  {label}: {branch_count[branch]} cells, {branch_power[branch]:.3f} mW")

    # list the large gates by family
    # Gates whose names differ only in their indices share a line, with the range of their shares.
    families = defaultdict(list)
    for gate in gates:
        if behind[gate] > args.large_gate and enabled[gate] is not None:
            families[re.sub(r"\[\d+\]", "[*]", gate)].append(gate)
    print(f"  gates over {args.large_gate} registers by family, enabled share = gated clock toggle rate over the "
          f"gate's clock:")
    for family, members in sorted(families.items(), key=lambda item: -sum(behind[gate] for gate in item[1])):
        shares = [100 * enabled[gate] for gate in members]
        span = f"{min(shares):.1f}" if max(shares) - min(shares) < 0.05 else f"{min(shares):.1f} to {max(shares):.1f}"
        print(f"    {family:<54} {len(members):>3d} gates {sum(behind[gate] for gate in members):>5d} registers "
              f"{span}% enabled")
    print("  gates over {} registers by enabled share:".format(args.large_gate))
    for low, high in ((0, 1), (1, 5), (5, 20), (20, 90), (90, 101)):
        members = [gate for gates_of in families.values() for gate in gates_of if low <= 100 * enabled[gate] < high]
        if members:
            print(f"    {low} to {min(high, 100)}%: {len(members)} gates, {sum(behind[gate] for gate in members)} registers")

    # compare with the sign-off
    macro_part = parts["macros"][5] + allowed
    gap = 100 * (total - figures["power_mw"]) / figures["power_mw"]
    print()
    print(f"Sign-off figures: power_mw {figures['power_mw']:.3f}, macro_power_mw {figures['macro_power_mw']:.3f}, "
          f"clock_power_mw {figures['clock_power_mw']:.3f}")
    print(f"This split: total {total:.3f} mW ({gap:+.2f}%), macros with allowance {macro_part:.3f} mW, "
          f"clock network {parts['clock'][5]:.3f} mW")
    if "cell_area_um2" in figures:
        placed = sum(parts[key][1] for key, _ in PARTS if key not in ("macros", "physical"))
        print(f"Cell area {placed:.1f} um2 without tap, fill and decap, against cell_area_um2 {figures['cell_area_um2']:.1f}")
    if args.table:
        with open(args.table, "w") as table:
            table.write("part\tcount\tarea_um2\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
            for key, label in PARTS:
                table.write(key + "\t" + "\t".join(f"{value:.6g}" for value in parts[key]) + "\n")
            table.write(f"macro_allowance\t\t\t\t\t\t{allowed:.6g}\n")
            table.write("total\t" + "\t".join(f"{value:.6g}" for value in sums) + f"\t{total:.6g}\n")
    if abs(gap) > args.tolerance:
        print(f"FAIL: the parts add up to {total:.3f} mW, {gap:+.2f}% from the sign-off's "
              f"{figures['power_mw']:.3f} mW (at most {args.tolerance}%)")
        return 1
    print(f"PASS: the parts add up to the sign-off's power_mw within {args.tolerance}% ({gap:+.2f}%)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
