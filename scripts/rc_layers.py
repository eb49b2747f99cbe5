#!/usr/bin/env python3
"""Wire length by layer on the nets of the correlation table, global route against detailed route.

The global-route estimate prices each wire on the layer of its global route, and extraction on the layer
that detailed routing drew it on. The script sums both by layer over the nets of the table's data arcs,
splits those nets by what detailed routing did with their global-route M3 length, and gives each class the
wire-delay error of its arcs in the table.

Exit status 1 means an input is missing or cut off, or the inputs are not of one layout.
"""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from rc_fit import read_def

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]

# classes of the global route's M3 length on a net, in um
M3_CLASSES = (1.0, 5.0, 10.0, 20.0, 40.0)

# detailed routing keeps a net's M3 when it draws 80% to 120% of the global route's length there
KEPT = (0.8, 1.2)

# share of the table's nets that may be missing from the routes before the inputs count as of other layouts
MISSING = 0.05


def fail(message):
    print(f"rc_layers: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        fail(f"missing or empty: {path}")
    return Path(path).read_text()


def read_table(path):
    """Data arcs of the correlation table as (net, estimate ps, extracted ps)."""
    text = read_text(path)
    if not ("wns\testimate\t" in text and "wns\textracted\t" in text):
        fail(f"{path} holds no correlation of a finished session")
    arcs = []
    for line in text.splitlines():
        fields = line.split("\t")
        if fields[0] != "arc" or len(fields) < 5 or fields[4] != "data":
            continue
        if len(fields) < 10 or not fields[9]:
            fail(f"{path}: an arc without its net; the table is not of flow/rc_correlate.tcl with net names")
        arcs.append((fields[9].replace("\\", ""), float(fields[6]), float(fields[7])))
    if not arcs:
        fail(f"{path} holds no data arc")
    return arcs


def def_units(path):
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                return int(found.group(1))
            if line.startswith("COMPONENTS"):
                break
    fail(f"no distance units in {path}")


def read_segments(path, units):
    """Per net: length in um on each layer and the number of vias on each cut layer of its global route."""
    routes = {}
    lengths = vias = None
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            lengths, vias = Counter(), Counter()
            routes[fields[0].replace("\\", "")] = (lengths, vias)
        elif len(fields) == 6 and lengths is not None:
            x1, y1, first, x2, y2, second = fields
            if not (first[1:].isdigit() and second[1:].isdigit()):
                continue
            if first == second:
                lengths[first] += (abs(int(x1) - int(x2)) + abs(int(y1) - int(y2))) / units
            else:
                low, high = sorted((int(first[1:]), int(second[1:])))
                for cut in range(low, high):
                    vias[f"V{cut}"] += 1
    if not any(sum(lengths.values()) > 0 for lengths, _ in routes.values()):
        fail(f"no routed net in {path}")
    return routes


def ratio(numerator, denominator):
    return f"{numerator / denominator:.3f}" if denominator > 0 else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="correlation table (build/rc/correlation.tsv)")
    parser.add_argument("--segments", required=True, help="global route of that layout (flow/rc_layers.tcl)")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of that layout")
    args = parser.parse_args()

    arcs = read_table(args.table)
    drawn = read_def(args.def_file)
    routes = read_segments(args.segments, def_units(args.def_file))

    nets = sorted({net for net, _, _ in arcs})
    missing = [net for net in nets if net not in routes or net not in drawn]
    if len(missing) > MISSING * len(nets):
        fail(f"{len(missing)} of the table's {len(nets)} nets have no global or detailed route, "
             f"such as {missing[0]}; the inputs are not of one layout")
    nets = [net for net in nets if net in routes and net in drawn]
    every = [net for net in routes if net in drawn and not drawn[net][2]]
    print(f"nets of the table's data arcs: {len(nets)} ({len(missing)} without a route), {len(arcs)} arcs")

    # length by layer
    print(f"{'':6} {'table nets':^30} {'every net':^30}")
    print(f"{'':6} {'global um':>11} {'drawn um':>10} {'ratio':>7} {'global um':>11} {'drawn um':>10} {'ratio':>7}")
    for layer in LAYERS:
        table_global = sum(routes[net][0][layer] for net in nets)
        table_drawn = sum(drawn[net][0][layer] for net in nets)
        every_global = sum(routes[net][0][layer] for net in every)
        every_drawn = sum(drawn[net][0][layer] for net in every)
        print(f"{layer:6} {table_global:11.0f} {table_drawn:10.0f} {ratio(table_drawn, table_global):>7} "
              f"{every_global:11.0f} {every_drawn:10.0f} {ratio(every_drawn, every_global):>7}")

    # vias by cut layer
    print(f"{'cut':6} {'global':>11} {'drawn':>10} {'ratio':>7}")
    for cut in CUTS:
        table_global = sum(routes[net][1][cut] for net in nets)
        table_drawn = sum(drawn[net][1][cut] for net in nets)
        print(f"{cut:6} {table_global:11d} {table_drawn:10d} {ratio(table_drawn, table_global):>7}")

    # where the global route's M3 is drawn, by its length on the net
    print("table nets by global-route M3 length, global and drawn um")
    print(f"{'M3 um':10} {'nets':>6} {'M3':>15} {'ratio':>6} {'M5':>15} {'M7':>15}")
    bounds = (0.0, *M3_CLASSES, float("inf"))
    for low, top in zip(bounds, bounds[1:]):
        members = [net for net in nets if low <= routes[net][0]["M3"] < top]
        if not members:
            continue
        name = f"{low:g}-{top:g}" if top < float("inf") else f"{low:g} and more"
        columns = {layer: (sum(routes[net][0][layer] for net in members), sum(drawn[net][0][layer] for net in members))
                   for layer in ("M3", "M5", "M7")}
        print(f"{name:10} {len(members):6d} {columns['M3'][0]:7.0f} {columns['M3'][1]:7.0f} "
              f"{ratio(columns['M3'][1], columns['M3'][0]):>6} "
              + " ".join(f"{columns[layer][0]:7.0f} {columns[layer][1]:7.0f}" for layer in ("M5", "M7")))

    # wire-delay error of the table's arcs by what detailed routing did with the net's M3
    def fate(net):
        planned, made = routes[net][0]["M3"], drawn[net][0]["M3"]
        if planned < M3_CLASSES[0]:
            return "no M3"
        if made < KEPT[0] * planned:
            return "M3 moved"
        if made > KEPT[1] * planned:
            return "M3 added"
        return "M3 kept"

    names = ("M3 kept", "M3 moved", "M3 added", "no M3")
    totals = {name: [set(), 0, 0.0, 0.0] for name in names}
    for net, estimate, extracted in arcs:
        if net not in routes or net not in drawn:
            continue
        entry = totals[fate(net)]
        entry[0].add(net)
        entry[1] += 1
        entry[2] += estimate
        entry[3] += extracted
    whole = sum(entry[3] for entry in totals.values())
    print(f"global-route M3 of a net drawn on M3 at {KEPT[0]:.0%} to {KEPT[1]:.0%} (kept), less (moved) or more (added)")
    print(f"{'class':10} {'nets':>6} {'arcs':>6} {'extracted ps':>13} {'share':>6} {'estimate ps':>12} {'error':>7}")
    for name in names:
        members, count, estimate, extracted = totals[name]
        error = f"{(estimate - extracted) / extracted:+7.1%}" if extracted > 0 else f"{'-':>7}"
        share = extracted / whole if whole > 0 else 0.0
        print(f"{name:10} {len(members):6d} {count:6d} {extracted:13.0f} {share:6.1%} {estimate:12.0f} {error}")


if __name__ == "__main__":
    main()
