#!/usr/bin/env python3

import math
import multiprocessing
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))
import background as bg  # noqa: E402


def make_set(sigmas, rho, level, rng):
    """Set of the model's factor from a state covariance in 1/256 LSB^2 (k = 12 fold of an empty-centred bin)."""
    state = bg.State([int(round(x)) for x in level])
    state.mean = [int(round(x * 4096)) for x in level]
    cov = []
    for (i, j) in bg.PAIRS:
        r = 1.0 if i == j else rho[(i, j)]
        cov.append(int(round(sigmas[i] * sigmas[j] * r * 256)))
    state.cov = cov
    state.folds = 2
    info = {}
    cset = bg.fold_and_factor(state, [0, 0, 0], [0] * 6, 32, [4, 4, 4], 12, info)
    cset["clamped"] = int(min(info["pivots"]) < bg.PIVOT_FLOOR)
    return cset, list(state.cov)


def centre(cset):
    return [(cset["mean"][ch] + ((1 << (cset["scale"][ch] - 1)) if cset["scale"][ch] else 0)) / 16.0
            for ch in range(3)]


def mantissa_d2(sample, cset):
    e = []
    c = centre(cset)
    for ch in range(3):
        e.append((sample[ch] - c[ch]) / 2.0 ** (cset["scale"][ch] - 4))
    total = 0.0
    for index, (i, j) in enumerate(bg.PAIRS):
        total += (1 if i == j else 2) * cset["p"][index] * e[i] * e[j]
    return total / 2.0 ** cset["exponent"]


def full_matrix(cov):
    m = np.zeros((3, 3))
    for index, (i, j) in enumerate(bg.PAIRS):
        m[i, j] = m[j, i] = cov[index] / 256.0
    return m


def random_rho(rng, limit=0.97):
    while True:
        r10, r20, r21 = (rng.uniform(-limit, limit) for _ in range(3))
        det = 1 - r10 ** 2 - r20 ** 2 - r21 ** 2 + 2 * r10 * r20 * r21
        if det > 0.005:
            return {(1, 0): r10, (2, 0): r20, (2, 1): r21}, det


def evaluate(cset, cov, rng, count, d2_low, d2_high):
    sigma = full_matrix(cov)
    inverse = np.linalg.inv(sigma)
    chol = np.linalg.cholesky(sigma)
    mu = np.array(centre(cset))
    rows = []
    tries = 0
    while len(rows) < count and tries < count * 20:
        tries += 1
        z = np.array([rng.gauss(0, 1) for _ in range(3)])
        z /= np.linalg.norm(z)
        target = rng.uniform(d2_low, d2_high)
        x = np.rint(mu + chol @ (z * math.sqrt(target)))
        if x.min() < 0 or x.max() > 4095:
            continue
        sample = tuple(int(v) for v in x)
        d2, clipped, _, _ = bg.score_pixel(sample, cset)
        if clipped or d2 >= bg.D2_MAX:
            continue
        hw = d2 / 16.0
        exact = float((x - mu) @ inverse @ (x - mu))
        mant = mantissa_d2(sample, cset)
        rows.append((exact, hw, mant))
    return rows


def correlation_det(cov):
    m = full_matrix(cov)
    d = np.sqrt(np.diag(m))
    return float(np.linalg.det(m / np.outer(d, d)))


def sample(seed, backgrounds=10000, low=2.0, high=128.0):
    rng = random.Random(seed)
    out = []
    for _ in range(backgrounds):
        sigmas = [math.exp(rng.uniform(math.log(low), math.log(high))) for _ in range(3)]
        level = [rng.uniform(1000, 3000) for _ in range(3)]
        rho, _ = random_rho(rng)
        cset, cov = make_set(sigmas, rho, level, rng)
        det = correlation_det(cov)
        for exact, hw, mant in evaluate(cset, cov, rng, 40, 16.0, 2000.0):
            out.append((det, exact, hw, mant, cset["clamped"]))
    return out


# Worst error of the reported d2 beyond 0.25, as a share of the exact quadratic form of the same set, by the
# determinant of the channels' correlation matrix. Seeds 1 to 4 of 10,000 backgrounds each give the table of
# the background chapter.
def main():
    with multiprocessing.Pool(4) as pool:
        parts = pool.map(sample, [1, 2, 3, 4])
    rows = np.array([row for part in parts for row in part])
    det, exact, hw = rows[:, 0], rows[:, 1], rows[:, 2]
    error = (np.abs(hw - exact) - 0.25) / exact
    print(f"{len(rows)} pixels on {len(np.unique(det))} backgrounds")
    print("determinant   backgrounds   d2 16 to 2,000   d2 1,000 to 2,000")
    for low, high in ((0.2, 1.01), (0.1, 0.2), (0.05, 0.1), (0.0, 0.05)):
        band = (det >= low) & (det < high)
        large = band & (exact >= 1000.0)
        print(f"{low:.2f} to {high:.2f}  {len(np.unique(det[band])):10d}   {100 * error[band].max():13.2f}%"
              f"   {100 * error[large].max():16.2f}%")


if __name__ == "__main__":
    main()
