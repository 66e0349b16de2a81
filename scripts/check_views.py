#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py  Hand-off views held to one another
# ----------------------------------------------------------------------------
"""Check the hand-off views of motion_estimator against each other.

    check_views.py [--views DIR] [--gds FILE] [--config TOML]
    check_views.py --selftest [--views DIR] [--gds FILE] [--config TOML]

Each finding is printed on a line of its own, starting with MISS. Any miss,
and any file or line that cannot be read, exits 1.
"""

import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib

DESIGN = "motion_estimator"
CORNERS = ("slow", "typ", "fast")
MODE = "func"

# Edges and clocks of the ports, by name pattern, first match wins
PORT_EDGES = (
    ("fill_*", "north"),
    ("cur_*", "west"),
    ("res_*", "east"),
    ("axi_*", "south"),
    ("core_clk", "south"),
    ("cfg_clk", "south"),
    ("core_rst_n", "south"),
    ("cfg_rst_n", "south"),
    ("scan_*", "south"),
)
# Scan chain 15 is the one on cfg_clk.
PORT_CLOCKS = (
    ("axi_*", "cfg_clk"),
    ("cfg_rst_n", "cfg_clk"),
    ("scan_in[[]15[]]", "cfg_clk"),
    ("scan_out[[]15[]]", "cfg_clk"),
    ("*", "core_clk"),
)
CLOCK_PORTS = ("core_clk", "cfg_clk")

# Every scan_out passes an AND with scan_mode, which the func mode holds
# at 0, so the func view has no arc to them.
CONSTANT_OUTPUTS = ("scan_out*",)

# Supply pins, and the layers that the abstract must obstruct
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
OBSTRUCTED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
# Largest share of a layer that the cuts around the pins may leave open
OPEN_SHARE = 0.001

# Nominal conditions of the kit's libraries at each corner (V, C)
CORNER_CONDITIONS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}

UNIT_TOLERANCE = 0.0005


class Unreadable(Exception):
    pass


def match(name, table):
    for pattern, value in table:
        if fnmatch.fnmatchcase(name, pattern):
            return value
    return None


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_netlist_ports(path):
    ports = {}
    in_top = False
    with open(path) as source:
        for line in source:
            if re.match(rf"\s*module\s+{DESIGN}\b", line):
                in_top = True
                continue
            if not in_top:
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            found = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", line)
            if not found:
                if re.match(r"\s*(input|output|inout)\b", line):
                    raise Unreadable(f"{path}: cannot read the port line '{line.strip()}'")
                continue
            direction, high, low, name = found.groups()
            if high is None:
                ports[name] = direction
            else:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise Unreadable(f"{path}: no ports of module {DESIGN}")
    return ports


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef(path):
    macro = {"size": None, "pins": {}, "obs": {}}
    pin = None
    section = None
    layer = None
    in_macro = False
    with open(path) as source:
        for number, raw in enumerate(source, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            where = f"{path}:{number}"
            if words[0] == "MACRO":
                in_macro = words[1] == DESIGN
                continue
            if not in_macro:
                continue
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "DIRECTION" and section == "pin":
                pin["direction"] = words[1].lower()
            elif words[0] == "USE" and section == "pin":
                pin["use"] = words[1]
            elif words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "RECT":
                try:
                    box = tuple(float(value) for value in words[1:5])
                except ValueError:
                    raise Unreadable(f"{where}: cannot read '{line}'")
                if layer is None:
                    raise Unreadable(f"{where}: RECT without a layer")
                if section == "pin":
                    pin["shapes"].append((layer, box))
                elif section == "obs":
                    macro["obs"].setdefault(layer, []).append(box)
            elif words[0] == "END" and len(words) == 2 and words[1] == DESIGN:
                in_macro = False
            elif words[0] == "END" and section == "pin" and pin is not None and len(words) == 2 \
                    and macro["pins"].get(words[1]) is pin:
                section = None
                layer = None
            elif words[0] == "END" and section == "obs" and len(words) == 1:
                section = None
                layer = None
    if macro["size"] is None:
        raise Unreadable(f"{path}: no SIZE of MACRO {DESIGN}")
    return macro


def box_edge(box, size):
    x1, y1, x2, y2 = box
    width, height = size
    edges = []
    if abs(y1) < UNIT_TOLERANCE:
        edges.append("south")
    if abs(y2 - height) < UNIT_TOLERANCE:
        edges.append("north")
    if abs(x1) < UNIT_TOLERANCE:
        edges.append("west")
    if abs(x2 - width) < UNIT_TOLERANCE:
        edges.append("east")
    return edges[0] if len(edges) == 1 else "none"


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covered_area(boxes):
    """Area of the union of boxes, by slabs between their y edges."""
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0.0
    for low, high in zip(ys, ys[1:]):
        spans = sorted((box[0], box[2]) for box in boxes if box[1] <= low and box[3] >= high)
        length = 0.0
        reach = None
        for start, end in spans:
            if reach is None or start > reach:
                length += end - start
                reach = end
            elif end > reach:
                length += end - reach
                reach = end
        area += length * (high - low)
    return area


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text, path):
    position = 0
    while True:
        found = TOKEN.match(text, position)
        if not found or found.end() == position:
            if text[position:].strip():
                raise Unreadable(f"{path}: cannot read the Liberty near '{text[position:position + 40]}'")
            return
        position = found.end()
        comment, string, punctuation, continuation, word = found.groups()
        if comment or continuation:
            continue
        yield string[1:-1] if string is not None else (punctuation or word)


