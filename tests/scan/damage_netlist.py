#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# damage_netlist.py  Netlist copy with a cut or crossed scan chain
# ----------------------------------------------------------------------------
"""Copy a stitched netlist with one scan fault put in. A cut ties the scan
input of the middle flop of a chain low. A cross swaps the scan inputs of
two flops at different places in two chains, so that both chains change
length. The shift check must fail on either copy."""

import argparse
import re
import sys

from trace_chains import Netlist, trace


def flop_at(netlist, chain, position):
    """Name of the flop at a position (from 1) of a chain."""
    net = f"scan_in[{chain}]"
    for _ in range(position):
        scans, _ = netlist.reach(net)
        flop = scans[0][0]
        net = netlist.cells[flop][1]["Q"]
    return flop


def instance_span(text, name):
    """Start and end of an instance's connection list in the text."""
    written = name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "
    start = text.find(" " + written + " (")
    if start < 0:
        start = text.find(" " + written + "(")
    if start < 0:
        raise SystemExit(f"damage: {name} not found in the text")
    return start, text.find(");", start)


def scan_input(text, name):
    start, end = instance_span(text, name)
    match = re.search(r"\.SCD\(([^()]*)\)", text[start:end])
    if not match:
        raise SystemExit(f"damage: {name} has no SCD pin")
    return start + match.start(1), start + match.end(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("damaged")
    parser.add_argument("--fault", choices=["cut", "cross"], default="cut")
    parser.add_argument("--chain", type=int, default=7)
    parser.add_argument("--other-chain", type=int, default=11)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    chains = trace(netlist, 16)
    text = open(arguments.netlist).read()
    length = chains[arguments.chain][0]

    if arguments.fault == "cut":
        position = length // 2 + 1
        victim = flop_at(netlist, arguments.chain, position)
        first, last = scan_input(text, victim)
        text = text[:first] + "1'b0" + text[last:]
        print(f"damage: chain {arguments.chain} cut at flop {position} of {length}, "
              f"{victim} scan input tied low")
    else:
        other_length = chains[arguments.other_chain][0]
        position = length // 3
        other_position = 2 * other_length // 3
        victim = flop_at(netlist, arguments.chain, position)
        other = flop_at(netlist, arguments.other_chain, other_position)
        spans = sorted([scan_input(text, victim), scan_input(text, other)])
        (first_a, last_a), (first_b, last_b) = spans
        net_a = text[first_a:last_a]
        net_b = text[first_b:last_b]
        text = text[:first_a] + net_b + text[last_a:first_b] + net_a + text[last_b:]
        print(f"damage: scan inputs of {victim} (chain {arguments.chain} flop {position}) and "
              f"{other} (chain {arguments.other_chain} flop {other_position}) swapped; lengths "
              f"become {position - 1 + other_length - other_position + 1} and "
              f"{other_position - 1 + length - position + 1}")

    with open(arguments.damaged, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
