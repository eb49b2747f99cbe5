#!/usr/bin/env python3
"""Fit per-layer wire resistance and capacitance of the routed block to sign-off's extraction.

Capacitance is fitted to the lengths that the global-route estimate itself counts on each layer (from the
router's unit runs of flow/rc_lengths.tcl), because those run longer than the drawn wires on short nets and
the estimate is what the values must correct. Each net is weighted by one over the square root of its
extracted capacitance, so that the many short nets on the critical paths count beside the long ones.
Resistance is fitted to the drawn lengths of the routed DEF, less the known via resistance, which gives the
layers' own figures. Both fits are least squares without intercept. The result is written as the flow's
layer parasitics file, together with the table of nets that the fits used.
"""
import argparse
import csv
import gzip
import os
import re
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
VIAS = {"VIA12": "V1", "VIA23": "V2", "VIA34": "V3", "VIA45": "V4", "VIA56": "V5", "VIA67": "V6"}

# via resistance in kohm, as sign-off sets it before extraction
VIA_RESISTANCE = {"V1": 17.2e-3, "V2": 17.2e-3, "V3": 17.2e-3, "V4": 11.8e-3, "V5": 11.8e-3, "V6": 8.2e-3,
                  "V7": 8.2e-3, "V8": 6.3e-3}

# nets shorter than this have mostly via and pin-access resistance
MIN_LENGTH_UM = 2.0


def fail(message):
    print(f"rc_fit: {message}", file=sys.stderr)
    sys.exit(1)


