#!/usr/bin/env python3
"""Hold the testbench's stream runs and workload to the read-to-port latency bound.

The bound is an assertion in the union output stage, which prints a message only when it fires. The runs
must pass without it. The same runs of a copy of the RTL with the bound at zero make the assertion report
every bounded segment, which gives the worst latency and shows that the assertion is live.

Exit status 1 means a run failed or the bound was missed, 2 that the check could not run.
"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

BOUND = 8
BOUND_FILE = "rtl/torun_union_out.sv"
BOUND_TEST = re.compile(r"(16'\(cycle_stamp \+ 16'd1 - source_stamp\[b\]\) > 16')d8\)")
FIRED = re.compile(r"segment reached union_data (\d+) cycles after its read")
RUN_SECONDS = 300


def fail(message):
    print(f"latency: {message}")
    sys.exit(2)


def copy_rtl(args):
    """A copy of the RTL with another bound, and the file list that builds it."""
    design = json.load(open(args.design))
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    copied = []
    for name in design["files"]:
        text = Path(name).read_text()
        if name == BOUND_FILE or name.endswith("/" + BOUND_FILE):
            text, count = BOUND_TEST.subn(rf"\g<1>d{args.bound})", text)
            if count != 1:
                fail(f"the bound of {BOUND} cycles is not found once in {BOUND_FILE}")
        target = out / Path(name).name
        if not target.is_file() or target.read_text() != text:
            target.write_text(text)
        copied.append(str(target))
    print(" ".join(copied))


def stream_runs(design):
    runs = [line for line in design["bench"]["plusargs"] if "+test=stream" in line or "+test=workload" in line]
    if not runs:
        fail("no stream or workload run in the design's bench")
    return runs


def run(args):
    design = json.load(open(args.design))
    binary = Path(args.binary)
    if not binary.is_file():
        fail(f"no testbench binary {binary}")
    period = design["clocks"][0]["period_ns"]
    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)

    failures, latencies = 0, []
    print(f"{'run':44}  {'result':6}  {'latency reports':>15}  {'worst cycles':>12}")
    for plusargs in stream_runs(design):
        name = plusargs.replace("+", "").replace(" ", ",")
        command = [str(binary), *plusargs.split(), f"+period_ns={period}"]
        if args.measure:
            command.append("+verilator+error+limit+100000000")
        try:
            done = subprocess.run(command, capture_output=True, text=True, timeout=RUN_SECONDS, stdin=subprocess.DEVNULL)
        except subprocess.TimeoutExpired:
            print(f"{name:44}  {'FAIL':6}  timed out after {RUN_SECONDS} s")
            failures += 1
            continue
        output = done.stdout + done.stderr
        (logs / f"{name}.log").write_text(output)
        cycles = [int(value) for value in FIRED.findall(output)]
        latencies += cycles
        verdicts = [line for line in output.splitlines() if line.startswith("BENCH ")]
        passed = done.returncode == 0 and verdicts and verdicts[-1] == "BENCH PASS" and "%Error" not in output
        if args.measure:
            # every bounded segment fires here, so only the run's own checks decide
            passed = bool(verdicts) and not any(line.startswith("BENCH FAIL") for line in verdicts)
        worst = str(max(cycles)) if cycles else "-"
        print(f"{name:44}  {'pass' if passed else 'FAIL':6}  {len(cycles):15d}  {worst:>12}")
        if not passed:
            failures += 1
            first = next((line for line in output.splitlines() if re.search(r"%Error|BENCH FAIL|Assertion", line)), "")
            print(f"    {first}")

    if args.measure:
        if not latencies:
            fail("the assertion with the bound at zero never fired, so it is not live")
        worst = max(latencies)
        print(f"latency: {len(latencies)} bounded segments, worst {worst} cycles from read to union_data, bound {BOUND}")
        if worst > BOUND:
            failures += 1
    if failures:
        print(f"latency: FAIL, {failures} run(s)")
        sys.exit(1)
    print("latency: every run passed")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    copy = commands.add_parser("copy")
    copy.add_argument("--design", default="design.json")
    copy.add_argument("--bound", type=int, required=True)
    copy.add_argument("--out", required=True)
    runs = commands.add_parser("run")
    runs.add_argument("--design", default="design.json")
    runs.add_argument("--binary", required=True)
    runs.add_argument("--logs", required=True)
    runs.add_argument("--measure", action="store_true")
    args = parser.parse_args()

    try:
        copy_rtl(args) if args.command == "copy" else run(args)
    except (OSError, KeyError, ValueError) as error:
        fail(str(error))


if __name__ == "__main__":
    main()
