#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_record.py  What a functional ECO changed in the routed layout
# ----------------------------------------------------------------------------
"""Compare the start and the ECO layout's DEF: cells added, removed, resized
and moved, fill taken out and put in, and every net whose wires changed,
with the reason. Writes the names of the added cells for the picture."""

import argparse
import collections
import math
import pathlib
import re
import sys

FILL = re.compile(r"^sg13g2_fill_\d+$")
PLACED = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def read_def(path):
    """Components, nets with their pins and wiring, and the units."""
    components = {}
    nets = {}
    units = 1000
    section = None
    entry = []
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            entry.append(stripped)
            if not stripped.endswith(";"):
                continue
            whole = " ".join(entry)
            entry = []
            if section == "components":
                fields = whole.split()
                name, master = fields[1], fields[2]
                match = PLACED.search(whole)
                place = (int(match.group(2)), int(match.group(3)), match.group(4)) if match else None
                components[name] = (master, place)
            else:
                head, _, wiring = whole.partition("+ ROUTED")
                name = head.split()[1]
                pins = frozenset(re.findall(r"\( (\S+) (\S+) \)", head))
                segments = sorted(part.strip().rstrip(";").strip()
                                  for part in re.split(r"\bNEW\b", wiring) if part.strip())
                points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+)", wiring)]
                nets[name] = (pins, tuple(segments), points)
    return components, nets, units


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--start", required=True, help="routed DEF of the start")
    parser.add_argument("--eco", required=True, help="routed DEF after the ECO")
    parser.add_argument("--reports", required=True, help="the ECO's report folder")
    parser.add_argument("--log", required=True, help="the ECO's log, for its run time")
    parser.add_argument("--frozen", help="sign-off table of the frozen layout to write")
    parser.add_argument("--start-name", help="the start layout as sign-off reads it")
    arguments = parser.parse_args()
    reports = pathlib.Path(arguments.reports)

    start_cells, start_nets, units = read_def(arguments.start)
    eco_cells, eco_nets, _ = read_def(arguments.eco)
    if not start_cells or not eco_cells or not start_nets or not eco_nets:
        print("eco record: a DEF has no components or no nets")
        return 1

    def is_fill(master):
        return FILL.match(master) is not None

    added = sorted(name for name, (master, place) in eco_cells.items()
                   if name not in start_cells and not is_fill(master))
    removed = sorted(name for name, (master, place) in start_cells.items()
                     if name not in eco_cells and not is_fill(master))
    fill_removed = sorted(name for name, (master, place) in start_cells.items()
                          if name not in eco_cells and is_fill(master))
    fill_added = sorted(name for name, (master, place) in eco_cells.items()
                        if name not in start_cells and is_fill(master))
    resized = sorted(name for name in start_cells if name in eco_cells
                     and eco_cells[name][0] != start_cells[name][0])
    moved = sorted(name for name in start_cells if name in eco_cells
                   and eco_cells[name][1] != start_cells[name][1])

    # Where the change stands, for the distance of the other rerouted nets
    change_points = [eco_cells[name][1][:2] for name in added if eco_cells[name][1]]
    change_points += [start_cells[name][1][:2] for name in removed if start_cells[name][1]]
    touched_cells = set(added) | set(removed) | set(resized) | set(moved)

    def nearest_change(points):
        best = math.inf
        for x, y in points[::max(1, len(points) // 50)]:
            for cx, cy in change_points:
                best = min(best, abs(x - cx) + abs(y - cy))
        return best / units

    rerouted = []
    for name in sorted(set(start_nets) | set(eco_nets)):
        if name not in eco_nets:
            rerouted.append((name, "removed with the cells of the old cone", None))
            continue
        if name not in start_nets:
            rerouted.append((name, "new net of the change", None))
            continue
        start_pins, start_wiring, start_points = start_nets[name]
        eco_pins, eco_wiring, eco_points = eco_nets[name]
        if start_wiring == eco_wiring and start_pins == eco_pins:
            continue
        if start_pins != eco_pins:
            rerouted.append((name, "its pins changed", None))
        elif any(pin[0] in touched_cells for pin in eco_pins):
            rerouted.append((name, "a cell on it was resized or moved", None))
        else:
            distance = nearest_change(start_points + eco_points)
            rerouted.append((name, "outside the change: the router moved it to make room", distance))

    reasons = collections.Counter(reason for name, reason, distance in rerouted)
    masters = collections.Counter(eco_cells[name][0] for name in added)
    removed_masters = collections.Counter(start_cells[name][0] for name in removed)

    seconds = None
    with open(arguments.log) as log:
        for line in log:
            match = re.match(r"^eco: (\d+) s$", line.strip())
            if match:
                seconds = int(match.group(1))
    if seconds is None:
        print("eco record: the ECO's log has no run time")
        return 1

    print(f"cells added (without fill)   {len(added)}")
    print(f"cells removed (without fill) {len(removed)}")
    print(f"start cells resized          {len(resized)}")
    print(f"start cells moved            {len(moved)}")
    print(f"fill removed                 {len(fill_removed)}")
    print(f"fill added                   {len(fill_added)}")
    print(f"nets rerouted                {len(rerouted)}")
    for reason, count in sorted(reasons.items()):
        print(f"  {count:6d}  {reason}")
    print(f"run time                     {seconds} s")
    print("\ncells added by master")
    for master, count in sorted(masters.items()):
        print(f"  {master:24s} {count}")
    print("\ncells removed by master")
    for master, count in sorted(removed_masters.items()):
        print(f"  {master:24s} {count}")
    print("\nnets rerouted outside the change (distance to the nearest added or removed cell)")
    for name, reason, distance in rerouted:
        if distance is not None:
            print(f"  {name:40s} {distance:9.1f} um")
    for name in resized:
        print(f"RESIZED {name} {start_cells[name][0]} -> {eco_cells[name][0]}")
    for name in moved:
        print(f"MOVED {name} {start_cells[name][1]} -> {eco_cells[name][1]}")

    if arguments.frozen:
        write_frozen(arguments.frozen, arguments.start_name, removed, fill_removed,
                     (reports / "eco_new_registers.txt").read_text().split(),
                     (reports / "eco_leaf_buffers.txt").read_text().split())

    (reports / "eco_added_cells.txt").write_text("".join(name + "\n" for name in added))
    (reports / "eco_rerouted_nets.txt").write_text(
        "".join(f"{name}\t{reason}\n" for name, reason, distance in rerouted))
    return 0


def signoff_name(name):
    """An instance as sign-off prints it: dots between levels, no escapes."""
    return name.replace("\\", "").replace("/", ".")


def write_frozen(path, start, removed, fill, registers, leaves):
    """The [frozen] table of the ECO's sign-off, with its exceptions."""
    if not removed or not fill or not registers or not leaves:
        raise SystemExit("eco record: a group of the frozen table's exceptions is empty")
    groups = [
        ("start cells that the change left without a load, removed by the ECO", removed),
        ("new clock leaf buffers of the new registers", leaves),
        ("new registers, new sinks of the clock trees", registers),
    ]
    lines = [
        "# " + "-" * 76,
        "# motion_estimator_eco_frozen.toml  Frozen layout of the release 1.2 ECO",
        "# " + "-" * 76,
        "# Generated by scripts/eco_record.py from the ECO's reports",
        "# (make eco-frozen-table). The start fill under the new cells, which the",
        "# ECO removed, is not listed: the kept placement counts no fill cell, and",
        "# a listed name that matches no change fails. The ECO's record counts it.",
        "[frozen]",
        f'start  = "{start}"',
        'keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]',
        "except = [",
    ]
    for title, names in groups:
        lines.append(f"    # {title} ({len(names)})")
        for name in sorted(names):
            lines.append(f'    "{signoff_name(name)}",')
    lines.append("]")
    reason = ("the functional ECO of release 1.2 removed the start gates that fed only the "
              "changed registers' old cones, and added the "
              "new registers with clock leaf buffers of their own; no other start cell moved "
              "or changed")
    lines.append(f'reason = "{reason}"')
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
