#!/usr/bin/env python3
import argparse
import re
import sys

SWAPS = {"XOR2": "XNOR2", "XNOR2": "XOR2"}


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the function of one XOR or XNOR gate inverted.")
    parser.add_argument("netlist")
    parser.add_argument("--instance", help="the gate to change; the first XOR2 or XNOR2 if not given")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    cell = re.compile(r"^(\s*)(XOR2|XNOR2)(x\w+)\s+(\S+)\s*\(", re.M)
    for match in cell.finditer(text):
        if args.instance is None or match.group(4).lstrip("\\") == args.instance.lstrip("\\"):
            break
    else:
        sys.exit(f"break_netlist: no XOR2 or XNOR2 gate {args.instance or ''} in {args.netlist}")

    kind = match.group(2)
    old = kind + match.group(3)
    new = SWAPS[kind] + match.group(3)
    text = text[:match.start(2)] + new + text[match.end(3):]
    with open(args.output, "w") as target:
        target.write(text)
    print(f"break_netlist: {match.group(4)} changed from {old} to {new}")


if __name__ == "__main__":
    main()
