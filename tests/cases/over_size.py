#!/usr/bin/env python3
"""Writes a DEF that places one cell more than the planned size, for make check-size-fails."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from check_size import PLANNED_CELLS

count = PLANNED_CELLS + 1
lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN torun_pbe ;",
         "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 24320 14480 ) ;", f"COMPONENTS {count} ;"]
lines += [f"    - u_sweep._{index}_ INVx2_ASAP7_75t_L + PLACED ( 3000 2160 ) FS ;" for index in range(count)]
lines += ["END COMPONENTS", "END DESIGN"]
Path(sys.argv[1]).write_text("\n".join(lines) + "\n")
