#!/usr/bin/env python3
"""Front-end unit bench: vertex beats in, sorted edge records and tokens out, checked against the model."""
import argparse
import os
import random
import subprocess
import sys
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import torun_model as model  # noqa: E402

SOURCES = [
    "tests/unit/fakeram_256x64.sv",
    "rtl/torun_sram_edge.sv",
    "rtl/torun_vertex_in.sv",
    "rtl/torun_edge_builder.sv",
    "rtl/torun_edge_sort.sv",
    "rtl/torun_edge_table.sv",
    "tests/unit/frontend_tb.sv",
]

slot = model.make_slot
VERTEX = model.KIND_VERTEX
LAST = model.KIND_LAST
END = model.KIND_END
EMPTY = model.KIND_EMPTY


def pack(slots):
    if len(slots) % 2:
        slots = slots + [slot(EMPTY)]
    return [slots[i] | (slots[i + 1] << 64) for i in range(0, len(slots), 2)]


def polygon(vertices):
    return [slot(LAST if i == len(vertices) - 1 else VERTEX, x, y) for i, (x, y) in enumerate(vertices)]


def rectangle(x0, y0, x1, y1):
    return polygon([(x0, y0), (x1, y0), (x1, y1), (x0, y1)])


def stairs(edges_wanted, rng):
    # triangles give three edges each, none horizontal
    slots = []
    count = 0
    while count + 3 <= edges_wanted:
        y = rng.randrange(0, 980)
        x = rng.randrange(0, 60000)
        rise = rng.randrange(1, 22)
        slots += polygon([(x, y), (x + rng.randrange(1, 5000), y + rise),
                          (x + rng.randrange(0, 300), y + rise + rng.randrange(1, 22))])
        count += 3
    while count < edges_wanted:
        y = rng.randrange(0, 1000)
        slots += polygon([(100, y), (200, y + 1 + rng.randrange(20))])
        count += 2
    return slots


