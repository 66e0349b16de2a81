#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_patch.py  Functional patch between two synthesized netlists
# ----------------------------------------------------------------------------
"""Compare the start and the patched netlist endpoint by endpoint and write
the patch that the ECO stage applies to the routed database.

An endpoint is an input pin of a register, clock gate or SRAM, or an output
port. Its logic cone is hashed down to register outputs, SRAM outputs and
input ports, which carry their instance or port names in both netlists, so
gate names never matter. An endpoint whose hash differs, or that is new,
gets the patched netlist's cone.
"""

import argparse
import collections
import hashlib
import random
import re
import sys
import tkinter

VECTORS = 1 << 14
MASK = (1 << VECTORS) - 1
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl|s?lgcp)")


def read_dump(path):
    """Instances, ports and the driver of every net from a flat dump."""
    tcl = tkinter.Tcl()
    instances = collections.OrderedDict()
    ports = {}
    drivers = {}
    current = None
    with open(path) as dump:
        for line in dump:
            fields = tcl.splitlist(line.strip())
            if not fields:
                continue
            kind = fields[0]
            if kind == "port":
                name, direction, net = fields[1:4]
                ports[name] = (direction, net)
                if direction == "INPUT" and net:
                    drivers[net] = ("port", name, None)
            elif kind == "inst":
                name, master, what = fields[1:4]
                current = {"master": master, "macro": what == "macro", "pins": []}
                instances[name] = current
            elif kind == "pin":
                pin, direction, net = fields[1:4]
                current["pins"].append((pin, direction, net))
                if direction == "OUTPUT":
                    drivers[net] = ("inst", current_name(instances), pin)
            else:
                raise SystemExit(f"eco patch: unknown line in {path}: {line.strip()}")
    return instances, ports, drivers


def current_name(instances):
    return next(reversed(instances))


def is_boundary(instance):
    return instance["macro"] or SEQUENTIAL.match(instance["master"]) is not None


def read_functions(path):
    """Output functions of the library's cells, as Python expressions."""
    functions = {}
    cell = None
    pin = None
    with open(path) as library:
        for line in library:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell:
                text = match.group(1)
                text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
                functions[(cell, pin)] = text
    return functions