def parse_liberty(path):
    """Groups as {"type", "args", "attrs", "groups"}; complex attributes as lists."""
    with open(path) as source:
        stream = list(tokens(source.read(), path))
    position = 0

    def group_body():
        nonlocal position
        attrs, groups = {}, []
        while position < len(stream):
            word = stream[position]
            if word == "}":
                position += 1
                return attrs, groups
            name = word
            position += 1
            if position >= len(stream):
                break
            if stream[position] == ":":
                value = stream[position + 1]
                position += 2
                if position < len(stream) and stream[position] == ";":
                    position += 1
                attrs[name] = value
            elif stream[position] == "(":
                position += 1
                args = []
                while stream[position] != ")":
                    if stream[position] != ",":
                        args.append(stream[position])
                    position += 1
                position += 1
                if position < len(stream) and stream[position] == "{":
                    position += 1
                    sub_attrs, sub_groups = group_body()
                    groups.append({"type": name, "args": args, "attrs": sub_attrs, "groups": sub_groups})
                else:
                    if position < len(stream) and stream[position] == ";":
                        position += 1
                    attrs.setdefault(name, []).append(args)
            else:
                raise Unreadable(f"{path}: unexpected '{stream[position]}' after '{name}'")
        raise Unreadable(f"{path}: the Liberty ends inside a group")

    stream.append("}")
    try:
        return group_body()
    except IndexError:
        raise Unreadable(f"{path}: the Liberty ends inside a statement")


def liberty_library(path):
    attrs, groups = parse_liberty(path)
    libraries = [group for group in groups if group["type"] == "library"]
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def liberty_pins(library, path):
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1 or cells[0]["args"] != [DESIGN]:
        raise Unreadable(f"{path}: no single cell {DESIGN}")
    pins = {}

    def collect(group, inherited):
        for child in group["groups"]:
            if child["type"] == "pin":
                direction = child["attrs"].get("direction", inherited)
                for name in child["args"]:
                    pins[name] = {"direction": direction, "clock": child["attrs"].get("clock") == "true",
                                  "timing": [timing for timing in child["groups"] if timing["type"] == "timing"]}
            elif child["type"] == "bus":
                collect(child, child["attrs"].get("direction"))

    collect(cells[0], None)
    return cells[0], pins


