#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_port_timing.py  Liberty views and constraints against the layout
# ----------------------------------------------------------------------------
"""Compare the port timing of the hand-off views with the routed layout.

    compare_port_timing.py [--views DIR] [--limit NS] [--corners NAME ...]
    compare_port_timing.py --selftest [--views DIR] [--limit NS]

For each corner it reads the port slack under the flow's constraints and
under the hand-off constraints, and the port timing that the plain timing
session measured on the extracted layout against the Liberty view. Every
difference over the limit is a miss, and so are a Liberty arc that was not
measured, a corner with nothing to compare and a file or line that cannot
be read. Any of them exits 1.
"""

import argparse
import csv
import os
import re
import shutil
import sys
import tempfile

from check_views import DESIGN, CORNERS, Unreadable, arc_value, liberty_library, liberty_pins


# The flow's slack is timed by the layout tool on its database and the
# hand-off's by OpenSTA on the routed netlist, which part by a few tens of ps
SAME = 0.05


# Output groups of the report, by name prefix
OUTPUT_GROUPS = ("fill_", "cur_", "res_", "axi_", "scan_")

ARCS = ("setup", "hold", "clock_to_output_max", "clock_to_output_min")


def read_rows(path):
    with open(path, newline="") as source:
        reader = csv.DictReader(source)
        rows = list(reader)
    for line, row in enumerate(rows, start=2):
        if None in row or None in row.values():
            raise Unreadable(f"{path}:{line}: {len(reader.fieldnames)} columns expected")
    return rows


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


def liberty_arcs(pins):
    """(port, arc) of every setup, hold and clock-to-output arc of the view."""
    found = set()
    for port, pin in pins.items():
        for timing in pin["timing"]:
            kind = timing["attrs"].get("timing_type")
            if kind in ("setup_rising", "hold_rising"):
                found.add((port, kind[:-7]))
            elif kind == "rising_edge":
                found.add((port, "clock_to_output_min" if "sdf_cond" in timing["attrs"] else "clock_to_output_max"))
    return found


def liberty_differences(views, corner):
    path = os.path.join(views, f"{DESIGN}_{corner}.lib")
    library = liberty_library(path)
    cell, pins = liberty_pins(library, path)
    found = []
    measured_arcs = set()
    for row in read_rows(os.path.join(views, f"port_timing_{corner}.csv")):
        port, arc = row["port"], row["arc"]
        if arc not in ARCS:
            raise Unreadable(f"port_timing_{corner}.csv: unknown arc '{arc}' of {port}")
        measured_arcs.add((port, arc))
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
    for port, arc in sorted(liberty_arcs(pins) - measured_arcs):
        found.append((port, arc, None, "not measured", float("inf")))
    return found


def compare(views, corners, limit):
    """Report lines and the number of misses."""
    lines = [f"{'corner':<7} {'compared':<42} {'pairs':>5} {'largest_ns':>10}  port"]
    misses = 0
    groups_lines = []
    for corner in corners:
        try:
            liberty = liberty_differences(views, corner)
            slack = slack_differences(views, corner)
        except (Unreadable, OSError, KeyError, ValueError, TypeError) as error:
            lines.append(f"MISS unreadable: {error}")
            return lines, misses + 1
        for name, found in (("flow vs hand-off SDC slack", slack), ("layout vs Liberty", liberty)):
            if not found:
                misses += 1
                lines.append(f"MISS {corner} {name}: nothing compared")
            groups = {}
            for entry in found:
                groups.setdefault(entry[1], []).append(entry)
            for kind, entries in sorted(groups.items()):
                worst = max(entries, key=lambda entry: abs(entry[4]))
                lines.append(f"{corner:<7} {name + ' ' + kind:<42} {len(entries):>5} {worst[4]:>+10.4f}  {worst[0]}")
                for entry in entries:
                    # An output's hand-off slack may only be lower, by its clock reconvergence credit
                    if name.startswith("flow") and kind.startswith("output"):
                        bad = entry[4] > SAME or entry[4] == float("inf")
                    elif name.startswith("flow"):
                        bad = abs(entry[4]) > SAME
                    else:
                        bad = abs(entry[4]) > limit
                    if bad:
                        misses += 1
                        lines.append(f"MISS {corner} {name} {kind}: {entry[0]} layout {entry[2]} view {entry[3]}")

        # Output slack by group, hand-off less flow
        for kind in ("output setup", "output hold"):
            for prefix in OUTPUT_GROUPS:
                entries = [entry for entry in slack if entry[1] == kind and entry[0].startswith(prefix)
                           and entry[4] != float("inf")]
                if entries:
                    values = [entry[4] for entry in entries]
                    worst = min(entry[3] for entry in entries)
                    groups_lines.append(f"{corner:<7} {kind:<13} {prefix + '*':<8} {len(values):>5} "
                                        f"{min(values):>+9.4f} {max(values):>+9.4f} {worst:>+11.4f}")
    lines.append("")
    lines.append(f"{'corner':<7} {'hand-off less flow':<22} {'ports':>5} {'lowest':>9} {'highest':>9} "
                 f"{'worst_slack':>11}")
    lines.extend(groups_lines)
    return lines, misses


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
def shift_arc(path, port, kind, shift):
    """Add shift to every value of one timing group of one pin in a Liberty file."""
    text = open(path).read()
    start = text.find(f'pin("{port}") {{')
    if start < 0:
        raise Unreadable(f"self-test: no pin {port} in {path}")
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end
    arc = text.find(f"timing_type : {kind};", start, end)
    if arc < 0:
        raise Unreadable(f"self-test: no {kind} arc of {port} in {path}")
    arc_end = text.find("timing()", arc, end)
    arc_end = end if arc_end < 0 else arc_end

    def shifted(found):
        return re.sub(r"-?\d+(?:\.\d*)?(?:[eE]-?\d+)?",
                      lambda value: f"{float(value.group(0)) + shift:.5f}", found.group(0))
    body = re.sub(r"values\([^;]*\);", shifted, text[arc:arc_end])
    open(path, "w").write(text[:arc] + body + text[arc_end:])


