#!/usr/bin/env python3
"""Sites of the spare cell clusters, spread over the core by the placed logic of each unit."""

import argparse
import re

import numpy as np

ROW_HEIGHT = 0.270
SITE_WIDTH = 0.054
MACRO_HALO = 2.0
KEEPOUT = 30.0

# Sites stay this far from macro halos, the keep-out and the core edge, which leaves room for a block of
# four rows, and this far from each other.
CLEARANCE = 4.0
SPACING = 12.0

# Sites also stay this far from every signal pin, to leave the rows beside the pins to the port registers
# and buffers.
PIN_CLEARANCE = 15.0

# every cluster within this distance of the centroid of the cells that it serves
REACH = 30.0

# The register file and the sweep controller take most late fixes, so their logic counts twice. The
# register file and its port are one group, because they sit together and each alone is too small for a
# cluster of its own.
WEIGHTS = {"register_file": 2.0, "u_sweep.u_control": 2.0}
GROUPS = {"u_registers": "register_file", "u_cfg_port": "register_file"}
PREFIXES = ("u_sweep.u_control",)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    rect = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    location = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = 1000.0
    die = None
    rows = []
    cells = []
    blockages = []
    pins = []
    signal = False
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [int(value) / units for value in rect.search(line).groups()]
            elif words[0] == "ROW":
                rows.append((int(words[3]) / units, int(words[4]) / units, int(words[7]), float(words[11]) / units))
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif words[0] in ("NETS", "SPECIALNETS") and section is None and len(words) > 2:
                break
            elif section == "COMPONENTS":
                found = component.match(line)
                if found:
                    name, master, status, x, y, orient = found.groups()
                    cells.append((name.replace("\\", ""), master, status, int(x) / units, int(y) / units, orient))
            elif section == "PINS":
                if words[0] == "-":
                    signal = "SPECIAL" not in words and "POWER" not in words and "GROUND" not in words
                found = location.search(line)
                if found and signal:
                    pins.append((int(found.group(2)) / units, int(found.group(3)) / units))
            elif section == "BLOCKAGES" and "RECT" in words:
                blockages.append([int(value) / units for value in rect.search(line).groups()])
    return die, rows, cells, blockages, np.array(pins).reshape(-1, 2)


def group_of(name):
    parts = name.split(".")
    if not parts[0].startswith("u_") or len(parts) < 2:
        return None, None
    for prefix in PREFIXES:
        if name.startswith(prefix + "."):
            return parts[0], prefix
    return parts[0], GROUPS.get(parts[0], parts[0])


def apportion(weights, count, favoured):
    # largest remainder, after one cluster for every favoured group
    total = sum(weights.values())
    shares = {group: count * weight / total for group, weight in weights.items()}
    counts = {group: int(share) for group, share in shares.items()}
    for group in favoured:
        if group in counts:
            counts[group] = max(counts[group], 1)
    order = sorted(shares, key=lambda group: counts[group] - shares[group])
    while sum(counts.values()) < count:
        group = order.pop(0)
        counts[group] += 1
    while sum(counts.values()) > count:
        group = max((group for group in counts if counts[group] > 1), key=lambda group: counts[group] - shares[group])
        counts[group] -= 1
    return counts, shares


