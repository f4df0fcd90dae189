#!/usr/bin/env python3
# Hold buffers by class

import argparse
import csv
import statistics
import sys
from collections import Counter
from pathlib import Path

CLASSES = [
    ("scan", "scan shift"),
    ("functional", "functional, register to register"),
    ("macro_input", "macro inputs"),
    ("macro_output", "macro outputs"),
    ("port", "ports"),
    ("crossing", "crossings"),
    ("lockup", "lockup latch"),
]
UNSHARED_BINS = [(0, 50), (50, 100), (100, 150), (150, 200), (200, 1000)]
PARTINGS = [
    ("leaf", "one leaf buffer"),
    ("gate", "one gate, two leaves"),
    ("gates", "two gates"),
    ("mixed", "a gate and an ungated clock"),
    ("ungated", "ungated, two leaves"),
]


def read_table(path, description):
    path = Path(path)
    if not path.is_file():
        raise SystemExit(f"FAIL: {description} {path} is missing")
    with open(path) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        raise SystemExit(f"FAIL: {description} {path} has no rows")
    return rows


def read_power(path):
    power = {}
    for row in read_table(path, "power table"):
        power[row["instance"]] = float(row["total_w"]) * 1e6
    return power


def number(value):
    return float(value) if value not in ("", None) else None


def median(values):
    values = [value for value in values if value is not None]
    return statistics.median(values) if values else None


def show(value, digits=1):
    if value is None:
        return "-"
    text = f"{value:.{digits}f}"
    return text[1:] if text.startswith("-") and float(text) == 0 else text


def summarize(label, holds, hops, power):
    missing = [row["buffer"] for row in holds if row["buffer"] not in power]
    if missing:
        raise SystemExit(f"FAIL: {label}: {len(missing)} hold buffers have no power, such as {missing[0]}")

    # classes, with each endpoint's worst path once
    classes = {}
    for key, _ in CLASSES + [("total", "")]:
        rows = holds if key == "total" else [row for row in holds if row["class"] == key]
        ends = {}
        for row in rows:
            slack = number(row["slack_ps"])
            kept = number(ends[row["end"]]["slack_ps"]) if row["end"] in ends else None
            if row["end"] not in ends or (slack is not None and (kept is None or slack < kept)):
                ends[row["end"]] = row
        classes[key] = {
            "buffers": len(rows),
            "area": sum(float(row["area_um2"]) for row in rows),
            "power": sum(power[row["buffer"]] for row in rows),
            "ends": len(ends),
            "skew": median(number(row["skew_ps"]) for row in ends.values()),
            "unshared": median(number(row["unshared_ps"]) for row in ends.values()),
            "slack": median(number(row["slack_ps"]) for row in ends.values()),
            "padding": median(number(row["padding_ps"]) for row in ends.values()),
            "unpadded": median(number(row["slack_ps"]) - number(row["padding_ps"]) for row in ends.values()
                               if row["slack_ps"] and row["padding_ps"]),
            "detail": Counter((row["scene"], row["start_clock"], row["end_clock"], row["end_kind"]) for row in rows),
        }

    # scan hops
    timed = [hop for hop in hops if number(hop["unshared_ps"]) is not None]
    padded = [hop for hop in hops if int(hop["hold_buffers"])]
    scan = {
        "hops": len(hops),
        "padded": len(padded),
        "buffers": sum(int(hop["hold_buffers"]) for hop in hops),
        "length": median(number(hop["length_um"]) for hop in hops),
        "shared_leaf": 100 * sum(hop["shared_leaf"] == "1" for hop in timed) / max(len(timed), 1),
        "unshared": median(number(hop["unshared_ps"]) for hop in timed),
        "skew": median(number(hop["skew_ps"]) for hop in timed),
        "multiple": sum(int(hop["hold_buffers"]) > 1 for hop in hops),
        "spare": sum(hop["flop"].startswith("spare_") or hop["driver"].startswith("spare_") for hop in hops),
        "spare_buffers": sum(int(hop["hold_buffers"]) for hop in hops
                             if hop["flop"].startswith("spare_") or hop["driver"].startswith("spare_")),
        "bins": [],
        "partings": {},
    }
    for low, high in UNSHARED_BINS:
        group = [hop for hop in timed if low <= number(hop["unshared_ps"]) < high]
        scan["bins"].append((low, high, len(group), sum(int(hop["hold_buffers"]) > 0 for hop in group),
                             sum(int(hop["hold_buffers"]) for hop in group)))
    for key, _ in PARTINGS:
        group = [hop for hop in hops if hop["parting"] == key]
        scan["partings"][key] = (len(group), sum(int(hop["hold_buffers"]) > 0 for hop in group),
                                 sum(int(hop["hold_buffers"]) for hop in group),
                                 median(number(hop["unshared_ps"]) for hop in group))
    return classes, scan


