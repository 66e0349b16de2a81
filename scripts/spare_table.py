#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_table.py  Spare cell table and check from a DEF
# ----------------------------------------------------------------------------
import argparse
import re
import sys

PREFIX = "spare_"
GROUP = re.compile(r"^spare_(g\d+|cfg)_")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(.*?)(?:;|$)")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?")
PIN = re.compile(r"\( (\S+) (\S+) \)")

# Pins of a spare flop that are not tied: clock, scan enable and scan data
FLOP_OPEN = {"CLK", "SCE", "SCD"}
OUTPUTS = {"Y", "X", "Q", "L_LO", "L_HI"}
HEADER = ["name", "cell", "role", "group", "x_um", "y_um", "ties"]


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def read_def(path):
    units = 1000.0
    cells = {}
    pins = {}
    section = None
    net = None
    wiring = False
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match and match.group(1).startswith(PREFIX):
                    name, master, rest = match.groups()
                    place = PLACEMENT.search(rest)
                    status, x, y, orient = place.groups() if place else ("UNPLACED", None, None, None)
                    cells[name] = {
                        "cell": master, "status": status, "orient": orient,
                        "x": int(x) / units if x else None, "y": int(y) / units if y else None,
                    }
            else:
                words = line.strip()
                if words.startswith("- "):
                    _, net, words = (words.split(None, 2) + [""])[:3]
                    wiring = False
                    pins[net] = []
                if net is None:
                    continue
                if not wiring:
                    head = words.split("+", 1)
                    pins[net].extend(PIN.findall(head[0]))
                    wiring = len(head) > 1
                if words.endswith(";"):
                    net = None
    return cells, pins


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def role_of(name, master):
    if master.startswith(("sg13g2_tielo", "sg13g2_tiehi")):
        return "tie"
    if master == "sg13g2_antennanp":
        return "diode"
    if master.startswith("sg13g2_sdf"):
        return "spare_flop"
    return "spare_gate"


def build_table(cells, pins):
    # Each net's tie, and the spare pins that it feeds
    feeds = {}
    connections = {name: {} for name in cells}
    for net, members in pins.items():
        for inst, pin in members:
            if inst in connections:
                connections[inst][pin] = net
        drivers = [inst for inst, pin in members if inst in cells and cells[inst]["cell"].startswith("sg13g2_tie")]
        if drivers:
            feeds[net] = drivers
    rows = []
    for name in sorted(cells):
        cell = cells[name]
        group = GROUP.match(name)
        ties = sorted({tie for pin, net in connections[name].items()
                       if pin not in OUTPUTS for tie in feeds.get(net, [])})
        rows.append({
            "name": name, "cell": cell["cell"], "role": role_of(name, cell["cell"]),
            "group": group.group(1) if group else "-",
            "x_um": "-" if cell["x"] is None else f"{cell['x']:.3f}",
            "y_um": "-" if cell["y"] is None else f"{cell['y']:.3f}",
            "ties": ",".join(ties) or "-",
        })
    return rows, connections, feeds


def write_table(rows, path):
    with open(path, "w") as out:
        out.write("\t".join(HEADER) + "\n")
        for row in rows:
            out.write("\t".join(row[key] for key in HEADER) + "\n")


