#!/usr/bin/env python3
import sys
from collections import namedtuple

MAX_EDGES = 2048
MAX_ACTIVE = 512
SCANLINES = 1024
X_HALF_MAX = 131071

KIND_EMPTY = 0
KIND_VERTEX = 1
KIND_LAST = 2
KIND_END = 3

KIND_SEGMENT = 1
KIND_END_OF_TILE = 2

EdgeFields = namedtuple("EdgeFields", "y_start y_end x_end slope sign")
SegmentFields = namedtuple("SegmentFields", "x0 x1 y0 y1 sign")
EndFields = namedtuple("EndFields", "edges edge_overflow active_overflow records tile")


# vertex slots

def make_slot(kind, x=0, y=0):
    return (kind << 62) | ((y & 0x3FF) << 16) | (x & 0xFFFF)


def decode_beats(beats):
    tiles = []
    polygons = []
    current = []
    for beat in beats:
        for slot in (beat & (2**64 - 1), beat >> 64):
            kind = slot >> 62
            vertex = (slot & 0xFFFF, (slot >> 16) & 0x3FF)
            if kind == KIND_VERTEX:
                current.append(vertex)
            elif kind == KIND_LAST:
                current.append(vertex)
                polygons.append(current)
                current = []
            elif kind == KIND_END:
                if current:
                    polygons.append(current)
                current = []
                tiles.append(polygons)
                polygons = []
    return tiles


# edge records

def make_edge(y_start, y_end, x_end, slope, sign):
    return ((sign & 1) << 63) | ((slope & (2**27 - 1)) << 36) | ((x_end & 0xFFFF) << 20) \
        | ((y_end & 0x3FF) << 10) | (y_start & 0x3FF)


def edge_fields(record):
    slope = (record >> 36) & (2**27 - 1)
    if slope >= 2**26:
        slope -= 2**27
    return EdgeFields(record & 0x3FF, (record >> 10) & 0x3FF, (record >> 20) & 0xFFFF,
                      slope, record >> 63)


def edge_slope(dx, dy):
    magnitude = (abs(dx) * 2048 + dy) // (2 * dy)
    return -magnitude if dx < 0 else magnitude


def edge_from(a, b):
    (xa, ya), (xb, yb) = a, b
    if ya == yb:
        return None
    if ya < yb:
        y_start, y_end, x_start, x_end, sign = ya, yb, xa, xb, 1
    else:
        y_start, y_end, x_start, x_end, sign = yb, ya, xb, xa, 0
    return make_edge(y_start, y_end, x_end, edge_slope(x_end - x_start, y_end - y_start), sign)


def build_edges(polygons):
    records = []
    overflow = False
    for polygon in polygons:
        count = len(polygon)
        for i in range(count):
            record = edge_from(polygon[i], polygon[(i + 1) % count])
            if record is None:
                continue
            if len(records) == MAX_EDGES:
                overflow = True
            else:
                records.append(record)
    return records, overflow


def edge_x(fields, y):
    return fields.x_end * 1024 - fields.slope * (fields.y_end - y)


# union records

def round_half(x):
    # x is in 2^-10 units, so half units are 512 of them
    return min(max((x + 256) >> 9, 0), X_HALF_MAX)


def make_segment(x0, x1, y0, y1, sign):
    return (KIND_SEGMENT << 62) | ((sign & 1) << 54) | ((y1 & 0x3FF) << 44) \
        | ((y0 & 0x3FF) << 34) | ((x1 & 0x1FFFF) << 17) | (x0 & 0x1FFFF)


def segment_fields(record):
    return SegmentFields(record & 0x1FFFF, (record >> 17) & 0x1FFFF, (record >> 34) & 0x3FF,
                         (record >> 44) & 0x3FF, (record >> 54) & 1)


def end_of_tile(edges, edge_overflow, active_overflow, records, tile):
    return (KIND_END_OF_TILE << 62) | ((tile % 65536) << 32) | (min(records, 65535) << 16) \
        | (int(bool(active_overflow)) << 13) | (int(bool(edge_overflow)) << 12) \
        | min(edges, MAX_EDGES)


def end_fields(record):
    return EndFields(record & 0xFFF, (record >> 12) & 1, (record >> 13) & 1,
                     (record >> 16) & 0xFFFF, (record >> 32) & 0xFFFF)


def record_kind(record):
    return record >> 62


# sweep

