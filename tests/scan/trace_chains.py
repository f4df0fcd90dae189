#!/usr/bin/env python3
"""Scan chain trace of a stitched netlist"""

import argparse
import re
import sys
from collections import defaultdict

CHAIN_COUNT = 16

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def read_netlist(path):
    """Return the instances as name -> (master, {pin: net}) and the sinks of every net."""
    with open(path) as handle:
        text = handle.read()
    module = text.find("module ")
    if module < 0:
        sys.exit(f"trace: no module in {path}")
    instances = {}
    sinks = defaultdict(list)
    for match in INSTANCE.finditer(text, module):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in PIN.findall(body):
            if net:
                net = net.strip()
                pins[pin] = net
                sinks[net].append((name, pin))
        instances[name.strip()] = (master, pins)
    return instances, sinks


def is_scan_flop(master):
    return master.startswith("SDFH")


def step(master, pin):
    """Return (output pin, inverts) for a pin that passes the scan path on, else None."""
    if master.startswith(("BUF", "HB")) and pin == "A":
        return "Y", False
    if master.startswith("INV") and pin == "A":
        return "Y", True
    if master.startswith(("DLL", "DHL")) and pin == "D":
        return "Q", False
    return None


def next_stop(net, instances, sinks, port):
    """Follow a net through buffers, inverters and latches to every scan input or the scan output port.

    Returns the stops as (kind, name, inversions, latches), where kind is "flop" or "port".
    """
    stops = []
    pending = [(net, 0, 0)]
    seen = set()
    while pending:
        current, inversions, latches = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == port:
            stops.append(("port", current, inversions, latches))
        for name, pin in sinks.get(current, ()):
            master, pins = instances[name.strip()]
            if is_scan_flop(master) and pin == "SI":
                stops.append(("flop", name.strip(), inversions, latches))
                continue
            passed = step(master, pin)
            if passed and passed[0] in pins:
                output, inverts = passed
                pending.append((pins[output], inversions + inverts,
                                latches + master.startswith(("DLL", "DHL"))))
    return stops


def trace(instances, sinks, chain):
    """Trace one chain from scan_in[chain]. Returns (flops, inversions, latches, error)."""
    port = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    latches = 0
    visited = set()
    while True:
        stops = next_stop(net, instances, sinks, port)
        if len(stops) != 1:
            where = flops[-1] if flops else net
            found = ", ".join(f"{kind} {name}" for kind, name, _, _ in stops[:4]) or "nothing"
            return flops, inversions, latches, f"after {where} the path reaches {found}"
        kind, name, path_inversions, path_latches = stops[0]
        inversions += path_inversions
        latches += path_latches
        if kind == "port":
            return flops, inversions, latches, None
        if name in visited:
            return flops, inversions, latches, f"loop at {name}"
        visited.add(name)
        flops.append(name)
        inversions += 1
        net = instances[name][1].get("QN")
        if net is None:
            return flops, inversions, latches, f"{name} has no QN net"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="file for the testbench's chain plusargs")
    arguments = parser.parse_args()

    print(f"trace: reading {arguments.netlist}")
    instances, sinks = read_netlist(arguments.netlist)
    all_flops = {name for name, (master, _) in instances.items() if master.startswith(("SDF", "DFF"))}
    plain = sorted(name for name in all_flops if not is_scan_flop(instances[name][0]))
    print(f"trace: {len(instances)} instances, {len(all_flops)} flops")

    results = []
    problems = 0
    chained = set()
    print(f"trace: {'chain':>5} {'flops':>6} {'latches':>7} {'inverts':>7}  first, last")
    for chain in range(CHAIN_COUNT):
        flops, inversions, latches, error = trace(instances, sinks, chain)
        chained.update(flops)
        inverts = inversions % 2
        results.append((len(flops), inverts))
        ends = f"{flops[0]}, {flops[-1]}" if flops else "-"
        print(f"trace: {chain:>5} {len(flops):>6} {latches:>7} {inverts:>7}  {ends}")
        if error:
            print(f"FAIL: chain {chain} is broken: {error}")
            problems += 1

    lengths = [length for length, _ in results]
    verdicts = [
        ("every chain runs from scan_in to scan_out", problems == 0, f"{problems} broken"),
        ("chain lengths differ by at most one", max(lengths) - min(lengths) <= 1,
         f"{min(lengths)} to {max(lengths)} flops"),
        ("every flop is on a chain", not plain and chained == all_flops,
         f"{len(chained)} of {len(all_flops)} on chains, {len(plain)} without scan"),
    ]
    for name, ok, detail in verdicts:
        print(f"{'PASS' if ok else 'FAIL'}: {name} ({detail})")

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            for chain, (length, inverts) in enumerate(results):
                handle.write(f"+length{chain}={length}\n+invert{chain}={inverts}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
