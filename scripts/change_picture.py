#!/usr/bin/env python3
"""Picture of a metal-only change: the used spare cells and the new wires over the released layout."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VIA_LAYERS = re.compile(r"^via(\d)_?(\d)", re.I)

METALS = {"M1": "#1f77b4", "M2": "#d62728", "M3": "#2ca02c", "M4": "#ff7f0e",
          "M5": "#8e44ad", "M6": "#17becf", "M7": "#8c564b"}
CELL = "#b4b4b4"
SPARE = "#c6dbef"
SPARE_FRAME = "#6b9ac4"
USED = "#6a1b9a"
TAPPED = "#a0522d"
VIA = "#000000"
MACRO = ("#e6e6e6", "#404040")
MARK = "#e0007a"
MARGIN = 10.0


class DefError(Exception):
    pass


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


def read_used(path):
    used = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        words = line.rstrip("\n").split("\t")
        if len(words) != 3:
            sys.exit(f"change picture: unparsed line in {path}: {line.rstrip()}")
        used.setdefault(words[0], []).append((words[1], words[2]))
    return used


def read_def(path, keep):
    """Stream the DEF: header, components and the NETS entries, each passed to keep(name, text)."""
    units = die = None
    components = []
    section = None
    entry = []
    seen_nets = False
    with open(path) as handle:
        for line in handle:
            if section == "NETS":
                if line.startswith("END NETS"):
                    section = None
                    continue
                entry.append(line)
                if line.rstrip().endswith(";"):
                    text = "".join(entry)
                    words = text.split(None, 2)
                    if len(words) < 2 or words[0] != "-":
                        raise DefError(f"unparsed net entry in {path}: {text[:80]!r}")
                    keep(words[1], text)
                    entry = []
            elif section == "COMPONENTS":
                if line.startswith("END COMPONENTS"):
                    section = None
                    continue
                found = COMPONENT.match(line)
                if found:
                    name, master, x, y, orientation = found.groups()
                    components.append((name.replace("\\", ""), master, int(x), int(y), orientation))
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
            elif line.startswith("COMPONENTS "):
                section = "COMPONENTS"
            elif line.startswith("NETS "):
                section = "NETS"
                seen_nets = True
    if units is None or die is None or not seen_nets or section or entry:
        raise DefError(f"{path} is not a complete DEF (units, die area or NETS section missing or cut short)")
    return units, die, components


def routes(text):
    """Wire segments and vias of a net entry in DEF units, without the RECT patches."""
    wires = []
    vias = []
    body = text.split("+ ROUTED", 1)
    if len(body) < 2:
        return wires, vias
    tokens = body[1].replace("(", " ( ").replace(")", " ) ").split()
    layer = last = None
    expect_layer = True
    virtual = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in (";", "+"):
            break
        if expect_layer:
            layer = token
            last = None
            expect_layer = False
        elif token == "NEW":
            expect_layer = True
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and not virtual and (x, y) != last:
                wires.append((layer, last, (x, y)))
            last = (x, y)
            virtual = False
            index = close
        elif token == "RECT":
            index += 5
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 1
        elif token == "VIRTUAL":
            virtual = True
        elif token != "TAPER":
            if last is None:
                raise ValueError(f"via {token} without a point")
            vias.append((token, last))
            found = VIA_LAYERS.match(token)
            if found:
                layer = f"M{found.group(2)}"
        index += 1
    return wires, vias


def short_name(instance):
    return re.sub(r"^spare_[^_]+_", "", instance)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="final DEF of the release")
    parser.add_argument("--after", required=True, help="final DEF of the changed layout")
    parser.add_argument("--used", required=True, help="connection table of the change: instance, pin and net")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--title", default="Release 1.4: the metal-only change on cluster {cluster}")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    used = read_used(args.used)
    if not used:
        sys.exit(f"change picture: no connection in {args.used}")

    # only a hash of each released entry is kept
    released = {}
    changed = {}
    try:
        read_def(args.before, lambda name, text: released.__setitem__(name, hash(text)))

        def compare(name, text):
            if released.pop(name, None) != hash(text):
                changed[name] = text

        units, die, components = read_def(args.after, compare)
    except (DefError, OSError, ValueError, IndexError) as error:
        sys.exit(f"change picture: {error}")
    removed = sorted(released)
    if not changed:
        sys.exit(f"change picture: no net of {args.after} differs from {args.before}")

    placed = {name: (master, x, y, orientation) for name, master, x, y, orientation in components}
    missing = [name for name in used if name not in placed]
    if missing:
        sys.exit(f"change picture: {len(missing)} used instances are not in {args.after}: {' '.join(missing)}")

    # cells on the changed nets
    spares_used = {name for name in used if name.startswith("spare_")}
    tapped = set()
    for text in changed.values():
        head = text.split("+", 1)[0]
        for instance, _ in CONNECTION.findall(head):
            instance = instance.replace("\\", "")
            if instance != "PIN" and not instance.startswith("spare_"):
                tapped.add(instance)
    clusters = sorted({name.split("_")[1] for name in spares_used})

    def cell_box(name):
        master, x, y, orientation = placed[name]
        width, height = sizes.get(master, (0.0, 0.0))
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.DBox(x / units, y / units, x / units + width, y / units + height)

    wires = []
    vias = []
    region = db.DBox()
    for name, text in changed.items():
        try:
            net_wires, net_vias = routes(text)
        except (ValueError, IndexError, TypeError) as error:
            sys.exit(f"change picture: unparsed wires of net {name} in {args.after}: {error}")
        for metal, start, end in net_wires:
            wires.append((metal, db.DBox(start[0] / units, start[1] / units, end[0] / units, end[1] / units)))
            region += wires[-1][1]
        for _, point in net_vias:
            vias.append(db.DPoint(point[0] / units, point[1] / units))
            region += vias[-1]
    for name in used:
        region += cell_box(name)
    die_box = db.DBox(*(value / units for value in die))
    region = region.enlarged(MARGIN, MARGIN) & die_box
    metals = [metal for metal in METALS if any(metal == wire[0] for wire in wires)]

    # cells in or near the zoomed region, by kind
    cells = []
    for name, master, x, y, orientation in components:
        if SKIPPED.match(master) or master not in sizes:
            continue
        box = cell_box(name)
        if not box.overlaps(region):
            continue
        if name in spares_used:
            kind = "used"
        elif name.startswith("spare_"):
            kind = "spare"
        elif name in tapped:
            kind = "tapped"
        elif master.startswith("fakeram"):
            kind = "macro"
        else:
            kind = "cell"
        cells.append((name, kind, box))

    # the used clusters, or the used cells of a change without spares, for the enlarged panel
    cluster = db.DBox()
    for name, kind, box in cells:
        if any(name.startswith(f"spare_{cluster_name}_") for cluster_name in clusters):
            cluster += box
    if cluster.empty():
        for name in used:
            cluster += cell_box(name)
    cluster = cluster.enlarged(0.2, 0.2) & region

    # one layout in um with the zoomed region at its own place, and the other panels, marks and text
    # sized in pixels of the saved image, so that the picture reads the same for any region
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.cell(layout.add_cell("change"))
    layers = {}

    def shapes(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return top.shapes(layers[key])

    pixel = region.width() / (args.width * 0.45)

    def label(text, x, y, size=12, horizontal="left", vertical="center", key="label"):
        shape = db.DText(text, x, y)
        shape.size = size * pixel
        shape.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter,
                        "right": db.HAlign.HAlignRight}[horizontal]
        shape.valign = {"top": db.VAlign.VAlignTop, "center": db.VAlign.VAlignCenter,
                        "bottom": db.VAlign.VAlignBottom}[vertical]
        shapes(key).insert(shape)

    def panel(window, place, scale):
        """Cells, wires and vias inside a window, moved by place, with scale in um a pixel of the window."""
        for name, kind, box in cells:
            if box.overlaps(window):
                shapes(kind).insert(place * (box & window))
        line = max(2.5 * scale, 0.018)
        for metal, box in wires:
            wire = box.enlarged(line / 2, line / 2) & window
            if not wire.empty():
                shapes(metal).insert(place * wire)
        for point in vias:
            if window.contains(point):
                shapes("via").insert(place * db.DBox(point, point).enlarged(0.8 * line, 0.8 * line))
        shapes("frame").insert(place * window)

    left = region.left - 60 * pixel
    right = left + args.width * pixel
    panel(region, db.DCplxTrans(), pixel)
    shapes("mark").insert(cluster.enlarged(pixel, pixel))
    label(args.title.format(cluster=" ".join(clusters)), region.left, region.top + 22 * pixel, size=16,
          vertical="bottom", key="title")

    # axes in um
    tick = next(step for step in (1, 2, 5, 10, 20, 50, 100) if region.width() / step <= 8)
    value = tick * (int(region.left / tick) + 1)
    while value < region.right:
        shapes("axis").insert(db.DBox(value, region.bottom - 5 * pixel, value, region.bottom).enlarged(pixel / 2, 0))
        label(f"{value:g}", value, region.bottom - 9 * pixel, horizontal="center", vertical="top")
        value += tick
    value = tick * (int(region.bottom / tick) + 1)
    while value < region.top:
        shapes("axis").insert(db.DBox(region.left - 5 * pixel, value, region.left, value).enlarged(0, pixel / 2))
        label(f"{value:g}", region.left - 9 * pixel, value, horizontal="right")
        value += tick
    label("x (um)", region.center().x, region.bottom - 28 * pixel, horizontal="center", vertical="top")
    label("y (um)", left + 10 * pixel, region.top + 4 * pixel, vertical="bottom")

    # the die with its macros and the zoomed region
    column = region.right + 40 * pixel
    column_width = right - 15 * pixel - column
    row = region.top
    shrink = column_width / die_box.width()
    place = db.DCplxTrans(shrink, 0, False, column - die_box.left * shrink, row - die_box.top * shrink)
    shapes("outline").insert(place * die_box)
    for name, master, x, y, orientation in components:
        if master.startswith("fakeram"):
            shapes("macro").insert(place * cell_box(name))
    shapes("mark").insert((place * region).enlarged(pixel, pixel))
    row -= die_box.height() * shrink + 8 * pixel
    label("die and memories", column, row, vertical="top")
    row -= 45 * pixel

    # legend and counts
    entries = [("cell", "placed cell"), ("spare", "spare cell"), ("used", "used spare cell"),
               ("tapped", "release cell on a changed net")]
    entries += [(metal, f"{metal} wire") for metal in metals] + [("via", "via")]
    for key, text in entries:
        shapes(key).insert(db.DBox(column, row - 12 * pixel, column + 18 * pixel, row))
        label(text, column + 26 * pixel, row - 6 * pixel)
        row -= 22 * pixel
    row -= 20 * pixel
    for text in (f"{len(changed)} changed nets", f"{len(spares_used)} used spare cells",
                 f"{len(tapped)} release cells on changed nets"):
        label(text, column, row, vertical="top")
        row -= 20 * pixel

    # the used clusters enlarged under the zoomed region, with the names of the used spares
    row = min(row, region.bottom - 60 * pixel)
    label(f"cluster {' '.join(clusters)} enlarged" if clusters else "used cells enlarged", left + 15 * pixel, row,
          vertical="top")
    row -= 24 * pixel
    grow = (right - left - 30 * pixel) / cluster.width()
    place = db.DCplxTrans(grow, 0, False, left + 15 * pixel - cluster.left * grow, row - cluster.top * grow)
    panel(cluster, place, pixel / grow)
    shapes("mark").insert((place * cluster).enlarged(pixel, pixel))
    for name, kind, box in cells:
        if kind == "used":
            center = place * box.center()
            half = (0.42 * 13 * len(short_name(name)) + 4) * pixel
            plate = db.DBox(center.x - half, center.y - 9 * pixel, center.x + half, center.y + 9 * pixel)
            shapes("plate").insert(plate)
            label(short_name(name), center.x, center.y, size=13, horizontal="center")
    row -= cluster.height() * grow + 12 * pixel
    shapes("axis").insert(db.DBox(left + 15 * pixel, row - 3 * pixel, left + 15 * pixel + grow, row))
    label("1 um", left + 25 * pixel + grow, row - 1.5 * pixel)
    row -= 15 * pixel

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-font", "2")
    index = view.show_layout(layout, False)
    view.clear_layers()

    def show(key, fill, frame, dither=0, width=1):
        if key not in layers:
            return
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[key]).layer}/0@{index + 1}"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    show("cell", "#ffffff", CELL, dither=1)
    show("macro", MACRO[0], MACRO[1])
    show("spare", SPARE, SPARE_FRAME)
    show("tapped", TAPPED, TAPPED)
    show("used", USED, "#ffffff")
    for metal in metals:
        show(metal, METALS[metal], METALS[metal])
    show("via", VIA, VIA)
    show("frame", "#ffffff", "#000000", dither=1)
    show("outline", "#ffffff", "#000000", dither=1)
    show("mark", MARK, MARK, dither=1, width=2)
    show("axis", "#000000", "#000000")
    show("plate", "#ffffff", USED)
    show("label", "#000000", "#000000", width=0)
    show("title", "#000000", "#000000", width=0)

    view.max_hier()
    canvas = db.DBox(left, row, right, region.top + 45 * pixel)
    view.zoom_box(canvas)
    height = round(args.width * canvas.height() / canvas.width())
    view.save_image(args.out, args.width, height)

    print(f"change picture: {len(changed)} changed nets, {len(spares_used)} used spares, {len(tapped)} tapped cells, "
          f"region {region.left:.1f} {region.bottom:.1f} {region.right:.1f} {region.top:.1f} um")
    print(f"change picture: changed nets {' '.join(sorted(changed))}")
    if removed:
        print(f"change picture: nets of the release without wires in the change {' '.join(removed)}")
    print(f"change picture: {args.out}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