def require(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty: {path}")


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Per net: length in um on each layer, via count on each cut layer, and whether it has a rule of its own."""
    nets = {}
    units = None
    in_nets = False
    name = None
    layer = None
    text = ""
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    require(path)
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text += line
            if not line.rstrip().endswith(";"):
                continue
            statement = text
            text = ""
            words = statement.split()
            if not words or words[0] != "-":
                continue
            name = plain(words[1])
            lengths = dict.fromkeys(LAYERS, 0.0)
            vias = dict.fromkeys(VIAS.values(), 0)
            special = "NONDEFAULTRULE" in words
            for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
                fields = part.split()
                if not fields:
                    continue
                layer = fields[0]
                body = " ".join(fields[1:])
                if "RECT" in body:
                    continue
                points = point.findall(body)
                previous = None
                for x, y in points:
                    if previous is not None:
                        x = previous[0] if x == "*" else float(x)
                        y = previous[1] if y == "*" else float(y)
                        if layer in lengths:
                            lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1]))
                    else:
                        x, y = float(x), float(y)
                    previous = (x, y)
                for word in fields[1:]:
                    if word in VIAS:
                        vias[VIAS[word]] += 1
            nets[name] = (lengths, vias, special)
    if units is None or not any(sum(lengths.values()) > 0 for lengths, _, _ in nets.values()):
        fail(f"no routed wires in {path}")
    for name, (lengths, vias, special) in nets.items():
        for layer in lengths:
            lengths[layer] /= units
    return nets


def read_spef(path):
    """Per net: total capacitance in fF and the sum of its resistors in kohm."""
    names = {}
    totals = {}
    c_scale = r_scale = None
    net = None
    section = None
    require(path)
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1e-3, "KOHM": 1.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                net = plain(names.get(key, key))
                totals[net] = [float(total) * c_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = None
                section = None
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) >= 4:
                    totals[net][1] += float(fields[3]) * r_scale
            elif line.startswith("*") and net is None and section is None:
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
    if c_scale is None or r_scale is None or not totals:
        fail(f"no parasitics in {path}")
    return totals


def read_estimate(folder):
    """Per net: the estimate's length in um on each layer, and its via resistance in kohm."""
    runs = {}
    for unit in LAYERS[1:] + ["none"]:
        runs[unit] = read_spef(f"{folder}/{unit}.spef")
    estimate = {}
    for name, (c_none, r_none) in runs["none"].items():
        # 1 fF/um and 1 kohm/um on one layer give fF and kohm equal to um
        c_lengths = [runs[layer][name][0] - c_none for layer in LAYERS[1:]]
        estimate[name] = (c_lengths, r_none)
    return estimate


def fit(lengths, values, weights=None):
    used = [column for column in range(lengths.shape[1]) if lengths[:, column].sum() > 0]
    weights = numpy.ones(len(values)) if weights is None else weights
    solution = numpy.zeros(lengths.shape[1])
    solution[used], *_ = numpy.linalg.lstsq(lengths[:, used] * weights[:, None], values * weights, rcond=None)
    return solution, used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="sign-off's parasitics of that layout")
    parser.add_argument("--estimate", required=True, help="folder of the router's unit runs")
    parser.add_argument("--table", required=True, help="per-net data of the fit (CSV, compressed)")
    parser.add_argument("--rc", required=True, help="layer parasitics file to write")
    parser.add_argument("--platform-rc", required=True, help="platform starting values, kept for layers without wires")
    parser.add_argument("--source", default="a routed build", help="run named in the written file")
    args = parser.parse_args()

    routed = read_def(args.def_file)
    extracted = read_spef(args.spef)
    estimate = read_estimate(args.estimate)

    rows = []
    for name in sorted(set(routed) & set(extracted) & set(estimate)):
        lengths, vias, special = routed[name]
        capacitance, resistance = extracted[name]
        if special or capacitance <= 0:
            continue
        via_resistance = sum(VIA_RESISTANCE[cut] * count for cut, count in vias.items())
        rows.append((name, estimate[name][0], [lengths[layer] for layer in LAYERS[1:]],
                     [vias[cut] for cut in sorted(vias)], capacitance, resistance - via_resistance))
    if len(rows) < 1000:
        fail(f"only {len(rows)} nets are routed, estimated and extracted; the inputs are not of one layout")

    estimated_lengths = numpy.array([row[1] for row in rows])
    drawn_lengths = numpy.array([row[2] for row in rows])
    capacitance = numpy.array([row[4] for row in rows])
    wire_resistance = numpy.array([row[5] for row in rows])
    c_fit, c_used = fit(estimated_lengths, capacitance, 1.0 / numpy.sqrt(capacitance))
    long_nets = drawn_lengths.sum(axis=1) >= MIN_LENGTH_UM
    r_fit, r_used = fit(drawn_lengths[long_nets], wire_resistance[long_nets])
    if (c_fit[c_used] <= 0).any() or (r_fit[r_used] <= 0).any():
        fail("a fitted value is not positive")

    c_error = (estimated_lengths @ c_fit - capacitance) / capacitance
    r_error = (drawn_lengths[long_nets] @ r_fit - wire_resistance[long_nets]) / wire_resistance[long_nets]

    platform = {}
    with open(args.platform_rc) as handle:
        for line in handle:
            found = re.match(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", line)
            if found:
                platform[found.group(1)] = (float(found.group(2)), float(found.group(3)))

    values = {"M1": platform["M1"]}
    print(f"{'layer':6} {'drawn um':>9} {'estimated um':>13} {'R kohm/um':>10} {'C fF/um':>8} {'R start':>10} {'C start':>8}")
    for column, layer in enumerate(LAYERS[1:]):
        if column not in c_used or column not in r_used:
            fail(f"no wire on {layer}")
        values[layer] = (r_fit[column], c_fit[column])
        print(f"{layer:6} {drawn_lengths[:, column].sum():9.0f} {estimated_lengths[:, column].sum():13.0f} "
              f"{values[layer][0]:10.4e} {values[layer][1]:8.4f} {platform[layer][0]:10.4e} {platform[layer][1]:8.4f}")

    weights = drawn_lengths.sum(axis=0)
    mean_r = float(weights @ r_fit / weights.sum())
    mean_c = float(weights @ c_fit / weights.sum())
    print(f"nets {len(rows)}, {int(long_nets.sum())} of them for resistance")
    print(f"mean of M2 to M7 by drawn length: {mean_r:.4e} kohm/um, {mean_c:.4f} fF/um")
    print(f"net capacitance error: mean {c_error.mean():+.2%}, mean absolute {numpy.abs(c_error).mean():.2%}")
    print(f"net wire resistance error: mean {r_error.mean():+.2%}, mean absolute {numpy.abs(r_error).mean():.2%}")

    def number(value, digits):
        text = f"{value:.{digits}f}".rstrip("0").rstrip(".")
        return "0" if text in ("", "-0") else text

    with gzip.open(args.table, "wt", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["net"] + [f"estimated_{layer}_um" for layer in LAYERS[1:]]
                        + [f"drawn_{layer}_um" for layer in LAYERS[1:]]
                        + [f"{cut}_vias" for cut in sorted(VIAS.values())] + ["c_ff", "wire_r_kohm"])
        for name, estimated, drawn, vias, c_value, wire_r in rows:
            writer.writerow([name] + [number(value, 2) for value in estimated] + [number(value, 2) for value in drawn]
                            + vias + [number(c_value, 3), number(wire_r, 4)])

    lines = [
        f"# Written by scripts/rc_fit.py (make rc-fit) from {args.source}. Change the fit, not this file.",
        "# Per-layer resistance (kohm/um) and capacitance (fF/um) fitted to sign-off's extraction of this block,",
        "# over the nets of flow/rc_fit.csv.gz. M1 carries no routed wire and keeps the platform's starting values.",
    ]
    for layer in LAYERS:
        lines.append(f"set_layer_rc -layer {layer} -resistance {values[layer][0]:.5E} -capacitance {values[layer][1]:.5E}")
    lines += [
        "",
        "# power only; the platform gives none, which stops the grid's drop analysis",
        "set_layer_rc -layer M8 -resistance 8.4E-03",
        "set_layer_rc -layer M9 -resistance 8.9E-03",
        "",
        "# wires before layer assignment, the mean of M2 to M7 weighted by their routed length",
        f"set_wire_rc -signal -resistance {mean_r:.5E} -capacitance {mean_c:.5E}",
        "",
        "# The clock tree routes on M4 and above, mostly M4 and M5, whose resistance is 40% of the platform's",
        "# clock estimate.",
        "set_wire_rc -clock -layers {M4 M5}",
        "",
        "# vias, as sign-off sets them",
    ]
    for cut, resistance in VIA_RESISTANCE.items():
        lines.append(f"set_layer_rc -via {cut} -resistance {resistance:.2E}")
    with open(args.rc, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
