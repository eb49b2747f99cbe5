#!/usr/bin/env python3
import argparse
import re
import sys

# first match wins, on the instance name and then the master
KINDS = [
    ("taps and end caps", None, r"^TAPCELL"),
    ("fill", None, r"^(FILLER|DECAP)"),
    ("memories", None, r"^fakeram"),
    ("spare cells", r"^spare_", None),
    ("hold repair", r"^hold\d", None),
    ("setup and design repair", r"^(rebuffer|remap|fanout|load_slew|split|gate_clone|wire)\d", None),
    ("clock tree", r"^(clkbuf|clkload|clock_|cts)", None),
    ("clock tree", None, r"^(ICG|BUFx12|BUFx8|BUFx4)_.*ASAP7_75t_L$"),
    ("scan enable, scan and port buffers", r"^(scan_en_buffer|scan_in_buffer|scan_out_buffer|input\d|output\d)", None),
    ("synthesized buffers and inverters", None, r"^(BUF|INV|HB)"),
    ("synthesized logic", None, None),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", help="NAME=DEF")
    args = parser.parse_args()

    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    columns = []
    for entry in args.defs:
        name, _, path = entry.partition("=")
        counts = {}
        slvt = 0
        inside = False
        stated = None
        listed = 0
        for line in open(path):
            if line.startswith("COMPONENTS"):
                inside = True
                stated = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            found = component.match(line)
            if not found:
                continue
            listed += 1
            instance, master = found.group(1).replace("\\", ""), found.group(2)
            for kind, name_pattern, master_pattern in KINDS:
                if name_pattern and not re.search(name_pattern, instance):
                    continue
                if master_pattern and not re.search(master_pattern, master):
                    continue
                counts[kind] = counts.get(kind, 0) + 1
                break
            if master.endswith("_ASAP7_75t_SL") and kind not in ("taps and end caps", "fill"):
                slvt += 1
        if stated is None or listed != stated:
            sys.exit(f"cell kinds: {path} lists {listed} components where its header states {stated}")
        counts["SLVT cells, placed"] = slvt
        columns.append((name, counts))

    placed = [kind for kind, _, _ in KINDS if kind not in ("taps and end caps", "fill", "memories")]
    rows = list(dict.fromkeys(placed)) + ["placed cells", "taps and end caps", "memories", "SLVT cells, placed"]
    print(f"{'kind':40s}" + "".join(f"{name:>12s}" for name, _ in columns))
    for row in rows:
        values = []
        for _, counts in columns:
            if row == "placed cells":
                values.append(sum(counts.get(kind, 0) for kind in dict.fromkeys(placed)))
            else:
                values.append(counts.get(row, 0))
        print(f"{row:40s}" + "".join(f"{value:12,d}" for value in values))


if __name__ == "__main__":
    main()
