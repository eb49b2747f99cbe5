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
# timing groups of a view that are no port arc: the clock pins' own limits and tree delays
NOT_PORT_ARCS = ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")
ARC_LIMIT_PS = 0.5
VIEW_LOAD_FF = 10.0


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
            return worse(values), group["related"]
    return None, None


def view_port_arcs(pins, path):
    """Every port arc of a view as (port, arc), failing on a timing group that is neither a port arc nor a
    clock pin's own group."""
    found = set()
    for port, groups in pins.items():
        for group in groups:
            if group["type"] in NOT_PORT_ARCS:
                continue
            for arc, (kind, early, _, _) in VIEW_ARCS.items():
                if group["type"] == kind and group["early"] == early:
                    found.add((port, arc))
                    break
            else:
                fail(f"{path}: pin {port} has a timing group of type {group['type']} that the check does not read")
    return found


def port_group(port):
    """Port groups of the interface."""
    if port.startswith("vertex_"):
        return "vertex"
    if port.startswith("union_"):
        return "union"
    if port.startswith("cfg_"):
        return "register port"
    if port.startswith("scan_"):
        return "scan"
    return "reset" if port == "rst_n" else "other"


GROUP_ORDER = ("vertex", "union", "register port", "scan", "reset", "other")


def sdc_derates(path):
    """The late and early derates of cells and nets that the constraints set for the whole design."""
    derates = {}
    for line in need(path).read_text().splitlines():
        found = re.match(r"\s*set_timing_derate\s+-(late|early)\s+([\d.]+)\s+-(cell_delay|net_delay)\s*$", line)
        if found:
            derates[(found.group(1), found.group(3))] = float(found.group(2))
    for side in ("late", "early"):
        cell, net = derates.get((side, "cell_delay")), derates.get((side, "net_delay"))
        if cell is None or net is None:
            fail(f"{path}: no {side} derate of the whole design for both cells and nets")
        if cell != net:
            fail(f"{path}: the {side} derates of cells ({cell}) and nets ({net}) differ, which one factor a table cannot hold")
    return derates[("late", "cell_delay")], derates[("early", "cell_delay")]


def derate_share(arc, fact, late, early):
    """How far the derates move the flat figure, in ps: the most by which a view may be pessimistic."""
    arrival, target = fact["arrival"], fact["target_delay"]
    if arc == "delay":
        return arrival - arrival / late
    if arc == "min_delay":
        return arrival / early - arrival
    if arc == "setup":
        return (arrival - arrival / late) + (target / early - target)
    return (arrival / early - arrival) + (target - target / late)


