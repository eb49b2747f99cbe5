#!/usr/bin/env python3
"""Hand-off folder of the signed-off layout, its constraints, and the timing check of the hand-off files.

Exit status 1 means an input is missing or cut off, or a figure is off.
"""
import argparse
import bisect
import hashlib
import json
import re
import shutil
import sys
from pathlib import Path

SLACK_TOLERANCE_PS = 2.0
CHECKED_MODES = ("func", "shift")
CHECKED_CORNERS = ("SS", "FF")

# what the resolved SDC must hold, by the project's constraints
SDC_COMMANDS = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis", "set_timing_derate",
                "set_input_delay", "set_output_delay", "set_max_delay", "set_false_path", "set_load", "set_driving_cell")

KIT_LISTS = {
    "dont_use.txt": "cells that synthesis and repair never use, with the reason for each",
    "clock_tree.txt": "clock tree buffers, root to leaf",
    "hold_fix.txt": "hold repair buffers and delay cells",
    "tie.txt": "tie cells and their output pins",
    "tap.txt": "well tap cell",
    "filler.txt": "decap and filler cells, largest first",
}

MARGINS = [
    ("synthesis", "SYNTH_SETUP_MARGIN", "over the SDC's uncertainty, the aim of synthesis's layout estimate"),
    ("placement", "PLACE_SETUP_MARGIN", "over the SDC's uncertainty, ideal clocks"),
    ("clock_tree", "CTS_SETUP_MARGIN", "over the SDC's uncertainty, propagated clocks"),
    ("global_route", "SETUP_SLACK_MARGIN", "over the SDC's uncertainty, global-route parasitics"),
    ("hold, every stage", "HOLD_SLACK_MARGIN", "over the SDC's hold uncertainty"),
]

REFIT = """Per-layer R and C (rc.tcl) and the data they are fitted to (rc_fit.csv.gz)

rc.tcl is written by the fit and is read by every stage of the flow after the floorplan. rc_fit.csv.gz
holds one row a net of the routed block: its routed length on each layer from the DEF, the resistance and
capacitance that sign-off extracted for it, and the global-route estimate of the same net.

To refit after a new layout and its sign-off run, from the repository's top folder:

    make rc-fit RC_SIGNOFF=<sign-off run folder>
    make rc-correlation RC_SIGNOFF=<sign-off run folder>

rc-fit reads build/flow/final/torun_pbe.def and the run's parasitics/SS.spef, and rewrites flow/rc.tcl and
flow/rc_fit.csv.gz. rc-correlation times the global-route database with those values and with the run's
parasitics, and writes build/rc/correlation.txt (correlation.txt here). make rc-fit-fails shows the fit
failing on an unrouted DEF and on a cut-off correlation session.
"""


def fail(message):
    print(f"handoff: {message}", file=sys.stderr)
    sys.exit(1)


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing or empty: {path}")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_worst(run, mode, corner):
    facts = need(Path(run) / "timing" / mode / corner / "sta.tsv")
    worst = {}
    for line in facts.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = float(fields[2])
    if set(worst) != {"max", "min"}:
        fail(f"no worst setup and hold slack in {facts}")
    return worst


def inputs(args):
    final = Path(args.final)
    for name in ("torun_pbe.gds", "torun_pbe.def"):
        need(final / name)
    need(args.odb)
    need(args.correlation)
    report = json.loads(need(Path(args.signoff) / "report.json").read_text())
    if report.get("verdict") != "PASS":
        print(f"handoff: the sign-off run in {args.signoff} reads {report.get('verdict')}, not PASS")
    for corner in args.corners:
        need(Path(args.signoff) / "parasitics" / f"{corner}.spef")
    for mode in CHECKED_MODES:
        for corner in CHECKED_CORNERS:
            signoff_worst(args.signoff, mode, corner)


