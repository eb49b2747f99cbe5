#!/usr/bin/env python3
import bisect
import glob
import os
import random
import sys
import time
from fractions import Fraction

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import torun_model as model
import make_cases

# the model's x lies within 1023 * 2^-11 of the true line and a record end
# point is rounded by at most a quarter unit more
TOLERANCE = 0.76


# coverage check

def polygon_edges(polygons):
    for polygon in polygons:
        for i in range(len(polygon)):
            (xa, ya), (xb, yb) = polygon[i], polygon[(i + 1) % len(polygon)]
            if ya != yb:
                yield xa, ya, xb, yb


def winding_spans(polygons, y):
    crossings = []
    for xa, ya, xb, yb in polygon_edges(polygons):
        if min(ya, yb) <= y < max(ya, yb):
            x = xa + (xb - xa) * (y - ya) / (yb - ya)
            crossings.append((x, 1 if yb < ya else -1))
    crossings.sort()
    spans = []
    count = 0
    for x, winding in crossings:
        if count == 0:
            start = x
        count += winding
        if count == 0 and x > start:
            spans.append((start, x))
    return spans, [x for x, _ in crossings]


def record_spans(segments, y):
    xs = []
    for s in segments:
        if s.y0 <= y < s.y1:
            xs.append((s.x0 + (s.x1 - s.x0) * (y - s.y0) / (s.y1 - s.y0)) / 2)
    xs.sort()
    if len(xs) % 2:
        return None
    return [(xs[i], xs[i + 1]) for i in range(0, len(xs), 2) if xs[i + 1] > xs[i]]


def inside(spans, x):
    i = bisect.bisect_right(spans, (x, float("inf"))) - 1
    return i >= 0 and spans[i][0] < x < spans[i][1]


def check_coverage(polygons, records):
    segments = [model.segment_fields(r) for r in records if model.record_kind(r) == model.KIND_SEGMENT]
    problems = []
    for y in range(model.SCANLINES):
        expected, crossings = winding_spans(polygons, y)
        actual = record_spans(segments, y)
        if actual is None:
            problems.append("scanline %d: odd number of segments" % y)
            continue
        expected = merge(expected)
        actual = merge(actual)
        points = sorted({p for span in expected + actual for p in span}
                        | {x + d for x in crossings for d in (-TOLERANCE, TOLERANCE)})
        for left, right in zip(points, points[1:]):
            middle = (left + right) / 2
            if inside(expected, middle) == inside(actual, middle):
                continue
            if any(abs(middle - x) <= TOLERANCE for x in crossings):
                continue
            problems.append("scanline %d: coverage differs at x %.2f" % (y, middle))
            break
    return problems


def merge(spans):
    merged = []
    for start, end in sorted(spans):
        if merged and start <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], end))
        else:
            merged.append((start, end))
    return merged


def segments_of(records):
    found = []
    for r in records:
        if model.record_kind(r) == model.KIND_SEGMENT:
            s = model.segment_fields(r)
            found.append((s.x0 / 2, s.x1 / 2, s.y0, s.y1, s.sign))
    return sorted(found)


def run_polygons(polygons, tile=0):
    return model.run_tile(polygons, tile)


def rectangle(x0, y0, x1, y1):
    return [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]


# record formats

def test_record_fields():
    for slope in (0, 1, -1, 65535 * 1024, -65535 * 1024, 341, -102400):
        record = model.make_edge(3, 1023, 65535, slope, 1)
        assert model.edge_fields(record) == (3, 1023, 65535, slope, 1)
    record = model.make_segment(131071, 0, 5, 1023, 1)
    assert model.segment_fields(record) == (131071, 0, 5, 1023, 1)
    assert record >> 62 == 1
    record = model.end_of_tile(2048, True, False, 70000, 65537)
    assert model.end_fields(record) == (2048, 1, 0, 65535, 1)
    assert record >> 62 == 2
    assert model.round_half(-511) == 0
    assert model.round_half(256) == 1
    assert model.round_half(255) == 0
    assert model.round_half(65535 * 1024 + 511) == 131071


