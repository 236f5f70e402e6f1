"""Bit-exact reference model of the ddp background loop: scoring, moments, fold, factorization.

Every quantity is a Python integer, and every shift, rounding and saturation is the one that the RTL applies.

API
---
run(pixels, settings, resets=(), trace=False) -> dict

pixels
    List of (ch0, ch1, ch2, eol, eos) in acceptance order. Samples are 12-bit unsigned. ``eol`` marks the last
    pixel of a line and ``eos`` the last pixel of a swath (an eos pixel is also the end of its line). The column of a
    pixel counts from 0 after every line end, so a line that ends early is simply short.
settings
    Either one dict for every line, or a list of dicts, one for each line in the order the lines start. A line starts
    with the first pixel, with the pixel after an eol or eos and with the first pixel after a core reset. Keys:
    ``excl`` and ``detect`` (24-bit thresholds on d2, Q20.4), ``forget`` (FORGET[3:0]), ``retain_min``
    (FORCE_FOLD[21:16]) and ``run`` (FORCE_FOLD[7:0]). Missing keys take the register defaults.
resets
    Pixel indices i before which a core reset occurs. The pixel i then starts a new swath.

The result holds:

``pixels``
    one (d2, excluded, detected) per input pixel, d2 as the 24-bit sc_d2 value (Q20.4, saturating)
``forced``
    one entry per ev_forced_fold pulse: the index of the last pixel of the forced bin
``bins``
    with trace=True, one dict per bin with its sums, count, the fold outcome and the set that scored it
``sets``
    with trace=True, the coefficient set produced after each bin (same order as ``bins``)

Other functions (scale_for, recip, fold_and_factor, score_pixel) are the units' arithmetic and are used by the
unit benches to produce expected values.
"""

DEFAULTS = {"excl": 0x000100, "detect": 0x000190, "forget": 6, "retain_min": 16, "run": 8}

E_BITS = 13                 # e' is clipped to [-4095, 4095]
E_MAX = (1 << (E_BITS - 1)) - 1
P_BITS = 14                 # scoring mantissa of P
PIVOT_FLOOR = 256           # 16 e'^2 in covariance units (1/16 e'^2)
PIVOT_CEIL = (1 << 16) - 1
STARTUP_SCALE = 4
D2_MAX = (1 << 24) - 1
TAG_MASK = 0xFFFF


# ARITHMETIC HELPERS

def sat(value, bits, signed=True):
    if signed:
        low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    else:
        low, high = 0, (1 << bits) - 1
    return max(low, min(high, value))


def shift(value, amount):
    """Arithmetic shift right by amount (left when negative); floor rounding."""
    if amount >= 0:
        return value >> amount
    return value << (-amount)


def forget_shift(field):
    """Effective k of FORGET[3:0]: 1..12 as written, 0 and 13..15 act as 12."""
    return field if 1 <= field <= 12 else 12