def main():
    parser = argparse.ArgumentParser(description="hold buffers by class from the hold trace")
    parser.add_argument("--trace", nargs=4, action="append", required=True,
                        metavar=("LABEL", "HOLDS", "HOPS", "POWER"),
                        help="a layout's hold trace, scan hops and sign-off power table")
    args = parser.parse_args()

    results = []
    for label, holds_path, hops_path, power_path in args.trace:
        print(f"Hold classes: reading {label}")
        holds = read_table(holds_path, "hold trace")
        hops = read_table(hops_path, "scan hops")
        results.append((label, *summarize(label, holds, hops, read_power(power_path))))

    # classes side by side
    print()
    print(f"{'class':<34}" + "".join(f" {label + ' buffers':>13} {'area um2':>9} {'uW':>7}" for label, *_ in results))
    for key, name in CLASSES + [("total", "total")]:
        if all(not classes[key]["buffers"] for _, classes, _ in results) and key != "total":
            continue
        line = f"{name:<34}"
        for _, classes, _ in results:
            row = classes[key]
            line += f" {row['buffers']:>13d} {row['area']:>9.1f} {row['power']:>7.1f}"
        print(line)

    # endpoints and clock arrivals
    for label, classes, _ in results:
        print()
        print(f"{label}: worst hold path of each endpoint in ps (skew is capture less launch, each midway between early")
        print("and late; unpadded is the slack less the hold buffers' delay on the path)")
        print(f"  {'class':<34} {'ends':>5} {'buf/end':>7} {'skew':>6} {'unshared':>8} {'slack':>6} {'padding':>7} "
              f"{'unpadded':>8}")
        for key, name in CLASSES + [("total", "total")]:
            row = classes[key]
            if not row["buffers"]:
                continue
            print(f"  {name:<34} {row['ends']:>5d} {row['buffers'] / row['ends']:>7.2f} {show(row['skew']):>6} "
                  f"{show(row['unshared']):>8} {show(row['slack']):>6} {show(row['padding']):>7} {show(row['unpadded']):>8}")
        for key in ("crossing", "macro_input"):
            parts = ", ".join(f"{count} {scene} {start}>{end} into {kind}"
                              for (scene, start, end, kind), count in classes[key]["detail"].most_common(3))
            if parts:
                print(f"  {key}: {parts}")

    # scan hops
    print()
    print(f"{'scan hops':<34}" + "".join(f" {label:>12}" for label, *_ in results))
    for key, name, digits in (("hops", "hops", 0), ("padded", "hops with hold buffers", 0),
                              ("multiple", "hops with two or more", 0), ("buffers", "hold buffers on hops", 0),
                              ("spare", "hops to or from spare flops", 0), ("spare_buffers", "hold buffers on them", 0),
                              ("length", "median length um", 2), ("shared_leaf", "launch and capture on one leaf %", 1),
                              ("unshared", "median unshared clock path ps", 1), ("skew", "median skew ps", 1)):
        print(f"{name:<34}" + "".join(f" {show(scan[key], digits):>12}" for _, _, scan in results))
    print()
    print(f"{'unshared clock path':<34}" + "".join(f" {label + ' hops':>12} {'padded':>7} {'buffers':>7}"
                                                   for label, *_ in results))
    for index, (low, high) in enumerate(UNSHARED_BINS):
        line = f"{f'{low} to {high} ps':<34}"
        for _, _, scan in results:
            _, _, count, with_buffers, buffers = scan["bins"][index]
            line += f" {count:>12d} {100 * with_buffers / max(count, 1):>6.1f}% {buffers:>7d}"
        print(line)
    print()
    print(f"{'launch and capture clocks part':<34}" + "".join(f" {label + ' hops':>12} {'padded':>7} {'buffers':>7} {'unshared':>8}"
                                                                for label, *_ in results))
    for key, name in PARTINGS:
        line = f"{name:<34}"
        for _, _, scan in results:
            count, with_buffers, buffers, unshared = scan["partings"][key]
            line += f" {count:>12d} {100 * with_buffers / max(count, 1):>6.1f}% {buffers:>7d} {show(unshared):>8}"
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
