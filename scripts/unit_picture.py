#!/usr/bin/env python3
"""Picture of the placed cells of a DEF, coloured by the unit that each cell's name starts with."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("vertex input", r"u_vertex_in\.", "#1f3d99"),
    ("edge builder", r"u_edge_builder\.", "#3f7fe0"),
    ("edge sort and edge table", r"u_edge_(sort|table)\.", "#19a3a3"),
    ("insertion sorter", r"u_insert_sorter\.", "#3aa845"),
    ("sweep control and active list", r"u_sweep\.(?!g_lane|u_union|u_winding)", "#f39c12"),
    ("lane 0", r"u_sweep\.g_lane\[0\]\.", "#d62728"),
    ("lane 1", r"u_sweep\.g_lane\[1\]\.", "#f0707a"),
    ("lane 2", r"u_sweep\.g_lane\[2\]\.", "#a8141b"),
    ("lane 3", r"u_sweep\.g_lane\[3\]\.", "#ff9e8a"),
    ("winding and union output", r"u_sweep\.u_(union|winding)\.", "#8e44ad"),
    ("register file and port", r"u_(registers|cfg_port|rst_sync_\w+)\.", "#8b5a2b"),
]
BUFFERS = ("clock, repair and hold buffers", "#a8a8a8")
MEMORY = ("#e6e6e6", "#404040")
KEEPOUT = "#202020"
SLVT = ("SLVT cells, any unit", "#000000")

# well taps, end caps and fill say nothing about the units
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")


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


def def_layout(path):
    units = 1000.0
    die = None
    components = []
    blockages = []
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers[:4]]
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif line.strip().startswith("- PLACEMENT RECT"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            blockages.append([value / units for value in numbers[:4]])
        elif line.startswith("SPECIALNETS"):
            break
        elif inside:
            found = placed.match(line)
            if found:
                name, master, x, y, orientation = found.groups()
                components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orientation))
    return die, components, blockages


def memory_label(name):
    bank = re.search(r"g_bank\[(\d+)\]", name)
    if bank:
        return f"ET {bank.group(1)}"
    macro = re.search(r"g_macro\[(\d+)\]", name)
    if macro:
        return f"AL {macro.group(1)}"
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--slvt", action="store_true", help="draw the SLVT cells over their units in black")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, components, blockages = def_layout(args.def_file)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.cell(layout.add_cell("torun_pbe"))
    groups = UNITS + [(BUFFERS[0], None, BUFFERS[1])]
    layers = [layout.layer(index + 1, 0) for index in range(len(groups))]
    memory_layer = layout.layer(50, 0)
    outline_layer = layout.layer(51, 0)
    keepout_layer = layout.layer(52, 0)
    text_layer = layout.layer(53, 0)
    slvt_layer = layout.layer(54, 0)
    slvt_cells = 0
    patterns = [(re.compile(pattern), layer) for (_, pattern, _), layer in zip(UNITS, layers)]

    counts = [0] * len(groups)
    for name, master, x, y, orientation in components:
        if SKIPPED.match(master) or master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if master.startswith("fakeram"):
            top.shapes(memory_layer).insert(box)
            label = db.DText(memory_label(name), box.center().x, box.center().y)
            label.halign = db.HAlign.HAlignCenter
            label.valign = db.VAlign.VAlignCenter
            top.shapes(text_layer).insert(label)
            continue
        layer = layers[-1]
        for pattern, unit_layer in patterns:
            if pattern.match(name):
                layer = unit_layer
                break
        counts[layers.index(layer)] += 1
        top.shapes(layer).insert(box)
        if args.slvt and master.endswith("_ASAP7_75t_SL"):
            top.shapes(slvt_layer).insert(box)
            slvt_cells += 1

    lx, ly, ux, uy = die
    top.shapes(outline_layer).insert(db.DBox(lx, ly, ux, uy))
    for blockage in blockages:
        top.shapes(keepout_layer).insert(db.DBox(*blockage))

    # legend in three columns under the die
    legend = list(zip([label for label, _, _ in groups], layers))
    legend += [("memory", memory_layer), ("keep-out", keepout_layer)]
    if args.slvt:
        legend.append((SLVT[0], slvt_layer))
    column_width = (ux - lx) / 3
    for index, (label, layer) in enumerate(legend):
        row, column = index % 5, index // 5
        x = lx + column * column_width
        y = ly - 10 - row * 9
        top.shapes(layer).insert(db.DBox(x, y, x + 6, y + 6))
        top.shapes(text_layer).insert(db.DText(label, db.DTrans(db.DVector(x + 8, y + 3))))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-color", "#000000")
    index = view.show_layout(layout, False)
    view.clear_layers()

    def show(layer, fill, frame, dither=0, width=0):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    for (_, _, colour), layer in zip(groups, layers):
        show(layer, colour, colour)
    show(memory_layer, MEMORY[0], MEMORY[1], width=1)
    show(keepout_layer, KEEPOUT, KEEPOUT, dither=5, width=2)
    if args.slvt:
        show(slvt_layer, SLVT[1], SLVT[1])
    show(outline_layer, "#ffffff", "#000000", dither=1, width=1)
    show(text_layer, "#000000", "#000000")

    view.max_hier()
    bottom = ly - 10 - 4 * 9 - 5
    view.zoom_box(db.DBox(lx - 3, bottom, ux + 3, uy + 3))
    height = round(args.width * (uy + 3 - bottom) / (ux - lx + 6))
    view.save_image(args.out, args.width, height)
    for (label, _, _), count in zip(groups, counts):
        print(f"{label}: {count} cells")
    if args.slvt:
        print(f"{SLVT[0]}: {slvt_cells} cells")


if __name__ == "__main__":
    main()