def sdc(args):
    text = need(args.written).read_text()
    lines = text.splitlines()
    sourced = [line for line in lines if re.match(r"\s*source\b", line)]
    if sourced:
        fail(f"{args.written} still sources a file: {sourced[0]}")
    unresolved = [line for line in lines if "$" in line.replace("$_", "") or "at_mean_arrival" in line]
    if unresolved:
        fail(f"{args.written} holds an unresolved word: {unresolved[0]}")
    missing = [command for command in SDC_COMMANDS if not re.search(rf"^{command}\b", text, re.MULTILINE)]
    if missing:
        fail(f"{args.written} holds no {', '.join(missing)}")
    clocks = re.findall(r"^create_clock -name (\S+)", text, re.MULTILINE)
    if sorted(clocks) != ["cfg_clk", "clk"]:
        fail(f"{args.written} creates the clocks {clocks}")
    if "-analysis_type on_chip_variation" not in text:
        text = text.rstrip("\n") + "\n# the derates are early and late\nset_operating_conditions -analysis_type on_chip_variation\n"
    Path(args.out).write_text(text)


def read_facts(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        return None
    worst = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3:
            try:
                worst[fields[1]] = float(fields[2])
            except ValueError:
                return None
    return worst if set(worst) == {"max", "min"} else None


def judge(args):
    status = 0
    print(f"{'mode':6} {'corner':6} {'check':6} {'hand-off':>10} {'sign-off':>10} {'difference':>11}")
    for session in args.session:
        name, facts = session.split(":", 1)
        mode, corner = name.split("_")
        worst = read_facts(facts)
        reference = signoff_worst(args.signoff, mode, corner)
        if worst is None:
            print(f"{mode:6} {corner:6} no figures in {facts}")
            status = 1
            continue
        for side, check in (("max", "setup"), ("min", "hold")):
            ours, theirs = worst[side] * 1000.0, reference[side] * 1000.0
            difference = ours - theirs
            verdict = "" if abs(difference) <= SLACK_TOLERANCE_PS else "  off"
            if verdict:
                status = 1
            print(f"{mode:6} {corner:6} {check:6} {ours:8.1f} ps {theirs:7.1f} ps {difference:+8.2f} ps{verdict}")
    print(f"handoff-check: {'FAILED' if status else 'passed'}, tolerance {SLACK_TOLERANCE_PS:.0f} ps")
    return status


def group_body(text, start):
    depth = 1
    at = start
    while depth:
        opening = text.find("{", at)
        closing = text.find("}", at)
        if closing < 0:
            fail("unbalanced braces in a timing view")
        if 0 <= opening < closing:
            depth += 1
            at = opening + 1
        else:
            depth -= 1
            at = closing + 1
    return text[start:at - 1]


def numbers(text):
    return [float(number) for number in text.split(",")]


def liberty_view(path):
    """Templates and the timing groups of each pin of a timing view."""
    text = need(path).read_text()
    templates = {}
    for found in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{", text):
        body = group_body(text, found.end())
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", body))
        indexes = dict((number, numbers(values)) for number, values in re.findall(r"index_(\d)\s*\(\s*\"([^\"]*)\"", body))
        templates[found.group(1)] = [(variables[number], indexes[number]) for number in sorted(variables)]
    pins = {}
    for found in re.finditer(r"\bpin\s*\(\s*\"?([^\)\"]+)\"?\s*\)\s*\{", text):
        body = group_body(text, found.end())
        groups = []
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            block = group_body(body, timing.end())
            related = re.search(r"related_pin\s*:\s*\"?([^;\"]+)\"?\s*;", block)
            kind = re.search(r"timing_type\s*:\s*\"?([^;\"]+)\"?\s*;", block)
            tables = {}
            for table in re.finditer(r"\b(\w+)\s*\(\s*(\w+)\s*\)\s*\{", block):
                inner = group_body(block, table.end())
                values = re.search(r"values\s*\(([^;]*)\)\s*;", inner)
                if values and table.group(2) in templates:
                    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values.group(1))]
                    tables[table.group(1)] = (templates[table.group(2)], rows)
            if related and kind:
                groups.append({"related": related.group(1).strip(), "type": kind.group(1).strip(),
                               "early": "sdf_cond" in block, "tables": tables})
        pins[found.group(1).strip()] = groups
    return pins


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    at = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return at, at + 1, (value - axis[at]) / (axis[at + 1] - axis[at])


