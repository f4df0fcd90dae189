#!/usr/bin/env python3
"""Compare two GDS files record by record, with the dates of the library and its cells left out.

The stream writes the time of the run into each BGNLIB and BGNSTR record, so two streams of the same
layout differ in those bytes alone. This script reads both files as GDS records, blanks the bodies of
those two record types, and compares the rest. It prints one line and exits 0 when they are equal,
and 1 when they differ or a file does not parse as GDS.
"""

import struct
import sys

DATED = (0x0102, 0x0502)  # BGNLIB and BGNSTR


def records(path):
    data = open(path, "rb").read()
    index, out = 0, []
    while index < len(data):
        if index + 4 > len(data):
            sys.exit(f"FAIL: {path} ends inside a record header at byte {index}")
        length, kind = struct.unpack(">HH", data[index:index + 4])
        if length < 4 or index + length > len(data):
            sys.exit(f"FAIL: {path} has a record of {length} bytes at byte {index}")
        body = data[index + 4:index + length]
        out.append((kind, b"\0" * len(body) if kind in DATED else body))
        index += length
        if kind == 0x0400:  # ENDLIB
            break
    if not out or out[-1][0] != 0x0400:
        sys.exit(f"FAIL: {path} has no ENDLIB record")
    return out


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_compare.py A.gds B.gds")
    first, second = records(sys.argv[1]), records(sys.argv[2])
    if first == second:
        print(f"PASS: {sys.argv[1]} and {sys.argv[2]} are equal but for their dates ({len(first)} records)")
        return
    differ = next((index for index, (a, b) in enumerate(zip(first, second)) if a != b), min(len(first), len(second)))
    print(f"FAIL: {sys.argv[1]} and {sys.argv[2]} differ from record {differ} on ({len(first)} and {len(second)} records)")
    sys.exit(1)


if __name__ == "__main__":
    main()
