#!/usr/bin/env python3
# Hold correlation by class

import argparse
import csv
import math
import statistics
import sys
from pathlib import Path

CLASSES = [
    ("scan", "scan shift hops"),
    ("functional", "functional, register to register"),
    ("macro_input", "macro inputs"),
    ("macro_output", "macro outputs"),
    ("port", "ports, with scan_in and scan_out"),
    ("crossing", "crossings between clocks"),
    ("lockup", "lockup latch"),
]
MODES = ("func", "shift")
SOURCES = ("signoff", "extracted", "global", "guides")

# Ports and the lockup latch keep at least this margin, whatever the spread.
OUTSIDE_CLASSES = ("port", "lockup")
OUTSIDE_MARGIN = 15.0

# Endpoints with more sign-off slack than this are left out of the margins, because no hold margin
# that the repair might use comes near them (the lockup latch's half-cycle path has about 5 ns).
RELEVANT_SLACK = 100.0


def fail(message):
    raise SystemExit(f"Hold correlation: FAIL: {message}")


def read_signoff(path):
    if not path.is_file():
        fail(f"sign-off timing {path} is missing")
    slacks = {}
    with open(path) as file:
        for fields in csv.reader(file, delimiter="\t"):
            if len(fields) >= 7 and fields[0] == "slack" and fields[1] == "min" and fields[2] in ("hold", "output hold"):
                slacks[fields[5]] = (float(fields[4]) * 1000.0, fields[6])
    if not slacks:
        fail(f"sign-off timing {path} has no hold slacks")
    return slacks


def read_table(path):
    if not path.is_file():
        fail(f"endpoint table {path} is missing")
    with open(path) as file:
        rows = {row["end"]: row for row in csv.DictReader(file, delimiter="\t")}
    if not rows:
        fail(f"endpoint table {path} has no rows")
    return rows


def mean(values):
    return statistics.fmean(values) if values else None


def show(value, digits=1):
    if value is None:
        return "-"
    text = f"{value:.{digits}f}"
    return text[1:] if text.startswith("-") and float(text) == 0 else text


