#!/usr/bin/env python3
"""Spare cells of a DEF as an RST table, checked against the cluster sites and the spare mix."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# a cell may sit this far from its cluster's site, the reach of the block that the hook fills
REACH_X = 25.0
REACH_Y = 2.0


def read_sites(path):
    sites = {}
    for line in open(path):
        if line.startswith("#") or line.startswith("cluster") or not line.strip():
            continue
        words = line.rstrip("\n").split("\t")
        try:
            sites[words[0]] = (float(words[1]), float(words[2]), words[3])
        except (IndexError, ValueError):
            sys.exit(f"spare list: unparsed line in {path}: {line.rstrip()}")
    return sites


def read_mix(path):
    text = open(path).read()
    table = re.search(r"set spare_mix \{(.*?)\}", text, re.S)
    mix = []
    for line in table.group(1).splitlines():
        words = line.split()
        if len(words) == 3:
            mix.append((words[0], words[1], int(words[2])))
    tie = re.search(r"spare_\$\{cluster\}_tie(\d+)", text)
    return mix, f"tie{tie.group(1)}"


def read_inputs(paths):
    inputs = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                inputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "INPUT":
                inputs[macro].add(pin)
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                inputs[macro].discard(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return inputs


def read_used(path):
    """Connections of a metal-only change: instance, pin and net a row."""
    used = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        words = line.rstrip("\n").split("\t")
        if len(words) != 3:
            sys.exit(f"spare list: unparsed line in {path}: {line.rstrip()}")
        used[(words[0], words[1])] = words[2]
    return used


def read_def(path):
    units = 1000.0
    cells = {}
    pins = {}
    section = None
    net = None
    head = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                found = COMPONENT.match(line)
                if found and found.group(1).startswith("spare_"):
                    name, master, status, x, y, orient = found.groups()
                    cells[name] = (master, status, int(x) / units, int(y) / units)
            elif section == "NETS":
                # connections come before the first '+' of a net, routing after it
                if words[0] == "-":
                    net = words[1]
                    head = line.split("-", 1)[1].split(None, 1)[1] if len(words) > 2 else ""
                elif net is not None:
                    head += line
                else:
                    continue
                if "+" in head or ";" in head:
                    connections = re.split(r"[+;]", head, 1)[0]
                    for inst, pin in CONNECTION.findall(connections):
                        if inst.startswith("spare_"):
                            pins[(inst, pin)] = net
                    net = None
                    head = ""
    return cells, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sites", required=True)
    parser.add_argument("--hook", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reference", help="DEF whose spare locations must be kept exactly")
    parser.add_argument("--used", help="connection table of a metal-only change, whose spares must be on its nets")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    faults = []
    sites = read_sites(arguments.sites)
    mix, tie_kind = read_mix(arguments.hook)
    inputs = read_inputs(arguments.lef)
    cells, pins = read_def(arguments.def_file)
    reference = read_def(arguments.reference)[0] if arguments.reference else {}
    used = read_used(arguments.used) if arguments.used else {}
    used_cells = {inst for inst, pin in used if inst.startswith("spare_")}
    for (inst, pin), net in sorted(used.items()):
        if inst.startswith("spare_") and pins.get((inst, pin), "").replace("\\", "") != net:
            faults.append(f"{inst}/{pin} is on {pins.get((inst, pin)) or 'no net'}, not on {net} of the change")
    if not sites or not mix:
        sys.exit("spare list: no clusters or no spare mix read")

    rows = []
    for cluster, (site_x, site_y, unit) in sites.items():
        tie_net = f"spare_{cluster}_tie_lo"
        expected = [(f"spare_{cluster}_{tie_kind}", None)]
        expected += [(f"spare_{cluster}_{kind}{index}", master) for kind, master, count in mix for index in range(count)]
        for name, master in expected:
            if name not in cells:
                faults.append(f"{name} is missing")
                continue
            placed_master, status, x, y = cells[name]
            if master and placed_master != master:
                faults.append(f"{name} is a {placed_master}, not a {master}")
            if status != "FIXED":
                faults.append(f"{name} is {status}, not FIXED")
            if abs(x - site_x) > REACH_X or abs(y - site_y) > REACH_Y:
                faults.append(f"{name} at ({x:.3f}, {y:.3f}) is away from its site ({site_x:.3f}, {site_y:.3f})")
            if name in reference and reference[name][2:] != (x, y):
                faults.append(f"{name} moved from ({reference[name][2]:.3f}, {reference[name][3]:.3f}) to ({x:.3f}, {y:.3f})")

            # Every input is tied low, but for the flops' clock, scan enable and scan input, which the flow
            # connects like those of any register, and the pins that a change has taken.
            if master is None:
                continue
            for pin in sorted(inputs.get(placed_master, ())):
                net = pins.get((name, pin))
                if pin in ("CLK", "SE", "SI"):
                    if net is None:
                        faults.append(f"{name}/{pin} is not connected")
                elif (name, pin) in used:
                    continue
                elif net != tie_net:
                    faults.append(f"{name}/{pin} is on {net or 'no net'}, not {tie_net}")
            state = "used" if name in used_cells else "free"
            rows.append((name, placed_master, cluster, unit, f"{x:.3f}", f"{y:.3f}", state))
        tie = f"spare_{cluster}_{tie_kind}"
        if tie in cells:
            rows.append((tie, cells[tie][0], cluster, unit, f"{cells[tie][2]:.3f}", f"{cells[tie][3]:.3f}", "tie"))
        if tie_net not in pins.values():
            faults.append(f"{tie_net} drives no spare input")
    extra = sorted(set(cells) - {row[0] for row in rows} - {fault.split()[0] for fault in faults})
    for name in extra:
        faults.append(f"{name} is not a spare of any cluster")

    for inst in sorted(used_cells - set(cells)):
        faults.append(f"{inst} of the change is not a spare in the layout")
    header = ("Cell", "Master", "Cluster", "Unit", "X (um)", "Y (um)", "State")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    with open(arguments.out, "w") as handle:
        handle.write(rule + "\n")
        handle.write("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip() + "\n")
        handle.write(rule + "\n")
        for row in rows:
            handle.write("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() + "\n")
        handle.write(rule + "\n")

    print(f"spare list: {len(rows)} spare cells in {len(sites)} clusters, written to {arguments.out}")
    states = [row[6] for row in rows]
    print(f"spare list: {states.count('used')} used, {states.count('free')} free, {states.count('tie')} tie cells")
    for row in rows:
        if row[6] == "used":
            print(f"spare list: used {row[0]} ({row[1]}, {row[2]})")
    for fault in faults[:40]:
        print(f"spare list: {fault}")
    if faults:
        print(f"spare list: FAILED, faults: {len(faults)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
