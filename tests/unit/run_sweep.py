#!/usr/bin/env python3
"""Run the sweep unit bench on test cases and compare its records with the model."""
import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import torun_model as model  # noqa: E402
import make_cases  # noqa: E402

SOURCES = [
    "tests/unit/sweep_tb.sv",
    "rtl/torun_insert_sorter.sv",
    "rtl/torun_sweep.sv",
    "rtl/torun_sweep_control.sv",
    "rtl/torun_active_list.sv",
    "rtl/torun_sram_active.sv",
    "rtl/torun_sweep_lane.sv",
    "rtl/torun_solver.sv",
    "rtl/torun_winding.sv",
    "rtl/torun_emit_bound.sv",
    "rtl/torun_union_out.sv",
    "rtl/torun_clock_gate.sv",
    "tb/models/ICGx1_ASAP7_75t_L.sv",
    "tb/models/fakeram7_64x256.sv",
]
BATCH = 32


def build(work, lanes):
    obj = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-O2", "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "sweep_tb", "-GLANES=%d" % lanes, "-Mdir", obj, "-o", "sweep_tb"]
    command += [os.path.join(ROOT, source) for source in SOURCES]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(obj, "sweep_tb")


def start_key(record):
    f = model.edge_fields(record)
    return (f.y_start, model.edge_x(f, f.y_start), f.sign, f.slope, f.y_end)


def stimulus(tiles, directory):
    edge_lines = []
    tile_lines = []
    expected = []
    for number, polygons in enumerate(tiles):
        edges, edge_overflow = model.build_edges(polygons)
        ordered = sorted(edges, key=start_key)
        count_in_batch = 0
        previous = None
        for record in ordered:
            f = model.edge_fields(record)
            mark = previous is None or f.y_start != previous or count_in_batch == BATCH
            if mark:
                count_in_batch = 0
            count_in_batch += 1
            previous = f.y_start
            x = model.edge_x(f, f.y_start) & (2**28 - 1)
            edge_lines.append("%024x" % ((int(mark) << 95) | (x << 64) | record))
        tile_lines.append("%08x" % ((int(edge_overflow) << 12) | len(edges)))
        records = model.run_tile(polygons, number)
        if edge_overflow:
            peak = 0
        else:
            _, active_overflow, peak = model.sweep(edges)
            if active_overflow:
                peak = 512
        expected.append((records, peak))
    if not edge_lines:
        edge_lines.append("0" * 24)
    with open(os.path.join(directory, "edges.hex"), "w") as handle:
        handle.write("\n".join(edge_lines) + "\n")
    with open(os.path.join(directory, "tiles.hex"), "w") as handle:
        handle.write("\n".join(tile_lines) + "\n")
    return expected


def compare(expected, path):
    tiles = []
    current = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("peak"):
                tiles[-1] = (tiles[-1][0], int(line.split()[1]))
                continue
            record = int(line, 16)
            current.append(record)
            if model.record_kind(record) == model.KIND_END_OF_TILE:
                tiles.append((current, None))
                current = []
    errors = []
    if len(tiles) != len(expected):
        errors.append("%d tiles out, %d expected" % (len(tiles), len(expected)))
    compared = 0
    for number, ((got, got_peak), (want, want_peak)) in enumerate(zip(tiles, expected)):
        end = model.end_fields(want[-1])
        if got[-1] != want[-1]:
            errors.append("tile %d: end record %016x, expected %016x" % (number, got[-1], want[-1]))
        if got_peak != want_peak:
            errors.append("tile %d: peak %s, expected %d" % (number, got_peak, want_peak))
        if end.edge_overflow or end.active_overflow:
            continue
        got_segments = sorted(got[:-1])
        want_segments = sorted(want[:-1])
        compared += len(want_segments)
        if got_segments != want_segments:
            missing = sorted(set(want_segments) - set(got_segments))
            extra = sorted(set(got_segments) - set(want_segments))
            errors.append("tile %d: %d segments, expected %d; missing %s; extra %s"
                          % (number, len(got_segments), len(want_segments),
                             " ".join("%016x" % r for r in missing[:4]),
                             " ".join("%016x" % r for r in extra[:4])))
    return errors, compared


def random_case(seed):
    rng = random.Random(seed)
    box = rng.choice([(0, 0, 3000, 300), (1000, 100, 9000, 1023), (0, 0, 400, 120), (0, 0, 60000, 1023)])
    return make_cases.random_tiles(seed, rng.randint(1, 4), rng.randint(3, 40), box,
                                   mixed=rng.random() < 0.5, grid=rng.choice([None, None, 10, 20]))


def throughput_case(edges):
    """Tall leaning quadrilaterals like the sustained workload, giving about EDGES active edges."""
    rng = random.Random(7000 + edges)
    stream = make_cases.Stream()
    for _ in range(edges // 2):
        left = rng.randint(0, 30000)
        width = rng.randint(200, 3000)
        bottom = rng.randint(0, 60)
        top = rng.randint(960, 1023)
        lean = rng.randint(-400, 400)
        twist = rng.randint(-150, 150)
        points = [(left, bottom), (left + width, bottom),
                  (left + width + lean + twist, top), (left + lean, top)]
        stream.polygon([(min(max(x, 0), 65535), y) for x, y in points])
    stream.end_tile("throughput %d" % edges)
    return stream


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*",
                        help="case names from tests/cases, random:SEED or throughput:EDGES")
    parser.add_argument("--ready", type=int, default=0, help="percent of cycles with union_ready high, 0 for always")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, default=8, choices=(8, 4), help="LANES of the sweep")
    parser.add_argument("--sorter", action="store_true",
                        help="feed the sweep through the insertion sorter instead of its behavioural model")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "sweep"))
    args = parser.parse_args(argv[1:])
    os.makedirs(args.work, exist_ok=True)
    binary = build(args.work, args.lanes)
    failures = 0
    for name in args.cases:
        directory = os.path.join(args.work, name.replace(":", "_"))
        os.makedirs(directory, exist_ok=True)
        if name.startswith("random:"):
            tiles = model.decode_beats(random_case(int(name.split(":")[1])).beats())
        elif name.startswith("throughput:"):
            tiles = model.decode_beats(throughput_case(int(name.split(":")[1])).beats())
        else:
            tiles = model.decode_beats(model.read_hex(os.path.join(ROOT, "tests", "cases", name + ".in.hex")))
        expected = stimulus(tiles, directory)
        run = subprocess.run([binary, "+ready=%d" % args.ready, "+seed=%d" % args.seed, "+out=sweep_out.txt", "+sorter=%d" % args.sorter,
                              "+tiles=%d" % len(tiles)],
                             cwd=directory, capture_output=True, text=True)
        figures = [line for line in run.stdout.splitlines() if line.startswith("FIGURE")]
        problems = [line for line in run.stdout.splitlines() + run.stderr.splitlines()
                    if "Error" in line or "TIMEOUT" in line or "Assertion" in line]
        errors, compared = compare(expected, os.path.join(directory, "sweep_out.txt"))
        errors = problems[:5] + errors
        print("%-16s tiles %3d  segments compared %5d  %s  %s"
              % (name, len(tiles), compared, "FAIL" if errors else "pass",
                 " ".join(f.split(None, 1)[1] for f in figures if "per_cycle" in f or "sweep_cycles" in f)))
        for error in errors[:8]:
            print("    " + error)
        failures += bool(errors)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
