#!/usr/bin/env python3
"""Fail on negative slack in a stage's timing report unless signoff/pending lists it."""

import argparse
import re
import sys


def pending_keys(path):
    keys = set()
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return keys
    for line in lines:
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--hold", action="store_true", help="judge hold too (after the clock tree)")
    args = parser.parse_args()

    text = open(args.report).read()
    figures = {}
    for name, pattern in (("setup", r"^worst slack max (\S+)"), ("hold", r"^worst slack min (\S+)"),
                          ("tns", r"^tns max (\S+)")):
        found = re.search(pattern, text, re.M)
        if not found:
            print(f"{args.report}: no '{name}' figure")
            return 1
        try:
            figures[name] = float(found.group(1))
        except ValueError:
            print(f"{args.report}: unreadable '{name}' figure {found.group(1)}")
            return 1

    keys = pending_keys(args.pending)
    status = 0
    judged = ["setup", "hold"] if args.hold else ["setup"]
    for name in judged:
        slack = figures[name]
        key = f"{args.stage}_{name}"
        if slack >= 0:
            print(f"{key}: {slack:.2f} ps, met")
        elif key in keys:
            print(f"{key}: {slack:.2f} ps, missed and listed in {args.pending}")
        else:
            print(f"{key}: {slack:.2f} ps, missed and not listed in {args.pending}")
            status = 1
    print(f"{args.stage}_tns: {figures['tns']:.2f} ps")
    return status


if __name__ == "__main__":
    sys.exit(main())