def table_values(table, template_variables, point):
    """Value of a table at point {variable: value}, linear inside, clamped outside."""
    def numbers(text):
        return [float(value) for value in text.replace("\\", "").split(",") if value.strip()]

    indexes = [numbers(table["attrs"][f"index_{index}"][0][0]) if f"index_{index}" in table["attrs"] else None
               for index in (1, 2)]
    rows = [numbers(row) for row in table["attrs"]["values"][0]]
    axes = []
    for number, variable in enumerate(template_variables):
        axis = indexes[number]
        if axis is None:
            raise Unreadable(f"table of template {table['args']} has no index_{number + 1}")
        axes.append((axis, point[variable]))

    def locate(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        value = min(max(value, axis[0]), axis[-1])
        for low in range(len(axis) - 1):
            if value <= axis[low + 1]:
                return low, low + 1, (value - axis[low]) / (axis[low + 1] - axis[low])
        return len(axis) - 2, len(axis) - 1, 1.0

    if len(axes) == 1:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        low, high, share = locate(axes[0][0], axes[0][1])
        return values[low] + share * (values[high] - values[low])
    row_low, row_high, row_share = locate(*axes[0])
    column_low, column_high, column_share = locate(*axes[1])

    def along(row):
        return rows[row][column_low] + column_share * (rows[row][column_high] - rows[row][column_low])
    return along(row_low) + row_share * (along(row_high) - along(row_low))


def table_templates_with_index(library):
    """Templates, with each table taking its template's index unless it has its own."""
    found = {}
    for group in library["groups"]:
        if group["type"] == "lu_table_template":
            found[group["args"][0]] = group
    return found


def arc_value(library, timing, kinds, point, reduce=max):
    """Largest (or, with min, smallest) value of the tables of the given kinds in one timing group."""
    template_groups = table_templates_with_index(library)
    values = []
    for table in timing["groups"]:
        if table["type"] not in kinds:
            continue
        template = template_groups.get(table["args"][0]) if table["args"] else None
        merged = {"args": table["args"], "attrs": dict(template["attrs"] if template else {})}
        merged["attrs"].update(table["attrs"])
        variables = [merged["attrs"].get(f"variable_{index}") for index in (1, 2)]
        variables = [variable for variable in variables if variable]
        if not variables:
            values.append(float(merged["attrs"]["values"][0][0].split(",")[0]))
            continue
        values.append(table_values(merged, variables, point))
    if not values:
        raise Unreadable(f"timing group {timing['attrs']} has no table of {kinds}")
    return reduce(values)


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
GDS_BOX = """
import sys, klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
tops = [cell for cell in layout.top_cells()]
if len(tops) != 1:
    raise SystemExit(f"{len(tops)} top cells")
box = tops[0].dbbox()
print(tops[0].name, box.left, box.bottom, box.right, box.top)
"""


def gds_box(path):
    python = os.environ.get("PYTHON_EXE")
    if not python:
        raise Unreadable("PYTHON_EXE is not set, so the GDS cannot be read with klayout")
    result = subprocess.run([python, "-c", GDS_BOX, path], capture_output=True, text=True, timeout=900)
    if result.returncode != 0:
        raise Unreadable(f"{path}: klayout could not read it: {result.stderr.strip() or result.stdout.strip()}")
    name, *box = result.stdout.split()
    return name, tuple(float(value) for value in box)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def read_pin_list(path):
    rows = []
    with open(path) as source:
        header = source.readline().strip().split(",")
        expected = ["edge", "order", "port", "direction", "layer", "along_um", "x_um", "y_um"]
        if header != expected:
            raise Unreadable(f"{path}: header {header}, expected {expected}")
        for number, line in enumerate(source, 2):
            fields = line.strip().split(",")
            if len(fields) != len(expected):
                raise Unreadable(f"{path}:{number}: {len(fields)} fields")
            row = dict(zip(expected, fields))
            try:
                row["order"] = int(row["order"])
                for key in ("along_um", "x_um", "y_um"):
                    row[key] = float(row[key])
            except ValueError:
                raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
            rows.append(row)
    return rows


def static_inputs(sdc_path):
    found = set()
    with open(sdc_path) as source:
        for line in source:
            hit = re.match(r"\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^}\]]+)\}?\]", line)
            if hit:
                found.update(hit.group(1).split())
    return found


def unread_inputs(config_path):
    with open(config_path, "rb") as source:
        config = tomllib.load(source)
    found = set()
    for entry in config.get("allow", []):
        if entry.get("what") == "unread_input":
            found.update(entry.get("names", []))
    return found


def check(views, gds_path, config_path):
    misses = []
    miss = misses.append
    notes = []

    ports = read_netlist_ports(os.path.join(views, f"{DESIGN}.v"))
    notes.append(f"netlist: {len(ports)} ports")

    # Edges that the specification gives
    for port in ports:
        if match(port, PORT_EDGES) is None:
            miss(f"MISS netlist: {port} has no edge in the specification")

    # LEF
    lef = read_lef(os.path.join(views, f"{DESIGN}.lef"))
    size = lef["size"]
    signal_pins = {name: pin for name, pin in lef["pins"].items() if name not in SUPPLY_PINS}
    for port, direction in sorted(ports.items()):
        pin = signal_pins.get(port)
        if pin is None:
            miss(f"MISS lef: no pin {port}")
            continue
        if pin["direction"] != direction:
            miss(f"MISS lef: {port} is {pin['direction']}, the netlist has {direction}")
        if not pin["shapes"]:
            miss(f"MISS lef: {port} has no shape")
        for layer, box in pin["shapes"]:
            edge = box_edge(box, size)
            if edge != match(port, PORT_EDGES):
                miss(f"MISS lef: {port} is on the {edge} edge, the specification gives {match(port, PORT_EDGES)}")
            if layer not in OBSTRUCTED_LAYERS:
                miss(f"MISS lef: {port} is on {layer}")
    for name in sorted(set(signal_pins) - set(ports)):
        miss(f"MISS lef: pin {name} is no port of the netlist")

    for name, use in SUPPLY_PINS.items():
        pin = lef["pins"].get(name)
        if pin is None:
            miss(f"MISS lef: no supply pin {name}")
            continue
        if pin["use"] != use:
            miss(f"MISS lef: {name} is USE {pin['use']}, not {use}")
        layers = {layer for layer, box in pin["shapes"]}
        if layers != {SUPPLY_LAYER}:
            miss(f"MISS lef: {name} has shapes on {sorted(layers) or 'no layer'}, not {SUPPLY_LAYER} alone")
    notes.append(f"lef: {size[0]} x {size[1]} um, {len(signal_pins)} signal pins, "
                 f"{sum(len(lef['pins'][name]['shapes']) for name in SUPPLY_PINS if name in lef['pins'])} supply stripes")

    chip_shapes = [name for name, pin in lef["pins"].items() for layer, box in pin["shapes"] if layer == CHIP_LAYER]
    if chip_shapes or CHIP_LAYER in lef["obs"]:
        miss(f"MISS lef: shapes on {CHIP_LAYER} ({', '.join(sorted(set(chip_shapes))) or 'OBS'})")

    die_area = size[0] * size[1]
    for layer in OBSTRUCTED_LAYERS:
        boxes = lef["obs"].get(layer, [])
        open_share = 1 - covered_area(boxes) / die_area
        if open_share > OPEN_SHARE:
            miss(f"MISS lef: OBS on {layer} leaves {100 * open_share:.2f}% of the block open")
        for box in boxes:
            if box[0] < -UNIT_TOLERANCE or box[1] < -UNIT_TOLERANCE or \
               box[2] > size[0] + UNIT_TOLERANCE or box[3] > size[1] + UNIT_TOLERANCE:
                miss(f"MISS lef: OBS on {layer} reaches outside the block: {box}")
        for name, pin in lef["pins"].items():
            for pin_layer, pin_box in pin["shapes"]:
                if pin_layer == layer and any(overlap(pin_box, box) for box in boxes):
                    miss(f"MISS lef: OBS on {layer} covers pin {name}")

    # GDS
    top, box = gds_box(gds_path)
    if top != DESIGN:
        miss(f"MISS gds: top cell is {top}")
    gds_size = (box[2] - box[0], box[3] - box[1])
    if abs(box[0]) > UNIT_TOLERANCE or abs(box[1]) > UNIT_TOLERANCE or \
       any(abs(a - b) > UNIT_TOLERANCE for a, b in zip(gds_size, size)):
        miss(f"MISS gds: bounding box {box} against the LEF SIZE {size[0]} x {size[1]}")
    notes.append(f"gds: {top} spans {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g} um")

    # Liberty of every corner
    static = static_inputs(os.path.join(views, f"{DESIGN}_{MODE}_slow.sdc"))
    unread = unread_inputs(config_path)
    clock_to_output = {}
    for corner in CORNERS:
        path = os.path.join(views, f"{DESIGN}_{corner}.lib")
        library = liberty_library(path)
        cell, pins = liberty_pins(library, path)
        voltage = float(library["attrs"].get("nom_voltage", "nan"))
        temperature = float(library["attrs"].get("nom_temperature", "nan"))
        if (voltage, temperature) != CORNER_CONDITIONS[corner]:
            miss(f"MISS lib {corner}: nominal {voltage} V and {temperature} C, "
                 f"the corner is {CORNER_CONDITIONS[corner][0]} V and {CORNER_CONDITIONS[corner][1]} C")
        arcs = 0
        for port, direction in sorted(ports.items()):
            pin = pins.get(port)
            if pin is None:
                miss(f"MISS lib {corner}: no pin {port}")
                continue
            if pin["direction"] != direction:
                miss(f"MISS lib {corner}: {port} is {pin['direction']}, the netlist has {direction}")
            types = {(timing["attrs"].get("timing_type"), timing["attrs"].get("related_pin")) for timing in pin["timing"]}
            clock = match(port, PORT_CLOCKS)
            if port in CLOCK_PORTS:
                if not pin["clock"]:
                    miss(f"MISS lib {corner}: {port} is no clock pin")
                continue
            if direction == "input":
                if port in static or port in unread:
                    continue
                for kind in ("setup_rising", "hold_rising"):
                    if (kind, clock) not in types:
                        miss(f"MISS lib {corner}: {port} has no {kind} arc against {clock}")
                    arcs += 1
            else:
                if match(port, [(pattern, True) for pattern in CONSTANT_OUTPUTS]):
                    continue
                late = [timing for timing in pin["timing"]
                        if timing["attrs"].get("timing_type") == "rising_edge"
                        and timing["attrs"].get("related_pin") == clock and "sdf_cond" not in timing["attrs"]]
                if not late:
                    miss(f"MISS lib {corner}: {port} has no clock-to-output arc from {clock}")
                    continue
                arcs += 1
                clock_to_output.setdefault(port, {})[corner] = arc_value(
                    library, late[0], ("cell_rise", "cell_fall"),
                    {"input_net_transition": 0.0, "total_output_net_capacitance": 0.0})
            for timing in pin["timing"]:
                related = timing["attrs"].get("related_pin")
                if related != clock:
                    miss(f"MISS lib {corner}: {port} has an arc against {related}, its clock is {clock}")
        for name in sorted(set(pins) - set(ports)):
            miss(f"MISS lib {corner}: pin {name} is no port of the netlist")
        notes.append(f"lib {corner}: {len(pins)} pins, {arcs} port arcs, {voltage} V {temperature} C")

    # A faster corner must give a shorter clock-to-output at every output
    for port, values in sorted(clock_to_output.items()):
        if len(values) == len(CORNERS) and not values["fast"] < values["typ"] < values["slow"]:
            miss(f"MISS lib: {port} clock-to-output does not fall from slow to fast: "
                 + ", ".join(f"{corner} {values[corner]:.3f} ns" for corner in CORNERS))

    # Pin list
    rows = read_pin_list(os.path.join(views, f"{DESIGN}_pins.csv"))
    listed = {}
    for row in rows:
        if row["port"] in listed:
            miss(f"MISS pins: {row['port']} is listed twice")
        listed[row["port"]] = row
    for port, direction in sorted(ports.items()):
        row = listed.get(port)
        if row is None:
            miss(f"MISS pins: no row for {port}")
            continue
        if row["direction"] != direction:
            miss(f"MISS pins: {port} is {row['direction']}, the netlist has {direction}")
        if row["edge"] != match(port, PORT_EDGES):
            miss(f"MISS pins: {port} is on the {row['edge']} edge, the specification gives {match(port, PORT_EDGES)}")
        pin = signal_pins.get(port)
        if pin and not any(layer == row["layer"] and box[0] <= row["x_um"] <= box[2] and box[1] <= row["y_um"] <= box[3]
                           for layer, box in pin["shapes"]):
            miss(f"MISS pins: {port} at {row['x_um']}, {row['y_um']} on {row['layer']} is not on its LEF pin")
    for name in sorted(set(listed) - set(ports)):
        miss(f"MISS pins: {name} is no port of the netlist")
    for edge in ("north", "east", "south", "west"):
        along = [row for row in rows if row["edge"] == edge]
        if [row["order"] for row in along] != list(range(1, len(along) + 1)):
            miss(f"MISS pins: the {edge} edge is not numbered 1 to {len(along)} in file order")
        if any(later["along_um"] <= earlier["along_um"] for earlier, later in zip(along, along[1:])):
            miss(f"MISS pins: the {edge} edge is not in order along the edge")
        for row in along:
            expected = row["x_um"] if edge in ("north", "south") else row["y_um"]
            if abs(row["along_um"] - expected) > UNIT_TOLERANCE:
                miss(f"MISS pins: {row['port']} along_um {row['along_um']} is not its position {expected}")
    notes.append(f"pins: {len(rows)} rows")

    return misses, notes


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
def damage(source, target):
    """A copy of the views with one pin moved to another edge in the LEF,
    one Liberty pin dropped, the slow conditions in the typical Liberty and
    one row dropped from the pin list."""
    for name in os.listdir(source):
        if name.endswith((".lef", ".lib", ".csv", ".sdc")):
            shutil.copy(os.path.join(source, name), target)
    os.symlink(os.path.abspath(os.path.join(source, f"{DESIGN}.v")), os.path.join(target, f"{DESIGN}.v"))

    lef_path = os.path.join(target, f"{DESIGN}.lef")
    text = open(lef_path).read()
    block = re.search(r"(  PIN fill_valid\n.*?\n  END fill_valid\n)", text, re.S)
    if not block:
        raise Unreadable("self-test: fill_valid is not in the LEF")
    moved = re.sub(r"RECT[^;]*;", "RECT 0 1000 0.72 1000.2 ;", block.group(1))
    open(lef_path, "w").write(text.replace(block.group(1), moved))

    lib_path = os.path.join(target, f"{DESIGN}_fast.lib")
    text = open(lib_path).read()
    start = text.find('    pin("cur_ready") {')
    if start < 0:
        raise Unreadable("self-test: cur_ready is not in the fast Liberty")
    end = text.find("\n    }\n", start) + len("\n    }\n")
    open(lib_path, "w").write(text[:start] + text[end:])

    # The slow library's conditions in the typical view, as when the slow
    # libraries are read before the corner's
    typ_path = os.path.join(target, f"{DESIGN}_typ.lib")
    text = open(typ_path).read()
    changed = re.sub(r"nom_voltage : [\d.]+;", "nom_voltage : 1.08;", text, count=1)
    changed = re.sub(r"nom_temperature : [-\d.]+;", "nom_temperature : 125.0;", changed, count=1)
    if changed == text:
        raise Unreadable("self-test: no nominal conditions in the typical Liberty")
    open(typ_path, "w").write(changed)

    csv_path = os.path.join(target, f"{DESIGN}_pins.csv")
    lines = open(csv_path).read().splitlines(True)
    open(csv_path, "w").writelines(line for line in lines if ",res_valid," not in line)
    return [("fill_valid", "lef: fill_valid is on the west edge"),
            ("cur_ready", "lib fast: no pin cur_ready"),
            ("res_valid", "pins: no row for res_valid"),
            ("typical view", "lib typ: nominal 1.08 V and 125.0 C")]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", default=f"build/{DESIGN}/views")
    parser.add_argument("--gds", default=None)
    parser.add_argument("--config", default=f"signoff/{DESIGN}.toml")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    gds_path = arguments.gds or os.path.join(arguments.views, f"{DESIGN}.gds")

    if arguments.selftest:
        with tempfile.TemporaryDirectory() as folder:
            try:
                expected = damage(arguments.views, folder)
                misses, notes = check(folder, gds_path, arguments.config)
            except (Unreadable, OSError) as error:
                print(f"VIEWS-CHECK-SELFTEST FAIL: {error}")
                return 1
        status = 0
        for port, text in expected:
            seen = [line for line in misses if text in line]
            print(f"damage {port}: " + (seen[0] if seen else "not seen"))
            if not seen:
                status = 1
        print("VIEWS-CHECK-SELFTEST " + ("PASS: every damage was seen" if status == 0 else "FAIL: a damage went unseen"))
        return status

    try:
        misses, notes = check(arguments.views, gds_path, arguments.config)
    except (Unreadable, OSError, KeyError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"MISS unreadable: {error}")
        print("VIEWS-CHECK FAIL")
        return 1
    for note in notes:
        print(f"NOTE {note}")
    for line in misses:
        print(line)
    print(f"VIEWS-CHECK {'PASS' if not misses else 'FAIL'}: {len(misses)} misses")
    return 0 if not misses else 1


if __name__ == "__main__":
    sys.exit(main())
