#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets.

Exit status 1 means a target is missed, 2 that the check could not run.
"""

import argparse
import re
import sys
import traceback
from collections import defaultdict

SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
EDGE_MACRO = "fakeram_256x64"
ACTIVE_MACRO = "fakeram7_64x256"
PLACED_UTILIZATION_LIMIT = 0.75
SLVT_LIMIT = 0.35
ENABLE_FANOUT_LIMIT = 32
TOLERANCE = 0.01
OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L"}


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def read_lef(paths):
    sizes, classes = {}, {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size:
                sizes.setdefault(name, (float(size.group(1)), float(size.group(2))))
            classes.setdefault(name, kind.group(1) if kind else "CORE")
    return sizes, classes


def sections(text):
    """The statements of each DEF section, split at ';' outside parentheses."""
    found = {}
    for name, body in re.findall(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;(.*?)^END\s+\1", text, re.M | re.S):
        found[name] = [statement.split() for statement in body.split(";") if statement.strip()]
    return found


class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        die = [float(value) / self.scale for value in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
        self.die = tuple(die)
        rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
        self.rows = [(float(x) / self.scale, float(y) / self.scale, int(count) * float(step_x) / self.scale) for x, y, count, _, step_x, _ in rows]
        parts = sections(text)
        self.components = {}
        for words in parts.get("COMPONENTS", []):
            if words[0] != "-":
                continue
            name, master = words[1], words[2]
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", " ".join(words))
            location = (float(place.group(2)) / self.scale, float(place.group(3)) / self.scale, place.group(4), place.group(1)) if place else None
            self.components[name.replace("\\", "")] = (master, location)
        self.pins = {}
        for words in parts.get("PINS", []):
            if words[0] != "-":
                continue
            joined = " ".join(words)
            layer = re.search(r"\+\s+LAYER\s+(\w+)", joined)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", joined)
            use = re.search(r"\+\s+USE\s+(\w+)", joined)
            if place:
                self.pins[words[1].replace("\\", "")] = (float(place.group(1)) / self.scale, float(place.group(2)) / self.scale,
                                                         layer.group(1) if layer else None, use.group(1) if use else "SIGNAL")
        self.nets = {}
        self.net_of = {}
        self.wires = []
        for words in parts.get("NETS", []):
            if words[0] != "-":
                continue
            name = words[1].replace("\\", "")
            joined = " ".join(words[2:])
            members = [(owner.replace("\\", ""), pin) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", joined.split("+")[0])]
            self.nets[name] = members
            for member in members:
                self.net_of[member] = name
            self.wires += self.routes(joined)
        self.special_wires = []
        for words in parts.get("SPECIALNETS", []):
            if words[0] == "-":
                self.special_wires += self.routes(" ".join(words[2:]))
        self.blockages = []
        for words in parts.get("BLOCKAGES", []):
            joined = " ".join(words)
            layer = re.search(r"-\s+LAYER\s+(\w+)", joined)
            for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", joined):
                self.blockages.append((layer.group(1) if layer else "placement", tuple(float(value) / self.scale for value in box)))

    def routes(self, text):
        """Rectangles of the wire segments of a net's routing, as (layer, box)."""
        boxes = []
        for layer, width, path in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)\s+(\d*)\s*((?:\+\s*SHAPE\s+\w+\s+)?(?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)", text):
            half = (float(width) / self.scale / 2) if width else 0.0
            points, last = [], None
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", path):
                x = last[0] if x == "*" else float(x) / self.scale
                y = last[1] if y == "*" else float(y) / self.scale
                points.append((x, y))
                last = (x, y)
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                boxes.append((layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))
        return boxes


def overlaps(box, other):
    return box[0] < other[2] - 1e-6 and other[0] < box[2] - 1e-6 and box[1] < other[3] - 1e-6 and other[1] < box[3] - 1e-6


def covers(box, other):
    return box[0] <= other[0] + 1e-6 and box[1] <= other[1] + 1e-6 and box[2] >= other[2] - 1e-6 and box[3] >= other[3] - 1e-6


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, what, detail=""):
        print(f"{'pass' if condition else 'FAIL'}  {what}{': ' + detail if detail else ''}")
        if not condition:
            self.failures += 1


def macro_box(layout, sizes, name):
    master, (x, y, _, _) = layout.components[name]
    width, height = sizes[master]
    return (x, y, x + width, y + height)


