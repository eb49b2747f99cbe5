#!/usr/bin/env python3
"""Cells, utilization and SLVT share of placed or routed DEFs, side by side.

The floorplan check holds the placed DEF to the same SLVT limit; this one counts the routed layout too,
with the classes and core that the floorplan check uses. Exit status 1 means that some DEF places more
cells than the plan's size or is over the SLVT limit, 2 that a DEF could not be read.
"""

import argparse
import re
import sys

from check_floorplan import SLVT_LIMIT, read_lef, read_settings

# placed cells as built at LANES 4, without taps and end caps
PLANNED_CELLS = 88000


def fail(message):
    print(f"size: {message}")
    sys.exit(2)


def count(path, sizes, classes, margin):
    """Figures of one DEF, read from its header and COMPONENTS section only."""
    scale = die = None
    stated = None
    listed = 0
    area = {"cell": 0.0, "tap": 0.0, "macro": 0.0}
    cells = slvt = 0
    with open(path) as layout:
        for line in layout:
            if scale is None:
                found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if found:
                    scale = float(found.group(1))
            if die is None:
                found = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found:
                    die = [int(value) for value in found.groups()]
            found = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
            if found:
                stated = int(found.group(1))
                break
        if stated is None or scale is None or die is None:
            fail(f"{path} has no units, die area or COMPONENTS section")
        for line in layout:
            if line.startswith("END COMPONENTS"):
                break
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if not found:
                continue
            listed += 1
            master = found.group(2)
            if master not in sizes:
                fail(f"{path}: {master} of {found.group(1)} is in no LEF")
            width, height = sizes[master]
            if classes[master] == "BLOCK":
                area["macro"] += width * height
            elif master.startswith("TAPCELL"):
                area["tap"] += width * height
            elif not re.match(r"(FILLER|DECAP)", master):
                area["cell"] += width * height
                cells += 1
                slvt += master.endswith("_SL")
    if listed != stated:
        fail(f"{path} states {stated} components and lists {listed}")
    llx, lly, urx, ury = (value / scale for value in die)
    core = (urx - llx - 2 * margin) * (ury - lly - 2 * margin)
    return {"cells": cells, "cell_area": area["cell"], "tap_area": area["tap"], "macro_area": area["macro"], "core_area": core,
            "utilization": 100 * (area["cell"] + area["tap"] + area["macro"]) / core, "slvt": slvt,
            "slvt_share": 100 * slvt / max(1, cells)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layouts", nargs="+", help="NAME=DEF")
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        margin = float(read_settings(args.config)["FLOORPLAN_MARGIN"])
        sizes, classes = read_lef(args.lef)
        figures = {}
        for layout in args.layouts:
            name, _, path = layout.partition("=")
            if not path:
                fail(f"'{layout}' is not NAME=DEF")
            figures[name] = count(path, sizes, classes, margin)
    except (OSError, KeyError, ValueError) as error:
        fail(str(error))

    rows = [("cells", "placed cells (no fill, tap or decap)", "{:d}", f"at most {PLANNED_CELLS:,}"),
            ("cell_area", "cell area (um2)", "{:.0f}", ""), ("tap_area", "tap area (um2)", "{:.0f}", ""),
            ("macro_area", "macro area (um2)", "{:.0f}", ""), ("core_area", "core area (um2)", "{:.0f}", ""),
            ("utilization", "utilization (%)", "{:.1f}", "62 at the floorplan"),
            ("slvt", "SLVT cells", "{:d}", ""), ("slvt_share", "SLVT share (%)", "{:.1f}", f"at most {100 * SLVT_LIMIT:g}")]
    print(f"{'':38}" + "".join(f"{name:>12}" for name in figures) + "  target")
    for key, label, form, target in rows:
        print(f"{label:38}" + "".join(f"{form.format(values[key]):>12}" for values in figures.values()) + f"  {target}")

    large = [name for name, values in figures.items() if values["cells"] > PLANNED_CELLS]
    over = [name for name, values in figures.items() if values["slvt_share"] > 100 * SLVT_LIMIT]
    if large:
        print(f"size: FAIL, more placed cells than the planned {PLANNED_CELLS:,} in " + ", ".join(large))
    if over:
        print(f"size: FAIL, SLVT share over {100 * SLVT_LIMIT:g}% in " + ", ".join(over))
    if large or over:
        sys.exit(1)
    print(f"size: placed cells within the planned {PLANNED_CELLS:,}, SLVT share within {100 * SLVT_LIMIT:g}%")


if __name__ == "__main__":
    main()
