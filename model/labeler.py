"""Bit-exact reference model of the ddp labeler: 8-connected labels, features, closure and records.

Every quantity is a Python integer. The model follows the labeler's rules pixel by pixel: the same label
allocation (lowest free label), the same merge and reuse rules, the same saturations and the same record
packing, so the records and the event counts match the RTL exactly. It does not model cycles. The RTL meets
the model's line-granular label reuse whenever every line is longer than the pipeline latency from the pixel
port to the labeler (see the labeler chapter, section Label reuse).

API
---
run(stream, settings=None, resets=(), trace=False) -> dict

stream
    List of detection entries (detect, d2, col, line, eol, eos) in stream order, one per pixel, as the sc_*
    fields carry them: ``detect`` 0 or 1, ``d2`` the 24-bit Q20.4 value, ``col`` 0..2047 counting from 0 in
    every line, ``line`` the line index within the swath (mod 65536), ``eol`` on the last pixel of a line and
    ``eos`` on the last pixel of a swath (an eos entry also ends its line). A line that ends early is short.
settings
    None, one dict for every line, or a list of dicts, one per line in stream order (lines counted from the
    first entry, across swaths and resets). Key ``min_area`` (MIN_AREA[9:0], default 1).
resets
    Entry indices i before which a core reset occurs. Live components are dropped without records.

The result holds:

``batches``
    one dict per line end that closed at least one component: ``line`` (the stream-order index of the line
    whose end closed them), ``eos``, ``records`` (64-bit words, in the RTL's order, ascending label; the
    specification leaves the order within a batch free) and ``filtered`` (records below the minimum area)
``records``
    every record in queue order (batches in order, each batch in its RTL order)
``exhausted``
    detected pixels that got code 255 (ev_label_exhausted pulses)
``swaths``
    line ends with eos (ev_swath_done pulses)
``codes``
    with trace=True, the codes of every line, one list per line

Helpers: e5m3(value), pack_record(features), unpack_record(word), detection_stream(pixels, result) to build the
stream from the background model's input and output.
"""

LABELS = 254
UNLABELED = 255
AREA_MAX = 2047
SUM_MAX = 0xFFFFFFFF


def e5m3(value):
    if value < 8:
        return value
    msb = value.bit_length() - 1
    return ((msb - 2) << 3) | ((value >> (msb - 3)) & 7)


def is_label(code):
    return 1 <= code <= LABELS


def age(line, y):
    return (line - y) & 0xFFFF


def identity(line):
    return {"area": 0, "ymin": line, "incomplete": 0, "tall": 0, "xmin": 2047, "xmax": 0,
            "last": 0, "peak": 0, "sum": 0}


def combine(a, b, line):
    older = a["ymin"] if age(line, a["ymin"]) >= age(line, b["ymin"]) else b["ymin"]
    return {
        "area": min(a["area"] + b["area"], AREA_MAX),
        "ymin": older,
        "incomplete": a["incomplete"] | b["incomplete"],
        "tall": a["tall"] | b["tall"],
        "xmin": min(a["xmin"], b["xmin"]),
        "xmax": max(a["xmax"], b["xmax"]),
        "last": a["last"],
        "peak": max(a["peak"], b["peak"]),
        "sum": min(a["sum"] + b["sum"], SUM_MAX),
    }


def add_pixel(acc, col, line, d2, flag255):
    pixel = {"area": 1, "ymin": line, "incomplete": flag255, "tall": 0, "xmin": col, "xmax": col,
             "last": 0, "peak": d2, "sum": d2}
    return combine(acc, pixel, line)


def finish(acc, line):
    word = dict(acc)
    word["tall"] = acc["tall"] | int(age(line, acc["ymin"]) > 63)
    word["last"] = line & 63
    return word


def pack_record(f):
    width = f["xmax"] - f["xmin"]
    height = 63 if f["tall"] else (f["last"] - f["ymin"]) & 63
    saturated = int(width > 127 or f["tall"] or f["area"] > 1023 or f["sum"] == SUM_MAX)
    return ((f["incomplete"] << 63) | (saturated << 62) | (f["xmin"] << 51) | (min(width, 127) << 44)
            | ((f["ymin"] & 0xFFF) << 32) | (height << 26) | (min(f["area"], 1023) << 16)
            | (e5m3(f["peak"] >> 4) << 8) | e5m3(f["sum"] >> 4))


def unpack_record(word):
    return {
        "incomplete": (word >> 63) & 1,
        "saturated": (word >> 62) & 1,
        "x_min": (word >> 51) & 0x7FF,
        "width_m1": (word >> 44) & 0x7F,
        "y_min": (word >> 32) & 0xFFF,
        "height_m1": (word >> 26) & 0x3F,
        "area": (word >> 16) & 0x3FF,
        "peak": (word >> 8) & 0xFF,
        "sum": word & 0xFF,
    }


