#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_netlist.py  Routed netlist with the spare flops cut out
# ----------------------------------------------------------------------------
import argparse
import re
import sys

CONNECTION = re.compile(r"\.([A-Za-z_]\w*)\(\s*(\\\S+ |[^\s()]+)\s*\)")


def table_flops(path):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:3] != ["name", "cell", "role"]:
            sys.exit(f"spare netlist: {path} is not a spare table")
        return {row[0] for row in (line.rstrip("\n").split("\t") for line in table) if row[2] == "spare_flop"}


# Instances as spans of whole statements, each from its cell name to ");"
def statements(lines):
    start = None
    for number, line in enumerate(lines):
        if start is None and re.match(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_]\w*)\s*\(", line):
            start = number
        if start is not None and line.rstrip().endswith(";"):
            yield start, number + 1
            start = None


def main():
    parser = argparse.ArgumentParser(description="Routed netlist with the spare flops cut out")
    parser.add_argument("--table", required=True, help="spare table (TSV)")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--out", required=True, help="netlist to write")
    arguments = parser.parse_args()

    flops = table_flops(arguments.table)
    lines = open(arguments.netlist).readlines()

    # Each spare flop is taken out, and the chain runs from its scan input
    # straight on to what its output fed. In functional mode that path is
    # unread, so the rest of the netlist must still pair register by
    # register with the synthesized one.
    found = {}
    cut = set()
    for first, last in statements(lines):
        text = "".join(lines[first:last])
        words = text.split(None, 2)
        if len(words) < 2 or words[1] not in flops:
            continue
        if words[1] in found:
            sys.exit(f"spare netlist: {words[1]} stands twice")
        pins = dict(CONNECTION.findall(text))
        if "Q" not in pins or "SCD" not in pins:
            sys.exit(f"spare netlist: {words[1]} has no Q or SCD connection")
        found[words[1]] = (pins["Q"], pins["SCD"])
        cut.update(range(first, last))
    missing = sorted(flops - set(found))
    if missing:
        sys.exit(f"spare netlist: {len(missing)} spare flops of the table are not in the netlist, "
                 f"{missing[0]} first")

    bypass = {output: scan_in for output, scan_in in found.values()}
    def source(net):
        seen = set()
        while net in bypass:
            if net in seen:
                sys.exit(f"spare netlist: the spare flops on {net} form a loop")
            seen.add(net)
            net = bypass[net]
        return net

    moved = 0
    def reconnect(match):
        nonlocal moved
        net = match.group(2)
        if net not in bypass:
            return match.group(0)
        moved += 1
        return f".{match.group(1)}({source(net)})"

    with open(arguments.out, "w") as out:
        for number, line in enumerate(lines):
            if number in cut:
                continue
            out.write(CONNECTION.sub(reconnect, line))
    print(f"spare netlist: {len(found)} spare flops of the table cut out, {moved} pins moved to their scan inputs")


if __name__ == "__main__":
    main()