def check_outline(check, layout, settings, sizes, classes):
    llx, lly, urx, ury = layout.die
    margin = float(settings["FLOORPLAN_MARGIN"])
    core = (llx + margin, lly + margin, urx - margin, ury - margin)
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    wanted = float(settings["FLOORPLAN_ASPECT"])
    # the height moves in steps of 2.16 um, so the aspect can miss by up to 1.4%
    check.expect(abs(aspect - wanted) <= 0.02 * wanted, "core aspect", f"{aspect:.3f} east-west, target {wanted:g}")

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = defaultdict(float)
    for master, _ in layout.components.values():
        width, height = sizes[master]
        kind = "macro" if classes[master] == "BLOCK" else "tap" if master.startswith("TAPCELL") else \
            "fill" if re.match(r"(FILLER|DECAP)", master) else "cell"
        area[kind] += width * height
    target = float(settings["FLOORPLAN_UTILIZATION"])
    start = (float(settings["FLOORPLAN_CELL_AREA"]) + area["macro"] + area["tap"]) / core_area
    placed = (area["cell"] + area["macro"] + area["tap"]) / core_area
    if "CORE_WIDTH" in settings:
        # frozen outline: the die stays, the netlist's utilization moves
        frozen = (float(settings["CORE_WIDTH"]), float(settings["CORE_HEIGHT"]))
        size = (core[2] - core[0], core[3] - core[1])
        check.expect(all(abs(a - b) < 0.001 for a, b in zip(size, frozen)), "frozen outline",
                     f"core {size[0]:.3f} x {size[1]:.3f} um, frozen at {frozen[0]:.3f} x {frozen[1]:.3f} um")
        check.expect(start <= PLACED_UTILIZATION_LIMIT, "starting utilization",
                     f"{100 * start:.1f}% of the frozen core from the netlist, {100 * target:g}% at the freeze")
    else:
        widened = core[2] - core[0] <= float(settings["FLOORPLAN_LEAST_WIDTH"]) + 0.5
        check.expect(abs(start - target) <= TOLERANCE or (start < target and widened), "starting utilization",
                     f"{100 * start:.1f}% of the core from the netlist, target {100 * target:g}%" + (" (core set by the macro row)" if widened else ""))
    logic = [master for master, _ in layout.components.values() if classes[master] != "BLOCK" and not re.match(r"(TAPCELL|FILLER|DECAP)", master)]
    fast = sum(1 for master in logic if master.endswith("_SL"))
    check.expect(fast <= SLVT_LIMIT * len(logic), "SLVT share", f"{100 * fast / max(1, len(logic)):.1f}% of {len(logic)} cells, at most {100 * SLVT_LIMIT:g}%")
    check.expect(placed <= PLACED_UTILIZATION_LIMIT, "placed utilization", f"{100 * placed:.1f}%, at most {100 * PLACED_UTILIZATION_LIMIT:g}%")
    return core


def check_macros(check, layout, settings, sizes, core):
    edge = {name: value for name, value in layout.components.items() if value[0] == EDGE_MACRO}
    active = {name: value for name, value in layout.components.items() if value[0] == ACTIVE_MACRO}
    check.expect(len(edge) == 16 and len(active) == 4, "macro count", f"{len(edge)} edge-table and {len(active)} active-list macros")
    unplaced = [name for name, (_, location) in {**edge, **active}.items() if location is None]
    check.expect(not unplaced, "macros placed", ", ".join(unplaced[:3]))
    if unplaced:
        return None
    orientations = {name: value[1][2] for name, value in {**edge, **active}.items()}
    wrong = [f"{name} {orient}" for name, orient in orientations.items() if orient not in ("N", "FN")]
    check.expect(not wrong, "macro orientation R0 or MY", ", ".join(wrong[:3]))

    north, south = [], []
    for name in list(edge) + list(active):
        box = macro_box(layout, sizes, name)
        if abs(box[3] - core[3]) < 1e-3:
            north.append(name)
        elif abs(box[1] - core[1]) < 1e-3:
            south.append(name)
    check.expect(len(north) == 10 and len(south) == 10, "macro rows flush with the north and south core edges",
                 f"{len(north)} north, {len(south)} south")

    def index(name, word):
        found = re.search(word + r"\D*(\d+)", name)
        return int(found.group(1)) if found else -1

    misplaced = [name for name in edge if (index(name, "bank") < 8) != (name in north)]
    misplaced += [name for name in active if (index(name, "macro") % 2 == 0) != (name in north)]
    check.expect(not misplaced, "edge-table buffer 0 and active-list half 0 north", ", ".join(misplaced[:3]))

    # pairs: MY then R0, pins facing across the channel
    for row_name, row in (("north", north), ("south", south)):
        ordered = sorted(row, key=lambda name: layout.components[name][1][0])
        faults = []
        for west, east in zip(ordered[0::2], ordered[1::2]):
            if (orientations[west], orientations[east]) != ("FN", "N") or layout.components[west][0] != layout.components[east][0]:
                faults.append(f"{west} {orientations[west]}, {east} {orientations[east]}")
                continue
            gap = macro_box(layout, sizes, east)[0] - macro_box(layout, sizes, west)[2]
            wanted = float(settings["EDGE_CHANNEL" if layout.components[west][0] == EDGE_MACRO else "ACTIVE_CHANNEL"])
            if abs(gap - wanted) > 1.0:
                faults.append(f"channel {gap:.2f} um after {west}, about {wanted:g} um wanted")
        check.expect(not faults, f"{row_name} row in facing pairs, MY then R0", "; ".join(faults[:3]))
    return north, south