class Labeler:
    def __init__(self):
        self.reset()

    def reset(self):
        self.free = set(range(1, LABELS + 1))
        self.live = set()
        self.seen = set()
        self.retired_new = set()
        self.retired_old = set()
        self.eq = list(range(256))
        self.features = {}
        self.prev = []

    def rep(self, code):
        return self.eq[code] if is_label(code) else code

    def above(self, x):
        return self.rep(self.prev[x]) if 0 <= x < len(self.prev) else 0

    def allocate(self):
        if not self.free:
            return UNLABELED
        label = min(self.free)
        self.free.remove(label)
        self.live.add(label)
        self.eq[label] = label
        return label

    def retire(self, label, survivor):
        for i in range(1, LABELS + 1):
            if self.eq[i] == label:
                self.eq[i] = survivor
        self.live.discard(label)
        self.retired_new.add(label)

    def line(self, entries):
        codes = []
        exhausted = 0
        run = None
        label = 0
        for x, (detect, d2, col, line_index, _eol, _eos) in enumerate(entries):
            if col != x:
                raise ValueError("column %d where %d was expected" % (col, x))
            if not detect:
                codes.append(0)
                run = None
                continue
            neighbours = (self.above(x - 1), self.above(x), self.above(x + 1))
            if run is None:
                run = identity(line_index)
                labels = [c for c in neighbours if is_label(c)]
                if labels:
                    label = labels[0]
                    run = combine(run, self.features[label], line_index)
                else:
                    label = self.allocate()
            candidate = neighbours[2]
            if is_label(candidate) and candidate != label:
                run = combine(run, self.features[candidate], line_index)
                if label == UNLABELED:
                    label = candidate
                else:
                    self.retire(candidate, label)
            flag = int(UNLABELED in neighbours or label == UNLABELED)
            run = add_pixel(run, x, line_index, d2, flag)
            codes.append(label)
            if label == UNLABELED:
                exhausted += 1
            else:
                self.seen.add(label)
            run_ends = x == len(entries) - 1 or not entries[x + 1][0]
            if run_ends:
                if label != UNLABELED:
                    self.features[label] = finish(run, line_index)
                run = None
        return codes, exhausted

    def close(self, eos):
        closed = set(self.live) if eos else self.live - self.seen
        self.live -= closed
        self.free |= self.retired_old
        self.retired_old = self.retired_new | closed
        self.retired_new = set()
        self.seen = set()
        return sorted(closed)


def run(stream, settings=None, resets=(), trace=False):
    labeler = Labeler()
    resets = set(resets)
    batches = []
    records = []
    codes_out = []
    exhausted = 0
    swaths = 0
    line_number = 0
    entries = []
    for index, entry in enumerate(stream):
        if index in resets:
            labeler.reset()
            if entries:
                line_number += 1
            entries = []
        entries.append(entry)
        eol, eos = entry[4], entry[5]
        if not (eol or eos):
            continue
        codes, count = labeler.line(entries)
        exhausted += count
        if trace:
            codes_out.append(codes)
        labeler.prev = [] if eos else codes
        closed = labeler.close(eos)
        min_area = line_setting(settings, line_number).get("min_area", 1)
        kept = []
        filtered = []
        for label in closed:
            features = labeler.features[label]
            word = pack_record(features)
            (kept if features["area"] >= min_area else filtered).append(word)
        if closed:
            batches.append({"line": line_number, "eos": bool(eos), "records": kept, "filtered": filtered})
            records.extend(kept)
        if eos:
            swaths += 1
        line_number += 1
        entries = []
    result = {"batches": batches, "records": records, "exhausted": exhausted, "swaths": swaths}
    if trace:
        result["codes"] = codes_out
    return result


def line_setting(settings, line_number):
    if settings is None:
        return {}
    if isinstance(settings, dict):
        return settings
    return settings[line_number] if line_number < len(settings) else settings[-1]


def detection_stream(pixels, result, resets=()):
    """Detection entries for the background model's pixels (ch0, ch1, ch2, eol, eos) and its run() result."""
    stream = []
    col = 0
    line = 0
    resets = set(resets)
    for index, (pixel, score) in enumerate(zip(pixels, result["pixels"])):
        if index in resets:
            col = 0
            line = 0
        eol, eos = pixel[3], pixel[4]
        if col == 2047:
            eol = 1
        d2, _excluded, detected = score
        stream.append((int(detected), d2, col, line, int(eol or eos), int(eos)))
        if eos:
            col = 0
            line = 0
        elif eol:
            col = 0
            line = (line + 1) & 0xFFFF
        else:
            col += 1
    return stream
