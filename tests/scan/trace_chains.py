#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# trace_chains.py  Scan chains traced through a stitched netlist
# ----------------------------------------------------------------------------
"""Follow every scan chain of a flat gate-level netlist from its scan_in port
to its scan_out port and write the chain lengths for the shift testbench.

A chain may pass through buffers and inverters. The trace fails when a chain
forks, loops, ends anywhere but its own scan_out, when a scan_out is reached
from more than one place or driven by anything but its chain's last flop,
when a scan flop is on no chain, or when the lengths and end flops differ
from the layout's chain report."""

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
# Output pins of the kit's cells
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO"}

PASS_THROUGH = {
    # cell pattern: (input pin, output pin, inverting)
    r"^sg13g2_buf_\d+$": ("A", "X", False),
    r"^sg13g2_dlygate\w+$": ("A", "X", False),
    r"^sg13g2_inv_\d+$": ("A", "Y", True),
    # scan_out gates, opened by scan_mode
    r"^sg13g2_and2_\d+$": ("A", "X", False),
}

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", re.M)


def bare(name):
    """Escaped identifier without its backslash."""
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        module_end = text.find("endmodule")
        if "module " not in text or module_end < 0:
            raise SystemExit(f"trace: {path} holds no module")
        self.cells = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.sources = {}
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            if cell in ("module", "assign", "input", "output", "wire"):
                continue
            pins = {pin: bare(net) for pin, net in PIN.findall(body)}
            name = bare(name)
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if net:
                    self.loads[net].append((name, pin))
                if net and (pin in OUTPUT_PINS or pin.startswith("A_DOUT")):
                    self.drivers[net].append((name, pin))
        # An output port driven by another net is written as an assign.
        self.alias = defaultdict(list)
        for target, source in ASSIGN.findall(text):
            self.alias[bare(source)].append(bare(target))
            self.sources[bare(target)] = bare(source)

    def driver(self, net):
        """The one flop that drives net through buffers and inverters, or an
        error naming what else drives it."""
        while True:
            net = self.sources.get(net, net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, f"{net} has {len(drivers)} drivers"
            name, pin = drivers[0]
            cell, pins = self.cells[name]
            through = self.pass_through(cell)
            if through and pin == through[1]:
                net = pins.get(through[0], "")
                continue
            if SCAN_FLOP.match(cell) and pin == "Q":
                return name, ""
            return None, f"{net} is driven by {cell} {name}"

    def pass_through(self, cell):
        for pattern, pins in PASS_THROUGH.items():
            if re.match(pattern, cell):
                return pins
        return None

    def reach(self, net):
        """Scan inputs and scan_out ports fed by net through buffers and
        inverters, each with the number of inversions on the way."""
        found_scan = []
        found_ports = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            port = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if port:
                found_ports.append((int(port.group(1)), inversions))
            for target in self.alias.get(current, []):
                stack.append((target, inversions))
            for name, pin in self.loads.get(current, []):
                cell, pins = self.cells[name]
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    found_scan.append((name, inversions))
                    continue
                through = self.pass_through(cell)
                if through and pin == through[0] and through[1] in pins:
                    stack.append((pins[through[1]], inversions + through[2]))
        return found_scan, found_ports


def trace(netlist, chains):
    """Return [(length, inversions, first, last)] for each chain, or raise."""
    results = []
    on_chain = {}
    port_sources = defaultdict(list)
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        flops = []
        inversions = 0
        while True:
            scans, ports = netlist.reach(net)
            for port, port_inversions in ports:
                port_sources[port].append((chain, len(flops)))
            if len(scans) > 1:
                raise ValueError(f"chain {chain} forks after {len(flops)} flops into "
                                 + ", ".join(name for name, _ in scans[:4]))
            if not scans:
                if not ports:
                    raise ValueError(f"chain {chain} is cut after {len(flops)} flops "
                                     f"({flops[-1] if flops else net}) and reaches no scan_out")
                own = [p for p in ports if p[0] == chain]
                if not own:
                    raise ValueError(f"chain {chain} ends at scan_out[{ports[0][0]}]")
                inversions += own[0][1]
                break
            if ports:
                raise ValueError(f"chain {chain} reaches scan_out[{ports[0][0]}] after "
                                 f"{len(flops)} flops and goes on")
            name, step_inversions = scans[0]
            if name in on_chain:
                raise ValueError(f"chain {chain} meets {name} of chain {on_chain[name]} again")
            on_chain[name] = chain
            flops.append(name)
            inversions += step_inversions
            cell, pins = netlist.cells[name]
            net = pins.get("Q")
            if not net:
                raise ValueError(f"chain {chain}: {name} has no Q net")
        results.append((len(flops), inversions % 2, flops[0] if flops else "", flops[-1] if flops else ""))

    for port, sources in sorted(port_sources.items()):
        if len(sources) != 1:
            raise ValueError(f"scan_out[{port}] is reached from {len(sources)} places")
    for chain, (_, _, _, last) in enumerate(results):
        flop, problem = netlist.driver(f"scan_out[{chain}]")
        if flop != last:
            raise ValueError(f"scan_out[{chain}] is not driven by the chain's last flop {last}: "
                             + (problem or f"it comes from {flop}"))
    scan_flops = [name for name, (cell, _) in netlist.cells.items() if SCAN_FLOP.match(cell)]
    missing = [name for name in scan_flops if name not in on_chain]
    if missing:
        raise ValueError(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    return results


def read_report(path):
    """Chain number: (flops, first, last) from the layout's chain report."""
    report = {}
    for line in open(path):
        match = re.match(r"^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+\.\.\s+(\S+)\s*$", line)
        if match:
            chain, _, flops, first, last = match.groups()
            report[int(chain)] = (int(flops), first.replace("\\", ""), last.replace("\\", ""))
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--report", help="the layout's chain report")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--lengths", help="write lengths here, one hex word a chain")
    parser.add_argument("--inversions", help="write inversion parity here, one a chain")
    parser.add_argument("--from-report", action="store_true",
                        help="take the lengths from the report alone, without a trace")
    arguments = parser.parse_args()

    report = read_report(arguments.report) if arguments.report else {}
    if arguments.report and sorted(report) != list(range(arguments.chains)):
        print(f"TRACE FAIL: the report lists chains {sorted(report)}")
        return 1

    if arguments.from_report:
        results = [(report[c][0], 0, report[c][1], report[c][2]) for c in range(arguments.chains)]
    else:
        try:
            results = trace(Netlist(arguments.netlist), arguments.chains)
        except ValueError as error:
            print(f"TRACE FAIL: {error}")
            return 1

    status = 0
    print(f"{'chain':<6} {'flops':>6} {'inverted':>8}  first .. last")
    for chain, (length, inversions, first, last) in enumerate(results):
        print(f"{chain:<6} {length:>6} {inversions:>8}  {first} .. {last}")
        if chain in report and report[chain] != (length, first, last):
            print(f"TRACE FAIL: chain {chain} differs from the report: {report[chain]}")
            status = 1
    print(f"{'total':<6} {sum(r[0] for r in results):>6}")

    if arguments.lengths:
        with open(arguments.lengths, "w") as out:
            out.writelines(f"{r[0]:x}\n" for r in results)
    if arguments.inversions:
        with open(arguments.inversions, "w") as out:
            out.writelines(f"{r[1]:x}\n" for r in results)
    if status == 0 and not arguments.from_report:
        print(f"TRACE PASS: {len(results)} chains, every scan flop on one")
    return status


if __name__ == "__main__":
    sys.exit(main())
