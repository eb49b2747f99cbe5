#!/usr/bin/env python3
"""Tabulate the clock report of the routed database and hold the port registers to the mean arrival.

Exit status 1 means a port register is too far from its clock's mean arrival, 2 that the report is
incomplete.
"""

import argparse
import re
import sys

CLOCKS = ["clk", "cfg_clk"]
CORNERS = ["slow", "fast"]
PORT_LIMIT_PS = 30.0


def fail(message):
    print(f"clocks: {message}")
    sys.exit(2)


def parse(path):
    figures = {}
    corner = None
    kind = None
    for line in open(path):
        line = line.rstrip()
        heading = re.match(r"^(minimum period|clock skew) (slow|fast)$", line)
        if heading:
            kind, corner = heading.groups()
            setup_seen = set()
            continue
        found = re.match(r"^(\S+) period_min = ([\d.]+)", line)
        if found and kind == "minimum period":
            figures[(found.group(1), corner, "min_period")] = float(found.group(2))
            continue
        found = re.match(r"^clock (\S+) (slow|fast): mean arrival ([-\d.]+) ps, registers ([-\d.]+) to ([-\d.]+) ps, skew ([-\d.]+) ps$", line)
        if found:
            key = found.group(1), found.group(2)
            for name, value in zip(["mean", "earliest", "latest", "spread"], found.groups()[2:]):
                figures[(*key, name)] = float(value)
            continue
        found = re.match(r"^clock (\S+) (slow|fast): (\d+) port registers, farthest ([-\d.]+) ps from the mean \((.*)\)$", line)
        if found:
            key = found.group(1), found.group(2)
            figures[(*key, "ports")] = int(found.group(3))
            figures[(*key, "port_offset")] = float(found.group(4))
            figures[(*key, "port_register")] = found.group(5)
            continue
        found = re.match(r"^Clock (\S+)$", line)
        if found and kind == "clock skew":
            clock = found.group(1)
            continue
        found = re.match(r"^\s*([-\d.]+) (setup|hold) skew$", line)
        if found and kind == "clock skew":
            figures[(clock, corner, found.group(2) + "_skew")] = float(found.group(1))
    return figures


def group_spans(path):
    spans = {}
    for line in open(path):
        found = re.match(r"^group (\S+) (slow|fast): (\d+) registers ([-\d.]+) to ([-\d.]+) ps, "
                         r"reference (\S+) (\d+) registers ([-\d.]+) to ([-\d.]+) ps$", line.rstrip())
        if found:
            spans[found.group(2)] = found.groups()
    for corner in CORNERS:
        if corner not in spans:
            fail(f"{path} lacks the group's arrival at the {corner} corner")
    return spans


def check_group(path, reference_path):
    """Each register of the group arrives within the reference group's spread at both corners, the spread
    taken from another report where one is given, such as that of the layout before a change."""
    spans = group_spans(path)
    references = group_spans(reference_path) if reference_path else spans
    faults = []
    for corner in CORNERS:
        group, _, count, low, high = spans[corner][:5]
        reference, ref_count, ref_low, ref_high = references[corner][5:]
        if int(count) == 0 or int(ref_count) == 0:
            fail(f"{corner}: the group or its reference has no clocked register")
        print(f"group {group} {corner}: {count} registers {float(low):.1f} to {float(high):.1f} ps, "
              f"{reference} {ref_count} registers {float(ref_low):.1f} to {float(ref_high):.1f} ps")
        if float(low) < float(ref_low) or float(high) > float(ref_high):
            faults.append(f"{corner}: {group} arrives at {float(low):.1f} to {float(high):.1f} ps, outside "
                          f"{float(ref_low):.1f} to {float(ref_high):.1f} ps")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--group", action="store_true", help="also hold the report's group to its reference")
    parser.add_argument("--reference", help="report whose reference group gives the spread")
    args = parser.parse_args()

    try:
        figures = parse(args.report)
    except OSError as error:
        fail(str(error))
    rows = [("min_period", "minimum period (ps)"), ("mean", "insertion delay, mean (ps)"),
            ("earliest", "insertion delay, earliest register (ps)"), ("latest", "insertion delay, latest register (ps)"),
            ("spread", "register arrival spread (ps)"), ("setup_skew", "setup skew, with uncertainty (ps)"),
            ("hold_skew", "hold skew, with uncertainty (ps)"), ("ports", "port registers"),
            ("port_offset", "farthest port register from the mean (ps)")]
    columns = [(clock, corner) for clock in CLOCKS for corner in CORNERS]
    missing = [f"{name} of {clock} {corner}" for clock, corner in columns for name, _ in rows if (clock, corner, name) not in figures]
    if missing:
        fail(f"{args.report} lacks " + ", ".join(missing[:4]))

    print(f"{'':42}" + "".join(f"{clock + ' ' + corner:>14}" for clock, corner in columns))
    for name, label in rows:
        cells = [figures[(clock, corner, name)] for clock, corner in columns]
        print(f"{label:42}" + "".join(f"{value:14d}" if isinstance(value, int) else f"{value:14.1f}" for value in cells))

    faults = []
    for clock, corner in columns:
        offset = figures[(clock, corner, "port_offset")]
        if figures[(clock, corner, "ports")] == 0:
            faults.append(f"{clock} {corner}: no port registers found")
        elif offset > PORT_LIMIT_PS:
            faults.append(f"{clock} {corner}: {figures[(clock, corner, 'port_register')]} {offset:.1f} ps from the mean")
    group_faults = check_group(args.report, args.reference) if args.group else []
    for fault in faults:
        print(f"FAIL  {fault}, at most {PORT_LIMIT_PS:g} ps")
    for fault in group_faults:
        print(f"FAIL  {fault}")
    if faults or group_faults:
        sys.exit(1)
    print(f"clocks: every port register within {PORT_LIMIT_PS:g} ps of its clock's mean arrival at both corners")
    if args.group:
        print("clocks: the group arrives within its reference's spread at both corners")


if __name__ == "__main__":
    main()
