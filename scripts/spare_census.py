#!/usr/bin/env python3
# Spare cell census

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_(\d+)_(\w+?)(?:_(\d+))?$")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif macro and fields[:1] == ["SIZE"]:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def read_components(def_file):
    units = 1000
    components = []
    inside = False
    with open(def_file) as layout:
        text = ""
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            text += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text, re.S)
            text = ""
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))
    return components


def main():
    parser = argparse.ArgumentParser(description="census of the spare cells and their reach")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit-um", type=float, default=None, help="fail if a cell lies farther from its nearest cluster")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    components = read_components(args.def_file)
    if not components:
        print(f"FAIL: no placed components in {args.def_file}")
        return 1
    print(f"Spare census: {len(components)} components in {args.def_file}")

    # spares by kind and cluster
    kinds = Counter()
    masters = defaultdict(Counter)
    clusters = defaultdict(list)
    cells = []
    for name, master, x, y in components:
        width, height = sizes.get(master, (0.0, 0.0))
        centre = (x + width / 2, y + height / 2)
        match = SPARE.match(name)
        if match:
            cluster, kind = int(match.group(1)), match.group(2)
            kinds[kind] += 1
            masters[kind][master] += 1
            clusters[cluster].append(centre)
            continue
        if master not in sizes:
            print(f"FAIL: no LEF size for {master} ({name})")
            return 1
        if PHYSICAL.match(master) or height > 0.27:
            continue
        cells.append((name, centre))
    if not clusters:
        print("FAIL: no spare cells")
        return 1

    # census
    logic = sum(kinds.values()) - kinds["tie"]
    print(f"{'kind':8} {'count':>6}  cells")
    for kind in sorted(kinds):
        print(f"{kind:8} {kinds[kind]:6d}  " + ", ".join(f"{master} {count}" for master, count in sorted(masters[kind].items())))
    share = 100.0 * (logic + kinds["tie"]) / (len(cells) + logic + kinds["tie"])
    print(f"spare cells: {logic} and {kinds['tie']} tie cells in {len(clusters)} clusters, "
          f"{share:.2f}% of {len(cells) + logic + kinds['tie']} standard cells")

    # reach of the clusters
    centres = [(sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) for points in clusters.values()]
    worst = (0.0, "")
    distances = []
    for name, (x, y) in cells:
        nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
        distances.append(nearest)
        if nearest > worst[0]:
            worst = (nearest, name)
    distances.sort()
    percentile = distances[int(0.95 * (len(distances) - 1))]
    print(f"reach: largest distance from a standard cell to the nearest cluster {worst[0]:.1f} um ({worst[1]}), "
          f"95% of cells within {percentile:.1f} um, mean {sum(distances) / len(distances):.1f} um")
    if args.limit_um is not None and worst[0] > args.limit_um:
        print(f"FAIL: reach {worst[0]:.1f} um is over {args.limit_um} um")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