def check_keepout(check, layout, settings, sizes, north):
    size = float(settings["KEEPOUT"])
    keepout = (layout.die[2] - size, layout.die[3] - size, layout.die[2], layout.die[3])
    inside = []
    for name, (master, location) in layout.components.items():
        if location is None:
            continue
        width, height = sizes[master]
        if overlaps((location[0], location[1], location[0] + width, location[1] + height), keepout):
            inside.append(name)
    check.expect(not inside, "keep-out free of cells", ", ".join(inside[:3]))
    wires = [layer for layer, box in layout.wires + layout.special_wires if layer in SIGNAL_LAYERS and overlaps(box, keepout)]
    check.expect(not wires, "keep-out free of M1 to M7 wires", f"{len(wires)} shapes on {sorted(set(wires))}" if wires else "")
    pins = [name for name, (x, y, layer, _) in layout.pins.items() if keepout[0] - 1e-6 <= x and keepout[1] - 1e-6 <= y]
    check.expect(not pins, "keep-out free of pins", ", ".join(pins[:3]))
    blocked = {layer for layer, box in layout.blockages if covers(box, keepout)}
    missing = [layer for layer in ["placement"] + SIGNAL_LAYERS if layer not in blocked]
    check.expect(not missing, "keep-out blockages for placement and M1 to M7", "missing " + ", ".join(missing) if missing else "")
    if north:
        east = max(macro_box(layout, sizes, name)[2] for name in north)
        check.expect(east < keepout[0], "north macro row west of the keep-out", f"ends at {east:.2f} um, keep-out from {keepout[0]:.2f} um")


def check_pins(check, layout, sizes, south):
    llx, lly, urx, ury = layout.die
    sides = {"west": lambda x, y: abs(x - llx) < 1.0, "east": lambda x, y: abs(x - urx) < 1.0,
             "south": lambda x, y: abs(y - lly) < 1.0}
    rules = [("vertex_", "west"), ("union_", "east"), ("cfg_", "south"), ("scan_", "south"), ("clk", "south"), ("rst_n", "south")]
    signals = {name: pin for name, pin in layout.pins.items() if pin[3] not in ("POWER", "GROUND")}
    for prefix, side in rules:
        names = [name for name in signals if name.startswith(prefix) and not (prefix == "clk" and name != "clk")]
        wrong = [name for name in names if not sides[side](*signals[name][:2])]
        check.expect(names and not wrong, f"{prefix}* on the {side} edge", f"{len(names)} pins" + (", off: " + ", ".join(wrong[:3]) if wrong else ""))
    if south:
        row_east = max(macro_box(layout, sizes, name)[2] for name in south)
        port = [name for name in signals if name.startswith("cfg_") or name in ("rst_n", "clk")]
        wrong = [name for name in port if signals[name][0] <= row_east]
        check.expect(not wrong, "register port, resets and clocks east of the south macro row", ", ".join(wrong[:3]))
        boxes = sorted(macro_box(layout, sizes, name) for name in south)
        channels = [(west[2], east[0]) for west, east in zip(boxes, boxes[1:]) if east[0] - west[2] > 1.0]
        wrong = [name for name in signals if name.startswith("scan_") and not any(low < signals[name][0] < high for low, high in channels)]
        check.expect(not wrong, "scan pins in the south channel mouths", ", ".join(wrong[:3]))
    layers = sorted({layer for _, _, layer, _ in signals.values() if layer not in SIGNAL_LAYERS})
    check.expect(not layers, "signal pins on M1 to M7", ", ".join(layers))
    supply = sorted({layer for _, _, layer, use in layout.pins.values() if use in ("POWER", "GROUND")})
    check.expect(supply == ["M9"], "supply pins on M9", ", ".join(supply) or "none")


def check_routing(check, layout, settings):
    top = settings.get("MAX_ROUTING_LAYER")
    check.expect(top == "M7", "flow routes signals up to M7", f"MAX_ROUTING_LAYER {top}")
    high = sorted({layer for layer, _ in layout.wires if layer not in SIGNAL_LAYERS and layer.startswith("M")})
    check.expect(not high, "signal wires on M1 to M7", ", ".join(high))


