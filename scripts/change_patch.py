#!/usr/bin/env python3
"""Turn the synthesized logic of a functional ECO into a Tcl list that the layout's ECO script inserts.

Registers keep their names under --scope, so that they pair with the resynthesized RTL; other cells and
nets are named after --prefix. Port nets are written as port:NAME, for the ECO script to join to the
nets of the routed block.
"""

import argparse
import re
import sys


def fail(message):
    print(f"change_patch: {message}", file=sys.stderr)
    sys.exit(1)


def parse(path):
    text = open(path).read()
    found = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not found:
        fail(f"no module in {path}")
    body = found.group(3)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in [n.strip() for n in names.split(",")]:
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = []
    for master, name, connections in re.findall(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S):
        if master in ("input", "output", "wire", "assign", "inout"):
            continue
        pins = re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections)
        cells.append((master, name.lstrip("\\"), [(pin, net.strip().lstrip("\\")) for pin, net in pins]))
    if re.search(r"\bassign\b", body):
        fail("the patch netlist holds assign statements, which the ECO script does not insert")
    return ports, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--scope", required=True, help="hierarchy that the registers are placed under")
    parser.add_argument("--prefix", required=True, help="name of the other cells and nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports, cells = parse(args.netlist)
    if not cells:
        fail(f"no cells in {args.netlist}")

    def net_name(net):
        if net in ports:
            return f"port:{net}"
        return args.prefix + re.sub(r"[^A-Za-z0-9]", "", net)

    lines = ["set patch_cells {"]
    registers = 0
    for master, name, pins in cells:
        if re.match(r"DFF", master):
            instance = args.scope + name
            registers += 1
        else:
            instance = args.prefix + re.sub(r"[^A-Za-z0-9]", "", name)
        connected = " ".join(f"{pin} {{{net_name(net)}}}" for pin, net in pins if net)
        lines.append(f"    {{{{{instance}}} {master} {{{connected}}}}}")
    lines.append("}")
    lines.append("set patch_ports {")
    for name, direction in ports.items():
        lines.append(f"    {{{name}}} {direction}")
    lines.append("}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"change_patch: {len(cells)} cells, {registers} registers, {len(ports)} port bits")


if __name__ == "__main__":
    main()