def test_edge_builder():
    edges, overflow = model.build_edges([[(10, 0), (20, 5), (0, 5)]])
    assert not overflow
    assert [model.edge_fields(e) for e in edges] == [
        (0, 5, 20, 2048, 1),
        (0, 5, 0, -2048, 0),
    ]
    edges, _ = model.build_edges([[(0, 0), (1, 3)], [(5, 5)]])
    assert [model.edge_fields(e) for e in edges] == [(0, 3, 1, 341, 1), (0, 3, 1, 341, 0)]


def test_slope_error():
    lines = [((0, 0), (341, 1023)), ((1000, 0), (11000, 1000)), ((0, 0), (65535, 1)),
             ((20000, 0), (20008, 1023)), ((65535, 0), (0, 1)), ((0, 1023), (8, 0))]
    rng = random.Random(5)
    for _ in range(3000):
        lines.append(((rng.randint(0, 65535), rng.randint(0, 1023)),
                      (rng.randint(0, 65535), rng.randint(0, 1023))))
    for dy in range(1, 1024):
        lines.append(((0, 0), (65535, dy)))
        lines.append(((0, 0), (dy // 3 + 1, dy)))
    for a, b in lines:
        if a[1] == b[1]:
            continue
        edges, _ = model.build_edges([[a, b]])
        f = model.edge_fields(edges[0])
        (xa, ya), (xb, yb) = a, b
        for y in range(f.y_start, f.y_end + 1):
            true_x = xa + Fraction((xb - xa) * (y - ya), yb - ya)
            assert abs(Fraction(model.edge_x(f, y), 1024) - true_x) < Fraction(1, 2), (a, b, y)


def test_decode():
    stream = make_cases.Stream()
    stream.polygon([(1, 2), (3, 4)], closed=False)
    stream.empty()
    stream.polygon([(5, 6)])
    stream.polygon([(7, 8), (9, 10)], closed=False)
    stream.align(0)
    stream.end_tile()
    stream.polygon([(11, 12)])
    stream.end_tile()
    beats = stream.beats()
    assert (beats[1] >> 62) & 3 == 0 and beats[1] >> 126 == 2
    assert (beats[3] >> 62) & 3 == 3 and beats[3] >> 126 == 2
    assert model.decode_beats(beats) == [[[(1, 2), (3, 4), (5, 6)], [(7, 8), (9, 10)]], [[(11, 12)]]]


# directed results written by hand

def test_abutting():
    records = run_polygons([rectangle(0, 0, 10, 10), rectangle(10, 0, 20, 10)])
    assert segments_of(records) == [(0, 0, 0, 10, 0), (20, 20, 0, 10, 1)]
    assert model.end_fields(records[-1]) == (4, 0, 0, 2, 0)


def test_two_squares():
    records = run_polygons([rectangle(0, 0, 100, 100), rectangle(50, 50, 150, 150)])
    assert segments_of(records) == [(0, 0, 0, 100, 0), (50, 50, 100, 150, 0),
                                    (100, 100, 0, 50, 1), (150, 150, 50, 150, 1)]


def test_start_order():
    polygons = [rectangle(0, 64, 100, 74), rectangle(50, 1, 150, 11),
                rectangle(100, 65, 200, 75), rectangle(150, 2, 250, 12)]
    assert segments_of(run_polygons(polygons)) == [
        (0, 0, 64, 74, 0), (50, 50, 1, 11, 0), (100, 100, 64, 65, 1), (100, 100, 74, 75, 0),
        (150, 150, 1, 2, 1), (150, 150, 11, 12, 0), (200, 200, 65, 75, 1), (250, 250, 2, 12, 1)]


def test_crossing_left_edges():
    polygons = [[(0, 0), (3000, 0), (3000, 10), (1000, 10)],
                [(1600, 0), (2500, 0), (2500, 8), (0, 8)]]
    assert segments_of(run_polygons(polygons)) == [
        (0, 600, 0, 6, 0), (400, 0, 6, 8, 0), (800, 1000, 8, 10, 0), (3000, 3000, 0, 10, 1)]


def test_insert_left_of_boundary():
    polygons = [rectangle(500, 0, 600, 300), [(50, 100), (100, 200), (0, 200)]]
    assert segments_of(run_polygons(polygons)) == [
        (50, 0, 100, 200, 0), (50, 100, 100, 200, 1), (500, 500, 0, 300, 0), (600, 600, 0, 300, 1)]


def test_ninth_edge():
    polygons = [rectangle(100 * i, 0, 100 * i + 50, 50) for i in range(4)]
    polygons.append([(500, 20), (600, 20), (600, 40), (500, 40), (490, 30)])
    found = segments_of(run_polygons(polygons))
    assert (500, 490, 20, 30, 0) in found and (490, 500, 30, 40, 0) in found
    assert (600, 600, 20, 40, 1) in found and len(found) == 11


def test_four_close_together():
    polygons = [rectangle(20 * i, i, 20 * i + 10, 10) for i in range(4)]
    found = segments_of(run_polygons(polygons))
    assert found == sorted([(20 * i, 20 * i, i, 10, 0) for i in range(4)]
                           + [(20 * i + 10, 20 * i + 10, i, 10, 1) for i in range(4)])


def test_degenerate_polygons():
    records = run_polygons([rectangle(0, 0, 40, 30), [(100, 0), (120, 20)], [(10, 5), (20, 25)], [(7, 7)]])
    assert segments_of(records) == [(0, 0, 0, 30, 0), (40, 40, 0, 30, 1),
                                    (100, 120, 0, 20, 0), (100, 120, 0, 20, 1)]
    assert model.end_fields(records[-1]).edges == 6


def test_orientation():
    clockwise = list(reversed(rectangle(0, 0, 10, 10)))
    assert segments_of(run_polygons([clockwise])) == [(0, 0, 0, 10, 1), (10, 10, 0, 10, 0)]
    mixed = [list(reversed(rectangle(400, 0, 500, 100))), rectangle(450, 50, 550, 150)]
    assert segments_of(run_polygons(mixed)) == [
        (400, 400, 0, 100, 1), (450, 450, 50, 150, 0), (500, 500, 0, 100, 0), (550, 550, 50, 150, 1)]


def test_duplicates():
    triangle = [(10, 10), (200, 40), (60, 170)]
    assert segments_of(run_polygons([triangle, list(triangle)])) == segments_of(run_polygons([triangle]))
    stacked = [rectangle(300, 0, 400, 50), rectangle(300, 20, 400, 50)]
    assert segments_of(run_polygons(stacked)) == [
        (300, 300, 0, 50, 0), (400, 400, 0, 20, 1), (400, 400, 20, 50, 1)]


def test_equal_key_behind_crossing():
    polygons = [rectangle(50, 3, 200, 40), rectangle(100, 20, 200, 40), [(0, 15), (862, 35), (820, 35)]]
    assert segments_of(run_polygons(polygons)) == [
        (0, 82, 15, 17, 0), (0, 86, 15, 17, 1), (50, 50, 3, 40, 0), (200, 200, 3, 20, 1),
        (200, 200, 20, 40, 1), (205, 820, 20, 35, 0), (215.5, 862, 20, 35, 1)]
    polygons = [rectangle(100, 0, 200, 40), rectangle(100, 20, 150, 40),
                [(81, 10), (121, 30), (171, 30), (131, 10)]]
    assert segments_of(run_polygons(polygons)) == [
        (81, 101, 10, 20, 1), (100, 100, 0, 40, 0), (131, 171, 10, 30, 0),
        (150, 150, 20, 30, 1), (200, 200, 0, 40, 1)]


def test_empty_tile():
    assert run_polygons([], 7) == [model.end_of_tile(0, False, False, 0, 7)]


# limits

def test_contract_limits():
    for stream, expected in ((make_cases.active_limit(), [(512, 0, 0), (514, 0, 1)]),
                             (make_cases.edge_limit(), [(2048, 0, 0), (2048, 1, 0)])):
        tiles = model.decode_beats(stream.beats())
        output = model.run(stream.beats())
        ends = [model.end_fields(r) for r in output if model.record_kind(r) == model.KIND_END_OF_TILE]
        assert [e.tile for e in ends] == [0, 1, 2, 3]
        for index, (edges, edge_overflow, active_overflow) in enumerate(expected):
            end = ends[2 * index]
            assert (end.edges, end.edge_overflow, end.active_overflow) == (edges, edge_overflow, active_overflow)
            if edge_overflow or active_overflow:
                assert end.records == 0
            after = model.run_tile(tiles[2 * index + 1], 2 * index + 1)
            assert check_coverage(tiles[2 * index + 1], after) == []
            assert output[output.index(end_record(output, 2 * index)) + 1:][:len(after)] == after

    tiles = model.decode_beats(make_cases.active_limit().beats())
    assert model.sweep(model.build_edges(tiles[0])[0])[1:] == (False, 512)
    assert model.sweep(model.build_edges(tiles[2])[0]) == ([], True, 512)


def end_record(output, tile):
    return [r for r in output if model.record_kind(r) == model.KIND_END_OF_TILE][tile]


def test_full_tile_speed():
    tile = model.decode_beats(make_cases.edge_limit().beats())[0]
    edges, _ = model.build_edges(tile)
    started = time.time()
    model.sweep(edges)
    assert time.time() - started < 5.0


# coverage against the polygons

def test_random_coverage():
    rng = random.Random(11)
    for trial in range(60):
        box = (0, 0, rng.choice([60, 400, 5000]), rng.choice([40, 200, 1023]))
        polygons = [make_cases.random_polygon(rng, box) for _ in range(rng.randint(1, 12))]
        for polygon in polygons:
            if rng.random() < 0.2:
                polygon.reverse()
        records = run_polygons(polygons)
        assert check_coverage(polygons, records) == [], (trial, polygons)


def test_case_coverage():
    for name, stream in make_cases.cases():
        for tile, polygons in enumerate(model.decode_beats(stream.beats())):
            records = model.run_tile(polygons, tile)
            end = model.end_fields(records[-1])
            if end.edge_overflow or end.active_overflow:
                continue
            assert check_coverage(polygons, records) == [], (name, tile)


def test_checker_catches_wrong_records():
    polygons = [rectangle(0, 0, 100, 100), rectangle(50, 50, 150, 150), [(20, 10), (90, 30), (40, 80)]]
    records = run_polygons(polygons)
    assert check_coverage(polygons, records) == []

    dropped = records[1:]
    assert check_coverage(polygons, dropped) != []

    s = model.segment_fields(records[0])
    moved = [model.make_segment(s.x0 + 8, s.x1 + 8, s.y0, s.y1, s.sign)] + records[1:]
    assert check_coverage(polygons, moved) != []

    s = model.segment_fields(records[0])
    shortened = [model.make_segment(s.x0, s.x1, s.y0, s.y1 - 1, s.sign)] + records[1:]
    assert check_coverage(polygons, shortened) != []


# committed vectors

def test_case_files():
    inputs = sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "*.in.hex")))
    assert inputs
    for path in inputs:
        expected = model.read_hex(path.replace(".in.hex", ".out.hex"))
        assert model.run(model.read_hex(path)) == expected, path
        with open(path) as handle:
            assert handle.readline().startswith("// generated by model/make_cases.py")


def main():
    failures = 0
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    for name, test in tests:
        try:
            test()
            print("PASS %s" % name)
        except AssertionError as error:
            failures += 1
            print("FAIL %s %s" % (name, str(error)[:300]))
    print("%d of %d tests passed" % (len(tests) - failures, len(tests)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