def read_arc_facts(path):
    facts = {}
    for line in need(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "none" and len(fields) == 4:
            facts[(fields[2], fields[1])] = {"clock": fields[3], "path": False}
        elif fields[0] == "path" and len(fields) == 11:
            facts[(fields[2], fields[1])] = {
                "clock": fields[3], "path": True, "start": fields[4], "end": fields[5], "value": float(fields[6]),
                "arrival": float(fields[7]), "target_delay": float(fields[8]), "memory": fields[9] == "1",
                "kind": fields[10]}
        else:
            fail(f"{path}: unparsed line: {line[:80]}")
    if not facts:
        fail(f"{path}: no port timed")
    return facts


def arcs(args):
    """Every port arc of every view against the flat timing of the same path."""
    late, early = sdc_derates(args.sdc)
    rows = []
    faults = []
    for spec in args.corner:
        corner, liberty, facts_path = spec.split(":")
        pins = liberty_view(liberty)
        facts = read_arc_facts(facts_path)
        in_view = view_port_arcs(pins, liberty)
        ports = {port for port, _ in facts}
        for port, arc in sorted(in_view):
            if port not in ports:
                faults.append(f"{corner} {port} {arc}: the view has a port that the netlist does not")
        for (port, arc), fact in sorted(facts.items()):
            view, related = view_arc(pins, port, arc, VIEW_LOAD_FF)
            row = {"corner": corner, "port": port, "arc": arc, "group": port_group(port), "view": view,
                   "flat": fact.get("value"), "fact": fact}
            rows.append(row)
            if not fact["path"]:
                if view is not None:
                    row["note"] = "view only"
                continue
            if view is None:
                faults.append(f"{corner} {port} {arc}: the netlist times a path that the view has no arc for")
                row["note"] = "missing"
                continue
            if related != fact["clock"]:
                faults.append(f"{corner} {port} {arc}: the view relates it to {related}, the interface to {fact['clock']}")
            difference = view - fact["value"]
            row["optimism"] = -difference if arc in ("delay", "setup", "hold") else difference
            row["share"] = derate_share(arc, fact, late, early)
            if row["optimism"] > ARC_LIMIT_PS:
                faults.append(f"{corner} {port} {arc}: view {view:.1f} ps against flat {fact['value']:.1f} ps, "
                              f"{row['optimism']:.1f} ps optimistic")
            elif -row["optimism"] > row["share"] + ARC_LIMIT_PS:
                faults.append(f"{corner} {port} {arc}: view {view:.1f} ps against flat {fact['value']:.1f} ps, "
                              f"{-row['optimism']:.1f} ps pessimistic, more than the derates' {row['share']:.1f} ps")
    if not rows:
        fail("no arcs")

    typical = " and ".join(args.typical_only.split())
    memory_rows = [row for row in rows if row["fact"].get("memory")]
    lines = ["every port arc of each timing view against the flat timing of the same path: the hand-off netlist with",
             "sign-off's parasitics and the func constraints (derates, exceptions, case analysis), inputs at zero",
             f"slew from the clock port's edge, outputs into {VIEW_LOAD_FF:g} fF, no external delay or uncertainty; in ps",
             f"optimism is how far the view is kinder than the flat figure (limit {ARC_LIMIT_PS} ps); a view may be",
             "pessimistic by at most the share that the derates move the flat figure",
             f"the {typical} memories have a typical view only, so arcs through a memory are estimates at every corner;",
             f"{len(memory_rows)} of the {len(rows)} port paths pass through one",
             ""]
    lines.append(f"{'corner':6} {'port':18} {'arc':9} {'view':>8} {'flat':>8} {'optimism':>9} {'share':>6}  path")
    for row in rows:
        fact = row["fact"]
        view = "none" if row["view"] is None else f"{row['view']:.1f}"
        flat = "none" if row["flat"] is None else f"{row['flat']:.1f}"
        optimism = f"{row['optimism']:+.1f}" if "optimism" in row else row.get("note", "")
        share = f"{row['share']:.1f}" if "share" in row else ""
        through = f"{fact.get('start', '')} -> {fact.get('end', '')}" if fact["path"] else ""
        if fact.get("memory"):
            through += " (memory)"
        lines.append(f"{row['corner']:6} {row['port']:18} {row['arc']:9} {view:>8} {flat:>8} {optimism:>9} {share:>6}  {through}")

    # worst optimism and largest pessimism per port group and corner
    summary = []
    for corner in [spec.split(":")[0] for spec in args.corner]:
        for group in GROUP_ORDER:
            compared = [row for row in rows if row["corner"] == corner and row["group"] == group and "optimism" in row]
            if not compared:
                continue
            worst = max(compared, key=lambda row: row["optimism"])
            kindest = min(compared, key=lambda row: row["optimism"])
            summary.append((corner, group, len(compared), worst, kindest))
    lines.append("")
    lines.append(f"{'corner':6} {'group':14} {'arcs':>5} {'worst optimism':>15}  {'arc':28} {'largest pessimism':>18}  {'arc':28} {'share':>6}")
    for corner, group, count, worst, kindest in summary:
        lines.append(f"{corner:6} {group:14} {count:5d} {worst['optimism']:+15.1f}  {worst['port'] + ' ' + worst['arc']:28} "
                     f"{max(-kindest['optimism'], 0.0):18.1f}  {kindest['port'] + ' ' + kindest['arc']:28} {kindest['share']:6.1f}")
    lines.append("")
    for fault in faults:
        lines.append(f"FAULT {fault}")
    lines.append(f"port arcs: {len([row for row in rows if 'optimism' in row])} compared, "
                 f"{len([row for row in rows if row.get('note') == 'view only'])} in a view with no flat path, "
                 f"{len([row for row in rows if not row['fact']['path'] and row['view'] is None])} with neither, "
                 f"{len(faults)} faults: {'FAILED' if faults else 'passed'}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    rule = f"{'=' * 6}  {'=' * 13}  {'=' * 4}  {'=' * 9}  {'=' * 30}  {'=' * 10}  {'=' * 30}  {'=' * 6}"
    table = [rule, f"{'Corner':6}  {'Port group':13}  {'Arcs':4}  {'Optimism':>9}  {'Worst arc':30}  {'Pessimism':>10}  "
             f"{'Most pessimistic arc':30}  {'Share':>6}", rule]
    for corner, group, count, worst, kindest in summary:
        table.append(f"{corner:6}  {group:13}  {count:4d}  {worst['optimism']:+9.1f}  {'``' + worst['port'] + '`` ' + worst['arc']:30}  "
                     f"{max(-kindest['optimism'], 0.0):10.1f}  {'``' + kindest['port'] + '`` ' + kindest['arc']:30}  {kindest['share']:6.1f}")
    table.append(rule)
    Path(args.table).write_text("\n".join(table) + "\n")
    print("\n".join(lines[-(len(summary) + len(faults) + 3):]))
    if faults:
        fail(f"{len(faults)} port arcs of the views are off, see {args.out}")


def timing_spans(text):
    """Spans of the values of every table of every pin's timing groups, with what the group is."""
    spans = []
    for found in re.finditer(r"\bpin\s*\(\s*\"?([^\)\"]+)\"?\s*\)\s*\{", text):
        body_start = found.end()
        body = group_body(text, body_start)
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", body)
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            block_start = timing.end()
            block = group_body(body, block_start)
            kind = re.search(r"timing_type\s*:\s*\"?([^;\"]+)\"?\s*;", block)
            for table in re.finditer(r"\b(\w+)\s*\(\s*\w+\s*\)\s*\{", block):
                inner_start = table.end()
                inner = group_body(block, inner_start)
                values = re.search(r"values\s*\(([^;]*)\)\s*;", inner)
                if not values:
                    continue
                offset = body_start + block_start + inner_start
                spans.append({"pin": found.group(1).strip(), "direction": direction.group(1) if direction else "",
                              "type": kind.group(1).strip() if kind else "", "early": "sdf_cond" in block,
                              "table": table.group(1), "start": offset + values.start(1), "end": offset + values.end(1)})
    return spans


def derate(args):
    """A timing view with the constraints' derates in its output arcs, anchored to the flat timing, and the
    resets' setup as the constraints hold it.

    The view's writer takes the clock-to-output delays without the session's derates (its setup and hold
    constraints hold them), so a chip that timed the block from the view would see its outputs early for
    setup and late for hold. Each delay table of an output's late arc is scaled by the late derate, and
    that of its early arc (the group with an sdf_cond) by the early derate, which the constraints set alike
    for cells and nets; the scaling gives the load and slew dependence the derate's share. The writer also
    leaves part of the output net out of its arcs: after the derate, the late arcs of the union outputs
    still read up to 4.6 ps short at SS (union_data[20]), more than their port wire explains. Each table is
    therefore shifted so that the arc equals the flat arrival of the view session at the constraints' load
    and zero clock slew, the point at which the chip and the check read it.

    The writer also takes an input that the constraints bound by a max delay ignoring clock latency as a
    setup check at its register, and so credits the clock tree's insertion delay to the port. The view
    session writes the figure that the constraints hold for each such input (the delay from the port plus
    the register's setup time, with the derates), and the setup tables of that pin are shifted so that the
    view gives that figure at zero slew; a view already above it is left as it is.
    """
    late, early = sdc_derates(args.sdc)
    text = need(args.input).read_text()
    spans = timing_spans(text)
    scaled_spans = [span for span in spans if span["direction"] == "output"
                    and span["type"] in ("rising_edge", "falling_edge") and span["table"] in ("cell_rise", "cell_fall")]
    if not scaled_spans:
        fail(f"{args.input}: no output delay table")
    anchors = {}
    for line in need(args.port_arrivals).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{args.port_arrivals}: unparsed line: {line[:80]}")
        anchors[fields[0]] = {"delay": None if fields[1] == "none" else float(fields[1]),
                              "min_delay": None if fields[2] == "none" else float(fields[2])}
    outputs = {span["pin"] for span in scaled_spans}
    if outputs - set(anchors):
        fail(f"{args.port_arrivals}: no arrival for {', '.join(sorted(outputs - set(anchors))[:5])}")
    pins = liberty_view(args.input)
    anchor_shift = {}
    for port in outputs:
        for arc, factor in (("delay", late), ("min_delay", early)):
            view, _ = view_arc(pins, port, arc, VIEW_LOAD_FF)
            flat = anchors[port][arc]
            if view is None or flat is None:
                fail(f"{args.input}: {port} has no {arc} arc in the view or no path in the session")
            anchor_shift[(port, arc)] = flat - view * factor
    figures = {}
    for line in need(args.path_delays).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{args.path_delays}: unparsed line: {line[:80]}")
        figures[fields[0]] = float(fields[1])
    shifts = {}
    for port, figure in figures.items():
        view, _ = view_arc(pins, port, "setup", VIEW_LOAD_FF)
        if view is None:
            fail(f"{args.input}: no setup arc on {port}, which the constraints bound by a max delay")
        shifts[port] = max(figure - view, 0.0)
    changes = [(span, lambda value, span=span: value * early + anchor_shift[(span["pin"], "min_delay")] if span["early"]
                else value * late + anchor_shift[(span["pin"], "delay")]) for span in scaled_spans]
    for span in spans:
        if span["pin"] in shifts and span["type"] == "setup_rising" and span["table"] in ("rise_constraint", "fall_constraint"):
            changes.append((span, lambda value, shift=shifts[span["pin"]]: value + shift))
    changes.sort(key=lambda change: change[0]["start"])
    pieces = []
    at = 0
    for span, change in changes:
        pieces.append(text[at:span["start"]])
        pieces.append(re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                             lambda number: f"{change(float(number.group(0))):.2f}", text[span["start"]:span["end"]]))
        at = span["end"]
    pieces.append(text[at:])
    written = "".join(pieces)
    note = (f"  /* Output delays scaled by the func constraints' derates, late {late:g} and early {early:g} (the groups\n"
            f"     with an sdf_cond), and shifted to the flat arrival at {VIEW_LOAD_FF:g} fF and zero slew; the setup of {', '.join(sorted(shifts)) or 'no input'} raised to the delay from the\n"
            f"     port that its max delay bounds; by scripts/handoff.py derate. */\n")
    written, count = re.subn(r"(library\s*\([^)]*\)\s*\{\n)", lambda found: found.group(1) + note, written, count=1)
    if count != 1:
        fail(f"{args.input}: no library group")
    Path(args.output).write_text(written)
    print(f"derate: {len(scaled_spans)} output delay tables of {args.input} scaled, late {late:g}, early {early:g}; "
          + ", ".join(f"{port} setup +{shift:.1f} ps" for port, shift in sorted(shifts.items())))


def excerpt(args):
    """A timing view cut down to a few pins, and the flat facts of those pins, for a failing case that runs
    without a layout."""
    text = need(args.lib).read_text()
    first = re.search(r"\n\s*pin\s*\(", text)
    if not first:
        fail(f"{args.lib}: no pin")
    kept = []
    for found in re.finditer(r"\bpin\s*\(\s*\"?([^\)\"]+)\"?\s*\)\s*\{", text):
        if found.group(1).strip() in args.ports:
            end = found.end() + len(group_body(text, found.end())) + 1
            kept.append("    " + text[found.start():end])
    if len(kept) != len(args.ports):
        fail(f"{args.lib}: not every port of {' '.join(args.ports)} is a pin of the view")
    # the writer's header comments name the tool and speak in its words, which the project's files
    # outside tools/ do not, so the excerpt keeps none of them
    header = re.sub(r"^[ \t]*/\*[^\n]*?\*/[ \t]*\n", "", text[:first.start()], flags=re.M)
    lines = [line for line in need(args.facts).read_text().splitlines() if line.split("\t")[2] in args.ports]
    note = (f"/* generated by scripts/handoff.py excerpt from {Path(args.lib).name} of the layout of commit "
            f"{args.commit}: the pins {' '.join(args.ports)} alone */\n")
    Path(args.out_lib).write_text(note + header + "\n" + "\n".join(kept) + "\n  }\n}\n")
    Path(args.out_facts).write_text("\n".join(lines) + "\n")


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
                      "output arcs with the func derates and anchored to the flat arrival, reset setup as its max delay "
                      "holds it; the memories have a typical view only, so an arc through a memory is an estimate",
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
        ("arcs.txt", work / "arcs.txt", "every port arc of the timing views against the flat timing of the same path",
         session),
        ("arcs.rst", work / "arcs.rst", "worst optimism and largest pessimism of the port arcs by port group and corner",
         session),
    ]
    for name, source, contents, origin in files:
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(need(source), target)
    (out / "rc" / "refit.txt").write_text(REFIT)
    files.append(("rc/refit.txt", None, "how the R and C table is refitted", session))
    (out / "margins.txt").write_text(margins_text(args.config))
    files.append(("margins.txt", None, "setup and hold margin of each stage", f"flow/config.mk of commit {args.commit}"))
    for path in args.chains or []:
        name = f"scan/{Path(path).name}"
        (out / "scan").mkdir(exist_ok=True)
        shutil.copyfile(need(Path(path)), out / name)
        files.append((name, None, "scan chains of the layout: chain, clock, length, first and last register"
                      if "order" not in name else "scan chain order: chain, position from scan_in, register",
                      f"layout in {args.final}"))
    if args.block:
        (out / "BLOCK.txt").write_text(args.block + "\n")
        files.append(("BLOCK.txt", None, "which block and release this set is", session))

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
    command.add_argument("--sdc", required=True, help="the constraints whose derates the views hold")
    command.add_argument("--typical-only", default="")
    command.add_argument("--out", required=True)
    command.add_argument("--table", required=True)

    command = commands.add_parser("derate")
    command.add_argument("--sdc", required=True, help="the constraints whose derates go into the view")
    command.add_argument("--input", required=True, help="the view as written")
    command.add_argument("--path-delays", required=True, help="the view session's figures of the inputs that a max delay bounds")
    command.add_argument("--port-arrivals", required=True,
                         help="the view session's flat late and early arrival of each output at the constraints' load")
    command.add_argument("--output", required=True)

    command = commands.add_parser("excerpt")
    command.add_argument("--lib", required=True)
    command.add_argument("--facts", required=True)
    command.add_argument("--ports", nargs="+", required=True)
    command.add_argument("--commit", required=True)
    command.add_argument("--out-lib", required=True)
    command.add_argument("--out-facts", required=True)

    command = commands.add_parser("assemble")
    for option in ("--out", "--work", "--final", "--signoff", "--kit", "--config", "--correlation", "--commit"):
        command.add_argument(option, required=True)
    command.add_argument("--modes", nargs="+", required=True)
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--chains", nargs="+", help="scan chain lengths and order of the layout")
    command.add_argument("--block", help="one line that names the block and its release")

    args = parser.parse_args()
    status = {"inputs": inputs, "sdc": sdc, "judge": judge, "arcs": arcs, "derate": derate, "excerpt": excerpt,
              "assemble": assemble}[args.command](args)
    sys.exit(status or 0)


if __name__ == "__main__":
    main()
