#!/usr/bin/env python3
import argparse
import re
import sys

PAIR_ROW = re.compile(r"#\s*pair\s+(\S+)\s+(\S+)\s*$")
INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def fail(message):
    sys.exit(f"register pairs: {message}")


def read_table(path):
    instances = []
    pairs = {}
    for line in open(path):
        line = line.rstrip("\n")
        match = PAIR_ROW.match(line)
        if match:
            pairs[match.group(1)] = match.group(2)
        elif line.strip() and not line.startswith("#"):
            instances.append(line.split("\t")[0])
    return instances, pairs


def read_pins(path, wanted):
    """Pins of the wanted instances of a flat netlist."""
    pins = {}
    with open(path) as netlist:
        text = netlist.read()
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        name = match.group(2).lstrip("\\")
        if name in wanted:
            pins[name] = set(re.findall(r"\.(\w+)\s*\(", match.group(3)))
    return pins


def main():
    parser = argparse.ArgumentParser(description="Pair spare registers of a metal-only change with the "
                                     "registers of the RTL in the ladder of the synthesis stages.")
    parser.add_argument("--ladder", required=True, help="ladder.txt of the patched RTL's synthesis stages")
    parser.add_argument("--table", required=True, help="connection table of the change")
    parser.add_argument("--netlist", required=True, help="the changed netlist")
    parser.add_argument("--pair", action="append", default=[], metavar="INSTANCE=REGISTER",
                        help="a pair beside those of the table's '# pair' rows, repeatable")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    instances, pairs = read_table(args.table)
    for word in args.pair:
        instance, _, register = word.partition("=")
        if not instance or not register:
            fail(f"a pair is INSTANCE=REGISTER, not {word}")
        if pairs.get(instance, register) != register:
            fail(f"{instance} is paired with both {pairs[instance]} and {register}")
        pairs[instance] = register
    if len(set(pairs.values())) != len(pairs):
        fail("a register is paired with two instances")

    spares = {name for name in instances if name.startswith("spare_")}
    pins = read_pins(args.netlist, spares | set(pairs))

    # every spare register that the change joins to the logic needs the register that it takes over
    for name in sorted(spares):
        if name not in pins:
            fail(f"{name} of the table is not in {args.netlist}")
        if "CLK" in pins[name] and name not in pairs:
            fail(f"{name} is a register of the change and is paired with no register of the RTL")
    for name in pairs:
        if name not in spares:
            fail(f"{name} is paired but is no spare of the table")

    lines = open(args.ladder).read().splitlines()
    found = set()
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if line.startswith("#") or len(fields) != 6 or fields[0] == "stage":
            continue
        source = fields[0].replace("/", ".")
        for instance, register in pairs.items():
            if source != register:
                continue
            if fields[1] != "kept":
                fail(f"{register} is {fields[1]} in the synthesis, not kept")
            if fields[3] not in pins[instance]:
                fail(f"{instance} has no pin {fields[3]}, which holds {register} in the synthesis")
            fields[2] = instance
            lines[index] = "\t".join(fields)
            found.add(register)
            print(f"register pairs: {instance} holds {register} ({fields[3]}, {fields[4]})")
    missing = sorted(set(pairs.values()) - found)
    if missing:
        fail(f"no register {', '.join(missing)} in {args.ladder}")

    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
