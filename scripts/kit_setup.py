#!/usr/bin/env python3
"""Cell lists and a make fragment that restrict the installed ASAP7 platform for this block."""

import argparse
import fnmatch
import gzip
import os
import re
import sys
from pathlib import Path

# the first flavour gives flops, clock buffers, ties, taps and fillers
FLAVOURS = {"LVT": "L", "SLVT": "SL"}
MACROS = ["fakeram_256x64", "fakeram7_64x256"]

DONT_USE = [
    ("*x1p*_ASAP7*", "weak fractional drives, poor pin access (platform restriction kept)"),
    ("*xp*_ASAP7*", "weak fractional drives, poor pin access (platform restriction kept)"),
    ("DFFHQx4_ASAP7*", "no scan twin, so every register must map to DFFHQN"),
    ("DFFLQ*_ASAP7*", "falling-edge register, the design clocks on rising edges only"),
    ("DHLx*_ASAP7*", "latch, the design has none"),
    ("DLLx*_ASAP7*", "latch, the design has none"),
    ("SDF*_ASAP7*", "scan registers are placed by the scan swap after the floorplan"),
    ("ICG*_ASAP7*", "clock gates come only from the RTL wrapper, never inferred"),
    ("*DFF*_ASAP7_75t_SL", "registers stay in the first flavour"),
    ("SDF*_ASAP7_75t_SL", "registers stay in the first flavour"),
    ("ICG*_ASAP7_75t_SL", "clock gates stay in the first flavour"),
]

CLOCK_TREE = [
    ("BUFx12_ASAP7_75t_L", "root and trunk buffer"),
    ("BUFx8_ASAP7_75t_L", "branch buffer"),
    ("BUFx4_ASAP7_75t_L", "leaf buffer"),
]

HOLD_FIX = [
    ("BUFx2_ASAP7_75t_L", "smallest buffer"),
    ("HB1xp67_ASAP7_75t_L", "delay cell, freed from the xp restriction for hold repair only"),
    ("HB2xp67_ASAP7_75t_L", "delay cell, freed from the xp restriction for hold repair only"),
    ("HB3xp67_ASAP7_75t_L", "delay cell, freed from the xp restriction for hold repair only"),
    ("HB4xp67_ASAP7_75t_L", "delay cell, freed from the xp restriction for hold repair only"),
]

TIE = [
    ("TIEHIx1_ASAP7_75t_L H", "constant one"),
    ("TIELOx1_ASAP7_75t_L L", "constant zero"),
]

TAP = [
    ("TAPCELL_ASAP7_75t_L", "well tie and row end cap, within 30 um of every cell along its wells"),
]

FILLER = [
    ("DECAPx10_ASAP7_75t_L", "decoupling fill"),
    ("DECAPx6_ASAP7_75t_L", "decoupling fill"),
    ("DECAPx4_ASAP7_75t_L", "decoupling fill"),
    ("DECAPx2_ASAP7_75t_L", "decoupling fill"),
    ("DECAPx1_ASAP7_75t_L", "decoupling fill"),
    ("FILLER_ASAP7_75t_L", "plain fill"),
    ("FILLERxp5_ASAP7_75t_L", "half-site fill for the last gaps"),
]


def lef_cells(path):
    return re.findall(r"^MACRO\s+(\S+)", path.read_text(), re.M)


def liberty_cells(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as text:
        return re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text.read(), re.M)


def liberty_files(lib_dir, flavour, corner):
    names = []
    for group in ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]:
        found = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*"))
        # the platform ships a later SIMPLE RVT FF file beside the 2021 one, and takes the 2021 set
        found = [path for path in found if "_250407" not in path.name]
        if len(found) != 1:
            sys.exit(f"kit: expected one {group} {flavour} {corner} Liberty file, found {len(found)}")
        names.append(found[0])
    return names