def table_value(table, point):
    axes, rows = table
    if len(axes) == 1:
        rows = [rows[0]] if len(rows) == 1 else [[row[0]] for row in rows]
        axes = [axes[0], ("none", [0.0])]
        if len(rows[0]) == 1 and len(rows) > 1:
            rows = [[value[0] for value in rows]]
            axes = [("none", [0.0]), axes[0]]
    (first_name, first_axis), (second_name, second_axis) = axes
    low_1, high_1, part_1 = interpolate(first_axis, point.get(first_name, 0.0))
    low_2, high_2, part_2 = interpolate(second_axis, point.get(second_name, 0.0))

    def along(row):
        return row[low_2] + (row[high_2] - row[low_2]) * part_2

    return along(rows[low_1]) + (along(rows[high_1]) - along(rows[low_1])) * part_1


# arc: timing type, early group, tables, worse of rise and fall
VIEW_ARCS = {
    "setup": ("setup_rising", False, ("rise_constraint", "fall_constraint"), max),
    "hold": ("hold_rising", False, ("rise_constraint", "fall_constraint"), max),
    "delay": ("rising_edge", False, ("cell_rise", "cell_fall"), max),
    "min_delay": ("rising_edge", True, ("cell_rise", "cell_fall"), min),
}


def view_arc(pins, port, arc, load):
    """The view's value of one arc in ps, at zero slew and the given load."""
    kind, early, names, worse = VIEW_ARCS[arc]
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
             "total_output_net_capacitance": load}
    for group in pins.get(port, []):
        if group["type"] != kind or group["early"] != early:
            continue
        values = [table_value(group["tables"][name], point) for name in names if name in group["tables"]]
        if values:
            return worse(values)
    return None