def inverse_count(n):
    """Table of 1/n, round(2^16/n) for n = 1..32."""
    return ((1 << 17) // n + 1) // 2


def scale_for(variance):
    """Channel scale a from the variance in 1/256 LSB^2: smallest a in 0..10 with variance < 2^(10+2a)."""
    width = variance.bit_length()
    return min(10, max(0, (width - 9) // 2))


RECIP_SEED = [((1 << 26) // ((1 << 16) + (i << 9) + (1 << 8)) + 1) // 2 for i in range(128)]


def recip(pivot):
    """Reciprocal unit: r ~ 2^28/d with d clamped to [PIVOT_FLOOR, PIVOT_CEIL]."""
    d = max(PIVOT_FLOOR, min(PIVOT_CEIL, pivot))
    p = d.bit_length() - 1
    f = d << (16 - p)
    y0 = RECIP_SEED[(f >> 9) & 127]
    y1 = (y0 << 10) - ((f * y0 * y0) >> 16)
    return shift(y1, p - 10)


# FOLD AND FACTORIZATION

PAIRS = ((0, 0), (1, 0), (1, 1), (2, 0), (2, 1), (2, 2))   # order of the six entries everywhere


def pair_index(i, j):
    if i < j:
        i, j = j, i
    return PAIRS.index((i, j))


class State:
    """Background statistics between folds: mean Q12.12, covariance Q22.8 (LSB^2), fold count."""

    def __init__(self, first_pixel):
        self.mean = [x << 12 for x in first_pixel]
        self.cov = [0] * 6
        self.folds = 0


def startup_set(first_pixel):
    return {"mean": [(x << 4) - (1 << (STARTUP_SCALE - 1)) for x in first_pixel],
            "scale": [STARTUP_SCALE] * 3, "p": [0] * 6, "exponent": 24,
            "folds": 0, "tag": TAG_MASK}


def fold_and_factor(state, sums, squares, count, sum_scale, k, trace=None):
    """Fold one bin into state and return the new coefficient set (state is updated in place).

    sums: S[3] (18-bit), squares: Q[6] (saturated to 24 bits), count: n (1..32), sum_scale: the scales a of the
    set that scored the bin, k: effective forget shift. The first fold after a start loads the bin's statistics.
    """
    first = state.folds == 0
    weight = inverse_count(count)

    # mean offsets
    mean_fine = []
    mean_coarse = []
    for i in range(3):
        product = sums[i] * weight
        mean_fine.append(sat(shift(product, 8 - sum_scale[i]), 26))
        mean_coarse.append(sat(shift(product, 16 - sum_scale[i]), 17))
    for i in range(3):
        step = mean_fine[i] if first else shift(mean_fine[i], k)
        state.mean[i] = sat(state.mean[i] + step, 24, signed=False)

    # covariance fold
    cov = []
    for index, (i, j) in enumerate(PAIRS):
        spread = sat(shift(squares[index] * weight, 16 - sum_scale[i] - sum_scale[j]), 32)
        centre = mean_coarse[i] * mean_coarse[j]
        if first:
            value = spread - centre
        else:
            old = state.cov[index]
            value = (old - shift(old, k)) + shift(spread, k) - shift(centre, 2 * k)
        if i == j:
            value = sat(value, 30, signed=False)
        else:
            value = sat(value, 31)
        cov.append(value)
    state.cov = cov
    state.folds = min(2, state.folds + 1)

    # channel scales and scaled covariance (1/16 e'^2)
    scale = [scale_for(cov[pair_index(i, i)]) for i in range(3)]
    c = [sat(shift(cov[index], scale[i] + scale[j] - 4), 16) for index, (i, j) in enumerate(PAIRS)]
    c00, c10, c11, c20, c21, c22 = c

    # LDL^T with three reciprocals
    r0 = recip(c00)
    sq10 = (c10 * c10) >> 8
    u = (sq10 * r0) >> 20
    l10 = sat((c10 * r0) >> 12, 22)
    l20 = sat((c20 * r0) >> 12, 22)
    v = (c20 * l10) >> 16
    w = (c20 * l20) >> 16
    d1 = sat(c11 - u, 18)
    t = sat(c21 - v, 18)
    e2 = sat(c22 - w, 18)
    r1 = recip(d1)
    tt = sat((t * t) >> 8, 23, signed=False)
    x = (tt * r1) >> 20
    d2 = sat(e2 - x, 18)
    r2 = recip(d2)

    # inverse, Q.24 in 1/e'^2
    l21 = sat((t * r1) >> 12, 22)
    lr1 = sat((l10 * r1) >> 16, 24)
    a00 = sat(r0 + ((l10 * lr1) >> 16), 25)
    g20 = sat(((l10 * l21) >> 16) - l20, 22)
    gg = sat((g20 * g20) >> 16, 24)
    ll = sat((l21 * l21) >> 16, 24)
    gl = sat((g20 * l21) >> 16, 24)
    p00 = sat(a00 + ((gg * r2) >> 16), 25)
    p11 = sat(r1 + ((ll * r2) >> 16), 25)
    p10 = sat(-lr1 - ((gl * r2) >> 16), 25)
    p20 = sat((g20 * r2) >> 16, 25)
    p21 = sat(-((l21 * r2) >> 16), 25)
    p22 = r2
    full = [p00, p10, p11, p20, p21, p22]

    # block floating point for the scoring copies
    largest = max(p00, p11, p22)
    block = largest.bit_length() - P_BITS + 1
    mantissa = [sat(value >> block, P_BITS) for value in full]
    exponent = 24 - block

    mean = []
    for i in range(3):
        rounded = min(65535, (state.mean[i] + 128) >> 8)
        mean.append(rounded - ((1 << (scale[i] - 1)) if scale[i] > 0 else 0))

    if trace is not None:
        trace.update(first=first, weight=weight, mean_fine=mean_fine, mean_coarse=mean_coarse, cov=list(cov),
                     scaled=c, pivots=(c00, d1, d2), recips=(r0, r1, r2), t=t, full=full, block=block)
    return {"mean": mean, "scale": scale, "p": mantissa, "exponent": exponent, "folds": state.folds}


# SCORING

def residual(sample, mean, scale):
    """S0: e' = (16x - M) >>> a, clipped to [-4095, 4095]; returns (e', clipped)."""
    value = shift((sample << 4) - mean, scale)
    if value > E_MAX:
        return E_MAX, True
    if value < -E_MAX:
        return -E_MAX, True
    return value, False


def score_pixel(sample, cset):
    """Return (d2, clipped, e'[3], s'[6]) for one pixel under coefficient set cset."""
    e = []
    clipped = False
    for i in range(3):
        value, clip = residual(sample[i], cset["mean"][i], cset["scale"][i])
        e.append(value)
        clipped = clipped or clip
    products = [e[i] * e[j] for (i, j) in PAIRS]
    terms = [(p * s) >> 6 for p, s in zip(cset["p"], products)]
    total = terms[0] + terms[2] + terms[5] + 2 * (terms[1] + terms[3] + terms[4])
    if clipped:
        d2 = D2_MAX
    elif total < 0:
        d2 = 0
    else:
        d2 = min(D2_MAX, total >> (cset["exponent"] - 10))
    return d2, clipped, e, products


# WHOLE LOOP

class _Swath:
    def __init__(self, first_pixel):
        self.state = State(first_pixel)
        self.startup = startup_set(first_pixel)
        self.sets = []          # sets[j]: set after bin j (folded or not)
        self.bin = 0
        self.run = 0
        self.forced = False
        self.sums = [0] * 3
        self.squares = [0] * 6
        self.count = 0
        self.pixels = 0

    def set_for(self, j):
        return self.startup if j < 2 else self.sets[j - 2]


def _settings_of(settings, line):
    if isinstance(settings, dict):
        base = settings
    else:
        base = settings[line] if line < len(settings) else settings[-1]
    merged = dict(DEFAULTS)
    merged.update(base)
    return merged


def run(pixels, settings, resets=(), trace=False):
    resets = set(resets)
    out = []
    forced_events = []
    bins = []
    sets = []
    swath = None
    line = -1
    line_open = False
    column = 0

    for index, pixel in enumerate(pixels):
        ch0, ch1, ch2, eol, eos = pixel
        sample = (ch0, ch1, ch2)
        if index in resets:
            swath = None
            line_open = False
        if not line_open:
            line += 1
            line_open = True
            column = 0
            cfg = _settings_of(settings, line)
        if swath is None:
            swath = _Swath(sample)

        cset = swath.set_for(swath.bin)
        armed = cset["folds"] >= 2
        d2, clipped, e, products = score_pixel(sample, cset)
        excluded = armed and d2 >= cfg["excl"]
        detected = armed and d2 >= cfg["detect"]
        out.append((d2, int(excluded), int(detected)))

        retained = (not excluded) or swath.forced
        swath.pixels += 1
        if retained:
            swath.count += 1
            swath.sums = [s + v for s, v in zip(swath.sums, e)]
            swath.squares = [q + v for q, v in zip(swath.squares, products)]

        line_end = eol or eos or column == 2047
        full = (column & 31) == 31
        column += 1
        if line_end and not full:
            swath.sums = [0] * 3
            swath.squares = [0] * 6
            swath.count = 0
            swath.pixels = 0
        if full:
            squares = [sat(q, 24) for q in swath.squares]
            forced = swath.forced
            n = swath.count
            if forced:
                folded = n >= 1
            else:
                folded = n >= 1 and n >= cfg["retain_min"]
            record = {"bin": swath.bin, "count": n, "pixels": swath.pixels, "sums": list(swath.sums),
                      "squares": squares, "scale": list(cset["scale"]), "forced": forced, "folded": folded,
                      "k": forget_shift(cfg["forget"]), "last": index}
            if folded:
                info = {} if trace else None
                new = fold_and_factor(swath.state, swath.sums, squares, n, cset["scale"],
                                      forget_shift(cfg["forget"]), info)
                if trace:
                    record["fold"] = info
            else:
                new = dict(swath.sets[-1] if swath.sets else swath.startup)
            new["tag"] = swath.bin & TAG_MASK
            swath.sets.append(new)
            if forced:
                forced_events.append(index)
                swath.run = 0
            elif folded:
                swath.run = 0
            else:
                swath.run = min(255, swath.run + 1)
            swath.forced = cfg["run"] > 0 and swath.run >= cfg["run"]
            if trace:
                bins.append(record)
                sets.append(new)
            swath.bin += 1
            swath.sums = [0] * 3
            swath.squares = [0] * 6
            swath.count = 0
            swath.pixels = 0
        if line_end:
            line_open = False
        if eos:
            swath = None

    result = {"pixels": out, "forced": forced_events}
    if trace:
        result["bins"] = bins
        result["sets"] = sets
    return result