def read_lefs(paths):
    areas = {}
    inputs = {}
    macro = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                inputs[macro] = set()
            elif words[:1] == ["SIZE"] and macro:
                areas[macro] = float(words[1]) * float(words[3])
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "INPUT"] and macro and pin:
                inputs[macro].add(pin)
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                pin = None
    return areas, inputs


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# Every spare fixed, every input of a spare gate and every data and reset
# input of a spare flop on a spare tie (the inputs from the LEF views), every
# tie feeding spares alone, the flops of one cell, and every spare that an
# earlier stage had fixed still there with its cell, place and orientation.
def check(cells, pins, rows, connections, feeds, references, flop, inputs):
    misses = []
    if not cells:
        misses.append("no spare cell in the DEF")
    for row in rows:
        name, role = row["name"], row["role"]
        status = cells[name]["status"]
        if status != "FIXED":
            misses.append(f"{name} is {status}, not FIXED")
        if role not in ("spare_gate", "spare_flop"):
            continue
        if row["cell"] not in inputs:
            misses.append(f"{name}: {row['cell']} is in no LEF given")
            continue
        for pin in sorted(inputs[row["cell"]]):
            net = connections[name].get(pin)
            if role == "spare_flop" and pin in FLOP_OPEN:
                if net is None:
                    misses.append(f"{name}/{pin} is open")
            elif net not in feeds:
                misses.append(f"{name}/{pin} is on {net or 'no net'}, not on a spare tie")
    for net, ties in feeds.items():
        for inst, pin in pins[net]:
            if not inst.startswith(PREFIX):
                misses.append(f"spare tie {ties[0]} feeds {inst}/{pin}")
    for row in rows:
        if row["role"] == "spare_flop" and flop and row["cell"] != flop:
            misses.append(f"{row['name']} is {row['cell']}, not {flop}")
    for path in references:
        earlier, _ = read_def(path)
        for name, before in earlier.items():
            after = cells.get(name)
            if after is None:
                misses.append(f"{name} of {path} is gone")
            elif before["status"] != "FIXED":
                continue
            elif after["cell"] != before["cell"]:
                misses.append(f"{name} is {after['cell']}, {before['cell']} in {path}")
            elif (after["x"], after["y"], after["orient"]) != (before["x"], before["y"], before["orient"]):
                misses.append(f"{name} moved from ({before['x']}, {before['y']}) {before['orient']} in {path} "
                              f"to ({after['x']}, {after['y']}) {after['orient']}")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Spare cell table and check from a DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--out", help="TSV table to write")
    parser.add_argument("--marks", help="file of spare cell names for the layout picture")
    parser.add_argument("--lef", action="append", default=[], help="LEF with cell sizes, for the areas")
    parser.add_argument("--check", action="store_true", help="check the spares and fail on any miss")
    parser.add_argument("--since", action="append", default=[], help="earlier DEF whose fixed spares must stand")
    parser.add_argument("--flop", help="the one cell of every spare flop")
    arguments = parser.parse_args()

    cells, pins = read_def(arguments.def_file)
    rows, connections, feeds = build_table(cells, pins)
    if arguments.out:
        write_table(rows, arguments.out)
    if arguments.marks:
        with open(arguments.marks, "w") as marks:
            for row in rows:
                if row["role"] != "tie":
                    marks.write(row["name"] + "\n")

    count = {}
    for row in rows:
        count[row["role"]] = count.get(row["role"], 0) + 1
    groups = {row["group"] for row in rows if row["group"].startswith("g")}
    flops = {}
    for row in rows:
        if row["role"] == "spare_flop":
            flops[row["group"] == "cfg"] = flops.get(row["group"] == "cfg", 0) + 1
    print(f"spares: {len(groups)} groups, {count.get('spare_gate', 0)} gates, "
          f"{flops.get(False, 0)} core_clk and {flops.get(True, 0)} cfg_clk flops, "
          f"{count.get('diode', 0)} diodes, {count.get('tie', 0)} ties")
    areas, inputs = read_lefs(arguments.lef)
    if areas:
        logic = sum(areas[row["cell"]] for row in rows if row["role"] != "tie")
        ties = sum(areas[row["cell"]] for row in rows if row["role"] == "tie")
        print(f"spares: {logic:.0f} um2 of spare cells, {ties:.0f} um2 of ties")

    if arguments.check:
        misses = check(cells, pins, rows, connections, feeds, arguments.since, arguments.flop, inputs)
        for miss in misses[:40]:
            print(f"MISS {miss}")
        if len(misses) > 40:
            print(f"MISS and {len(misses) - 40} more")
        print(f"SPARE-CHECK {'FAIL' if misses else 'PASS'}: {len(rows)} spare cells, {len(misses)} misses")
        return 1 if misses else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
