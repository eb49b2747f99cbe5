#!/usr/bin/env python3
"""Outline of the die, and the utilization of the synthesized netlist in it."""

import argparse
import math
import os
import re
import sys
from collections import Counter

# placement grid: rows of 0.27 um, sites of 0.054 um, M4 and M5 tracks of 0.048 um, so that macros
# flush with the core edges have their pins on track
X_STEP = 0.432
Y_STEP = 2.16
ROW_HEIGHT = 0.27
TAP_PITCH = 50.0


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes.setdefault(name, (float(width), float(height)))
    return sizes


def netlist_masters(path):
    masters = Counter()
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in open(path):
        found = instance.match(line)
        if found and found.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            masters[found.group(1)] += 1
    return masters


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    utilization = float(os.environ["FLOORPLAN_UTILIZATION"])
    aspect = float(os.environ["FLOORPLAN_ASPECT"])
    margin = float(os.environ["FLOORPLAN_MARGIN"])
    edge_channel = float(os.environ["EDGE_CHANNEL"])
    active_channel = float(os.environ["ACTIVE_CHANNEL"])
    keepout = float(os.environ["KEEPOUT"])

    sizes = lef_sizes(args.lef)
    masters = netlist_masters(args.netlist)
    unknown = sorted(set(masters) - set(sizes))
    if unknown:
        sys.exit(f"outline: no LEF size for {unknown[:5]}")

    macro_names = ("fakeram_256x64", "fakeram7_64x256")
    macro_area = sum(masters[name] * sizes[name][0] * sizes[name][1] for name in macro_names)
    cell_area = sum(count * sizes[name][0] * sizes[name][1] for name, count in masters.items() if name not in macro_names)
    cells = sum(count for name, count in masters.items() if name not in macro_names)
    tap_area = sizes["TAPCELL_ASAP7_75t_L"][0] * sizes["TAPCELL_ASAP7_75t_L"][1]

    # the taps follow the core, so settle the two together
    taps = 0
    for _ in range(5):
        core_area = (cell_area + macro_area + taps * tap_area) / utilization
        height = math.sqrt(core_area / aspect)
        width = aspect * height
        taps = (height / ROW_HEIGHT) * (width / TAP_PITCH + 2)

    # the north macro row must end west of the keep-out
    edge_width, _ = sizes["fakeram_256x64"]
    active_width, _ = sizes["fakeram7_64x256"]
    row_length = 4 * (2 * edge_width + edge_channel) + 2 * active_width + active_channel
    # 2 um to the keep-out, and up to one grid step lost at each macro corner
    least_width = row_length + keepout - margin + 2.0 + 10 * X_STEP
    if width < least_width:
        print(f"outline: the macro row needs {least_width:.1f} um, wider than {width:.1f} um at the target utilization")
        width = least_width
        height = width / aspect

    # the height goes to the nearest step and the width takes up the rest of the area
    core_area = width * height
    height = max(Y_STEP, round(height / Y_STEP) * Y_STEP)
    width = max(snap_up(least_width, X_STEP), round(core_area / height / X_STEP) * X_STEP)

    # frozen outline
    if os.environ.get("CORE_WIDTH") and os.environ.get("CORE_HEIGHT"):
        width = float(os.environ["CORE_WIDTH"])
        height = float(os.environ["CORE_HEIGHT"])
        if width < least_width:
            sys.exit(f"outline: the frozen core of {width:.3f} um is narrower than the macro row's {least_width:.1f} um")
    taps = (height / ROW_HEIGHT) * (width / TAP_PITCH + 2)
    used = (cell_area + macro_area + taps * tap_area) / (width * height)

    with open(args.out, "w") as out:
        out.write(f"export CORE_AREA = {margin:.3f} {margin:.3f} {margin + width:.3f} {margin + height:.3f}\n")
        out.write(f"export DIE_AREA = 0 0 {2 * margin + width:.3f} {2 * margin + height:.3f}\n")
        out.write(f"export FLOORPLAN_CELL_AREA = {cell_area:.1f}\n")
        out.write(f"export FLOORPLAN_MACRO_AREA = {macro_area:.1f}\n")
        out.write(f"export FLOORPLAN_LEAST_WIDTH = {snap_up(least_width, X_STEP):.3f}\n")
    print(f"outline: {cells} cells of {cell_area:.0f} um2, macros {macro_area:.0f} um2, about {taps:.0f} taps")
    print(f"outline: core {width:.3f} x {height:.3f} um, utilization {100 * used:.1f}%")


if __name__ == "__main__":
    main()