def sweep(edge_records, stats=None):
    fields = [edge_fields(r) for r in edge_records]
    count = len(fields)
    if count == 0:
        if stats is not None:
            stats.update(mean_active=0.0, event_scanlines=0, order_changes=0)
        return [], False, 0

    # the sort key is ((x(y) + offset) << 60) | rest, with the edge index in the
    # low bits, and x(y) is linear in y, so the key is base + step * y
    offset = 2**27
    base = []
    step = []
    weight = []
    for index, f in enumerate(fields):
        rest = (f.sign << 59) | ((f.slope + 2**26) << 32) | (f.y_end << 22) \
            | (f.y_start << 12) | index
        base.append(((f.x_end * 1024 - f.slope * f.y_end + offset) << 60) | rest)
        step.append(f.slope << 60)
        weight.append(-1 if f.sign else 1)

    starts = [[] for _ in range(SCANLINES)]
    for index, f in enumerate(fields):
        starts[f.y_start].append(index)
    last = max(f.y_end for f in fields)

    active = []
    joined = {}
    boundary_before = []
    records = []
    peak = 0
    events = 0
    event_active = 0
    order_changes = 0
    order_before = []

    for y in range(last + 1):
        ended = [e for e in active if fields[e].y_end <= y]
        if ended:
            active = [e for e in active if fields[e].y_end > y]
        active.extend(starts[y])

        if len(active) > MAX_ACTIVE:
            if stats is not None:
                stats.update(mean_active=None, event_scanlines=None, order_changes=None)
            return [], True, MAX_ACTIVE
        peak = max(peak, len(active))

        order = [k & 0xFFF for k in sorted(base[e] + step[e] * y for e in active)]

        if stats is not None and active:
            changed = bool(ended or starts[y])
            if not changed and order != order_before:
                changed = True
                order_changes += 1
            if changed:
                events += 1
                event_active += len(active)
        order_before = order

        winding = 0
        boundary = []
        for e in order:
            before = winding
            winding += weight[e]
            if (before == 0) != (winding == 0):
                boundary.append(e)
        on_now = set(boundary)

        for e in boundary_before:
            if e not in on_now:
                y0 = joined.pop(e)
                f = fields[e]
                records.append(make_segment(round_half(edge_x(f, y0)), round_half(edge_x(f, y)),
                                            y0, y, f.sign))
        for e in boundary:
            if e not in joined:
                joined[e] = y
        boundary_before = boundary

    if stats is not None:
        stats.update(mean_active=event_active / events if events else 0.0,
                     event_scanlines=events, order_changes=order_changes)
    return records, False, min(peak, MAX_ACTIVE)


# whole stream

def run_tile(polygons, tile, stats=None):
    edges, edge_overflow = build_edges(polygons)
    if edge_overflow:
        return [end_of_tile(len(edges), True, False, 0, tile)]
    segments, active_overflow, _ = sweep(edges, stats)
    if active_overflow:
        return [end_of_tile(len(edges), False, True, 0, tile)]
    return segments + [end_of_tile(len(edges), False, False, len(segments), tile)]


def run(beats):
    output = []
    for tile, polygons in enumerate(decode_beats(beats)):
        output.extend(run_tile(polygons, tile))
    return output


# hex files

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    if not words:
        return []
    return words[1:1 + words[0]]


def write_hex(path, words, digits, comment):
    with open(path, "w") as handle:
        handle.write("// %s\n" % comment)
        handle.write("%0*x\n" % (digits, len(words)))
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def main(argv):
    if len(argv) < 2 or argv[1] in ("-h", "--help"):
        print("usage: torun_model.py IN.hex [--summary]", file=sys.stderr)
        return 2
    beats = read_hex(argv[1])
    if "--summary" in argv[2:]:
        for tile, polygons in enumerate(decode_beats(beats)):
            stats = {}
            edges, edge_overflow = build_edges(polygons)
            segments, active_overflow, peak = ([], False, 0) if edge_overflow else sweep(edges, stats)
            mean = stats.get("mean_active")
            print("tile %d: edges %d%s, segments %d, peak active %d%s, mean active %s"
                  % (tile, len(edges), " edge_overflow" if edge_overflow else "", len(segments), peak,
                     " active_overflow" if active_overflow else "",
                     "-" if mean is None else "%.1f" % mean))
        return 0
    for record in run(beats):
        print("%016x" % record)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
