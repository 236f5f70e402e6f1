import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import labeler  # noqa: E402

WIDTH = 2048
results = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    if condition:
        results["passed"] += 1
    else:
        results["failed"] += 1
        print("FAIL %s %s" % (name, detail))


# STREAM BUILDING

def swath(rows, d2=None, width=WIDTH, first_line=0):
    """Entries of one swath from a list of rows, each a set of detected columns."""
    stream = []
    for y, row in enumerate(rows):
        last = width - 1 if isinstance(width, int) else width[y] - 1
        for x in range(last + 1):
            value = d2(x, y) if d2 else 0x190 + x + y
            stream.append((int(x in row), value if x in row else 0, x, (first_line + y) & 0xFFFF,
                           int(x == last), int(x == last and y == len(rows) - 1)))
    return stream


def flood_records(rows, d2=None, width=WIDTH, first_line=0):
    """Independent reference: BFS 8-connected components, closure line and record of each."""
    pixels = {(x, y) for y, row in enumerate(rows) for x in row}
    done = set()
    out = []
    for start in sorted(pixels, key=lambda p: (p[1], p[0])):
        if start in done:
            continue
        group = []
        todo = [start]
        done.add(start)
        while todo:
            x, y = todo.pop()
            group.append((x, y))
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    n = (x + dx, y + dy)
                    if n in pixels and n not in done:
                        done.add(n)
                        todo.append(n)
        xs = [p[0] for p in group]
        ys = [p[1] for p in group]
        values = [d2(x, y) if d2 else 0x190 + x + y for x, y in group]
        total = min(sum(values), labeler.SUM_MAX)
        height = max(ys) - min(ys)
        features = {"xmin": min(xs), "xmax": max(xs), "ymin": (first_line + min(ys)) & 0xFFFF,
                    "last": (first_line + max(ys)) & 63, "tall": int(height > 63),
                    "area": min(len(group), labeler.AREA_MAX), "incomplete": 0,
                    "peak": max(values), "sum": total}
        closing = max(ys) + 1 if max(ys) + 1 < len(rows) else len(rows) - 1
        out.append((closing, labeler.pack_record(features)))
    return out


def batches_by_line(result):
    return {b["line"]: sorted(b["records"]) for b in result["batches"]}


def expected_by_line(reference, line_offset=0):
    table = {}
    for closing, word in reference:
        table.setdefault(closing + line_offset, []).append(word)
    return {k: sorted(v) for k, v in table.items()}


def compare_to_flood(name, rows, d2=None, width=WIDTH):
    result = labeler.run(swath(rows, d2, width))
    got = batches_by_line(result)
    want = expected_by_line(flood_records(rows, d2, width))
    wrong = sorted(k for k in set(got) | set(want) if got.get(k) != want.get(k))
    check(name, not wrong, "first differing line end %s" % (wrong[:1],))
    check(name + " exhausted", result["exhausted"] == 0)
    return result


# E5M3

for value, code in [(0, 0), (7, 7), (8, 0x08), (15, 0x0F), (16, 0x10), (31, 0x17), (100, 0x24),
                    (0xFFFFF, 0x8F), (0x0FFFFFFF, 0xCF)]:
    check("e5m3 %d" % value, labeler.e5m3(value) == code, hex(labeler.e5m3(value)))

# SINGLE PIXEL
rows = [set(), {5}, set()]
result = labeler.run(swath(rows, d2=lambda x, y: 0x1234))
rec = labeler.unpack_record(result["records"][0])
check("single fields", rec == {"incomplete": 0, "saturated": 0, "x_min": 5, "width_m1": 0, "y_min": 1,
                               "height_m1": 0, "area": 1, "peak": labeler.e5m3(0x123),
                               "sum": labeler.e5m3(0x123)}, str(rec))
check("single closes at next line", result["batches"][0]["line"] == 2)

# ARCH: REVIEW CASE
# B is an arch with arms at columns 10 and 30; A lies between at column 20 and grows right on line 4.
rows = [set(range(10, 31)), {10, 30}, {10, 20, 30}, {10, 20, 30}, {10} | set(range(20, 31)), {10, 30}, {10, 30}, set()]
compare_to_flood("arch", rows)
rows = [{10, 30}, {10, 20, 30}, {10, 20, 30}, {10} | set(range(20, 31)), {10, 30}, {10, 30}, {10}, set(), set()]
compare_to_flood("arch open", rows)