def write_list(path, rows):
    width = max(len(cell) for cell, _ in rows)
    path.write_text("".join(f"{cell:<{width}}  {reason}\n" for cell, reason in rows))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--out", default="build/kit")
    args = parser.parse_args()

    platform = Path(args.platform)
    lib_dir = platform / "lib" / "NLDM"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    cell_lefs = {vt: platform / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for vt, tag in FLAVOURS.items()}
    cells = set()
    for path in cell_lefs.values():
        cells.update(lef_cells(path))

    # every library corner of each flavour
    libs = {corner: [path for vt in FLAVOURS for path in liberty_files(lib_dir, vt, corner)] for corner in ["SS", "TT", "FF"]}
    for path in libs["SS"]:
        missing = set(liberty_cells(path)) - cells
        if missing:
            sys.exit(f"kit: {path.name} has cells without a layout: {sorted(missing)[:5]}")

    macro_lefs = [platform / "lef" / f"{name}.lef" for name in MACROS]
    macro_libs = [lib_dir / f"{name}.lib" for name in MACROS]
    for path in macro_lefs + macro_libs:
        if not path.exists():
            sys.exit(f"kit: {path} is missing")
    typical_only = []
    for name, path in zip(MACROS, macro_libs):
        corners = re.findall(r"operating_conditions\s*\(\s*\"?([\w.]+)", path.read_text())
        if all(corner.startswith("tt") for corner in corners):
            typical_only.append(name)

    # each pattern and cell must name something that the platform has
    for pattern, _ in DONT_USE:
        if not fnmatch.filter(cells, pattern):
            sys.exit(f"kit: don't-use pattern {pattern} matches no cell")
    for rows in (CLOCK_TREE, HOLD_FIX, TIE, TAP, FILLER):
        for entry, _ in rows:
            if entry.split()[0] not in cells:
                sys.exit(f"kit: {entry.split()[0]} is not in the platform")

    write_list(out / "dont_use.txt", DONT_USE)
    write_list(out / "clock_tree.txt", CLOCK_TREE)
    write_list(out / "hold_fix.txt", HOLD_FIX)
    write_list(out / "tie.txt", TIE)
    write_list(out / "tap.txt", TAP)
    write_list(out / "filler.txt", FILLER)

    # synthesis maps in both flavours, so that the netlist meets its aim at 800 ps with SLVT on its critical
    # cells; LVT alone missed the aim by 40 ps and left the estimate 50 ps under sign-off
    synth_libs = libs["SS"]
    kit_mk = [
        f"KIT_PLATFORM := {platform}",
        f"KIT_VT := {' '.join(FLAVOURS)}",
        f"KIT_SYNTH_LIBS := {' '.join(map(str, synth_libs))}",
        f"KIT_SLOW_LIBS := {' '.join(map(str, libs['SS']))}",
        f"KIT_TYPICAL_LIBS := {' '.join(map(str, libs['TT']))}",
        f"KIT_FAST_LIBS := {' '.join(map(str, libs['FF']))}",
        f"KIT_CELL_LEFS := {' '.join(str(path) for path in cell_lefs.values())}",
        f"KIT_TECH_LEF := {platform / 'lef' / 'asap7_tech_1x_201209.lef'}",
        f"KIT_MACRO_LEFS := {' '.join(map(str, macro_lefs))}",
        f"KIT_MACRO_LIBS := {' '.join(map(str, macro_libs))}",
        f"KIT_TYPICAL_ONLY := {' '.join(typical_only)}",
        f"KIT_DONT_USE := {' '.join(pattern for pattern, _ in DONT_USE)}",
        f"KIT_CLOCK_BUFFERS := {' '.join(cell for cell, _ in CLOCK_TREE)}",
        f"KIT_CLOCK_ROOT := {CLOCK_TREE[0][0]}",
        f"KIT_HOLD_BUFFERS := {' '.join(cell for cell, _ in HOLD_FIX)}",
        f"KIT_TIE_HIGH := {TIE[0][0]}",
        f"KIT_TIE_LOW := {TIE[1][0]}",
        f"KIT_TAP := {TAP[0][0]}",
        f"KIT_FILLERS := {' '.join(cell for cell, _ in FILLER)}",
    ]
    (out / "kit.mk").write_text("\n".join(kit_mk) + "\n")
    print(f"kit: {len(cells)} cells in {', '.join(FLAVOURS)}; typical-only macros: {' '.join(typical_only) or 'none'}")


if __name__ == "__main__":
    main()