def round_up(value, step=0.5):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description="hold slack by parasitics and class of path")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off folder")
    parser.add_argument("--work", required=True, type=Path, help="folder of the endpoint tables")
    parser.add_argument("--corners", nargs="+", required=True, help="corners, such as ff tt")
    parser.add_argument("--count", type=int, default=20, help="worst endpoints by sign-off slack per class")
    args = parser.parse_args()

    # join the sign-off's slacks with the tables of each set of wires
    rows = []
    for corner in args.corners:
        for mode in MODES:
            signoff = read_signoff(args.signoff / "timing" / mode / corner.upper() / "sta.tsv")
            tables = {source: read_table(args.work / f"{corner}_{mode}_{source}.tsv") for source in SOURCES}
            if mode == "func":
                tables["flow"] = read_table(args.work / f"{corner}_{mode}_flow.tsv")
            missing = [end for end in signoff if any(end not in table for table in tables.values())]
            if missing:
                fail(f"{corner} {mode}: {len(missing)} sign-off endpoints are not timed here, such as {missing[0]}")
            other_starts = sum(tables["signoff"][end]["start"] != start for end, (_, start) in signoff.items())
            print(f"Hold correlation: {corner.upper()} {mode}: {len(signoff)} endpoints, {other_starts} with another "
                  f"worst startpoint than the sign-off's")
            if mode == "func":
                gaps = [abs(float(tables["flow"][end]["slack_ps"]) - float(tables["extracted"][end]["slack_ps"]))
                        for end in signoff]
                print(f"Hold correlation: {corner.upper()} func: the flow's constraints move {sum(gap > 0.05 for gap in gaps)} "
                      f"endpoints by more than 0.05 ps on the extraction, at most {max(gaps):.2f} ps")
            for end, (slack, start) in signoff.items():
                row = tables["signoff"][end]
                entry = {"corner": corner, "mode": mode, "class": row["class"], "end": end, "start": start,
                         "start_clock": row["start_clock"], "end_clock": row["end_clock"], "signoff_report": slack}
                for source, table in tables.items():
                    entry[source] = float(table[end]["slack_ps"])
                rows.append(entry)

    # the worst endpoints of each class by the sign-off's slack
    groups = {}
    for row in rows:
        groups.setdefault((row["class"], row["corner"], row["mode"]), []).append(row)
    selected = []
    summary = []
    for key, _ in CLASSES:
        for corner in args.corners:
            for mode in MODES:
                group = sorted(groups.get((key, corner, mode), []), key=lambda row: row["signoff_report"])
                chosen = group[:args.count]
                if not chosen:
                    continue
                selected.extend(chosen)
                relevant = [row for row in chosen if row["signoff_report"] <= RELEVANT_SLACK]
                extracted = [row["signoff_report"] - row["extracted"] for row in chosen]
                estimated = [row["signoff_report"] - row["global"] for row in chosen]
                guides = [row["signoff_report"] - row["guides"] for row in chosen]
                summary.append({
                    "class": key, "corner": corner, "mode": mode, "count": len(chosen), "all": len(group),
                    "extracted_mean": mean(extracted), "extracted_worst": min(extracted),
                    "global_mean": mean(estimated), "global_worst": min(estimated),
                    "guides_mean": mean(guides), "guides_worst": min(guides),
                    "signoff_worst": chosen[0]["signoff_report"],
                    "timer": max(abs(row["signoff_report"] - row["signoff"]) for row in chosen),
                    "route": max(abs(row["global"] - row["guides"]) for row in chosen),
                    "relevant": len(relevant),
                    "relevant_spread": max((row["global"] - row["signoff_report"] for row in relevant), default=None),
                    "relevant_route": max((abs(row["global"] - row["guides"]) for row in relevant), default=None),
                    "relevant_timer": max((abs(row["signoff_report"] - row["signoff"]) for row in relevant), default=None),
                    "flow_sdc": max(abs(row["flow"] - row["extracted"]) for row in chosen) if mode == "func" else None,
                })

    # endpoint table
    columns = ["corner", "mode", "class", "end", "start", "start_clock", "end_clock", "signoff_report", "signoff",
               "extracted", "global", "guides", "flow"]
    with open(args.work / "endpoints.tsv", "w") as file:
        file.write("\t".join(columns) + "\n")
        for row in selected:
            file.write("\t".join(f"{row[column]:.2f}" if isinstance(row.get(column), float) else str(row.get(column, ""))
                                 for column in columns) + "\n")

    # deltas by class, corner and mode
    print()
    print(f"Worst {args.count} endpoints of each class by the sign-off's hold slack, in ps. Deltas are the sign-off's")
    print("slack less the flow's extraction (extracted) and less the global-route estimate (estimate); negative means")
    print("the flow reads more hold slack than the sign-off.")
    print()
    header = (f"{'class':<34} {'corner':>6} {'mode':>5} {'ends':>5} {'of':>6} {'extr mean':>9} {'worst':>6} "
              f"{'est mean':>8} {'worst':>6} {'sign-off':>8}")
    print(header)
    for item in summary:
        name = dict(CLASSES)[item["class"]]
        print(f"{name:<34} {item['corner'].upper():>6} {item['mode']:>5} {item['count']:>5d} {item['all']:>6d} "
              f"{show(item['extracted_mean']):>9} {show(item['extracted_worst']):>6} {show(item['global_mean']):>8} "
              f"{show(item['global_worst']):>6} {show(item['signoff_worst']):>8}")

    # checks beside the deltas
    print()
    print("Checks on the same endpoints, in ps: the timer's worst gap to the sign-off's report on the sign-off's own")
    print("parasitics (timer), the worst gap between the new global route and the stored guides (route), the deltas")
    print("on the stored guides, and the worst gap of the flow's functional constraints on the extraction (flow sdc).")
    print()
    print(f"{'class':<34} {'corner':>6} {'mode':>5} {'timer':>6} {'route':>6} {'guides mean':>11} {'worst':>6} "
          f"{'flow sdc':>8}")
    for item in summary:
        name = dict(CLASSES)[item["class"]]
        print(f"{name:<34} {item['corner'].upper():>6} {item['mode']:>5} {show(item['timer'], 2):>6} "
              f"{show(item['route']):>6} {show(item['guides_mean']):>11} {show(item['guides_worst']):>6} "
              f"{show(item['flow_sdc'], 2):>8}")

    # margins at the global-route repair
    # The spread is the most that the estimate overstates the sign-off's slack in a class. The allowance
    # adds the class's worst route-to-route gap and the timer's worst gap to the sign-off's report.
    print()
    print("Margins at the global-route repair, in ps: spread is the most that the estimate overstates the")
    print("sign-off's slack over the corners and modes, allowance the worst route gap plus the worst timer gap,")
    print(f"on the endpoints above with at most {RELEVANT_SLACK:.0f} ps of sign-off slack.")
    print()
    print(f"{'class':<34} {'ends':>5} {'spread':>6} {'route':>6} {'timer':>6} {'allowance':>9} {'margin':>6}")
    for key, name in CLASSES:
        items = [item for item in summary if item["class"] == key and item["relevant"]]
        if not items:
            if any(item["class"] == key for item in summary):
                print(f"{name:<34} {0:>5d} {'-':>6} {'-':>6} {'-':>6} {'-':>9} {'-':>6}")
            continue
        spread = max(item["relevant_spread"] for item in items)
        route = max(item["relevant_route"] for item in items)
        timer = max(item["relevant_timer"] for item in items)
        allowance = round_up(route + timer)
        margin = max(round_up(spread + allowance), 0.0)
        if key in OUTSIDE_CLASSES:
            margin = max(margin, OUTSIDE_MARGIN)
        ends = sum(item["relevant"] for item in items)
        print(f"{name:<34} {ends:>5d} {show(spread):>6} {show(route):>6} {show(timer, 2):>6} {show(allowance):>9} "
              f"{show(margin):>6}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
