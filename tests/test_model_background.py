import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import background as bg  # noqa: E402

RESULTS = []


def check(name, condition, detail=""):
    RESULTS.append((name, bool(condition)))
    if not condition:
        print(f"FAIL {name} {detail}")


# SCENE HELPERS

class Noise:
    """xorshift32 with an approximate normal deviate from the sum of four uniforms."""

    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFF or 1

    def next(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x

    def normal(self):
        total = sum(self.next() / 4294967296.0 for _ in range(4)) - 2.0
        return total * math.sqrt(3.0)


def background_line(noise, levels, sigmas, mix=0.0, width=2048, eos=False):
    pixels = []
    for col in range(width):
        shared = noise.normal()
        sample = []
        for ch in range(3):
            own = noise.normal()
            value = levels[ch] + sigmas[ch] * (mix * shared + math.sqrt(1 - mix * mix) * own)
            sample.append(max(0, min(4095, int(round(value)))))
        last = col == width - 1
        pixels.append((sample[0], sample[1], sample[2], int(last), int(last and eos)))
    return pixels


def float_d2(sample, cset):
    """d2 from the set's own numbers in floating point, for the error bound."""
    e = []
    for ch in range(3):
        unit = 2.0 ** (cset["scale"][ch] - 4)
        centre = (cset["mean"][ch] + ((1 << (cset["scale"][ch] - 1)) if cset["scale"][ch] else 0)) / 16.0
        e.append((sample[ch] - centre) / unit)
    total = 0.0
    for index, (i, j) in enumerate(bg.PAIRS):
        weight = 1 if i == j else 2
        total += weight * cset["p"][index] * e[i] * e[j]
    return total / 2.0 ** cset["exponent"]


# RECIPROCAL

worst = 0.0
for d in range(bg.PIVOT_FLOOR, bg.PIVOT_CEIL + 1):
    exact = 2.0 ** 28 / d
    error = abs(bg.recip(d) - exact) / (exact * 2.0 ** -15 + 1.0)
    worst = max(worst, error)
check("recip error below 2^-15 relative plus one unit", worst < 1.0, f"worst {worst:.3g}")
check("recip clamps below the floor", bg.recip(0) == bg.recip(bg.PIVOT_FLOOR) and bg.recip(-5) == bg.recip(256))
check("recip largest value fits 21 bits", bg.recip(bg.PIVOT_FLOOR) < (1 << 21))

# CHANNEL SCALE

scale_ok = True
for variance in [0, 1, 100, 1023, 1024, 4095, 4096, 1 << 14, 1 << 20, (1 << 30) - 1]:
    a = bg.scale_for(variance)
    scaled = variance >> max(0, 2 * a - 4) if a >= 2 else variance << (4 - 2 * a)
    if scaled >= 1 << 14 or (a > 0 and scaled < 1 << 12):
        scale_ok = False
check("scale keeps the scaled variance in [2^12, 2^14)", scale_ok)

# FIRST FOLD LOADS THE BIN

noise = Noise(7)
first = (1000, 500, 200)
pixels = [(1000 + int(20 * noise.normal()), 500 + int(5 * noise.normal()), 200 + int(2 * noise.normal()))
          for _ in range(32)]
sums = [sum(p[ch] - first[ch] for p in pixels) for ch in range(3)]
squares = [bg.sat(sum((p[i] - first[i]) * (p[j] - first[j]) for p in pixels), 24) for (i, j) in bg.PAIRS]
state = bg.State(first)
cset = bg.fold_and_factor(state, sums, squares, 32, [4, 4, 4], 6)
mean_ok = all(abs(state.mean[ch] / 4096.0 - sum(p[ch] for p in pixels) / 32.0) < 2 ** -10 for ch in range(3))
check("first fold loads the bin mean", mean_ok)
exact = []
for (i, j) in bg.PAIRS:
    mi = sum(p[i] for p in pixels) / 32.0
    mj = sum(p[j] for p in pixels) / 32.0
    exact.append(sum((p[i] - mi) * (p[j] - mj) for p in pixels) / 32.0)
cov_ok = all(abs(state.cov[k] / 256.0 - exact[k]) <= 0.01 * math.sqrt(exact[0 if k == 0 else k] ** 2) + 0.05
             for k in (0, 2, 5))
check("first fold loads the bin covariance", cov_ok, f"{[c / 256 for c in state.cov]} {exact}")
check("first fold counts one fold", cset["folds"] == 1)

# STEADY STATE AND d2 ERROR BOUND

noise = Noise(11)
stream = []
for line in range(6):
    stream += background_line(noise, (800, 400, 120), (12.0, 6.0, 2.5), mix=0.6, eos=(line == 5))
result = bg.run(stream, {}, trace=True)
bins = result["bins"]
sets = result["sets"]
check("bins per line", len(bins) == 6 * 64, str(len(bins)))
armed_first = next(j for j in range(len(bins)) if (bins[j]["bin"] >= 2 and sets[j - 2]["folds"] >= 2))
check("detection starts at bin 3", armed_first == 3, str(armed_first))
check("no detection before bin 3", all(result["pixels"][i][2] == 0 for i in range(96)))
false_alarms = sum(p[2] for p in result["pixels"][2048:])
check("false detections on pure background below 0.5%", false_alarms < 0.005 * len(stream[2048:]),
      str(false_alarms))
worst = 0.0
for index in range(4096, len(stream), 7):
    j = index // 32
    cset = sets[j - 2]
    d2 = result["pixels"][index][0] / 16.0
    ref = float_d2(stream[index][:3], cset)
    worst = max(worst, abs(d2 - ref) - 0.004 * ref)
check("d2 within 0.25 + 0.4% of the set's exact quadratic form", worst < 0.25, f"{worst:.3f}")
final = sets[-1]
ref_mean_ok = all(abs((final["mean"][ch] + (1 << (final["scale"][ch] - 1) if final["scale"][ch] else 0)) / 16.0
                      - level) < 1.5 for ch, level in enumerate((800, 400, 120)))
check("mean tracks the background", ref_mean_ok, str(final["mean"]))

# DEFECT DETECTION AND SATURATION

defect_line = background_line(Noise(5), (800, 400, 120), (12.0, 6.0, 2.5), mix=0.6)
defect_line[1000] = (1400, 700, 300, 0, 0)
defect_line[1001] = (880, 440, 132, 0, 0)
defect_line[1002] = (4095, 4095, 4095, 0, 0)
result2 = bg.run(stream[:4096] + defect_line, {}, trace=True)
hit = result2["pixels"][4096 + 1000]
check("large defect is detected with a large d2", hit[0] > 16 * 1000 and hit[2] == 1, str(hit))
hit = result2["pixels"][4096 + 1002]
check("clipped residual saturates d2", hit[0] == bg.D2_MAX and hit[2] == 1, str(hit))
check("moderate defect is detected", result2["pixels"][4096 + 1001][2] == 1, str(result2["pixels"][4096 + 1001]))

# THRESHOLDS PER LINE

settings = [{}, {}, {"detect": 0xFFFFFF, "excl": 0xFFFFFF}, {}]
result3 = bg.run(stream[:4096] + defect_line + defect_line, settings)
check("line settings apply to their own line",
      result3["pixels"][4096 + 1000][2] == 0 and result3["pixels"][6144 + 1000][2] == 1)

# FLAT CHANNEL

noise = Noise(3)
flat = []
for line in range(3):
    for col in range(2048):
        flat.append((700 + int(round(8 * noise.normal())), 300, 90 + int(round(2 * noise.normal())),
                     int(col == 2047), 0))
step = list(flat[4096 + 500])
step[1] = 302
flat[4096 + 500] = tuple(step)
step = list(flat[4096 + 900])
step[1] = 301
flat[4096 + 900] = tuple(step)
result4 = bg.run(flat, {}, trace=True)
p_ok = all(abs(v) < (1 << 13) for s in result4["sets"] for v in s["p"])
check("flat channel keeps P bounded", p_ok)
check("flat channel: a 2 LSB step is detected", result4["pixels"][4096 + 500][2] == 1,
      str(result4["pixels"][4096 + 500]))
check("flat channel: a 1 LSB step is excluded", result4["pixels"][4096 + 900][1] == 1,
      str(result4["pixels"][4096 + 900]))
quiet = sum(p[2] for i, p in enumerate(result4["pixels"][2048:]) if i + 2048 != 4096 + 500)
check("flat channel: background stays quiet", quiet < 20, str(quiet))

# LEVEL SHIFT WITH TWO STRAGGLERS: THE FORCED FOLD

noise = Noise(9)
moved = background_line(noise, (800, 400, 120), (12.0, 6.0, 2.5), mix=0.6)
moved += background_line(noise, (800, 400, 120), (12.0, 6.0, 2.5), mix=0.6)
tail = background_line(noise, (1100, 550, 170), (12.0, 6.0, 2.5), mix=0.6)
tail += background_line(noise, (1100, 550, 170), (12.0, 6.0, 2.5), mix=0.6)
tail += background_line(noise, (1100, 550, 170), (12.0, 6.0, 2.5), mix=0.6)
for index in range(len(tail)):
    if index % 32 in (5, 21):
        base = background_line(Noise(index + 1), (800, 400, 120), (12.0, 6.0, 2.5), mix=0.6, width=1)[0]
        tail[index] = (base[0], base[1], base[2], tail[index][3], tail[index][4])
result5 = bg.run(moved + tail, {"run": 8, "retain_min": 16}, trace=True)
check("forced folds occur", len(result5["forced"]) >= 1, str(len(result5["forced"])))
late = result5["pixels"][len(moved) + 2 * 2048:]
late_detect = sum(p[2] for p in late) / len(late)
check("estimate follows the new level", late_detect < 0.2, f"{late_detect:.3f}")
first_forced = result5["forced"][0]
forced_bin = next(b for b in result5["bins"] if b["last"] == first_forced)
check("forced bin retains every pixel", forced_bin["count"] == forced_bin["pixels"] and forced_bin["forced"])
skipped = [b for b in result5["bins"] if b["bin"] < forced_bin["bin"]][-8:]
check("forced bin follows eight skipped bins", all(not b["folded"] for b in skipped))
result5b = bg.run(moved + tail, {"run": 0, "retain_min": 16})
late_b = result5b["pixels"][len(moved) + 2 * 2048:]
check("with run 0 the estimate never follows", sum(p[2] for p in late_b) / len(late_b) > 0.8)

# SWATH RESTART AND CORE RESET

swath_a = background_line(Noise(21), (300, 200, 100), (5.0, 4.0, 3.0), eos=False)
swath_a += background_line(Noise(22), (300, 200, 100), (5.0, 4.0, 3.0), eos=True)
swath_b = background_line(Noise(23), (2000, 1500, 900), (20.0, 10.0, 8.0))
swath_b += background_line(Noise(24), (2000, 1500, 900), (20.0, 10.0, 8.0), eos=True)
joined = bg.run(swath_a + swath_b, {})
alone = bg.run(swath_b, {})
check("a new swath starts from nothing", joined["pixels"][len(swath_a):] == alone["pixels"])
cut = 2048 + 700
reset_run = bg.run(swath_a + swath_b, {}, resets=[cut])
tail_run = bg.run((swath_a + swath_b)[cut:], {})
check("core reset restarts as at a swath start", reset_run["pixels"][cut:] == tail_run["pixels"])

# SHORT LINE

short = background_line(Noise(30), (500, 500, 500), (6.0, 6.0, 6.0))
short = short[:100]
short[-1] = short[-1][:3] + (1, 0)
result6 = bg.run(stream[:2048] + short + stream[2048:4096], {}, trace=True)
check("short bin is neither numbered nor folded", [b["last"] for b in result6["bins"][64:68]]
      == [2048 + 31, 2048 + 63, 2048 + 95, 2148 + 31], str([b["last"] for b in result6["bins"][64:68]]))
check("short bin is scored with the next bin's set",
      result6["pixels"][2048 + 99][0] == bg.score_pixel(short[99][:3], result6["sets"][65])[0])

# COEFFICIENT SET TAGS

tags_ok = all(s["tag"] == b["bin"] for s, b in zip(sets, bins))
check("each set carries the number of its last bin", tags_ok)

passed = sum(1 for _, ok in RESULTS if ok)
failed = len(RESULTS) - passed
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
