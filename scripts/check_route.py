#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_route.py  Hold the routed layout to zero violations and slack
# ----------------------------------------------------------------------------
"""Reads the detailed route's reports and fails on a router, antenna, slew or
capacitance violation, or on negative setup or hold slack at any corner. With
--selftest it damages a copy of the reports and passes only if the check
fails there."""

import argparse
import pathlib
import re
import shutil
import sys
import tempfile


def read_counts(path):
    counts = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"\s*(\w+)\s+(-?\d+)\s*", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    return counts


def read_slack(path):
    rows = {}
    lines = path.read_text().splitlines()
    header = lines[0].split()
    if header[:5] != ["corner", "setup_ws", "setup_tns", "hold_ws", "hold_tns"]:
        raise ValueError(f"{path}: unexpected header {header}")
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5:
            raise ValueError(f"{path}: unparsed line '{line}'")
        rows[fields[0]] = dict(zip(header[1:], map(float, fields[1:])))
    return rows


def check(reports):
    misses = []
    counts = read_counts(reports / "droute_route.rpt")
    for key in ("violations", "antenna_violations", "electrical_violations"):
        if key not in counts:
            raise ValueError(f"droute_route.rpt has no {key} line")
        if counts[key] != 0:
            misses.append(f"{key} {counts[key]}")
    slack = read_slack(reports / "droute_slack.rpt")
    for corner in ("slow", "fast"):
        if corner not in slack:
            raise ValueError(f"droute_slack.rpt has no {corner} corner")
    for corner in slack:
        for kind in ("setup", "hold"):
            worst = slack[corner][f"{kind}_ws"]
            total = slack[corner][f"{kind}_tns"]
            if worst < 0:
                misses.append(f"{kind} at {corner}: worst {worst:.3f} ns, total {total:.3f} ns")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", type=pathlib.Path)
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()

    if arguments.selftest:
        with tempfile.TemporaryDirectory() as scratch:
            damaged = pathlib.Path(scratch)
            for name in ("droute_route.rpt", "droute_slack.rpt"):
                shutil.copy(arguments.reports / name, damaged / name)
            route = damaged / "droute_route.rpt"
            text = re.sub(r"(?m)^(violations\s+)\d+", r"\g<1>3", route.read_text())
            text = re.sub(r"(?m)^(electrical_violations\s+)\d+", r"\g<1>2", text)
            route.write_text(text)
            slack = damaged / "droute_slack.rpt"
            lines = slack.read_text().splitlines()
            fields = lines[-1].split()
            fields[3] = "-0.010"
            lines[-1] = "  ".join(fields)
            slack.write_text("\n".join(lines) + "\n")
            misses = check(damaged)
        wanted = ["violations 3", "electrical_violations 2", "hold at"]
        found = all(any(miss.startswith(w) for miss in misses) for w in wanted)
        print(("ROUTE-CHECK-SELFTEST PASS" if found else "ROUTE-CHECK-SELFTEST FAIL")
              + ": the damaged reports gave " + ("; ".join(misses) or "no miss"))
        return 0 if found else 1

    misses = check(arguments.reports)
    for miss in misses:
        print(f"MISS {miss}")
    print("ROUTE-CHECK " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"ROUTE-CHECK FAIL: {error}")
        sys.exit(1)
