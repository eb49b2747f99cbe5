#!/usr/bin/env python3
"""Holds a workload run of the testbench to a rate of edges a cycle and a lane count."""
import argparse
import re
import sys


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of one testbench run")
    parser.add_argument("--lanes", type=int, required=True, help="lane count that the ID register must give")
    parser.add_argument("--min", type=float, required=True, help="least edges a cycle")
    args = parser.parse_args(argv[1:])

    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        print("lane rate: cannot read %s: %s" % (args.log, error))
        return 1
    figures = {}
    for line in lines:
        match = re.fullmatch(r"FIGURE (\w+) (\S+)", line.strip())
        if match:
            figures[match.group(1)] = match.group(2)
    ending = [line for line in lines if not line.startswith("- ")]
    problems = []
    if not ending or ending[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        problems.append("the run did not end in BENCH PASS")
    for name in ("edges_per_cycle", "lanes", "cycles"):
        if name not in figures:
            problems.append("no FIGURE %s line" % name)
    if problems:
        print("lane rate: FAIL, %s" % "; ".join(problems))
        return 1

    rate = float(figures["edges_per_cycle"])
    lanes = int(figures["lanes"])
    print("lane rate: %d lanes, %.3f edges a cycle in %s cycles, least %.3f" % (lanes, rate, figures["cycles"], args.min))
    if lanes != args.lanes:
        print("lane rate: FAIL, the ID register gives %d lanes, not %d" % (lanes, args.lanes))
        return 1
    if rate < args.min:
        print("lane rate: FAIL, %.3f edges a cycle is below %.3f" % (rate, args.min))
        return 1
    print("lane rate: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
