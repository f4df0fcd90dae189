#!/usr/bin/env python3
"""Picture of the metal ECO: the die with the spare clusters, and a window on the change"""

import argparse
import json
import re
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--eco", required=True, help="final DEF of the metal ECO")
parser.add_argument("--edits", required=True, help="JSON record of the ECO netlist edits")
parser.add_argument("--nets", required=True, help="changed nets, one a line")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
parser.add_argument("--window", type=float, default=40.0, help="side of the window on the change in um")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

LAYER_COLOURS = {"M1": (90, 90, 90), "M2": (0, 150, 60), "M3": (230, 120, 0), "M4": (150, 0, 200)}

# cell sizes
sizes = {}
for path in arguments.lef:
    text = open(path).read()
    for name, span_x, span_y in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(span_x), float(span_y))

# components and the changed nets' wiring
changed = set(open(arguments.nets).read().split())
units = 1000.0
die = None
cells = {}
wires = []
section = None
statement = ""
for line in open(arguments.eco):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
    if match:
        die = [int(value) / units for value in match.groups()]
    if re.match(r"(COMPONENTS|NETS) \d+ ;", line):
        section = line.split()[0]
        continue
    if line.startswith("END "):
        section = None
        continue
    if section is None:
        continue
    statement += line
    if not line.rstrip().endswith(";"):
        continue
    text, statement = statement, ""
    if section == "COMPONENTS":
        match = re.match(r"\s*- (\S+) (\S+) .*(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.S)
        if match and not match.group(2).startswith(("FILLER", "TAPCELL", "DECAP")):
            cells[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
        continue
    name = text.split()[1].replace("\\", "")
    if name not in changed:
        continue
    for part in re.split(r"\bNEW\b|\+ ROUTED\b", text)[1:]:
        tokens = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|([A-Za-z]\w*)", part)
        layer = None
        points = []
        for x, y, word in tokens:
            if word and layer is None:
                layer = word
            elif x:
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
            elif word and points:
                wires.append(("via", word, points[-1]))
        for start, end in zip(points, points[1:]):
            wires.append(("wire", layer, (start, end)))
edits = json.load(open(arguments.edits))["edits"]
used = {edit["spare"] for edit in edits}
registers = {edit["register"] for edit in edits}
print(f"Picture: {len(cells)} cells, {len(wires)} wire segments and vias of {len(changed)} changed nets")

# canvas of two panels
panel = 400
width = 2 * panel + 10
die_scale = panel / (die[2] - die[0])
height = max(int((die[3] - die[1]) * die_scale), panel) + 1
pixels = bytearray(b"\xff" * (width * height * 3))


def put(column, row, colour):
    if 0 <= row < height and 0 <= column < width:
        pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)


def box(left, top, right, bottom, colour, fill=False):
    for column in range(left, right + 1):
        for row in range(top, bottom + 1):
            if fill or column in (left, right) or row in (top, bottom):
                put(column, row, colour)


# left panel: the die, the macros, the spare clusters and the change
def die_point(x, y):
    return int((x - die[0]) * die_scale), int((die[3] - y) * die_scale)


for name, (master, x, y) in cells.items():
    column, row = die_point(x, y)
    if master in sizes and sizes[master][1] > 1.0:
        right, top = die_point(x + sizes[master][0], y + sizes[master][1])
        box(column, top, right, row, (160, 160, 160), fill=True)
    elif name.startswith("spare_"):
        put(column, row, (120, 170, 255))
    else:
        put(column, row, (215, 215, 215))
centre = [cells[name][1:] for name in used | registers]
centre = (sum(p[0] for p in centre) / len(centre), sum(p[1] for p in centre) / len(centre))
half = arguments.window / 2
window = (centre[0] - half, centre[1] - half, centre[0] + half, centre[1] + half)
left, top = die_point(window[0], window[3])
right, bottom = die_point(window[2], window[1])
box(left, top, right, bottom, (220, 0, 0))
box(0, 0, panel - 1, int((die[3] - die[1]) * die_scale), (0, 0, 0))

# right panel: cells and the rerouted wires around the change
window_scale = panel / arguments.window


def window_point(x, y):
    return panel + 10 + int((x - window[0]) * window_scale), int((window[3] - y) * window_scale)


def rank(name):
    return 3 if name in used else 2 if name in registers else 1 if name.startswith("spare_") else 0


for name, (master, x, y) in sorted(cells.items(), key=lambda item: rank(item[0])):
    span = sizes.get(master, (0.2, 0.27))
    if x + span[0] < window[0] or x > window[2] or y + span[1] < window[1] or y > window[3]:
        continue
    column, row = window_point(x, y)
    right, top = window_point(x + span[0], y + span[1])
    colour = [(215, 215, 215), (140, 185, 255), (0, 90, 220), (230, 0, 0)][rank(name)]
    box(column, top, right, row, colour, fill=rank(name) > 0)
for kind, what, where in wires:
    if kind == "wire":
        (x1, y1), (x2, y2) = where
        colour = LAYER_COLOURS.get(what, (0, 0, 0))
        steps = max(1, int(max(abs(x2 - x1), abs(y2 - y1)) * window_scale))
        for step in range(steps + 1):
            column, row = window_point(x1 + (x2 - x1) * step / steps, y1 + (y2 - y1) * step / steps)
            if panel + 10 <= column:
                box(column - 1, row - 1, column + 1, row + 1, colour, fill=True)
    else:
        column, row = window_point(*where)
        if panel + 10 <= column:
            box(column - 2, row - 2, column + 2, row + 2, (0, 0, 0))
box(panel + 10, 0, width - 1, panel - 1, (0, 0, 0))

# write the PNG
raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(arguments.out, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    output.write(chunk(b"IEND", b""))
print(f"Picture: {arguments.out}, {width} by {height} pixels")