# COMBS AND SPIRALS

def spiral(size, x0, y0):
    grid = set()
    x, y = 0, 0
    dx, dy = 1, 0
    limit = size
    for arm in range(2 * size):
        for _ in range(limit):
            grid.add((x0 + x, y0 + y))
            x += dx
            y += dy
        dx, dy = -dy, dx
        if arm % 2 == 1:
            limit -= 2
        if limit <= 0:
            break
    return grid


for size in (9, 17, 31):
    points = spiral(size, 100, 1)
    rows = [set() for _ in range(size + 3)]
    for x, y in points:
        rows[y].add(x)
    compare_to_flood("spiral %d" % size, rows)

rows = [set(range(0, 400, 2)), set(range(0, 400, 2)), set(range(0, 400))]
compare_to_flood("comb up", rows)
rows = [set(range(0, 400)), set(range(0, 400, 2)), set(range(0, 400, 2)), set()]
compare_to_flood("comb down", rows)
rows = [set(range(0, 500, 2)), set(range(1, 500, 2)), set(range(0, 500, 2)), set()]
compare_to_flood("zigzag full line", rows)

# RANDOM IMAGES
rng = random.Random(7)
for trial in range(40):
    height = rng.randint(2, 30)
    density = rng.choice([0.05, 0.2, 0.45, 0.6])
    width = rng.choice([16, 64, 300])
    rows = [{x for x in range(width) if rng.random() < density} for _ in range(height)]
    runs = sum(1 for r in rows for x in r if x - 1 not in r)
    if 0 < runs <= 254:
        compare_to_flood("random %d" % trial, rows, width=width)

# SATURATION
rows = [set(range(0, 1100))] + [{0} for _ in range(70)] + [set()]
result = labeler.run(swath(rows, d2=lambda x, y: 0xFFFFFF))
rec = labeler.unpack_record(result["records"][0])
check("saturated width height area", rec["saturated"] == 1 and rec["width_m1"] == 127 and
      rec["height_m1"] == 63 and rec["area"] == 1023, str(rec))
rows = [set(range(0, 300))]
result = labeler.run(swath(rows, d2=lambda x, y: 0xFFFFFF))
rec = labeler.unpack_record(result["records"][0])
check("saturated sum", rec["saturated"] == 1 and rec["sum"] == labeler.e5m3(labeler.SUM_MAX >> 4), str(rec))
rows = [{0}] * 64 + [set()]
rec = labeler.unpack_record(labeler.run(swath(rows))["records"][0])
check("height 64 not saturated", rec["saturated"] == 0 and rec["height_m1"] == 63, str(rec))
rows = [{0}] * 65 + [set()]
rec = labeler.unpack_record(labeler.run(swath(rows))["records"][0])
check("height 65 saturated", rec["saturated"] == 1 and rec["height_m1"] == 63, str(rec))
rows = [set(range(0, 128))]
rec = labeler.unpack_record(labeler.run(swath(rows))["records"][0])
check("width 128 not saturated", rec["saturated"] == 0 and rec["width_m1"] == 127, str(rec))

# LINE WRAP OF Y
stream = swath([{3}, {3}, set()], first_line=0xFFFF)
rec = labeler.unpack_record(labeler.run(stream)["records"][0])
check("y wraps", rec["y_min"] == 0xFFF and rec["height_m1"] == 1, str(rec))

# CLOSURE AT SWATH END
rows = [set(), set(), set(range(40, 50))]
result = labeler.run(swath(rows) + swath([set(), {5}]))
check("eos closes last line", result["batches"][0]["eos"] and result["batches"][0]["line"] == 2)
check("eos count", result["swaths"] == 2)
rows = [set(range(40, 50))]
stream = swath(rows) + swath(rows)
result = labeler.run(stream)
check("swaths independent", len(result["records"]) == 2 and result["records"][0] == result["records"][1])

# EARLY LINE END
rows = [{100, 500}, {100, 500}, {100, 500}]
stream = swath(rows, width=[2048, 300, 2048])
result = labeler.run(stream)
lines = batches_by_line(result)
check("short line closes right part", 1 in lines and labeler.unpack_record(lines[1][0])["x_min"] == 500,
      str(lines))
