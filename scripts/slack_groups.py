import argparse
import csv
import re
import sys

# first match wins, on the start and end pins of an endpoint's worst path
GROUPS = [
    ("port paths", r"^[^./]+$", None),
    ("port paths", None, r"^[^./]+$"),
    ("scan links", None, r"/SI$"),
    ("memory clock gate enables", None, r"gate_enable_q"),
    ("memory reads and writes", r"u_macro/", None),
    ("memory reads and writes", None, r"u_macro/"),
    ("solvers", r"u_solver\.", None),
    ("solvers", None, r"u_solver\."),
    ("compare-and-swap", None, r"u_lane\.pair_(record|x)_q"),
    ("compare-and-swap", r"u_lane\.(order|pair)_(record|x)_q", r"u_control\.(order|residue)_select"),
    ("lane x and merge", None, r"u_lane\."),
    ("winding count", r"u_winding\.", None),
    ("winding count", None, r"u_winding\."),
    ("register file", r"^u_(registers|cfg_port)\.", None),
    ("register file", None, r"^u_(registers|cfg_port)\."),
    ("union output", None, r"^u_sweep\.u_union\."),
    ("sweep control", None, r"^u_sweep\.u_control\."),
    ("active list", None, r"^u_sweep\.u_active\."),
    ("insertion sorter", None, r"^u_insert_sorter\."),
    ("edge sort", None, r"^u_edge_sort\."),
    ("edge builder", None, r"^u_(edge_builder|vertex_in)\."),
    ("edge table", None, r"^u_edge_table\."),
]


def group_of(start, end):
    for name, start_pattern, end_pattern in GROUPS:
        if start_pattern and not re.search(start_pattern, start):
            continue
        if end_pattern and not re.search(end_pattern, end):
            continue
        return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="endpoint table of flow/endpoint_slack.tcl")
    parser.add_argument("--log", help="that session's log, for its TNS and WNS")
    args = parser.parse_args()

    with open(args.table) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if args.log:
        with open(args.log) as stream:
            text = stream.read()
        match = re.search(r"^endpoints (\d+) below", text, re.M)
        if not match:
            sys.exit(f"slack-groups: {args.log} has no endpoint count, the session did not finish")
        if int(match.group(1)) != len(rows):
            sys.exit(f"slack-groups: {args.table} holds {len(rows)} rows, the session counted {match.group(1)}")

    groups = {}
    for row in rows:
        try:
            slack = float(row["slack"])
        except (KeyError, ValueError):
            sys.exit(f"slack-groups: unreadable row {row}")
        name = group_of(row["start"], row["end"])
        if name is None:
            sys.exit(f"slack-groups: no group for {row['start']} -> {row['end']}")
        entry = groups.setdefault(name, {"count": 0, "wns": 0.0, "tns": 0.0, "worst": None})
        entry["count"] += 1
        entry["tns"] += min(slack, 0.0)
        if entry["worst"] is None or slack < entry["wns"]:
            entry["wns"] = slack
            entry["worst"] = (row["start"], row["end"])

    print(f"{'group':28s} {'endpoints':>9s} {'WNS ps':>8s} {'TNS ps':>9s}  worst path")
    total = {"count": 0, "tns": 0.0, "wns": 0.0}
    for name, entry in sorted(groups.items(), key=lambda item: item[1]["wns"]):
        start, end = entry["worst"]
        print(f"{name:28s} {entry['count']:9d} {entry['wns']:8.1f} {entry['tns']:9.1f}  {start} -> {end}")
        total["count"] += entry["count"]
        total["tns"] += entry["tns"]
        total["wns"] = min(total["wns"], entry["wns"])
    print(f"{'total':28s} {total['count']:9d} {total['wns']:8.1f} {total['tns']:9.1f}")


if __name__ == "__main__":
    main()
