#!/usr/bin/env python3
"""Set up and judge the scan shift simulation of a routed netlist.

Exit status 1 means a chain failed, 2 that the simulation could not be set up or judged.
"""

import argparse
import re
import sys
from pathlib import Path

CHAINS = 16
CELL_FILES = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v"]


def fail(message):
    print(f"scan shift: {message}")
    sys.exit(2)


def read_chains(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 5 or not words[0].isdigit() or not words[2].isdigit():
            fail(f"{path}:{number} is not 'chain clock length first last': {line.strip()}")
        chains[int(words[0])] = {"clock": words[1], "length": int(words[2]),
                                 "first": words[3].replace("\\", ""), "last": words[4].replace("\\", "")}
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def scan_input(text, instance):
    """Span of the net on the SI pin of one instance."""
    start = text.find(f"\\{instance} ")
    if start < 0:
        fail(f"no instance {instance} in the netlist")
    end = text.find(";", start)
    found = re.compile(r"\.SI\(([^()]*)\)").search(text, start, end)
    if not found:
        fail(f"{instance} has no SI connection")
    return found.start(1), found.end(1)


def swap_ends(text, chain):
    """Swap the SI nets of the first and last registers of a chain, which leaves a chain of one register."""
    first = scan_input(text, chain["first"])
    last = scan_input(text, chain["last"])
    spans = sorted([first, last])
    nets = [text[start:end] for start, end in spans]
    return text[:spans[0][0]] + nets[1] + text[spans[0][1]:spans[1][0]] + nets[0] + text[spans[1][1]:]


def open_memory_gate(text):
    gate = re.search(r"ICGx\w+\s+(\\\S*u_ram\.u_gate\S*)\s*\((.*?)\);", text, re.S)
    if not gate:
        fail("no memory clock gate in the netlist")
    body, count = re.subn(r"\.SE\([^)]*\)", ".SE(scan_en)", gate.group(2))
    if count != 1:
        fail(f"no test enable on {gate.group(1)}")
    print(f"scan shift: test enable of {gate.group(1)} on scan_en")
    return text[:gate.start(2)] + body + text[gate.end(2):]


def prepare(args):
    chains = read_chains(args.chains)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # every threshold flavour on the kit's RVT models, which are the only ones it ships
    text = Path(args.netlist).read_text()
    text, renamed = re.subn(r"_ASAP7_75t_(?:L|SL)\b", "_ASAP7_75t_R", text)
    if renamed == 0:
        fail(f"no ASAP7 cells in {args.netlist}")
    if args.swap_ends is not None:
        text = swap_ends(text, chains[args.swap_ends])
        print(f"scan shift: chain {args.swap_ends} broken, SI of its first and last registers swapped")
    if args.open_memory_gate:
        text = open_memory_gate(text)
    (out / "netlist.v").write_text(text)

    files = [Path(args.cells) / name for name in CELL_FILES] + [Path(model) for model in args.models]
    files += [out / "netlist.v", Path(args.bench)]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        fail("missing " + ", ".join(missing))
    (out / "files.f").write_text("".join(f"{path}\n" for path in files))
    (out / "plusargs").write_text(" ".join(f"+chain{chain}={chains[chain]['length']}" for chain in range(CHAINS)) + "\n")


def judge(args):
    log = Path(args.log)
    if not log.is_file():
        fail(f"no simulation log {log}")
    lines = log.read_text().splitlines()
    table = [line for line in lines if re.match(r"^\s*(chain\s+length|\d+\s+\d+\s)", line)]
    print("\n".join(table))
    verdict = [line for line in lines if line.startswith("SCAN ")]
    edges = [line for line in lines if line.startswith("MEMORY CLOCK EDGE")]
    if edges:
        print("\n".join(edges[:5]))
        print(f"scan shift: FAIL, {len(edges)} memory clock edges in shift")
        sys.exit(1)
    if len(table) == CHAINS + 1 and verdict and verdict[-1].startswith("SCAN FAIL"):
        print(f"scan shift: FAIL, {verdict[-1][len('SCAN FAIL '):]}")
        sys.exit(1)
    if args.status != 0 or len(table) != CHAINS + 1 or verdict != ["SCAN PASS"]:
        errors = [line for line in lines if re.search(r"error|fatal", line, re.I)]
        print("\n".join(errors[:10]))
        fail(f"the simulation did not finish (exit {args.status}, {verdict[-1] if verdict else 'no verdict'})")
    print(f"scan shift: {CHAINS} chains shifted through, every bit out after exactly its chain's length")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--chains", required=True)
    setup.add_argument("--cells", required=True)
    setup.add_argument("--models", nargs="+", required=True)
    setup.add_argument("--bench", required=True)
    setup.add_argument("--out", required=True)
    setup.add_argument("--swap-ends", type=int)
    setup.add_argument("--open-memory-gate", action="store_true")
    result = commands.add_parser("judge")
    result.add_argument("log")
    result.add_argument("--status", type=int, required=True)
    args = parser.parse_args()

    try:
        prepare(args) if args.command == "prepare" else judge(args)
    except (OSError, KeyError, ValueError) as error:
        fail(str(error))


if __name__ == "__main__":
    main()