check("short line keeps left part", labeler.unpack_record(lines[2][0])["height_m1"] == 2, str(lines))
stream = swath([{0, 1}, {0}, {1}], width=[2048, 1, 2048])
result = labeler.run(stream)
check("one pixel line", len(result["records"]) == 1 and
      labeler.unpack_record(result["records"][0])["area"] == 4, str(result["batches"]))

# MINIMUM AREA
rows = [{5}, {5, 100, 101}, set()]
result = labeler.run(swath(rows), settings={"min_area": 3})
check("min area keeps 3", len(result["records"]) == 0 and len(result["batches"][0]["filtered"]) == 2)
result = labeler.run(swath(rows), settings={"min_area": 2})
check("min area 2", len(result["records"]) == 2)
result = labeler.run(swath(rows), settings=[{"min_area": 1}, {"min_area": 1}, {"min_area": 9}])
check("min area of closing line", len(result["records"]) == 0)

# EXHAUSTION
rows = [set(range(0, 1200, 4)), set()]
result = labeler.run(swath(rows))
check("exhausted count", result["exhausted"] == 300 - 254, str(result["exhausted"]))
check("exhausted records", len(result["records"]) == 254 and
      all(labeler.unpack_record(w)["incomplete"] == 0 for w in result["records"]))
# a 255 pixel that later joins a labelled defect marks it incomplete
rows = [set(range(0, 1008, 4)) | {1100, 1104, 1200}, set(range(1101, 1200)), set()]
result = labeler.run(swath(rows))
words = [labeler.unpack_record(w) for w in result["records"]]
joined = [w for w in words if w["x_min"] == 1100]
check("exhaustion join", result["exhausted"] == 1 and len(joined) == 1 and joined[0]["incomplete"] == 1 and
      joined[0]["area"] == 101 and joined[0]["width_m1"] == 99, str(joined))
others = [w for w in words if w["x_min"] != 1100]
check("exhaustion others exact", len(others) == 252 and all(w["incomplete"] == 0 and w["area"] == 1
                                                             for w in others))
# a run that starts without a label and meets one on its way keeps its earlier pixels
rows = [set(range(0, 1012, 4)) | {1104}, set(range(1100, 1104)), set()]
result = labeler.run(swath(rows))
words = [labeler.unpack_record(w) for w in result["records"]]
joined = [w for w in words if w["x_min"] == 1100]
check("acquire keeps run", result["exhausted"] == 3 and joined and joined[0]["area"] == 5 and
      joined[0]["incomplete"] == 1, str(joined))

# LABEL REUSE
rows = []
for band in range(6):
    rows.append(set(range(0, 2000, 10)))
    rows.append(set())
    rows.append(set())
rows.append(set())
result = labeler.run(swath(rows))
check("reuse over lines", result["exhausted"] == 0 and len(result["records"]) == 6 * 200, str(result["exhausted"]))
rows = [set(range(0, 2000, 8)), set(), set(range(0, 2000, 8))]
result = labeler.run(swath(rows))
check("reuse after two line ends", result["exhausted"] == 246, str(result["exhausted"]))

# CORE RESET
stream = swath([{5}, {5}, {5}])[:WIDTH * 2 + 10] + swath([{7}, set()])
result = labeler.run(stream, resets=[WIDTH * 2 + 10])
check("reset drops live", len(result["records"]) == 1 and labeler.unpack_record(result["records"][0])["x_min"] == 7)

# DETECTION STREAM FROM THE BACKGROUND MODEL'S SHAPE
pixels = [(0, 0, 0, int(i == 3), 0) for i in range(4)] + [(0, 0, 0, 0, 0)] * 2048 + [(0, 0, 0, 0, 1)]
scores = {"pixels": [(0x200, 0, int(i in (1, 2, 5))) for i in range(len(pixels))]}
stream = labeler.detection_stream(pixels, scores)
check("stream columns", stream[3][2] == 3 and stream[3][4] == 1 and stream[4][2] == 0 and stream[4][3] == 1)
check("stream forced eol", stream[4 + 2047][4] == 1 and stream[4 + 2048][2] == 0)

print("%d passed, %d failed" % (results["passed"], results["failed"]))
sys.exit(1 if results["failed"] else 0)
