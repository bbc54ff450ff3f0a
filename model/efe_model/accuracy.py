import math

import numpy as np

from . import noise

ONE = 1 << 16
U0_VALUES = 1 << 47
U1_VALUES = 1 << 16


def _u0_blocks():
    """(representative u0 values, count of u0 values sharing their x and lz)"""
    x = np.arange(1 << 23, dtype=np.int64)
    for lz in range(24):
        yield ((x | (1 << 23)) << (24 - lz)) | 1, 1 << (23 - lz)
    for lz in range(24, 48):
        top = 47 - lz
        low = np.arange(1, max(2, 1 << top), 2, dtype=np.int64) if top else np.zeros(1, dtype=np.int64)
        yield (np.int64(1) << top) | low | 1, 1


def radius_histogram(tables=noise.TABLES):
    """number of the 2^47 u0 values giving each F"""
    histogram = np.zeros(1 << 21, dtype=np.int64)
    for u0, count in _u0_blocks():
        f = noise.square_root(noise.logarithm(u0, tables), tables)
        histogram += np.bincount(f, minlength=histogram.size) * count
    return histogram


def cosine_magnitudes(tables=noise.TABLES):
    u1 = np.arange(U1_VALUES, dtype=np.int64)
    cos_magnitude, _, sin_magnitude, _ = noise.sine_cosine(u1, tables)
    return np.sort(cos_magnitude), np.sort(sin_magnitude)


def tail(histogram, magnitudes, t):
    """exact P(|X| > t) over all u0 and u1, as a fraction"""
    threshold = int(round(t * ONE))
    f = np.nonzero(histogram)[0]
    f = f[f > threshold]
    weight = histogram[f]
    # (F c) >> 16 > T exactly when c >= ceil((T + 1) 2^16 / F)
    need = -((-(threshold + 1) * ONE) // f)
    count = magnitudes.size - np.searchsorted(magnitudes, need, side="left")
    high = int(np.dot(weight >> 24, count))
    low = int(np.dot(weight & ((1 << 24) - 1), count))
    return ((high << 24) + low) / (U0_VALUES * U1_VALUES)


def gaussian_tail(t):
    return math.erfc(t / math.sqrt(2))


def largest(histogram, magnitudes):
    f = int(np.nonzero(histogram)[0].max())
    return (f * int(magnitudes.max())) >> 16


def moments(seeds, pairs, tables=noise.TABLES, block=1 << 22):
    a = noise.Generator(seeds[0:3])
    b = noise.Generator(seeds[3:6])
    total = square = 0.0
    peak = 0
    count = 0
    while count < 2 * pairs:
        n = min(block, pairs - count // 2)
        x0, x1 = noise.samples(a.outputs(n), b.outputs(n), tables)
        for x in (x0, x1):
            values = x / ONE
            total += values.sum()
            square += (values * values).sum()
            peak = max(peak, int(np.abs(x).max()))
        count += 2 * n
    mean = total / count
    return mean, square / count - mean * mean, peak / ONE, count


def interpolation_errors(tables=noise.TABLES):
    """largest error of the logarithm (absolute), square root (relative) and sine (absolute)"""
    ln, sq, sn = tables.arrays()
    x = np.arange(1 << 23, dtype=np.int64)
    i, d = x >> 17, x & ((1 << 17) - 1)
    lnm = ln[i] + (((ln[i + 1] - ln[i]) * d) >> 17)
    ln_error = np.abs(lnm / 2 ** 24 - np.log1p(x / 2 ** 23)).max()

    w = np.arange(16 << 16, 64 << 16, dtype=np.int64)
    j, t = w >> 16, w & 0xFFFF
    root = sq[j] + (((sq[j + 1] - sq[j]) * t) >> 16)
    sqrt_error = np.abs(root / 2 ** 21 / np.sqrt(w / 2 ** 16) - 1).max()

    v = np.arange(1 << 15, dtype=np.int64)
    sine_error = np.abs(noise.sine(v, tables) / 2 ** 16 - np.sin(np.pi / 2 * v / 2 ** 15)).max()
    return ln_error, sqrt_error, sine_error
