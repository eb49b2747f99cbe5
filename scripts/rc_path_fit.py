#!/usr/bin/env python3
"""Per-layer wire resistance fitted to the path wire delay of the worst setup paths.

make rc-fit fits each layer's resistance and capacitance to sign-off's extraction net by net. The
correlation target measures something else: the wire delay summed along each of the 1,000 worst setup
paths, estimate against extraction. This script keeps the capacitance of the net-by-net fit, which the
extraction gives directly, and scales each layer's resistance so that the estimate's path wire delay
meets the extracted one on those paths.

A wire arc's delay in the estimate is the Elmore delay of its net's estimated tree, linear in the
resistance of each of its segments. The script takes the delay of each arc as shared among the layers of
its net in proportion to their resistance in the estimate (estimated length on the layer times the
layer's resistance; the vias as a fixed share), so that a scale s on a layer's resistance scales that
share. It solves for the scales by least squares on each path's relative error, pulled towards 1 with a
small weight so that a layer that the paths hardly use keeps its net fit. The result is a model's; the
correlation session on the rebuilt layout measures it.

Inputs: the correlation table of make rc-correlation (each arc with its net), the per-net table of
make rc-fit of the same layout (estimated length per layer, via counts), and the layer file that the
correlation session used. Output: the layer file with the scaled resistances.

Exit status 1 means an input is missing, cut off or of another layout, or the fit gives a scale that is
not positive.
"""
import argparse
import csv
import gzip
import re
import sys
from pathlib import Path

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
VIA_RESISTANCE = {"V1": 1.72e-2, "V2": 1.72e-2, "V3": 1.72e-2, "V4": 1.18e-2, "V5": 1.18e-2, "V6": 8.2e-3}
PULL = 0.05


def fail(message):
    print(f"rc_path_fit: {message}", file=sys.stderr)
    sys.exit(1)


def read_rc(path):
    values = {}
    text = Path(path).read_text() if Path(path).is_file() else fail(f"missing: {path}")
    for found in re.finditer(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", text):
        values[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    if any(layer not in values for layer in LAYERS):
        fail(f"{path} does not give every layer of M2 to M7")
    return text, values


def read_nets(path):
    nets = {}
    if not Path(path).is_file():
        fail(f"missing: {path}")
    with gzip.open(path, "rt") as handle:
        for row in csv.DictReader(handle):
            lengths = [float(row[f"estimated_{layer}_um"]) for layer in LAYERS]
            vias = sum(float(row[f"{cut}_vias"]) * resistance for cut, resistance in VIA_RESISTANCE.items()
                       if f"{cut}_vias" in row)
            nets[row["net"]] = (lengths, vias)
    if len(nets) < 1000:
        fail(f"{path} holds {len(nets)} nets, not a routed block")
    return nets


def read_paths(path, nets):
    paths = {}
    missing = 0
    arcs = 0
    if not Path(path).is_file():
        fail(f"missing: {path}")
    text = Path(path).read_text()
    if not ("wns\testimate\t" in text and "wns\textracted\t" in text):
        fail(f"{path} holds no correlation of a finished session")
    for line in text.splitlines():
        fields = line.split("\t")
        if fields[0] != "arc" or fields[4] != "data":
            continue
        if len(fields) < 10:
            fail(f"{path}: an arc without its net; the table is not of flow/rc_correlate.tcl with net names")
        arcs += 1
        net = fields[9].replace("\\", "")
        if net not in nets:
            missing += 1
            continue
        paths.setdefault(int(fields[1]), []).append((net, float(fields[6]), float(fields[7])))
    if not arcs or missing > 0.05 * arcs:
        fail(f"{path}: {missing} of {arcs} arcs have no net in the per-net table; the tables are not of one layout")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--table", required=True, help="correlation table (build/rc/correlation.tsv)")
    parser.add_argument("--nets", required=True, help="per-net table of make rc-fit of the same layout")
    parser.add_argument("--rc", required=True, help="layer file that the correlation session used")
    parser.add_argument("--out", required=True, help="layer file to write")
    parser.add_argument("--source", default="a routed build", help="run named in the written file")
    args = parser.parse_args()

    text, values = read_rc(args.rc)
    nets = read_nets(args.nets)
    paths = read_paths(args.table, nets)
    resistance = numpy.array([values[layer][0] for layer in LAYERS])

    rows, targets, totals = [], [], []
    for index, arcs in sorted(paths.items()):
        extracted = sum(x for _, _, x in arcs)
        if extracted <= 0:
            continue
        shares = numpy.zeros(len(LAYERS))
        fixed = 0.0
        for net, estimate, _ in arcs:
            lengths, vias = nets[net]
            by_layer = numpy.array(lengths) * resistance
            whole = by_layer.sum() + vias
            if whole <= 0:
                fixed += estimate
                continue
            shares += estimate * by_layer / whole
            fixed += estimate * vias / whole
        rows.append(shares / extracted)
        targets.append(1.0 - fixed / extracted)
        totals.append((sum(e for _, e, _ in arcs), extracted))
    matrix = numpy.array(rows)
    target = numpy.array(targets)
    before = matrix @ numpy.ones(len(LAYERS)) - target
    # least squares on the relative path error, pulled towards the net fit
    pull = PULL * numpy.sqrt(len(target)) * numpy.eye(len(LAYERS))
    scales, *_ = numpy.linalg.lstsq(numpy.vstack([matrix, pull]),
                                    numpy.concatenate([target, PULL * numpy.sqrt(len(target)) * numpy.ones(len(LAYERS))]),
                                    rcond=None)
    if (scales <= 0).any():
        fail(f"a scale is not positive: {scales}")
    after = matrix @ scales - target
    print(f"paths {len(target)}, from {args.table}")
    print(f"{'layer':6} {'R before':>11} {'scale':>7} {'R after':>11} {'share of path wire R':>21}")
    use = matrix.sum(axis=0) / matrix.sum()
    for number, layer in enumerate(LAYERS):
        print(f"{layer:6} {resistance[number]:11.4e} {scales[number]:7.3f} {resistance[number] * scales[number]:11.4e} "
              f"{use[number]:21.1%}")
    print(f"model: mean path error {numpy.abs(before).mean():.1%} (signed {before.mean():+.1%}) before, "
          f"{numpy.abs(after).mean():.1%} (signed {after.mean():+.1%}) after")

    written = text
    for number, layer in enumerate(LAYERS):
        written = re.sub(rf"(set_layer_rc -layer {layer} -resistance )(\S+)",
                         lambda found: found.group(1) + f"{resistance[number] * scales[number]:.5E}", written)
    found = re.search(r"set_wire_rc -signal -resistance (\S+)", written)
    if not found:
        fail(f"{args.rc} has no signal wire line")
    weights = use
    mean_scale = float(weights @ scales)
    written = re.sub(r"(set_wire_rc -signal -resistance )(\S+)",
                     lambda match: match.group(1) + f"{float(match.group(2)) * mean_scale:.5E}", written)
    header = (f"# Resistance of M2 to M7 then scaled by scripts/rc_path_fit.py (make rc-path-fit) to the path wire delay\n"
              f"# of the 1,000 worst setup paths of {args.source}; capacitance as the net fit gives it.\n")
    Path(args.out).write_text(header + written)


if __name__ == "__main__":
    main()