def kmeans(points, weights, k, iterations=100):
    # seeds at equal steps of weight along the longer axis, so the result repeats exactly
    axis = int(np.ptp(points[:, 0]) < np.ptp(points[:, 1]))
    order = np.argsort(points[:, axis], kind="stable")
    cumulative = np.cumsum(weights[order]) / weights.sum()
    centres = np.array([points[order[np.searchsorted(cumulative, (index + 0.5) / k)]] for index in range(k)])
    labels = np.zeros(len(points), dtype=int)
    for _ in range(iterations):
        distances = ((points[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2)
        labels = distances.argmin(axis=1)
        moved = np.array([
            np.average(points[labels == index], axis=0, weights=weights[labels == index])
            if np.any(labels == index) else centres[index]
            for index in range(k)])
        if np.allclose(moved, centres):
            break
        centres = moved
    return centres, labels


def allowed(x, y, core, blocked, pins, sites):
    if not (core[0] + CLEARANCE <= x <= core[2] - CLEARANCE and core[1] + CLEARANCE <= y <= core[3] - CLEARANCE):
        return False
    for lx, ly, ux, uy in blocked:
        if lx - CLEARANCE < x < ux + CLEARANCE and ly - CLEARANCE < y < uy + CLEARANCE:
            return False
    if len(pins) and np.min((pins[:, 0] - x) ** 2 + (pins[:, 1] - y) ** 2) < PIN_CLEARANCE ** 2:
        return False
    return all((x - sx) ** 2 + (y - sy) ** 2 >= SPACING ** 2 for sx, sy in sites)


def nearest_allowed(x, y, core, blocked, pins, sites):
    if allowed(x, y, core, blocked, pins, sites):
        return x, y
    step = 0.5
    for ring in range(1, 400):
        reach = ring * step
        candidates = []
        for offset in np.arange(-reach, reach + step / 2, step):
            candidates += [(x + offset, y - reach), (x + offset, y + reach), (x - reach, y + offset), (x + reach, y + offset)]
        candidates = [point for point in candidates if allowed(*point, core, blocked, pins, sites)]
        if candidates:
            return min(candidates, key=lambda point: (point[0] - x) ** 2 + (point[1] - y) ** 2)
    raise SystemExit(f"spare sites: no free spot near ({x:.1f}, {y:.1f})")


def least_mean_distance(points, areas, origin, core, blocked, pins, sites):
    # The group's first cluster sits at or near the centroid, so the free spot nearest to it would lie on the
    # spacing circle, on whichever side the search reaches first. The spot with the least mean distance to
    # the cells takes the side where the cells are.
    centre = np.average(points, axis=0, weights=areas)
    first = ((centre - REACH - origin) / (SITE_WIDTH, ROW_HEIGHT)).astype(int)
    last = ((centre + REACH - origin) / (SITE_WIDTH, ROW_HEIGHT)).astype(int)
    candidates = [(origin[0] + column * SITE_WIDTH, origin[1] + row * ROW_HEIGHT)
                  for column in range(first[0], last[0] + 1, 10) for row in range(first[1], last[1] + 1)]
    candidates = [(x, y) for x, y in candidates
                  if np.hypot(x - centre[0], y - centre[1]) <= REACH and allowed(x, y, core, blocked, pins, sites)]
    if not candidates:
        return None, centre
    costs = [np.average(np.hypot(points[:, 0] - x, points[:, 1] - y), weights=areas) for x, y in candidates]
    return candidates[int(np.argmin(costs))], centre


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clusters", type=int, default=16)
    parser.add_argument("--extra", action="append", default=[], metavar="UNIT",
                        help="one more cluster for a unit or group, numbered after the others")
    parser.add_argument("--out", required=True)
    parser.add_argument("--command", default="make spare-sites")
    arguments = parser.parse_args()

    sizes = read_lef_sizes(arguments.lef)
    die, rows, cells, blockages, pins = read_def(arguments.def_file)

    # core from the rows, which the macros cut but never extend
    row_x = min(row[0] for row in rows)
    row_y = min(row[1] for row in rows)
    core = (row_x, row_y, max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows) + ROW_HEIGHT)

    # macros with their halos, and the keep-out at the northeast corner of the die
    blocked = [list(rect) for rect in blockages]
    blocked.append([die[2] - KEEPOUT, die[3] - KEEPOUT, die[2], die[3]])
    logic = {}
    for name, master, status, x, y, orient in cells:
        width, height = sizes.get(master, (0.0, 0.0))
        if master.startswith("fakeram"):
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            blocked.append([x - MACRO_HALO, y - MACRO_HALO, x + width + MACRO_HALO, y + height + MACRO_HALO])
            continue
        unit, group = group_of(name)
        if unit is None or width == 0.0:
            continue
        logic.setdefault(group, {"units": [], "points": [], "areas": []})
        logic[group]["units"].append(unit)
        logic[group]["points"].append((x + width / 2, y + height / 2))
        logic[group]["areas"].append(width * height)

    # clusters by weighted placed area
    weights = {group: WEIGHTS.get(group, 1.0) * sum(data["areas"]) for group, data in logic.items()}
    counts, shares = apportion(weights, arguments.clusters, [group for group in WEIGHTS if group in logic])

    sites = []
    for group in sorted(counts, key=lambda group: -weights[group]):
        if counts[group] == 0:
            continue
        points = np.array(logic[group]["points"])
        areas = np.array(logic[group]["areas"])
        centres, labels = kmeans(points, areas, counts[group])
        for index, (centre_x, centre_y) in enumerate(centres):
            x, y = nearest_allowed(centre_x, centre_y, core, blocked, pins, [(site[2], site[3]) for site in sites])
            if np.hypot(x - centre_x, y - centre_y) > REACH:
                raise SystemExit(f"spare sites: no free site for {group} within {REACH:.0f} um of its cells at "
                                 f"({centre_x:.1f}, {centre_y:.1f})")
            x = row_x + round((x - row_x) / SITE_WIDTH) * SITE_WIDTH
            y = row_y + round((y - row_y) / ROW_HEIGHT) * ROW_HEIGHT
            members = [unit for unit, label in zip(logic[group]["units"], labels) if label == index]
            unit = max(sorted(set(members)), key=members.count)
            sites.append([unit, group, x, y, len(members)])

    sites.sort(key=lambda site: (round(site[2] / 20), site[3]))

    # extra clusters, numbered after the others so that those keep their names
    extras = []
    for name in arguments.extra:
        units, groups, points, areas = [], [], [], []
        for group, data in logic.items():
            for unit, point, area in zip(data["units"], data["points"], data["areas"]):
                if name in (unit, group):
                    units.append(unit)
                    groups.append(group)
                    points.append(point)
                    areas.append(area)
        if not points:
            raise SystemExit(f"spare sites: no placed cells of {name}")
        points = np.array(points)
        areas = np.array(areas)
        spot, centre = least_mean_distance(points, areas, np.array((row_x, row_y)), core, blocked, pins,
                                           [(site[2], site[3]) for site in sites])
        if spot is None:
            raise SystemExit(f"spare sites: no free site for {name} within {REACH:.0f} um of its cells at "
                             f"({centre[0]:.1f}, {centre[1]:.1f})")
        unit = max(sorted(set(units)), key=units.count)
        group = max(sorted(set(groups)), key=groups.count)
        sites.append([unit, group, spot[0], spot[1], len(points)])
        extras.append((name, len(sites) - 1, centre, points))

    with open(arguments.out, "w") as handle:
        handle.write(f"# generated by {arguments.command} (scripts/spare_sites.py) from {arguments.def_file}\n")
        handle.write("cluster\tx_um\ty_um\tunit\tgroup\tgroup_cells\n")
        for index, (unit, group, x, y, members) in enumerate(sites):
            handle.write(f"c{index:02d}\t{x:.3f}\t{y:.3f}\t{unit}\t{group}\t{members}\n")

    for group in sorted(counts, key=lambda group: -weights[group]):
        print(f"{group:<20} area {sum(logic[group]['areas']):9.1f} um2  weight {WEIGHTS.get(group, 1.0):.0f}  "
              f"share {shares[group]:5.2f}  clusters {counts[group]}")
    for name, index, centre, points in extras:
        x, y = sites[index][2:4]
        centroid = np.hypot(x - centre[0], y - centre[1])
        nearest = np.min(np.hypot(points[:, 0] - x, points[:, 1] - y))
        spacing, other = min((np.hypot(x - site[2], y - site[3]), number)
                             for number, site in enumerate(sites) if number != index)
        print(f"c{index:02d} for {name} at ({x:.3f}, {y:.3f}): {centroid:.1f} um from the centroid of its "
              f"{len(points)} cells, {nearest:.1f} um from the nearest, {spacing:.1f} um from c{other:02d}")


if __name__ == "__main__":
    main()