def cut_line(path):
    lines = open(path).read().splitlines(True)
    lines[1] = ",".join(lines[1].split(",")[:3]) + "\n"
    open(path, "w").writelines(lines)


def keep_header(path):
    lines = open(path).read().splitlines(True)
    open(path, "w").writelines(lines[:1])


def selftest(views, limit):
    """Damaged copies of the views, each of which must fail."""
    names = [name for name in os.listdir(views) if name.endswith((".lib", ".csv"))]
    damages = (
        ("slow setup arc of fill_valid 0.1 ns later", "MISS slow layout vs Liberty setup: fill_valid",
         lambda folder: shift_arc(os.path.join(folder, f"{DESIGN}_slow.lib"), "fill_valid", "setup_rising", 0.1)),
        ("fast hold arc of res_ready 0.1 ns earlier", "MISS fast layout vs Liberty hold: res_ready",
         lambda folder: shift_arc(os.path.join(folder, f"{DESIGN}_fast.lib"), "res_ready", "hold_rising", -0.1)),
        ("typical port timing missing", "MISS unreadable",
         lambda folder: os.remove(os.path.join(folder, "port_timing_typ.csv"))),
        ("slow port timing line cut short", "MISS unreadable",
         lambda folder: cut_line(os.path.join(folder, "port_timing_slow.csv"))),
        ("fast port timing without rows", "MISS fast layout vs Liberty",
         lambda folder: keep_header(os.path.join(folder, "port_timing_fast.csv"))),
    )
    status = 0
    with tempfile.TemporaryDirectory() as folder:
        for name in names:
            shutil.copy(os.path.join(views, name), folder)
        lines, misses = compare(folder, list(CORNERS), limit)
        print(f"undamaged copy: {misses} misses")
        if misses:
            print("\n".join(line for line in lines if line.startswith("MISS")))
            print("VIEWS-TIMING-SELFTEST FAIL: the undamaged views do not pass, so no damage can be shown")
            return 1
        for title, expected, make_damage in damages:
            for name in names:
                shutil.copy(os.path.join(views, name), folder)
            try:
                make_damage(folder)
            except (Unreadable, OSError) as error:
                print(f"VIEWS-TIMING-SELFTEST FAIL: {error}")
                return 1
            lines, misses = compare(folder, list(CORNERS), limit)
            seen = [line for line in lines if line.startswith(expected)]
            print(f"damage {title}: " + (seen[0] if seen and misses else "not seen"))
            if not seen or not misses:
                status = 1
    print("VIEWS-TIMING-SELFTEST " + ("PASS: every damage was seen" if status == 0 else "FAIL: a damage went unseen"))
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", default=f"build/{DESIGN}/views")
    parser.add_argument("--limit", type=float, default=0.05)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()

    if arguments.selftest:
        return selftest(arguments.views, arguments.limit)
    lines, misses = compare(arguments.views, arguments.corners, arguments.limit)
    print("\n".join(lines))
    print(f"PORT-TIMING {'PASS' if misses == 0 else 'FAIL'}: {misses} misses")
    return 0 if misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
