#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# measure_power.py  Workload power by unit and register group
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from collections import Counter, defaultdict

TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SPARE_HEADER = ["name", "cell", "role", "group", "x_um", "y_um", "ties"]
SPARE_ROLES = {"spare_gate", "spare_flop", "tie", "diode"}
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TAIL = "foreach {objects setter}"


class MeasureError(Exception):
    pass


def kind_of(cell):
    patterns = (("scan_flop", r"sg13g2_sdfrbp"), ("flop", r"sg13g2_(dfrbp|dlhq|dllr|dlhr|sdfb)"),
                ("clock_gate", r"sg13g2_(slgcp|lgcp)"), ("buffer", r"sg13g2_buf_"),
                ("inverter", r"sg13g2_inv_"), ("delay", r"sg13g2_dlygate"), ("tie", r"sg13g2_tie"),
                ("macro", r"RM_IHPSG13_"), ("fill", r"sg13g2_(fill|decap)"))
    for kind, pattern in patterns:
        if re.match(pattern, cell):
            return kind
    return "logic"


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_netlist(path):
    """Returns {instance: cell}, {instance: {pin: net}} and the scalar inputs
    of a flat netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        raise MeasureError(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S)
    if len(modules) != 1:
        raise MeasureError(f"{path}: expected one flat module, found {len(modules)}")
    cells = {}
    pins = {}
    inputs = []
    statements = modules[0].split(";")
    for statement in statements[1:]:
        statement = statement.strip()
        scalar = re.match(r"input\s+(\\\S+|[\w$]+)$", statement)
        if scalar:
            inputs.append(plain(scalar.group(1)))
        if not statement or re.match(r"(input|output|inout|wire|supply0|supply1)\b", statement):
            continue
        if statement.startswith("assign"):
            raise MeasureError(f"{path}: assign statements are not handled: {statement[:80]}")
        found = re.match(r"([\w$]+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)$", statement, flags=re.S)
        if not found:
            raise MeasureError(f"{path}: cannot read the statement '{statement[:80]}'")
        cell, name, body = found.groups()
        name = plain(name)
        cells[name] = cell
        pins[name] = {pin: plain(net) for pin, net in
                      re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body)}
    if not cells:
        raise MeasureError(f"{path} holds no cell")
    if not inputs:
        raise MeasureError(f"{path} declares no scalar input")
    return cells, pins, inputs


def read_activity(path):
    """Returns {name: (transitions per second, share of time at 1)}."""
    activity = {}
    try:
        stream = open(path)
    except OSError as error:
        raise MeasureError(f"{path}: {error.strerror}")
    tail = False
    with stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith(ACTIVITY_TAIL):
                tail = True
                break
            found = ACTIVITY_LINE.match(line)
            if not found:
                raise MeasureError(f"{path}:{number}: cannot read '{line[:80]}'")
            try:
                rate, high = float(found.group(2)), float(found.group(3))
            except ValueError:
                raise MeasureError(f"{path}:{number}: '{found.group(2)} {found.group(3)}' is no number pair")
            if rate < 0 or not 0 <= high <= 1:
                raise MeasureError(f"{path}:{number}: activity {rate} {high} out of range")
            activity[found.group(1).replace("\\", "")] = (rate, high)
    if not tail:
        raise MeasureError(f"{path} ends before its section that applies the activity")
    if not activity:
        raise MeasureError(f"{path} holds no activity")
    return activity


def read_power(path, cells):
    """Returns {instance: (internal, switching, leakage, total)} in watts."""
    power = {}
    try:
        stream = open(path)
    except OSError as error:
        raise MeasureError(f"{path}: {error.strerror}")
    with stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != TSV_HEADER:
            raise MeasureError(f"{path}: the header must be {' '.join(TSV_HEADER)}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise MeasureError(f"{path}:{number}: expected 6 fields, found {len(fields)}")
            try:
                values = tuple(float(field) for field in fields[2:])
            except ValueError:
                raise MeasureError(f"{path}:{number}: the power fields are not numbers")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise MeasureError(f"{path}:{number}: the parts do not add up to the total")
            power[plain(fields[0])] = values
            if fields[0] in cells and cells[fields[0]] != fields[1]:
                raise MeasureError(f"{path}:{number}: {fields[0]} is a {cells[fields[0]]} in the netlist")
    missing = [name for name in cells if name not in power]
    if missing:
        raise MeasureError(f"{path} lacks {len(missing)} instances of the netlist, among them {missing[0]}")
    extra = [name for name in power if name not in cells and power[name][3] != 0.0]
    if extra:
        raise MeasureError(f"{path} gives power to {len(extra)} instances outside the netlist, among them {extra[0]}")
    return power


def read_spares(path, cells):
    names = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise MeasureError(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != SPARE_HEADER:
        raise MeasureError(f"{path}: the header must be {', '.join(SPARE_HEADER)} parted by tabs")
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            raise MeasureError(f"{path}:{number}: expected 7 fields, found {len(fields)}")
        name, cell, role, _, x, y, ties = fields
        if role not in SPARE_ROLES:
            raise MeasureError(f"{path}:{number}: unknown role '{role}'")
        try:
            float(x), float(y)
        except ValueError:
            raise MeasureError(f"{path}:{number}: the place '{x} {y}' is not a number pair")
        if cells.get(name) != cell:
            raise MeasureError(f"{path}:{number}: {name} is not a {cell} of the netlist")
        names.add(name)
        for tie in ties.split(","):
            tie = tie.strip()
            if tie and tie != "-":
                if tie not in cells:
                    raise MeasureError(f"{path}:{number}: the tie cell {tie} is not in the netlist")
                names.add(tie)
    if not names:
        raise MeasureError(f"{path} lists no spare cell")
    return names


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
def walk_clocks(cells, pins, inputs):
    """Returns the tree cells {instance: port}, each flop's port and the clock
    gate it sits behind (None when clocked directly)."""
    loads = defaultdict(list)
    for name, connections in pins.items():
        for pin, net in connections.items():
            loads[net].append((name, pin))
    outputs = {"buffer": "X", "delay": "X", "inverter": "Y", "clock_gate": "GCLK"}
    tree, port_of, gate_of = {}, {}, {}
    for port in inputs:
        reached, queue, flops = {}, [(port, None)], {}
        while queue:
            net, gate = queue.pop()
            for name, pin in loads[net]:
                kind = kind_of(cells[name])
                if (kind in ("buffer", "inverter", "delay") and pin == "A") or (kind == "clock_gate" and pin == "CLK"):
                    if name in reached:
                        continue
                    reached[name] = kind
                    next_net = pins[name].get(outputs[kind])
                    if next_net:
                        queue.append((next_net, name if kind == "clock_gate" else gate))
                elif kind in ("scan_flop", "flop") and pin == "CLK":
                    flops[name] = gate
        if flops:
            tree.update({name: port for name in reached})
            port_of.update({name: port for name in flops})
            gate_of.update(flops)
    return tree, port_of, gate_of


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
def register_group(name):
    """u_pruning_array/held_sad[3]$_DFFE_PN1P_ belongs to u_pruning_array/held_sad."""
    base = name.split("$")[0]
    return re.sub(r"(\[\d+\])+$", "", base)


def unit_of(name):
    first = name.split("/")[0]
    return first if "/" in name and first.startswith("u_") else "(top level)"


def activity_key(instance, pin):
    return instance.replace("/", ".") + "." + pin


def main():
    parser = argparse.ArgumentParser(description="Workload power by unit and register group")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of the same run")
    parser.add_argument("--netlist", required=True, help="routed netlist of the same layout")
    parser.add_argument("--spares", help="spare table")
    parser.add_argument("--no-spares", action="store_true", help="the layout has no spare cells")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    if arguments.no_spares == bool(arguments.spares):
        raise MeasureError("give a spare table with --spares, or --no-spares for a layout without spares")

    cells, pins, inputs = read_netlist(arguments.netlist)
    power = read_power(arguments.instances, cells)
    activity = read_activity(arguments.activity)
    spares = read_spares(arguments.spares, cells) if arguments.spares else set()

    tree, port_of, gate_of = walk_clocks(cells, pins, inputs)
    if not port_of:
        raise MeasureError("no flop is reached from a clock port")
    frequency = {}
    for port in set(port_of.values()):
        if port not in activity:
            raise MeasureError(f"the activity has no entry for the clock port {port}")
        frequency[port] = activity[port][0] / 2

    watts = {name: power[name][3] for name in cells}
    total = sum(values[3] for values in power.values())
    if total <= 0:
        raise MeasureError("the total power is not above zero")
    milli = 1e3

    # Clock network
    tree_buffers = sum(watts[name] for name in tree if kind_of(cells[name]) != "clock_gate")
    tree_gates = sum(watts[name] for name in tree if kind_of(cells[name]) == "clock_gate")
    flops = [name for name in cells if kind_of(cells[name]) in ("scan_flop", "flop") and name not in spares]
    if not flops:
        raise MeasureError("no flop found in the netlist")
    flop_power = sum(watts[name] for name in flops)

    # Units
    units = defaultdict(Counter)
    for name in cells:
        unit = unit_of(name)
        units[unit]["cells"] += 1
        units[unit]["total"] += watts[name]
        if name in tree:
            units[unit]["clock"] += watts[name]
        elif name in port_of:
            units[unit]["flops"] += watts[name]

    # Register groups
    groups = defaultdict(list)
    for name in flops:
        groups[register_group(name)].append(name)
    rows = []
    missing_q = 0
    for group, members in groups.items():
        port = port_of.get(members[0])
        if port is None:
            raise MeasureError(f"{members[0]} is reached from no clock port")
        gates = {gate_of.get(name) for name in members}
        cycle_rate = frequency[port]
        shares = []
        for name in members:
            found = activity.get(activity_key(name, "Q"))
            if found is None:
                missing_q += 1
                continue
            shares.append(found[0] / cycle_rate)
        q_share = max(shares) if shares else float("nan")
        gate_share = None
        if None not in gates:
            enabled = []
            for gate in gates:
                found = activity.get(activity_key(gate, "GCLK"))
                if found is None:
                    raise MeasureError(f"the activity has no entry for {gate}/GCLK")
                enabled.append(found[0] / 2 / cycle_rate)
            gate_share = max(enabled)
        clocking = "direct" if gates == {None} else ("gated" if None not in gates else "mixed")
        gate_names = sorted(gate for gate in gates if gate)
        rows.append((group, len(members), sum(watts[name] for name in members), port, clocking,
                     gate_names, q_share, gate_share))
    if missing_q == len(flops):
        raise MeasureError("the activity gives no flop output")
    rows.sort(key=lambda row: -row[2])

    # Report
    out = open(arguments.report, "w")
    figures = []

    def rule(title):
        out.write("\n" + "-" * 78 + "\n" + title + "\n" + "-" * 78 + "\n")

    def figure(name, value):
        figures.append(f"figure {name:<32} {value}")

    out.write(f"instances  {arguments.instances}\nactivity   {arguments.activity}\n"
              f"netlist    {arguments.netlist}\nspares     {arguments.spares or 'none (--no-spares)'}\n")
    for port in sorted(frequency):
        rate, high = activity[port]
        out.write(f"clock      {port} at {frequency[port] / 1e6:.2f} MHz, its port at {rate:.6g} {high:.6g}\n")
    out.write("The activity gives transitions per second and the share of time at 1, so a clock\n"
              "makes two transitions a cycle and is high half the time.\n")

    rule("6.1 Total and clock network")
    spare_power = sum(watts[name] for name in spares)
    lines = [("total", len(power), total),
             ("clock buffers and inverters", sum(1 for name in tree if kind_of(cells[name]) != "clock_gate"), tree_buffers),
             ("clock gates", sum(1 for name in tree if kind_of(cells[name]) == "clock_gate"), tree_gates),
             ("clock network", len(tree), tree_buffers + tree_gates),
             ("flops, whole cell", len(flops), flop_power),
             ("spare cells and their ties", len(spares), spare_power)]
    out.write(f"{'part':<40}{'cells':>9}{'mW':>12}\n")
    for label, count, value in lines:
        out.write(f"{label:<40}{count:>9}{value * milli:>12.3f}\n")
    out.write("The clock network is every buffer, inverter, delay cell and clock gate between a clock port\n"
              "and the flop and SRAM clock pins. The table gives one figure per instance, so the flops'\n"
              "clock pin power stays in their own rows and is not in the clock network.\n")
    figure("power_total_mw", f"{total * milli:.3f}")
    figure("power_clock_network_mw", f"{(tree_buffers + tree_gates) * milli:.3f}")
    figure("power_clock_buffers_mw", f"{tree_buffers * milli:.3f}")
    figure("power_clock_gates_mw", f"{tree_gates * milli:.3f}")
    figure("power_flops_mw", f"{flop_power * milli:.3f}")
    figure("power_spares_mw", f"{spare_power * milli:.3f}")

    rule("6.2 Units")
    out.write(f"{'unit':<28}{'cells':>9}{'total mW':>12}{'flops mW':>12}{'clock mW':>12}{'share':>9}\n")
    for unit, values in sorted(units.items(), key=lambda item: -item[1]["total"]):
        out.write(f"{unit:<28}{values['cells']:>9}{values['total'] * milli:>12.3f}{values['flops'] * milli:>12.3f}"
                  f"{values['clock'] * milli:>12.3f}{100 * values['total'] / total:>8.1f}%\n")
        figure(f"power_unit_{unit.strip('()').replace(' ', '_')}_mw", f"{values['total'] * milli:.3f}")
    out.write("Clock tree cells that the tree builder put at the top level count there.\n")

    rule("6.3 Register groups")
    out.write("Load cycles: for a gated group, the share of cycles in which its clock gate passes a pulse\n"
              "(GCLK transitions over two per clock cycle), an upper bound. For a directly clocked group,\n"
              "the highest share of cycles in which one of its flops changes (Q transitions per clock\n"
              "cycle), a lower bound on the cycles in which the group changes. Power is that of the\n"
              "group's flops alone.\n\n")
    out.write(f"{'register group':<52}{'flops':>6}{'mW':>9}{'clock':>9}{'load':>8}{'q max':>8}  clocking\n")
    for group, count, value, port, clocking, gate_names, q_share, gate_share in rows:
        load = gate_share if clocking == "gated" else q_share
        gate_text = clocking if not gate_names else f"{clocking} ({gate_names[0]}{', ...' if len(gate_names) > 1 else ''})"
        out.write(f"{group:<52}{count:>6}{value * milli:>9.3f}{port:>9}{load:>8.4f}{q_share:>8.4f}  {gate_text}\n")
    gated_flops = sum(1 for name in flops if gate_of.get(name))
    gates = {gate_of[name] for name in flops if gate_of.get(name)}
    out.write(f"\n{len(rows)} groups, {len(flops)} flops, {gated_flops} behind {len(gates)} clock gates\n")
    figure("register_groups", len(rows))
    figure("flops", len(flops))
    figure("gated_flops", gated_flops)
    figure("clock_gates_with_flops", len(gates))
    if missing_q:
        out.write(f"{missing_q} flops have no Q activity and count in no load share.\n")

    rule("Figures")
    out.write("\n".join(figures) + "\n")
    out.close()
    print("\n".join(figures))
    print(f"measure_power: report in {arguments.report}")


if __name__ == "__main__":
    try:
        main()
    except MeasureError as error:
        sys.exit(f"measure_power: FAIL {error}")
