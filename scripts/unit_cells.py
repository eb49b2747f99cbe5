#!/usr/bin/env python3
"""Cells and registers of a flat netlist by top-level instance (u_*)."""

import re
import sys
from collections import Counter

MACROS = ("fakeram_256x64", "fakeram7_64x256")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")


def main():
    cells, registers, macros = Counter(), Counter(), Counter()
    for line in open(sys.argv[1]):
        found = INSTANCE.match(line)
        if not found or found.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        master, name = found.group(1), found.group(2).lstrip("\\")
        # the unit is the path down to the first u_ instance, so lanes in a generate loop count apart
        parts = re.split(r"[./]", name)[:-1]
        owners = [index for index, part in enumerate(parts) if part.startswith("u_")]
        unit = ".".join(parts[: owners[0] + 1]) if owners else "(top level)"
        if master in MACROS:
            macros[unit] += 1
        else:
            cells[unit] += 1
            if re.match(r"(S?DFF|SDF|DFF)", master):
                registers[unit] += 1

    units = sorted(set(cells) | set(macros), key=lambda unit: -cells[unit])
    width = max(len(unit) for unit in units + ["total"])
    print(f"{'unit':<{width}}  {'cells':>7}  {'registers':>9}  {'macros':>6}")
    for unit in units:
        print(f"{unit:<{width}}  {cells[unit]:>7}  {registers[unit]:>9}  {macros[unit]:>6}")
    print(f"{'total':<{width}}  {sum(cells.values()):>7}  {sum(registers.values()):>9}  {sum(macros.values()):>6}")


if __name__ == "__main__":
    main()
