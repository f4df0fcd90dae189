#!/usr/bin/env python3
"""Metal ECO wiring"""

import argparse
import re
import sys
from collections import defaultdict


# DEF sections

def read_def(path):
    """Lines of a DEF, and {section: (first, last)} line indices of its NETS and SPECIALNETS sections."""
    with open(path) as file:
        lines = file.read().split("\n")
    sections = {}
    for index, line in enumerate(lines):
        match = re.match(r"(NETS|SPECIALNETS) \d+ ;$", line)
        if match:
            start = index
        elif re.match(r"END (NETS|SPECIALNETS)$", line):
            sections[line.split()[1]] = (start, index)
    return lines, sections


def part(lines, name):
    """The lines of a section of the DEF, from its head to its end."""
    first = next(index for index, line in enumerate(lines) if line.startswith(name + " "))
    return lines[first:lines.index("END " + name, first) + 1]


def statements(lines, section):
    """[(name, [lines])] of the statements of a section, in order."""
    first, last = section
    found = []
    for line in lines[first + 1:last]:
        if line.startswith("    - "):
            found.append((line.split()[1], [line]))
        else:
            found[-1][1].append(line)
    return found


def split_net(lines):
    """(head lines, wiring text) of a NETS statement; the head keeps the connections and properties."""
    head = []
    for index, line in enumerate(lines):
        if re.match(r"\s+\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", line):
            return head, " ".join(lines[index:])
        head.append(line)
    return head, ""


def end_statement(lines):
    lines = list(lines)
    if not lines[-1].endswith(";"):
        lines[-1] = lines[-1].rstrip() + " ;"
    return lines


# technology

def read_tech(path):
    """Layers in order, with the widths of the routing layers and of the non-default rules, and the layers of
    each via."""
    layers, widths, rules, vias = [], {}, defaultdict(dict), {}
    with open(path) as file:
        for line in file:
            kind, *fields = line.split()
            if kind == "layer":
                layers.append(fields[0])
                if len(fields) > 1:
                    widths[fields[0]] = int(fields[1])
            elif kind == "rule":
                rules[fields[0]][fields[1]] = int(fields[2])
            elif kind == "via":
                vias[fields[0]] = fields[1:]
    return layers, widths, rules, vias


# wiring

