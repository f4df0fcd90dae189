#!/usr/bin/env python3
"""Placement picture of the ECO's added cells"""

import argparse
import re
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--release", required=True, help="final DEF of the release")
parser.add_argument("--eco", required=True, help="final DEF of the ECO")
parser.add_argument("--out", required=True)
parser.add_argument("--lef", nargs="*", default=[], help="LEF files of the macros")
parser.add_argument("--width", type=int, default=800)
arguments = parser.parse_args()


def read(path):
    units = 1000.0
    die = None
    cells = {}
    sizes = {}
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if match:
            die = [int(value) / units for value in match.groups()]
        match = re.match(r"\s*- (\S+) (\S+) .*(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
        if match and not match.group(2).startswith(("FILLER", "TAPCELL")):
            cells[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
        if line.startswith("END COMPONENTS"):
            break
    return die, cells


die, release = read(arguments.release)
_, eco = read(arguments.eco)
added = {name: cell for name, cell in eco.items() if name not in release}
print(f"Picture: {len(release)} release cells, {len(added)} added")

# draw the die, the macros, the release cells and the added cells
scale = arguments.width / (die[2] - die[0])
width = arguments.width
height = int((die[3] - die[1]) * scale) + 1
pixels = bytearray(b"\xff" * (width * height * 3))


def dot(x, y, colour, size):
    column = int((x - die[0]) * scale)
    row = height - 1 - int((y - die[1]) * scale)
    for dy in range(size):
        for dx in range(size):
            if 0 <= row - dy < height and 0 <= column + dx < width:
                offset = ((row - dy) * width + column + dx) * 3
                pixels[offset:offset + 3] = bytes(colour)


# read the macro sizes; every orientation of the design keeps them upright
macro_size = {}
for path in arguments.lef:
    text = open(path).read()
    for name, span_x, span_y in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
        macro_size[name] = (float(span_x), float(span_y))
for name, (master, x, y) in release.items():
    if master in macro_size:
        span_x, span_y = macro_size[master]
        for step_x in range(int(span_x * scale)):
            for step_y in range(int(span_y * scale)):
                dot(x + step_x / scale, y + step_y / scale, (150, 150, 150), 1)
    else:
        dot(x, y, (205, 205, 205), 1)
for name, (master, x, y) in added.items():
    colour = (0, 90, 220) if master.startswith("SDFH") else (220, 0, 0)
    dot(x, y, colour, 4)
for column in range(width):
    for row in (0, height - 1):
        pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = b"\x00\x00\x00"
for row in range(height):
    for column in (0, width - 1):
        pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = b"\x00\x00\x00"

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
