#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with some output ports turned into wires.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[], help="an output port to take off, repeatable")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # port list of the top module
    header = re.compile(r"(\bmodule\s+" + re.escape(args.top) + r"\s*(?:#\s*\(.*?\)\s*)?\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"remove_ports: no module {args.top} in {args.netlist}")
    names = [name.strip() for name in match.group(2).split(",")]
    missing = [port for port in args.port if port not in names]
    if missing:
        sys.exit(f"remove_ports: {args.top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in args.port]
    text = text[:match.start(2)] + ", ".join(kept) + text[match.end(2):]

    # declarations become wires, so that the cells that drive them stay connected
    body_start = match.start()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda m: m.group(1) + "wire" + m.group(2) + port + ";", body)
        if count != 1:
            sys.exit(f"remove_ports: found {count} output declarations of {port}")
    text = text[:body_start] + body + text[body_end:]

    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