class Netlist:
    def __init__(self, path):
        self.instances, self.ports, self.drivers = read_dump(path)
        self.hashes = {}
        self.values = {}

    def net_value(self, start, functions, boundary_value):
        """Bit-parallel value of a net for random boundary values."""
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            reference = self.source(net)
            if reference is not None:
                self.values[net] = boundary_value(reference)
                stack.pop()
                continue
            kind, name, pin = self.drivers[net]
            instance = self.instances[name]
            inputs = [(p, n) for p, d, n in instance["pins"] if d == "INPUT"]
            missing = [n for p, n in inputs if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = functions.get((instance["master"], pin))
            if function is None:
                master = instance["master"]
                if master.startswith("sg13g2_tiehi"):
                    function = "-1"
                elif master.startswith("sg13g2_tielo"):
                    function = "0"
                else:
                    raise SystemExit(f"eco patch: no function for {master} pin {pin}")
            variables = {p: self.values[n] for p, n in inputs}
            self.values[net] = eval(function, {}, {"v": variables}) & MASK
            stack.pop()
        return self.values[start]

    def source(self, net):
        """Boundary reference of a net, or None if a gate drives it."""
        driver = self.drivers.get(net)
        if driver is None:
            return ("none", net)
        kind, name, pin = driver
        if kind == "port":
            return ("port", name)
        if is_boundary(self.instances[name]):
            return ("q", name, pin)
        return None

    def net_hash(self, start):
        """Structural hash of a net's cone, without recursion."""
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.hashes:
                stack.pop()
                continue
            reference = self.source(net)
            if reference is not None:
                self.hashes[net] = "|".join(reference)
                stack.pop()
                continue
            kind, name, pin = self.drivers[net]
            instance = self.instances[name]
            inputs = sorted((p, n) for p, d, n in instance["pins"] if d == "INPUT")
            missing = [n for p, n in inputs if n not in self.hashes]
            if missing:
                stack.extend(missing)
                continue
            text = instance["master"] + ":" + pin + "(" + ",".join(
                p + "=" + self.hashes[n] for p, n in inputs) + ")"
            self.hashes[net] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.hashes[start]

    def endpoints(self):
        """Hash of every endpoint pin and output port."""
        result = {}
        for name, instance in self.instances.items():
            if not is_boundary(instance):
                continue
            for pin, direction, net in instance["pins"]:
                if direction == "INPUT":
                    result[(name, pin)] = self.net_hash(net)
        for name, (direction, net) in self.ports.items():
            if direction == "OUTPUT" and net:
                result[("port", name)] = self.net_hash(net)
        return result

    def trace_buffers(self, net):
        """Follows buffers back from a net to the first other driver."""
        while True:
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "port":
                return net, driver
            instance = self.instances[driver[1]]
            if not re.match(r"^sg13g2_buf_", instance["master"]):
                return net, driver
            net = [n for p, d, n in instance["pins"] if d == "INPUT"][0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--start", required=True, help="dump of the start netlist")
    parser.add_argument("--patched", required=True, help="dump of the patched netlist")
    parser.add_argument("--patch", required=True, help="patch for the ECO stage")
    parser.add_argument("--report", required=True, help="summary of the patch")
    parser.add_argument("--liberty", required=True, help="cell functions")
    parser.add_argument("--max-cells", type=int, default=1500)
    arguments = parser.parse_args()

    start = Netlist(arguments.start)
    patched = Netlist(arguments.patched)
    start_endpoints = start.endpoints()
    patched_endpoints = patched.endpoints()

    removed = sorted(set(start_endpoints) - set(patched_endpoints))
    new_registers = [name for name, instance in patched.instances.items()
                     if is_boundary(instance) and name not in start.instances]
    restructured = sorted(key for key, value in patched_endpoints.items()
                          if key in start_endpoints and start_endpoints[key] != value)

    # A cone that synthesis only restructured computes the same function.
    # Random values on the boundary, the same for both netlists, tell the
    # changed ones apart; the proof of the patched layout confirms the rest.
    functions = read_functions(arguments.liberty)

    def boundary_value(reference):
        if reference[0] == "none":
            return 0
        seed = hashlib.sha256("|".join(reference).encode()).digest()
        return random.Random(seed).getrandbits(VECTORS)

    def endpoint_net(netlist, key):
        if key[0] == "port":
            return netlist.ports[key[1]][1]
        return {p: n for p, d, n in netlist.instances[key[0]]["pins"]}[key[1]]

    changed = [key for key in patched_endpoints if key not in start_endpoints]
    for key in restructured:
        if (start.net_value(endpoint_net(start, key), functions, boundary_value)
                != patched.net_value(endpoint_net(patched, key), functions, boundary_value)):
            changed.append(key)
    changed.sort()
    problems = []
    for key in removed:
        problems.append(f"endpoint {key[0]}/{key[1]} is gone from the patched netlist")
    for name in new_registers:
        if patched.instances[name]["macro"] or not re.match(r"^sg13g2_dfrbpq?_\d$",
                                                            patched.instances[name]["master"]):
            problems.append(f"new instance {name} is a {patched.instances[name]['master']}")

    # Clock and reset of the new registers are wired by the ECO stage from
    # the database's own trees; anything else on them is refused.
    clocks = {}
    resets = {}
    for name in new_registers:
        pins = {p: n for p, d, n in patched.instances[name]["pins"]}
        net, driver = patched.trace_buffers(pins["CLK"])
        if driver is None or driver[0] != "port":
            problems.append(f"{name} is clocked from {driver}, not from a clock port")
        else:
            clocks[name] = driver[1]
        reset_hash = patched.net_hash(pins["RESET_B"])
        peers = [other for (other, pin), value in start_endpoints.items()
                 if pin == "RESET_B" and value == reset_hash and other in patched.instances
                 and other not in new_registers]
        if not peers:
            problems.append(f"{name} has a reset that no start register shares")
        resets[name] = peers
    for key in changed:
        if key[0] in new_registers or key[0] == "port":
            continue
        if key[1] not in ("D",):
            problems.append(f"endpoint {key[0]}/{key[1]} changed, which the ECO does not carry")

    # Cones of the changed data pins, down to the boundary
    cone = collections.OrderedDict()
    net_names = {}
    roots = [(name, pin) for name, pin in changed
             if name != "port" and not (name in new_registers and pin in ("CLK", "RESET_B"))]
    pending = []
    for name, pin in roots:
        pins = {p: n for p, d, n in patched.instances[name]["pins"]}
        pending.append(pins[pin])
    for name, pin in changed:
        if name == "port":
            problems.append(f"output port {pin} changed, which the ECO does not carry")
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if patched.source(net) is not None:
            continue
        kind, gate, pin = patched.drivers[net]
        if gate in cone:
            continue
        cone[gate] = patched.instances[gate]
        for p, d, n in cone[gate]["pins"]:
            if d == "INPUT":
                pending.append(n)

    def reference(net):
        source = patched.source(net)
        if source is None:
            if net not in net_names:
                net_names[net] = f"eco_net_{len(net_names)}"
            return ["net", net_names[net]]
        if source[0] == "none":
            problems.append(f"net {net} of the cone has no driver")
            return ["none"]
        if source[0] == "q" and source[1] in new_registers:
            return ["new", source[1], source[2]]
        return list(source)

    lines = []
    for index, (gate, instance) in enumerate(cone.items()):
        connections = []
        for p, d, n in instance["pins"]:
            connections.extend([p, reference(n)])
        scope = gate.rsplit("/", 1)[0] + "/" if "/" in gate else ""
        lines.append(["cell", f"{scope}eco_cell_{index}", instance["master"], gate, connections])
    for name in new_registers:
        instance = patched.instances[name]
        pins = {p: n for p, d, n in instance["pins"]}
        lines.append(["register", name, instance["master"], clocks.get(name, ""),
                      resets.get(name, []), ["D", reference(pins["D"])]])
    for name, pin in roots:
        if name in new_registers:
            continue
        pins = {p: n for p, d, n in patched.instances[name]["pins"]}
        lines.append(["endpoint", name, pin, reference(pins[pin])])

    masters = collections.Counter(instance["master"] for instance in cone.values())
    with open(arguments.report, "w") as report:
        report.write(f"start endpoints      {len(start_endpoints)}\n")
        report.write(f"patched endpoints    {len(patched_endpoints)}\n")
        report.write(f"new registers        {len(new_registers)}\n")
        report.write(f"restructured         {len(restructured)}\n")
        report.write(f"changed endpoints    {len(changed)}\n")
        report.write(f"cone cells           {len(cone)}\n")
        report.write(f"cells to add         {len(cone) + len(new_registers)}\n")
        report.write("\nchanged endpoints of start registers\n")
        for name, pin in changed:
            if name not in new_registers:
                report.write(f"  {name}/{pin}\n")
        report.write("\nnew registers\n")
        for name in new_registers:
            report.write(f"  {name} {patched.instances[name]['master']} clock {clocks.get(name)}"
                         f" reset peers {len(resets.get(name, []))}\n")
        report.write("\ncone cells by master\n")
        for master, count in sorted(masters.items()):
            report.write(f"  {master:24s} {count}\n")
        for problem in problems:
            report.write(f"PROBLEM {problem}\n")

    with open(arguments.patch, "w") as patch:
        patch.write("# Generated by scripts/eco_patch.py from the two netlists' dumps\n")
        for line in lines:
            patch.write(" ".join(tcl_word(item) for item in line) + "\n")

    total = len(cone) + len(new_registers)
    print(f"eco patch: {len(new_registers)} new registers, {len(changed)} changed endpoints, "
          f"{len(cone)} cone cells, {total} cells to add")
    for problem in problems:
        print(f"eco patch: PROBLEM {problem}")
    if problems:
        return 1
    if total > arguments.max_cells:
        print(f"eco patch: {total} cells exceed the limit of {arguments.max_cells}")
        return 1
    if total == 0:
        print("eco patch: the netlists do not differ")
        return 1
    return 0


def tcl_word(item):
    """A Tcl list element; names hold no braces, so braces quote them."""
    if isinstance(item, list):
        return "{" + " ".join(tcl_word(element) for element in item) + "}"
    text = str(item)
    if "{" in text or "}" in text or text.endswith("\\"):
        raise SystemExit(f"eco patch: {text} cannot be quoted")
    return "{" + text + "}"


if __name__ == "__main__":
    sys.exit(main())
