#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_area.py  Cell count and area per unit of a netlist
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from collections import Counter

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "supply0", "supply1", "tri", "parameter", "localparam"}


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def read_liberty(path, macro):
    """Returns {cell: (area, kind)}, kind one of buffer, inverter, tie,
    register, clock_gate, macro, logic."""
    cells = {}
    text = open(path, errors="replace").read()
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        body = cell_body(text, match.end())
        area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
        area = float(area.group(1)) if area else 0.0
        cells[name] = (area, "macro" if macro else classify(body))
    return cells


def cell_body(text, start):
    depth = 1
    position = start
    while depth and position < len(text):
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        position += 1
    return text[start:position]


def classify(body):
    if re.search(r"\bclock_gating_integrated_cell\s*:", body):
        return "clock_gate"
    if re.search(r"\b(ff|latch|ff_bank)\s*\(", body):
        return "register"
    inputs = []
    functions = []
    for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        pin_body = cell_body(body, pin.end())
        direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
        if not direction:
            continue
        if direction.group(1) == "input":
            inputs.append(pin.group(1))
        elif direction.group(1) == "output":
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
            functions.append(function.group(1).replace(" ", "") if function else "")
    if len(functions) == 1:
        function = functions[0].replace("(", "").replace(")", "")
        if not inputs and function in ("0", "1"):
            return "tie"
        if len(inputs) == 1 and function == inputs[0]:
            return "buffer"
        if len(inputs) == 1 and function in ("!" + inputs[0], inputs[0] + "'"):
            return "inverter"
    return "logic"


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_netlist(path):
    """Returns {module: [(type, instance)]} of a structural Verilog netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for body in re.finditer(r"\bmodule\s+([\w$]+|\\\S+)(.*?)\bendmodule\b", text, flags=re.S):
        instances = []
        for statement in body.group(2).split(";"):
            found = re.match(r"\s*([\w$]+|\\\S+)\s+(?:#\s*\(.*?\)\s*)?([\w$\[\].]+|\\\S+)\s*\(",
                             statement, flags=re.S)
            if found and found.group(1) not in KEYWORDS:
                instances.append((found.group(1), found.group(2).lstrip("\\")))
        modules[body.group(1).lstrip("\\")] = instances
    return modules


def count(module, modules, cells, path, depth, least):
    """Returns the totals of one instance and the rows listed below it.
    Instances of fewer than least cells are folded into their parent."""
    own = Counter()
    children = Counter()
    rows = []
    for kind, instance in modules[module]:
        if kind in modules:
            child, child_rows = count(kind, modules, cells, f"{path}/{instance}" if path else instance,
                                      depth - 1, least)
            if child["cells"] < least:
                own.update(child)
            else:
                children.update(child)
                rows.extend(child_rows)
            continue
        if kind not in cells:
            sys.exit(f"unit_area: cell {kind} is in no library given")
        area, what = cells[kind]
        own["cells"] += 1
        own[what] += 1
        own["area_" + ("macro" if what == "macro" else "cells")] += area
    if depth <= 0:
        rows = []
    elif children:
        rows.append(((path + "/" if path else "") + "(own logic)", Counter(own)))
    own.update(children)
    rows.append((path or module, own))
    return own, rows


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Cells and area per unit of a hierarchical netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[], help="standard cell Liberty")
    parser.add_argument("--macro-lib", action="append", default=[], help="macro Liberty")
    parser.add_argument("--depth", type=int, default=2, help="levels of instances listed")
    parser.add_argument("--least", type=int, default=20,
                        help="instances of fewer cells are counted with their parent")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.lib:
        cells.update(read_liberty(path, macro=False))
    for path in arguments.macro_lib:
        cells.update(read_liberty(path, macro=True))
    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"unit_area: no module {arguments.top} in {arguments.netlist}")

    total, rows = count(arguments.top, modules, cells, "", arguments.depth, arguments.least)
    rows.sort(key=lambda row: (row[0] != arguments.top, row[0]))

    header = ("instance", "cells", "no_buffers", "buffers", "inverters", "registers",
              "macros", "cell_area_um2", "macro_area_um2")
    print("{:<34}{:>9}{:>11}{:>9}{:>10}{:>10}{:>7}{:>15}{:>16}".format(*header))
    for path, own in rows:
        standard = own["cells"] - own["macro"]
        print("{:<34}{:>9}{:>11}{:>9}{:>10}{:>10}{:>7}{:>15.1f}{:>16.1f}".format(
            path, standard,
            standard - own["buffer"] - own["tie"], own["buffer"], own["inverter"],
            own["register"], own["macro"], own["area_cells"], own["area_macro"]))


if __name__ == "__main__":
    main()