def random_tile(rng, polygons, max_vertices, spread):
    slots = []
    for _ in range(polygons):
        n = rng.randrange(1, max_vertices + 1)
        y0 = rng.randrange(0, 1024)
        x0 = rng.randrange(0, 65536)
        vertices = []
        for _ in range(n):
            vertices.append((min(max(x0 + rng.randrange(-spread, spread + 1), 0), 65535),
                             min(max(y0 + rng.randrange(-spread // 64 - 1, spread // 64 + 2), 0), 1023)))
        for i, (x, y) in enumerate(vertices):
            if rng.random() < 0.1:
                slots.append(slot(EMPTY))
            kind = LAST if i == n - 1 else VERTEX
            slots.append(slot(kind, x, y))
        if rng.random() < 0.1:
            slots[-1] = slot(VERTEX, *vertices[-1])
            slots.append(slot(END))
            return slots
    slots.append(slot(END))
    return slots


def cases(rng):
    out = []

    # the in-place order the review broke: bottoms at 64, 1, 65, 2
    s = rectangle(0, 64, 100, 74) + rectangle(50, 1, 150, 11) + rectangle(100, 65, 200, 75) \
        + rectangle(150, 2, 250, 12) + [slot(END)]
    out.append(("review_order", pack(s)))

    # slopes at the limits
    s = polygon([(0, 0), (65535, 1), (0, 1023)]) + polygon([(65535, 0), (0, 1), (65535, 1023)]) \
        + polygon([(0, 0), (1, 1023), (0, 1022)]) + polygon([(7, 5), (7, 6), (8, 900)]) \
        + polygon([(100, 0), (101, 2), (99, 4)]) + [slot(END)]
    out.append(("slopes", pack(s)))

    # polygon shapes: one and two vertices, horizontal only, closing by end of tile
    s = [slot(LAST, 5, 5)] + polygon([(1, 1), (2, 9)]) + polygon([(0, 3), (10, 3), (20, 3)]) \
        + [slot(VERTEX, 0, 0), slot(VERTEX, 10, 10), slot(VERTEX, 20, 0), slot(END)]
    out.append(("shapes", pack(s)))

    # three edges in one beat, then an end in slot 0 with the next tile in slot 1
    s = [slot(VERTEX, 0, 0), slot(VERTEX, 10, 10), slot(VERTEX, 20, 5), slot(LAST, 3, 30),
         slot(VERTEX, 1, 1), slot(END), slot(VERTEX, 4, 4), slot(LAST, 9, 90), slot(END), slot(EMPTY)]
    out.append(("beat_split", pack(s)))

    # zero-edge tiles: lone ends, two ends in one beat, horizontal only
    s = [slot(END), slot(END), slot(EMPTY), slot(END)] + polygon([(0, 7), (9, 7)]) + [slot(END)] \
        + rectangle(0, 0, 5, 5) + [slot(END), slot(END)]
    out.append(("zero_edges", pack(s)))

    # contract limits
    s = stairs(2048, rng) + [slot(END)]
    out.append(("edges_2048", pack(s)))
    s = stairs(2049, rng) + [slot(END)]
    out.append(("edges_2049", pack(s)))
    s = stairs(2047, rng) + [slot(END)] + stairs(2050, rng) + [slot(END)]
    out.append(("full_then_overflow", pack(s)))
    s = stairs(2048, rng) + rectangle(0, 0, 10, 10) * 50 + [slot(END)] + stairs(30, rng) + [slot(END)]
    out.append(("edges_overflow_then_small", pack(s)))
    s = []
    for _ in range(1024):
        s += rectangle(0, 0, 1, 1)
    s += [slot(END)]
    out.append(("one_scanline_2048", pack(s)))

    # back-to-back tiles
    s = []
    for _ in range(40):
        s += random_tile(rng, rng.randrange(0, 6), 6, 3000)
    out.append(("back_to_back", pack(s)))

    # full random tiles
    s = []
    for _ in range(3):
        s += random_tile(rng, 300, 8, 20000)
    out.append(("random_large", pack(s)))
    s = []
    for _ in range(4):
        s += stairs(2048, rng) + [slot(END)]
    out.append(("full_tiles", pack(s)))

    for name in sorted(os.listdir(os.path.join(ROOT, "tests/cases"))):
        if name.endswith(".in.hex"):
            path = os.path.join(ROOT, "tests/cases", name)
            words = [int(line, 16) for line in open(path) if line.strip() and not line.startswith("//")]
            out.append(("cases_" + name[:-7], words[1:1 + words[0]]))
    return out


def build(work):
    binary = os.path.join(work, "obj", "Vfrontend_tb")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--assert", "-O2", "--timescale", "1ns/1ps", "--top-module", "frontend_tb", "--Mdir", os.path.join(work, "obj"),
               "-o", "Vfrontend_tb"] + [os.path.join(ROOT, f) for f in SOURCES]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return binary


def expected(beats):
    tiles = model.decode_beats(beats)
    return [model.build_edges(polygons) for polygons in tiles]


def check(name, beats, lines):
    want = expected(beats)
    got = []
    records = []
    sorts = []
    resets = [i for i, line in enumerate(lines) if line.startswith("# reset")]
    if resets:
        lines = lines[resets[-1] + 1:]
    for line in lines:
        if line.startswith("# sort"):
            parts = line.split()
            sorts.append((int(parts[2]), int(parts[4])))
            continue
        if line.startswith("#"):
            continue
        token, data = line.split()
        value = int(data, 16)
        if token == "1":
            got.append((records, value & 0xFFF, (value >> 12) & 1, value >> 13))
            records = []
        else:
            records.append(value)
    errors = []
    if records:
        errors.append("%d records after the last token" % len(records))
    if len(got) != len(want):
        errors.append("%d tokens, expected %d" % (len(got), len(want)))
    for index, ((records, count, overflow, rest), (model_records, model_overflow)) in enumerate(zip(got, want)):
        if Counter(records) != Counter(model_records):
            missing = Counter(model_records) - Counter(records)
            extra = Counter(records) - Counter(model_records)
            errors.append("tile %d: %d records missing, %d extra" % (index, sum(missing.values()), sum(extra.values())))
        starts = [r & 0x3FF for r in records]
        if any(b < a for a, b in zip(starts, starts[1:])):
            errors.append("tile %d: y_start decreases" % index)
        if count != len(model_records) or overflow != int(model_overflow) or rest != 0:
            errors.append("tile %d: token %d/%d/%d, expected %d/%d" % (index, count, overflow, rest,
                                                                     len(model_records), model_overflow))
    return errors, sorts, len(want)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "frontend"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", default="")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    binary = build(args.work)
    rng = random.Random(args.seed)
    passed = failed = 0
    full_sorts = []
    for name, beats in cases(rng):
        if args.only and args.only not in name:
            continue
        tiles = len(model.decode_beats(beats))
        counts = [len(records) + int(overflow) for records, overflow in expected(beats)]
        print("case %s: %d tiles, edges %s" % (name, tiles, counts if len(counts) <= 8 else counts[:8] + ["..."]))
        beats_file = os.path.join(args.work, name + ".hex")
        with open(beats_file, "w") as f:
            f.write("%032x\n" % len(beats))
            for beat in beats:
                f.write("%032x\n" % beat)
        runs = [(0, 0, 0, 0), (1, 30, 0, 0), (2, 10, 1, 0), (1, 5, 0, rng.randrange(20, 3000))]
        for stall, gap, enable, reset_at in runs:
            out_file = os.path.join(args.work, "%s_s%d_r%d.out" % (name, stall, reset_at))
            seed = args.seed * 1000 + stall * 10 + (1 if reset_at else 0)
            command = [binary, "+beats=" + beats_file, "+out=" + out_file, "+tiles=%d" % tiles,
                       "+stall=%d" % stall, "+gap=%d" % gap, "+enable=%d" % enable, "+seed=%d" % seed,
                       "+reset_at=%d" % reset_at]
            result = subprocess.run(command, capture_output=True, text=True)
            errors = []
            if result.returncode != 0 or "Error" in result.stdout + result.stderr:
                errors.append("simulator: " + (result.stdout + result.stderr).strip().splitlines()[-1])
            lines = open(out_file).read().splitlines() if os.path.exists(out_file) else []
            check_errors, sorts, _ = check(name, beats, lines)
            errors += check_errors
            full_sorts += [cycles / edges for edges, cycles in sorts if edges == 2048]
            label = "%s stall=%d gap=%d enable=%d reset_at=%d" % (name, stall, gap, enable, reset_at)
            if errors:
                failed += 1
                print("FAIL " + label + ": " + "; ".join(errors[:5]))
            else:
                passed += 1
                print("pass " + label)
    if full_sorts:
        print("sort of a 2,048-edge tile: %.2f to %.2f cycles an edge" % (min(full_sorts), max(full_sorts)))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
