#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_port_timing.py  Liberty views and constraints against the layout
# ----------------------------------------------------------------------------
"""Compare the port timing of the hand-off views with the routed layout.

    compare_port_timing.py [--views DIR] [--limit NS] [--corners NAME ...]

For each corner it reads the port slack under the flow's constraints and
under the hand-off constraints, and the port timing that the plain timing
session measured on the extracted layout against the Liberty view. Every
difference over the limit is a miss, and so is a file or line that cannot
be read; either exits 1.
"""

import argparse
import csv
import os
import sys

from check_views import DESIGN, CORNERS, Unreadable, arc_value, liberty_library, liberty_pins


# The flow's slack is timed by the layout tool on its database and the
# hand-off's by OpenSTA on the routed netlist, which part by a few tens of ps
SAME = 0.05


def read_rows(path):
    with open(path, newline="") as source:
        return list(csv.DictReader(source))


def number(text):
    return None if text in ("", "-") else float(text)


def slack_differences(views, corner):
    """(port, column, flow slack, hand-off slack, difference, allowed low, allowed high)."""
    flow = {row["port"]: row for row in read_rows(os.path.join(views, f"port_slack_flow_{corner}.csv"))}
    handoff = {row["port"]: row for row in read_rows(os.path.join(views, f"port_slack_handoff_{corner}.csv"))}
    outputs = {row["port"] for row in read_rows(os.path.join(views, f"port_timing_{corner}.csv"))
               if row["arc"].startswith("clock_to_output")}
    found = []
    for port in sorted(set(flow) | set(handoff)):
        if port in ("VDD", "VSS"):
            continue
        output = port in outputs
        for column in ("setup_ns", "hold_ns"):
            before = number(flow.get(port, {}).get(column, ""))
            after = number(handoff.get(port, {}).get(column, ""))
            kind = f"{'output' if output else 'input'} {column[:-3]}"
            if (before is None) != (after is None):
                found.append((port, kind, before, after, float("inf")))
            elif before is not None:
                found.append((port, kind, before, after, after - before))
    return found


def liberty_differences(views, corner):
    path = os.path.join(views, f"{DESIGN}_{corner}.lib")
    library = liberty_library(path)
    cell, pins = liberty_pins(library, path)
    found = []
    for row in read_rows(os.path.join(views, f"port_timing_{corner}.csv")):
        port, arc = row["port"], row["arc"]
        pin = pins.get(port)
        if pin is None:
            raise Unreadable(f"{path}: no pin {port}")
        clock_slew = float(row["clock_slew_ns"])
        # The drivers' own delay comes off, since the view leaves them out
        clock_driver = float(row["clock_driver_ns"])
        measured = float(row["value_ns"])
        if arc == "setup":
            measured += clock_driver - float(row["data_driver_ns"])
        elif arc == "hold":
            measured += float(row["data_driver_ns"]) - clock_driver
        else:
            measured -= clock_driver
        if arc in ("setup", "hold"):
            kind = f"{arc}_rising"
            timings = [timing for timing in pin["timing"] if timing["attrs"].get("timing_type") == kind]
            point = {"related_pin_transition": clock_slew, "constrained_pin_transition": float(row["data_slew_ns"])}
            tables, reduce = ("rise_constraint", "fall_constraint"), max
        else:
            early = arc == "clock_to_output_min"
            timings = [timing for timing in pin["timing"] if timing["attrs"].get("timing_type") == "rising_edge"
                       and ("sdf_cond" in timing["attrs"]) == early]
            point = {"input_net_transition": clock_slew, "total_output_net_capacitance": float(row["load_pf"])}
            tables, reduce = ("cell_rise", "cell_fall"), (min if early else max)
        if not timings:
            found.append((port, arc, measured, None, float("inf")))
            continue
        value = arc_value(library, timings[0], tables, point, reduce)
        found.append((port, arc, measured, value, value - measured))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", default=f"build/{DESIGN}/views")
    parser.add_argument("--limit", type=float, default=0.05)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    arguments = parser.parse_args()

    misses = 0
    print(f"{'corner':<7} {'compared':<42} {'pairs':>5} {'largest_ns':>10}  port")
    for corner in arguments.corners:
        try:
            liberty = liberty_differences(arguments.views, corner)
            slack = slack_differences(arguments.views, corner)
        except (Unreadable, OSError, KeyError, ValueError) as error:
            print(f"MISS unreadable: {error}")
            return 1
        for name, found in (("flow vs hand-off SDC slack", slack), ("layout vs Liberty", liberty)):
            groups = {}
            for entry in found:
                groups.setdefault(entry[1], []).append(entry)
            for kind, entries in sorted(groups.items()):
                worst = max(entries, key=lambda entry: abs(entry[4]))
                print(f"{corner:<7} {name + ' ' + kind:<42} {len(entries):>5} {worst[4]:>+10.4f}  {worst[0]}")
                for entry in entries:
                    # An output's hand-off slack may only be lower, by its clock reconvergence credit
                    if name.startswith("flow") and kind.startswith("output"):
                        bad = entry[4] > SAME or entry[4] == float("inf")
                    elif name.startswith("flow"):
                        bad = abs(entry[4]) > SAME
                    else:
                        bad = abs(entry[4]) > arguments.limit
                    if bad:
                        misses += 1
                        print(f"MISS {corner} {name} {kind}: {entry[0]} layout {entry[2]} view {entry[3]}")
    print(f"PORT-TIMING {'PASS' if misses == 0 else 'FAIL'}: {misses} misses")
    return 0 if misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
