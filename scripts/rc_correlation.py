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
    arcs = []
    for line in read_text(path).splitlines():
        fields = line.split("\t")
        if fields[0] == "wns":
            slack[fields[1]] = float(fields[2])
        elif fields[0] == "arc" and fields[4] == "data":
            estimate, extracted = float(fields[6]), float(fields[7])
            total = paths.setdefault(int(fields[1]), [0.0, 0.0])
            total[0] += estimate
            total[1] += extracted
            fanout = int(fields[8]) if len(fields) > 8 else None
            arcs.append((int(fields[1]), fanout, estimate, extracted))
    if set(slack) != {"estimate", "extracted"} or not paths:
        fail(f"{path} holds no correlation of a finished session")
    return slack, paths, arcs


# fanout classes of the driving net, by their largest fanout
FANOUT_CLASSES = ((1, "1"), (4, "2-4"), (8, "5-8"), (16, "9-16"), (32, "17-32"), (None, "33 and more"))


def fanout_class(fanout):
    for top, name in FANOUT_CLASSES:
        if top is None or fanout <= top:
            return name
    return FANOUT_CLASSES[-1][1]


def fanout_split(paths, arcs):
    """The path error split by the fanout class of each wire's driving net.

    A path's error (E - X) / X is the sum of its wires' (e - x) / X, so each class's part of the signed mean
    is the mean over paths of its wires' sum, and its part of the mean absolute error is the same taken with
    the sign of the path's error. Both parts add up to the whole figures.
    """
    if any(fanout is None for _, fanout, _, _ in arcs):
        fail("the correlation table has no fanout column: the split by fanout needs flow/rc_correlate.tcl's table")
    errors = {index: (estimate - reference) / reference for index, (estimate, reference) in paths.items() if reference > 0}
    count = len(errors)
    bias = sum(errors.values()) / count
    lines = []
    centred = sum(abs(error - bias) for error in errors.values()) / count
    scaled = sum(abs((estimate / (1 + bias) - reference) / reference) for estimate, reference in paths.values()
                 if reference > 0) / count
    lines.append(f"mean wire-delay error with the signed mean taken out: {centred:.1%} (each path's error less "
                 f"{bias:+.1%}); with every estimate divided by {1 + bias:.3f}: {scaled:.1%}")
    classes = {name: {"wires": 0, "estimate": 0.0, "extracted": 0.0, "signed": 0.0, "absolute": 0.0, "wire_abs": 0.0}
               for _, name in FANOUT_CLASSES}
    for index, fanout, estimate, extracted in arcs:
        if index not in errors:
            continue
        entry = classes[fanout_class(fanout)]
        reference = paths[index][1]
        part = (estimate - extracted) / reference
        entry["wires"] += 1
        entry["estimate"] += estimate
        entry["extracted"] += extracted
        entry["signed"] += part / count
        entry["absolute"] += (part if errors[index] >= 0 else -part) / count
        entry["wire_abs"] += abs(estimate - extracted)
    lines.append(f"{'fanout':12} {'wires':>6} {'extracted':>10} {'estimate':>9} {'wire error':>10} {'abs. wire':>10} "
                 f"{'part of mean':>13} {'part of signed':>15}")
    lines.append(f"{'':12} {'':>6} {'ps':>10} {'ps':>9} {'signed':>10} {'error':>10} {'abs. error':>13} {'mean':>15}")
    for _, name in FANOUT_CLASSES:
        entry = classes[name]
        if not entry["wires"]:
            lines.append(f"{name:12} {0:6d}")
            continue
        signed = (entry["estimate"] - entry["extracted"]) / entry["extracted"] if entry["extracted"] else 0.0
        absolute = entry["wire_abs"] / entry["extracted"] if entry["extracted"] else 0.0
        lines.append(f"{name:12} {entry['wires']:6d} {entry['extracted']:10.0f} {entry['estimate']:9.0f} {signed:+10.1%} "
                     f"{absolute:10.1%} {entry['absolute']:13.2%} {entry['signed']:+15.2%}")
    total_abs = sum(entry["absolute"] for entry in classes.values())
    total_signed = sum(entry["signed"] for entry in classes.values())
    lines.append(f"{'all':12} {sum(e['wires'] for e in classes.values()):6d} {'':>10} {'':>9} {'':>10} {'':>10} "
                 f"{total_abs:13.2%} {total_signed:+15.2%}")
    return lines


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
    parser.add_argument("--by-fanout", action="store_true",
                        help="split the wire-delay error by the fanout class of each wire's driving net")
    args = parser.parse_args()

    slack, paths, arcs = read_table(args.table)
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
    if args.by_fanout:
        print("\n".join(fanout_split(paths, arcs)))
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
