#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import subprocess
import sys
import time

MACROS = 20
ERROR_LIMIT = "+verilator+error+limit+100000"
MACRO_LINE = re.compile(r"^GATING MACRO (\S+)\.u_clock_check cycles (\d+) accesses (\d+) edges (\d+) "
                        r"misses (\d+) shift_edges (\d+) stray_edges (\d+)")
SHIFT_LINE = re.compile(r"^SHIFT MACRO (\S+)\.u_shift_watch windows (\d+) rises (\d+) accesses (\d+) "
                        r"writes (\d+) changed_words (\d+)")
FAIL_KINDS = {
    "miss": "without a macro clock edge",
    "shift": "macro clock rose with scan_en",
    "stray": "off the core clock edge",
    "content": "words changed in shift window",
    "mismatch": "LOCKSTEP MISMATCH",
}


def run(binary, plusargs, log, timeout):
    start = time.monotonic()
    try:
        with open(log, "w") as out:
            code = subprocess.run([binary, *plusargs, ERROR_LIMIT], stdout=out, stderr=subprocess.STDOUT,
                                  stdin=subprocess.DEVNULL, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    return code, time.monotonic() - start, pathlib.Path(log).read_text(errors="replace").splitlines()


def short_name(path):
    return re.sub(r"^[^.]+\.(dut|gated_design)\.", "", path)


def sort_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def bench_problems(code, lines):
    problems = []
    if code != 0:
        problems.append(f"exit {code}")
    if "BENCH PASS" not in lines:
        problems.append("no BENCH PASS")
    problems += [line for line in lines if "%Error" in line or "BENCH FAIL" in line][:3]
    found = [line for line in lines if MACRO_LINE.match(line)]
    if len(found) != MACROS:
        problems.append(f"{len(found)} macro summaries, not {MACROS}")
    return problems


def shift_problems(code, lines):
    problems = []
    if code != 0:
        problems.append(f"exit {code}")
    if not any(line.startswith("SHIFT DONE") for line in lines):
        problems.append("no SHIFT DONE")
    # the RTL keeps running in shift while its memories are stopped, so the design's own assertions may
    # fire afterwards; only the checks of the clocks and contents judge a shift run
    problems += [line for line in lines if "%Error" in line and "FAIL" in line][:3]
    watches = [SHIFT_LINE.match(line) for line in lines if SHIFT_LINE.match(line)]
    if len(watches) != MACROS:
        problems.append(f"{len(watches)} shift summaries, not {MACROS}")
    writes = sum(int(match.group(5)) for match in watches)
    if watches and writes == 0:
        problems.append("no write was requested in a shift window, so the content check saw nothing")
    design = sum(1 for line in lines if "%Error" in line and "FAIL" not in line)
    if not problems:
        print(f"      {sum(int(m.group(4)) for m in watches)} accesses and {writes} writes requested in shift, "
              f"{sum(int(m.group(3)) for m in watches)} macro clock edges, "
              f"{sum(int(m.group(6)) for m in watches)} words changed, {design} design assertions after shift")
    return problems


def lockstep_problems(code, lines, cycles):
    problems = []
    if code != 0:
        problems.append(f"exit {code}")
    if "LOCKSTEP PASS" not in lines:
        problems.append("no LOCKSTEP PASS")
    problems += [line for line in lines if "%Error" in line or "LOCKSTEP MISMATCH" in line][:3]
    compared = [int(m.group(1)) for m in (re.search(r": (\d+) clk cycles compared", l) for l in lines) if m]
    if not compared or compared[0] < cycles:
        problems.append(f"fewer than {cycles} cycles compared")
    return problems


def activity_table(lines, title):
    rows = []
    for line in lines:
        match = MACRO_LINE.match(line)
        if match:
            rows.append((short_name(match.group(1)), *map(int, match.group(2, 3, 4))))
    rows.sort(key=lambda row: sort_key(row[0]))
    width = max(len(row[0]) for row in rows)
    text = [title, "",
            "Cycles are rising edges of clk with rst_n high. An access is a cycle with ce_in high at the edge,",
            "and a clock edge a rising edge of the macro's clk at that edge.", "",
            f"{'macro':<{width}}  {'cycles':>8}  {'accesses':>8}  {'clock edges':>11}  "
            f"{'accesses/cycle':>14}  {'edges/cycle':>11}",
            f"{'-' * width}  {'-' * 8}  {'-' * 8}  {'-' * 11}  {'-' * 14}  {'-' * 11}"]
    for name, cycles, accesses, edges in rows:
        text.append(f"{name:<{width}}  {cycles:>8}  {accesses:>8}  {edges:>11}  "
                    f"{accesses / cycles:>14.5f}  {edges / cycles:>11.5f}")
    text.append("")
    for group, prefix in (("edge table, mean of 16", "u_edge_table."), ("active list, mean of 4", "u_sweep.")):
        members = [row for row in rows if row[0].startswith(prefix)]
        if members:
            cycles = sum(row[1] for row in members)
            text.append(f"{group:<{width}}  {'':>8}  {'':>8}  {'':>11}  "
                        f"{sum(row[2] for row in members) / cycles:>14.5f}  "
                        f"{sum(row[3] for row in members) / cycles:>11.5f}")
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["bench", "shift", "lockstep"])
    parser.add_argument("binary")
    parser.add_argument("out")
    parser.add_argument("--run", action="append", default=[], help="plusargs of one run")
    parser.add_argument("--design", help="also every testbench run that this design.json lists")
    parser.add_argument("--cycles", type=int, default=200000)
    parser.add_argument("--timeout", type=float, default=600.0)
    parser.add_argument("--activity")
    parser.add_argument("--title", default="")
    parser.add_argument("--expect", choices=sorted(FAIL_KINDS), help="pass only when this check fails")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if not pathlib.Path(args.binary).is_file():
        print(f"FAIL  no binary {args.binary}")
        return 1

    runs = list(args.run)
    period = []
    if args.design:
        design = json.loads(pathlib.Path(args.design).read_text())
        runs += [plusargs for plusargs in design["bench"]["plusargs"] if plusargs not in runs]
        # the clock of every run, as sign-off gives it
        period = [f"+period_ns={design['clocks'][0]['period_ns']}"]

    status = 0
    seen_kind = False
    for plusargs in runs:
        words = plusargs.split()
        name = ",".join(word.lstrip("+") for word in words) or "default"
        words += period
        log = out / f"{name}.log"
        code, seconds, lines = run(args.binary, words, log, args.timeout)
        if args.mode == "bench":
            problems = bench_problems(code, lines)
        elif args.mode == "shift":
            problems = shift_problems(code, lines)
        else:
            problems = lockstep_problems(code, lines, args.cycles)

        if args.expect:
            marker = FAIL_KINDS[args.expect]
            hits = [line for line in lines if marker in line]
            if hits:
                seen_kind = True
                message = hits[0][max(hits[0].find("GATING FAIL"), hits[0].find("SHIFT FAIL"), 0):]
                print(f"fails as expected  {seconds:6.1f} s  {out}/{name}: {message.strip()[:200]}")
            else:
                print(f"no {args.expect} failure  {seconds:6.1f} s  {out}/{name} ({'; '.join(problems) or 'run passed'})")
            continue

        if problems:
            status = 1
            print(f"FAIL  {seconds:6.1f} s  {name}: {'; '.join(problems)[:300]}")
        else:
            print(f"pass  {seconds:6.1f} s  {name}")
        if args.activity and "+test=workload" in words and not problems:
            table = activity_table(lines, args.title or "Memory clock activity on the workload run")
            pathlib.Path(args.activity).write_text(table)
            print(table, end="")

    if args.expect:
        return 0 if seen_kind else 1
    if args.activity and not pathlib.Path(args.activity).is_file():
        print(f"FAIL  no workload run passed, so {args.activity} was not written")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