def shapes(wiring, rule, tech):
    """Shapes of a net's regular wiring: (layer, kind, x1, y1, x2, y2) with kind horizontal, vertical, patch or the
    via's name.
    A via gives a shape on each of its layers, at its origin."""
    _, widths, rules, vias = tech
    found = []
    for path in re.split(r"\s(?:\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD|NEW)\s", " " + wiring.rstrip(" ;")):
        words = path.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer, words = words[0], words[1:]
        taper = False
        point = None
        index = 0
        while index < len(words):
            word = words[index]
            if word == "TAPER":
                taper = True
                index += 1
            elif word == "TAPERRULE":
                taper = True
                index += 2
            elif word in ("(", "VIRTUAL"):
                virtual = word == "VIRTUAL"
                if virtual:
                    index += 1
                end = words.index(")", index)
                numbers = words[index + 1:end]
                index = end + 1
                x = point[0] if numbers[0] == "*" else int(numbers[0])
                y = point[1] if numbers[1] == "*" else int(numbers[1])
                width = widths[layer] if taper or not rule else rules[rule].get(layer, widths[layer])
                extension = int(numbers[2]) if len(numbers) > 2 else width // 2
                if point is not None and not virtual and (x, y) == point:
                    raise ValueError(f"wire of no length in {path.strip()[:80]}")
                if point is not None and not virtual:
                    (x1, y1), (x2, y2) = sorted([point, (x, y)])
                    half = width // 2
                    if y1 == y2:
                        found.append((layer, "horizontal", x1 - extension, y1 - half, x2 + extension, y2 + half))
                    elif x1 == x2:
                        found.append((layer, "vertical", x1 - half, y1 - extension, x2 + half, y2 + extension))
                    else:
                        raise ValueError(f"diagonal wire in {path.strip()[:80]}")
                point = (x, y)
            elif word == "RECT":
                dx1, dy1, dx2, dy2 = map(int, words[index + 2:index + 6])
                found.append((layer, "patch", point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                index += 7
            elif word == "MASK":
                index += 2
            elif word in vias:
                bottom, cut, top = vias[word]
                for each in (bottom, cut, top):
                    found.append((each, word, *point, *point))
                layer = top if layer == bottom else bottom
                index += 1
            else:
                raise ValueError(f"cannot read {word} in {path.strip()[:80]}")
    return found


def special_wiring(found, vias):
    """Special wiring lines that draw the same shapes, with each via once."""
    lines = []
    for layer, kind, x1, y1, x2, y2 in found:
        if kind in vias:
            if layer == vias[kind][0]:
                lines.append(f"NEW {layer} 0 ( {x1} {y1} ) {kind}")
            continue
        width, height = x2 - x1, y2 - y1
        if height % 2 == 0 and (width >= height or width % 2):
            lines.append(f"NEW {layer} {height} ( {x1} {(y1 + y2) // 2} ) ( {x2} * )")
        elif width % 2 == 0:
            lines.append(f"NEW {layer} {width} ( {(x1 + x2) // 2} {y1} ) ( * {y2} )")
        else:
            raise ValueError(f"a {width} by {height} shape on {layer} has no even side")
    return lines


def rule_of(head):
    match = re.search(r"\+ NONDEFAULTRULE (\S+)", " ".join(head))
    return match.group(1) if match else None


# steps

def hold(args):
    """Write the scratch DEF: every net but the changed ones becomes a special net with its shapes."""
    tech = read_tech(args.tech)
    changed = set(open(args.nets).read().split())
    lines, sections = read_def(args.def_file)
    kept, special = [], []
    held = 0
    for name, net in statements(lines, sections["NETS"]):
        head, wiring = split_net(net)
        if name in changed:
            kept += net
            continue
        held += 1
        head = [re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", line) for line in head]
        wires = special_wiring(shapes(wiring, rule_of(net), tech), tech[3])
        if wires:
            wires[0] = "+ ROUTED" + wires[0][3:]
        special += end_statement(head + ["      " + line for line in wires])
    missing = changed - {name for name, _ in statements(lines, sections["NETS"])}
    if missing:
        sys.exit(f"metal_route: nets not in {args.def_file}: {' '.join(sorted(missing))}")

    net_first, net_last = sections["NETS"]
    special_first, special_last = sections["SPECIALNETS"]
    special_count = int(lines[special_first].split()[1]) + held
    out = (lines[:special_first] + [f"SPECIALNETS {special_count} ;"] + lines[special_first + 1:special_last] + special
           + [lines[special_last]] + lines[special_last + 1:net_first] + [f"NETS {len(changed)} ;"] + kept
           + lines[net_last:])
    with open(args.out, "w") as file:
        file.write("\n".join(out))
    print(f"metal_route: {held} nets held as special nets, {len(changed)} nets to route")


def splice(args):
    """Write the final DEF: the edited DEF with the changed nets' statements of the routed scratch DEF."""
    changed = set(open(args.nets).read().split())
    lines, sections = read_def(args.def_file)
    routed_lines, routed_sections = read_def(args.routed)
    routed = dict(statements(routed_lines, routed_sections["NETS"]))
    if set(routed) != changed:
        sys.exit(f"metal_route: the routed DEF has nets {' '.join(sorted(set(routed) ^ changed))} more or less than the changed nets")

    # check that the scratch session moved no cell or pin
    # Its pins on held nets are marked special, which is left out.
    for name in ("COMPONENTS", "PINS"):
        was, now = ([line.replace(" + SPECIAL", "") for line in part(text, name)] for text in (lines, routed_lines))
        if was != now:
            sys.exit(f"metal_route: the scratch session changed the {name} section")

    out = lines[:sections["NETS"][0] + 1]
    for name, net in statements(lines, sections["NETS"]):
        out += routed[name] if name in changed else net
    out += lines[sections["NETS"][1]:]

    # put the supply pins last
    # The DEF lists them first, and the database that reads it would then order its pins unlike the base
    # database, whose supply pins came last from the power grid. The abstract lists pins in that order.
    first = next(index for index, line in enumerate(out) if line.startswith("PINS "))
    last = out.index("END PINS", first)
    pins = statements(out, (first, last))
    supply = [pin for _, pin in pins if re.search(r"\+ USE (POWER|GROUND)\b", " ".join(pin))]
    signal = [pin for _, pin in pins if not re.search(r"\+ USE (POWER|GROUND)\b", " ".join(pin))]
    out[first + 1:last] = [line for pin in signal + supply for line in pin]
    with open(args.out, "w") as file:
        file.write("\n".join(out))
    print(f"metal_route: {len(changed)} routed nets spliced into {args.out}")


def layer_shapes(nets, tech):
    """{layer: set of shapes} of the given net statements. Wires that overlap on one track are joined, so
    that a wire cut in two where a branch leaves it counts as one."""
    found = defaultdict(set)
    for net in nets:
        _, wiring = split_net(net)
        for layer, kind, *box in shapes(wiring, rule_of(net), tech):
            found[layer].add((kind, *box))
    return {layer: joined(boxes) for layer, boxes in found.items()}


def joined(boxes):
    tracks = defaultdict(list)
    whole = set()
    for kind, x1, y1, x2, y2 in boxes:
        if kind == "horizontal":
            tracks[(kind, y1, y2)].append((x1, x2))
        elif kind == "vertical":
            tracks[(kind, x1, x2)].append((y1, y2))
        else:
            whole.add((kind, x1, y1, x2, y2))
    for (kind, low, high), spans in tracks.items():
        merged = []
        for start, end in sorted(spans):
            if merged and start <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], end)
            else:
                merged.append([start, end])
        for start, end in merged:
            whole.add((kind, start, low, end, high) if kind == "horizontal" else (kind, low, start, high, end))
    return whole


def compare(args):
    """Compare the final DEF with the base: every part but the changed nets must be the same, line for line."""
    tech = read_tech(args.tech)
    changed = set(open(args.nets).read().split())
    base, base_sections = read_def(args.base)
    final, final_sections = read_def(args.final)
    problems = []

    # everything ahead of the nets, and the supply
    if base[:base_sections["NETS"][0]] != final[:final_sections["NETS"][0]]:
        problems.append("the DEF differs ahead of the NETS section (cells, pins, vias, rows or supply)")
    if base[base_sections["NETS"][1]:] != final[final_sections["NETS"][1]:]:
        problems.append("the DEF differs after the NETS section")

    # held nets
    base_nets = dict(statements(base, base_sections["NETS"]))
    final_nets = dict(statements(final, final_sections["NETS"]))
    different = sorted(name for name in base_nets.keys() | final_nets.keys()
                       if name not in changed and base_nets.get(name) != final_nets.get(name))
    if different:
        problems.append(f"{len(different)} nets outside the edits differ, such as {' '.join(different[:5])}")
    same = len([name for name in base_nets if name not in changed]) - len(different)
    print(f"metal_route: {same} nets outside the edits have the same statement as in the base")

    # changed layers, shape by shape, without regard to the net
    rerouted = 0
    net_layers = {}
    for name in sorted(changed):
        was = layer_shapes([base_nets[name]] if name in base_nets else [], tech)
        now = layer_shapes([final_nets[name]], tech)
        if was != now:
            rerouted += 1
        layers = sorted({layer for layer in was.keys() | now.keys() if was.get(layer) != now.get(layer)})
        net_layers[name] = layers
        print(f"metal_route: net {name}: was on {' '.join(sorted(was)) or 'nothing'}, is on "
              f"{' '.join(sorted(now)) or 'nothing'}, {'changed on ' + ' '.join(layers) if layers else 'unchanged'}")
    # Shapes of the held nets are left out, since two nets cannot share a shape.
    was = layer_shapes([base_nets[name] for name in changed if name in base_nets], tech)
    now = layer_shapes([final_nets[name] for name in changed], tech)
    order = {layer: index for index, layer in enumerate(tech[0])}
    touched = []
    for layer in sorted(was.keys() | now.keys(), key=lambda layer: order.get(layer, len(order))):
        gone, new = was.get(layer, set()) - now.get(layer, set()), now.get(layer, set()) - was.get(layer, set())
        if gone or new:
            touched.append(layer)
            print(f"metal_route: layer {layer}: {len(gone)} shapes gone, {len(new)} new")
    print(f"metal_route: {rerouted} nets rerouted, layers changed: {' '.join(touched) or 'none'}")

    # changes above the top layer
    # They come from wire that the router cut off with a pin that left its net, or from a new via up to
    # wire that a net keeps on an upper layer. The sign-off's list of frozen layers judges them.
    above = [layer for layer in touched if order.get(layer, len(order)) > order[args.top_layer]]
    if above:
        print(f"metal_route: WARNING: layers above {args.top_layer} changed: {' '.join(above)}, on nets "
              f"{' '.join(sorted(name for name, layers in net_layers.items() if set(layers) & set(above)))}")

    if problems:
        for problem in problems:
            print(f"metal_route: ERROR: {problem}")
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("hold", help=hold.__doc__)
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--nets", required=True, help="names of the changed nets, one a line")
    step.add_argument("--tech", required=True, help="layer widths and via layers, as the stage writes them")
    step.add_argument("--out", required=True)
    step.set_defaults(run=hold)
    step = steps.add_parser("splice", help=splice.__doc__)
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--routed", required=True)
    step.add_argument("--nets", required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=splice)
    step = steps.add_parser("compare", help=compare.__doc__)
    step.add_argument("--base", required=True)
    step.add_argument("--final", required=True)
    step.add_argument("--nets", required=True)
    step.add_argument("--tech", required=True)
    step.add_argument("--top-layer", required=True, help="the highest layer that is meant to change")
    step.set_defaults(run=compare)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