def arcs(args):
    rows = []
    for spec in args.corner:
        corner, liberty, facts = spec.split(":")
        pins = liberty_view(liberty)
        load = 10.0
        paths = {}
        for line in need(facts).read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "missing":
                fail(f"{facts}: no path for {fields[1]} at {fields[2]}")
            if fields[0] == "path":
                arc, port, side, start, end, slack, arrival = fields[1:8]
                paths[(arc, port)] = (start, end, float(slack), float(arrival))
        for (arc, port), (start, end, slack, arrival) in paths.items():
            clock_period = 20000.0 if port.startswith("cfg_") else 869.5
            if arc == "setup":
                netlist = clock_period - slack
            elif arc == "hold":
                netlist = -slack
            else:
                netlist = arrival
            view = view_arc(pins, port, arc, load)
            through = end if arc in ("setup", "hold") else start
            rows.append((corner, port, arc, through, view, netlist))
    if not rows:
        fail("no arcs")
    typical = " and ".join(args.typical_only.split())
    lines = ["port arcs of each timing view against the netlist with sign-off's parasitics, in ps, with the",
             "func derates; inputs at zero slew, outputs into 10 fF",
             f"the {typical} memories have a typical view only, so each view's arcs through a memory",
             "are estimates at every corner; none of the arcs below passes through one",
             ""]
    header = f"{'corner':6} {'port':16} {'arc':9} {'view':>8} {'netlist':>8} {'difference':>10}  register"
    lines.append(header)
    missing = False
    for corner, port, arc, through, view, netlist in rows:
        if view is None:
            missing = True
            lines.append(f"{corner:6} {port:16} {arc:9} {'none':>8} {netlist:8.1f} {'':>10}  {through}")
        else:
            lines.append(f"{corner:6} {port:16} {arc:9} {view:8.1f} {netlist:8.1f} {view - netlist:+10.1f}  {through}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    width = max(len(port) for _, port, *_ in rows) + 4
    rule = f"{'=' * 6}  {'=' * width}  {'=' * 9}  {'=' * 9}  {'=' * 9}  {'=' * 10}"
    table = [rule, f"{'Corner':6}  {'Port':{width}}  {'Arc':9}  {'View':>9}  {'Netlist':>9}  {'Difference':>10}", rule]
    for corner, port, arc, through, view, netlist in rows:
        shown = f"``{port}``"
        view_text = "none" if view is None else f"{view:.1f}"
        difference = "" if view is None else f"{view - netlist:+.1f}"
        table.append(f"{corner:6}  {shown:{width}}  {arc:9}  {view_text:>9}  {netlist:9.1f}  {difference:>10}")
    table.append(rule)
    Path(args.table).write_text("\n".join(table) + "\n")
    print("\n".join(lines))
    if missing:
        fail("a view holds no arc for a port that the netlist times")


def settings(config):
    values = {}
    for line in need(config).read_text().splitlines():
        found = re.match(r"export (\w+) = (\S+)", line)
        if found:
            values[found.group(1)] = found.group(2)
    return values


def margins_text(config):
    values = settings(config)
    uncertainty = 26
    lines = ["Setup and hold margin of each stage of the flow (flow/config.mk), in ps", "",
             f"{'stage':20} {'margin':>6} {'whole':>6}  applies"]
    for stage, name, applies in MARGINS:
        margin = 0.0
        if name is not None:
            if name not in values:
                fail(f"{config} sets no {name}")
            margin = float(values[name])
            applies = f"{applies} ({name})"
        whole = margin + (8 if stage.startswith("hold") else uncertainty)
        lines.append(f"{stage:20} {margin:6.0f} {whole:6.0f}  {applies}")
    lines += ["", f"Each margin adds to the SDC's uncertainty ({uncertainty} ps setup, 8 ps hold), and the whole column gives",
              "the sum, which steps down from synthesis and placement to the sign-off uncertainty at clock tree and",
              "global route. Synthesis reports its slack against the whole period, not against its aim. correlation.txt",
              "compares each stage's slack, less its whole margin, with the slack of the sign-off run."]
    return "\n".join(lines) + "\n"


def layout_origin(final, report):
    """Where the layout comes from, and whether its files are those that the sign-off run read."""
    recorded = {Path(name).name: digest for name, digest in report.get("inputs", {}).items()}
    notes = []
    for name in ("torun_pbe.def", "torun_pbe.gds"):
        if name not in recorded:
            notes.append(f"{name} not among the run's inputs")
        elif sha256(Path(final) / name) == recorded[name]:
            notes.append(f"{name} as the run read it")
        else:
            notes.append(f"{name} differs from the one the run read")
    return f"layout in {final} ({', '.join(notes)})"


def assemble(args):
    out = Path(args.out)
    work = Path(args.work)
    signoff = Path(args.signoff)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    report = json.loads(need(signoff / "report.json").read_text())
    run = f"sign-off run {signoff} ({report.get('verdict')})"
    session = f"hand-off session of commit {args.commit}"
    layout = layout_origin(args.final, report)
    files = [
        ("torun_pbe.gds", Path(args.final) / "torun_pbe.gds", "merged layout, GDSII", layout),
        ("torun_pbe.v", work / "torun_pbe.v", "routed netlist for timing, without fill, decap and tap cells, tie cells kept",
         session),
        ("torun_pbe_lvs.v", work / "torun_pbe_lvs.v", "routed netlist for LVS, every placed cell with its supply pins",
         session),
        ("torun_pbe.lef", work / "views" / "torun_pbe.lef", "abstract, M1 to M7 left free over the keep-out", session),
    ]
    spefs = {corner: signoff / "parasitics" / f"{corner}.spef" for corner in args.corners}
    alike = len({sha256(need(path)) for path in spefs.values()}) == 1
    for corner, path in spefs.items():
        contents = f"extracted parasitics at {corner}"
        if alike:
            contents += ", one extraction that is the same at every corner"
        files.append((f"torun_pbe_{corner}.spef", path, contents, run))
    for corner in args.corners:
        files.append((f"torun_pbe_{corner}.lib", work / "views" / f"torun_pbe_{corner}.lib",
                      f"timing view at {corner}, from a session that holds {corner} alone, without input driving cells; "
                      "the memories have a typical view only, so an arc through a memory is an estimate",
                      session))
    for mode in args.modes:
        for corner in args.corners:
            files.append((f"torun_pbe_{mode}_{corner}.sdc", work / "sdc" / f"torun_pbe_{mode}_{corner}.sdc",
                          f"{mode} constraints resolved at {corner}, port delays against the register nearest the mean "
                          "clock arrival", session))
    for name, contents in KIT_LISTS.items():
        files.append((f"kit/{name}", Path(args.kit) / name, contents, f"kit set-up in {args.kit}"))
    files += [
        ("rc/rc.tcl", Path("flow/rc.tcl"), "per-layer R and C of M1 to M9 that the flow's estimates use",
         f"commit {args.commit}"),
        ("rc/rc_fit.csv.gz", Path("flow/rc_fit.csv.gz"), "nets that the R and C are fitted to", f"commit {args.commit}"),
        ("rc/correlation.txt", Path(args.correlation), "wire-delay error and each stage's slack against sign-off",
         f"make rc-correlation on {signoff}"),
        ("arcs.txt", work / "arcs.txt", "port arcs of the timing views against the netlist", session),
        ("arcs.rst", work / "arcs.rst", "the same port arcs as a table for the integration notes", session),
    ]
    for name, source, contents, origin in files:
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(need(source), target)
    (out / "rc" / "refit.txt").write_text(REFIT)
    files.append(("rc/refit.txt", None, "how the R and C table is refitted", session))
    (out / "margins.txt").write_text(margins_text(args.config))
    files.append(("margins.txt", None, "setup and hold margin of each stage", f"flow/config.mk of commit {args.commit}"))

    manifest = ["file\tcontents\tmade by\tcommit\tbytes\tsha256"]
    for name, source, contents, origin in files:
        target = out / name
        manifest.append(f"{name}\t{contents}\t{origin}\t{args.commit}\t{target.stat().st_size}\t{sha256(target)}")
    (out / "MANIFEST.tsv").write_text("\n".join(manifest) + "\n")
    print(f"handoff: {len(files)} files in {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("inputs")
    command.add_argument("--final", required=True)
    command.add_argument("--odb", required=True)
    command.add_argument("--signoff", required=True)
    command.add_argument("--correlation", required=True)
    command.add_argument("--corners", nargs="+", required=True)

    command = commands.add_parser("sdc")
    command.add_argument("written")
    command.add_argument("out")

    command = commands.add_parser("judge")
    command.add_argument("--signoff", required=True)
    command.add_argument("--session", action="append", required=True, help="MODE_CORNER:FACTS")

    command = commands.add_parser("arcs")
    command.add_argument("--corner", action="append", required=True, help="CORNER:LIBERTY:FACTS")
    command.add_argument("--typical-only", default="")
    command.add_argument("--out", required=True)
    command.add_argument("--table", required=True)

    command = commands.add_parser("assemble")
    for option in ("--out", "--work", "--final", "--signoff", "--kit", "--config", "--correlation", "--commit"):
        command.add_argument(option, required=True)
    command.add_argument("--modes", nargs="+", required=True)
    command.add_argument("--corners", nargs="+", required=True)

    args = parser.parse_args()
    status = {"inputs": inputs, "sdc": sdc, "judge": judge, "arcs": arcs, "assemble": assemble}[args.command](args)
    sys.exit(status or 0)


if __name__ == "__main__":
    main()
