#!/usr/bin/env python3
"""Wire-delay error of the global-route estimate, and each stage's slack less its margin, against sign-off.

Exit status 1 means an input is missing or cut off, or a figure misses its limit and no row of the pending
list names it with that figure.
"""
import argparse
import re
import sys
from pathlib import Path

WIRE_ERROR_LIMIT = 0.05
SLACK_LIMIT_PS = 20.0


def fail(message):
    print(f"rc_correlation: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        fail(f"missing or empty: {path}")
    return Path(path).read_text()


def read_table(path):
    slack = {}
    paths = {}
    for line in read_text(path).splitlines():
        fields = line.split("\t")
        if fields[0] == "wns":
            slack[fields[1]] = float(fields[2])
        elif fields[0] == "arc" and fields[4] == "data":
            estimate, extracted = float(fields[6]), float(fields[7])
            total = paths.setdefault(int(fields[1]), [0.0, 0.0])
            total[0] += estimate
            total[1] += extracted
    if set(slack) != {"estimate", "extracted"} or not paths:
        fail(f"{path} holds no correlation of a finished session")
    return slack, paths


def stage_slack(report):
    found = re.search(r"^worst slack max (\S+)", read_text(report), re.MULTILINE)
    if not found:
        fail(f"no setup slack in {report}")
    return float(found.group(1))


def signoff_slack(facts):
    found = re.search(r"^worst\tmax\t(\S+)", read_text(facts), re.MULTILINE)
    if not found:
        fail(f"no setup slack in {facts}")
    return float(found.group(1)) * 1000.0


def pending_rows(path):
    """Rows of the project's own (a key without a colon) and their reasons."""
    rows = {}
    if not Path(path).is_file():
        fail(f"missing: {path}")
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        if ":" not in key:
            rows[key] = reason.strip()
    return rows


def settings(config):
    values = {}
    for line in read_text(config).splitlines():
        found = re.match(r"export (\w+) = (\S+)", line)
        if found:
            values[found.group(1)] = found.group(2)
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="output of flow/rc_correlate.tcl")
    parser.add_argument("--signoff", required=True, help="sign-off's timing facts of func at SS (sta.tsv)")
    parser.add_argument("--config", required=True, help="flow settings with the stage margins")
    parser.add_argument("--pending", required=True, help="the pending list, whose rows without a colon may name a miss")
    parser.add_argument("--uncertainty", type=float, default=26.0, help="sign-off's setup uncertainty (ps)")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME:MARGIN_VARIABLE:REPORT",
                        help="a stage, the setting that holds its margin over the uncertainty, and its timing report "
                        "or a file holding its slack in ps")
    args = parser.parse_args()

    slack, paths = read_table(args.table)
    extracted = signoff_slack(args.signoff)
    pending = pending_rows(args.pending)
    errors = [(estimate - reference) / reference for estimate, reference in paths.values() if reference > 0]
    mean_error = sum(abs(error) for error in errors) / len(errors)
    bias = sum(errors) / len(errors)
    estimate_total = sum(total[0] for total in paths.values())
    extracted_total = sum(total[1] for total in paths.values())

    # each figure against its limit, as (key, figure as printed, met)
    results = []
    results.append(("wire_delay_error", f"{mean_error:.1%}", mean_error <= WIRE_ERROR_LIMIT))
    print(f"paths {len(paths)}, wire delay {estimate_total:.0f} ps estimated, {extracted_total:.0f} ps extracted")
    print(f"mean wire-delay error {mean_error:.1%} (signed {bias:+.1%}), limit {WIRE_ERROR_LIMIT:.0%}")
    route_gap = slack["estimate"] - extracted
    results.append(("global_route_wns", f"{route_gap:+.1f} ps", abs(route_gap) <= SLACK_LIMIT_PS))
    print(f"same layout: global-route estimate {slack['estimate']:.1f} ps, sign-off parasitics in this session "
          f"{slack['extracted']:.1f} ps")
    print(f"sign-off setup slack {extracted:.1f} ps, global-route estimate {route_gap:+.1f} ps from it, limit {SLACK_LIMIT_PS:g} ps")

    config = settings(args.config)
    print(f"{'stage':14} {'WNS':>8} {'margin':>8} {'WNS less margin':>16} {'against sign-off':>17}")
    for stage in args.stage:
        name, variable, source = stage.split(":", 2)
        if source.endswith(".rpt"):
            wns = stage_slack(source)
        else:
            wns = float(read_text(source).split()[0])
        if variable and variable not in config:
            fail(f"no setting {variable} in {args.config}")
        extra = float(config[variable]) if variable else 0.0
        less = wns - extra
        difference = less - extracted
        results.append((f"{name}_margin", f"{difference:+.1f} ps", abs(difference) <= SLACK_LIMIT_PS))
        print(f"{name:14} {wns:8.1f} {args.uncertainty + extra:8.1f} {less:16.1f} {difference:+17.1f}")

    # a miss stands only where a pending row names it with its figure
    status = 0
    for key, figure, met in results:
        listed = key in pending
        if met and listed:
            verdict, status = "met, but still listed in the pending list", 1
        elif met:
            verdict = "met"
        elif listed and figure in pending[key]:
            verdict = "missed, pending"
        elif listed:
            verdict, status = f"missed, and the pending row does not give {figure}", 1
        else:
            verdict, status = "missed, not listed in the pending list", 1
        print(f"{key:24} {figure:>10}  {verdict}")
    for key in sorted(set(pending) - {key for key, _, _ in results}):
        if key in ("wire_delay_error", "global_route_wns") or key.endswith("_margin"):
            print(f"{key:24} {'':>10}  listed in the pending list, but not measured")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
