#!/usr/bin/env python3
"""Netlist damage for the planted faults"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from trace_chains import CHAIN_COUNT, read_netlist, trace  # noqa: E402

# flops that the release 1.1 ECO adds
ECO_FLOPS = [f"u_control.counter[{bit}]$_SDFFE_PP0P_" for bit in range(288, 320)]
ECO_FLOPS.append("u_quote.count_quote_terms$_SDFF_PP0_")


def find_instance(text, name):
    """Return the start and end of an instance's statement."""
    match = re.search(r"^\s*\S+\s+" + re.escape(name) + r"\s*\(", text, re.M)
    if not match:
        sys.exit(f"damage: no instance {name}")
    return match.start(), text.index(");", match.end()) + 2


def pin_net(text, name, pin):
    start, end = find_instance(text, name)
    match = re.search(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", text[start:end])
    if not match:
        sys.exit(f"damage: {name} has no {pin} connection")
    return start + match.start(), start + match.end(), match.group(1).strip()


def connect(text, name, pin, net):
    start, end, old = pin_net(text, name, pin)
    print(f"damage: {name} pin {pin}: {old} -> {net or 'open'}", flush=True)
    if net.startswith("\\"):
        net += " "
    return text[:start] + f".{pin}({net})" + text[end:]


def chain_flops(path, chain):
    instances, sinks = read_netlist(path)
    flops, _, _, error = trace(instances, sinks, chain)
    if error:
        sys.exit(f"damage: chain {chain} is already broken: {error}")
    print(f"damage: chain {chain} has {len(flops)} flops", flush=True)
    return flops


def flop_with_successor(path, names):
    """Return the chain, the first of the named flops found on it ahead of another flop, and that flop."""
    instances, sinks = read_netlist(path)
    for chain in range(CHAIN_COUNT):
        flops, _, _, error = trace(instances, sinks, chain)
        if error:
            sys.exit(f"damage: chain {chain} is already broken: {error}")
        for flop, successor in zip(flops, flops[1:]):
            if flop.lstrip("\\") in names:
                return chain, flop, successor
    sys.exit(f"damage: none of {len(names)} flops ({names[0]} first) is on a chain ahead of another flop")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("fault", choices=["cut-reset", "swap-links", "cut-chain", "unchain-flop"])
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--flop", action="append", help="flop for unchain-flop, by default one that the ECO adds")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    # leave the second stage of the main reset synchronizer without input
    if arguments.fault == "cut-reset":
        names = re.findall(r"^\s*SDFH\S*\s+(\\u_reset_main\.stage2\S*)\s", text, re.M)
        if len(names) != 1:
            sys.exit(f"damage: {len(names)} second stages of u_reset_main found")
        text = connect(text, names[0], "D", "")

    # exchange the scan inputs of a quarter and three quarters down one chain
    elif arguments.fault == "swap-links":
        flops = chain_flops(arguments.netlist, arguments.chain)
        first, second = flops[len(flops) // 4], flops[3 * len(flops) // 4]
        first_net = pin_net(text, first, "SI")[2]
        second_net = pin_net(text, second, "SI")[2]
        text = connect(text, first, "SI", second_net)
        text = connect(text, second, "SI", first_net)

    # take a flop off its chain, so that the flop after it takes the scan input in its place
    elif arguments.fault == "unchain-flop":
        names = [name.lstrip("\\") for name in arguments.flop] if arguments.flop else ECO_FLOPS
        chain, flop, successor = flop_with_successor(arguments.netlist, names)
        print(f"damage: {flop} leaves chain {chain}", flush=True)
        text = connect(text, successor, "SI", pin_net(text, flop, "SI")[2])
        text = connect(text, flop, "SI", "")

    # leave a flop half way down one chain without scan input
    else:
        flops = chain_flops(arguments.netlist, arguments.chain)
        text = connect(text, flops[len(flops) // 2], "SI", "")

    # Write a new file and rename it over the old one, so that a linked copy never writes through to
    # the build it was copied from.
    with open(arguments.netlist + ".damaged", "w") as handle:
        handle.write(text)
    os.replace(arguments.netlist + ".damaged", arguments.netlist)
    print(f"damage: wrote {arguments.netlist}", flush=True)


if __name__ == "__main__":
    main()