def check_chains(check, layout, chains_path, settings):
    masters = {name: master for name, (master, _) in layout.components.items()}
    scan = {name for name, master in masters.items() if master.startswith("SDFH")}

    def sinks(net):
        return [(owner, pin) for owner, pin in layout.nets.get(net, []) if owner != "PIN" and pin not in OUTPUT_PINS
                and not pin.startswith("rd_out")]

    def reached(net, depth=0):
        """Registers and macros that a net reaches through a few gates, such as a synchronous reset."""
        found = set()
        for owner, pin in sinks(net):
            if not re.match(r"(DFF|SDF|ICG|fakeram)", masters.get(owner, "")) and depth < 3:
                found |= reached(layout.net_of.get((owner, "Y")), depth + 1)
            else:
                found.add(owner)
        return found

    def following(net, chain, seen):
        """The next register of a chain, or its end, through the buffers and inverters that repair adds."""
        frontier = [net]
        for _ in range(16):
            ahead = []
            for wire in frontier:
                if ("PIN", f"scan_out[{chain}]") in layout.nets.get(wire, []):
                    return wire, True
                for owner, pin in sinks(wire):
                    if pin == "SI" and owner in scan and owner not in seen:
                        return owner, False
                    if pin == "A" and re.match(r"(BUF|INV|HB)", masters.get(owner, "")):
                        ahead.append(layout.net_of.get((owner, "Y")))
            frontier = [wire for wire in ahead if wire]
        return None, False

    recorded = {}
    for line in open(chains_path):
        words = line.split()
        if words:
            recorded[int(words[0])] = {"clock": words[1], "length": int(words[2])}

    traced, faults = {}, []
    for port in sorted((name for name in layout.pins if name.startswith("scan_in")), key=lambda name: int(re.sub(r"\D", "", name))):
        chain = int(re.sub(r"\D", "", port))
        net, order, ended = layout.net_of.get(("PIN", port)), [], False
        while net is not None and not ended:
            net, ended = following(net, chain, set(order))
            if net is not None and not ended:
                order.append(net)
                net = layout.net_of.get((net, "QN"))
        if not ended:
            faults.append(f"{port} does not reach scan_out[{chain}]")
        traced[chain] = order

    wanted = int(settings["SCAN_CHAINS"])
    complete = [chain for chain, order in traced.items() if order]
    check.expect(len(complete) == wanted and not faults, "scan chains traced from scan_in to scan_out",
                 f"{len(complete)} of {wanted}" + ("; " + "; ".join(faults[:3]) if faults else ""))
    stitched = sum(len(order) for order in traced.values())
    check.expect(stitched == len(scan), "every scan register in a chain", f"{stitched} of {len(scan)}")
    lengths = [f"chain {chain} traced {len(traced.get(chain, []))}, recorded {entry['length']}"
               for chain, entry in recorded.items() if len(traced.get(chain, [])) != entry["length"]]
    check.expect(len(recorded) == wanted and not lengths, "chains as recorded by the stitch", "; ".join(lengths[:3]))
    clocks = {entry["clock"] for entry in recorded.values()}
    port_chains = [chain for chain, entry in recorded.items() if entry["clock"] == "cfg_clk"]
    check.expect(clocks == {"clk", "cfg_clk"} and len(port_chains) == 1, "one clock a chain, cfg_clk registers in a chain of their own",
                 f"cfg_clk chains {port_chains}")

    ends = [order[-1] for order in traced.values() if order and "stage1_q" in order[-1]]
    check.expect(not ends, "no chain ends on a synchronizer first stage", ", ".join(ends[:3]))
    loose = []
    for name in scan:
        if "stage1_q" in name:
            partner = name.replace("stage1_q", "stage2_q")
            if reached(layout.net_of.get((name, "QN"))) != {partner}:
                loose.append(name)
    check.expect(not loose, "synchronizer first stages feed only their second stage", ", ".join(loose[:3]))

    enable_nets = {layout.net_of.get((name, "SE")) for name in scan}
    widest = max((len(sinks(net)) for net in enable_nets if net), default=0)
    port_loads = len(sinks(layout.net_of.get(("PIN", "scan_en"))))
    check.expect(widest <= ENABLE_FANOUT_LIMIT and port_loads <= ENABLE_FANOUT_LIMIT, "scan_en buffered",
                 f"{port_loads} loads at the port, at most {widest} on an enable net")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--config", required=True, nargs="+")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        settings = {}
        for path in args.config:
            settings.update(read_settings(path))
        sizes, classes = read_lef(args.lef)
        layout = Layout(args.layout)
        check = Check()
        core = check_outline(check, layout, settings, sizes, classes)
        rows = check_macros(check, layout, settings, sizes, core)
        north, south = rows if rows else ([], [])
        check_keepout(check, layout, settings, sizes, north)
        check_pins(check, layout, sizes, south)
        check_routing(check, layout, settings)
        check_chains(check, layout, args.chains, settings)
    except Exception:
        traceback.print_exc()
        sys.exit(2)
    print(f"{check.failures} target(s) missed" if check.failures else "floorplan and scan targets met")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
