import numpy as np

from . import noise

# channel LLR step in LLR units (2 fraction bits)
LLR_STEP = 0.25

SCENARIOS = {
    "workload": {"ebn0": 3.32, "limit": 12, "frames": 64, "stream": 1},
    "peak": {"ebn0": 2.0, "limit": 12, "frames": 12, "stream": 2},
    "waterfall": {"ebn0": 3.12, "limit": 12, "frames": 18, "stream": 3},
    "floor": {"ebn0": 9.0, "limit": 12, "frames": 24, "stream": 4},
    "limit2": {"ebn0": 3.12, "limit": 2, "frames": 40, "stream": 3},
    # sigma 4, where rounding leaves the most channel LLRs negative (about 31%), so a few
    # frames keep 512 or more residual errors
    "noisiest": {"ebn0": -14.26, "limit": 1, "frames": 12, "stream": 10},
    # every frame fails, so every report leaves as a record; partitions 0 to 4 carry one
    # planted sample each in frame 0
    "tail": {"ebn0": 2.0, "limit": 1, "frames": 6, "stream": 11},
    # LLR_OFFSET 0, which no Eb/N0 gives with a useful gain: half the hard decisions are
    # ones, so most columns hold 32 or more of them
    "unbiased": {"offset": 0, "gain": 0xD01, "limit": 1, "frames": 4, "stream": 12},
}

# Samples planted by seed for a stream: (partition, pair index after the restart, u0, u1).
# In the first and third u0 is below 2^8, where the logarithm normalizes by its last byte
# group, and u1 puts X0 at the negative channel LLR nearest the sign change, so that a
# radius 1.5% short changes its sign. In the second and fourth F * |cos a| lies at that
# sign change to within one step of F, and the square root's interpolation product has
# bit 14 set, so the low bits of the product decide the sign. In the fifth the root's low
# four bits are 14 or 15 and bit 1 of its table base is 0, and X0 rounds to an LLR of 0,
# so a root two higher gives -1.
PLANTED = {
    11: [
        (0, 200, 0x00000000003F, 0x48F4),
        (1, 301, 0x3B9AA43B8D11, 0x76C5),
        (2, 455, 0x000000000081, 0x4911),
        (3, 622, 0x1FF811383BAD, 0x66DD),
        (4, 700, 0x3C8489524DE9, 0x77C0),
    ],
}

PARTITIONS = 8


def scale(ebn0):
    sigma = noise.sigma_of(ebn0)
    offset, gain = noise.llr_scale(sigma, LLR_STEP)
    return sigma, offset, gain


def registers(spec):
    """noise sigma (None where the scenario gives its registers), LLR_OFFSET and LLR_GAIN"""
    if "ebn0" in spec:
        return scale(spec["ebn0"])
    return None, spec["offset"], spec["gain"]


def seeds(stream):
    """NOISE_SEED registers of all partitions, 6 per partition, distinct and nonzero"""
    rng = np.random.default_rng(stream)
    while True:
        values = [int(v) | 0x10 for v in rng.integers(0, 1 << 32, PARTITIONS * 6)]
        if len(set(values)) == len(values):
            break
    result = [values[6 * p:6 * p + 6] for p in range(PARTITIONS)]
    for partition, pair, u0, u1 in PLANTED.get(stream, []):
        a = u0 >> 16
        b = ((u0 >> 1) & 0x7FFF) << 17 | u1
        result[partition] = plant(a, pair, rng) + plant(b, pair, rng)
    return result


def plant(value, pair, rng):
    """three seed registers whose generator gives value as the output of sample pair
    number pair: the output after pair + 1 steps is linear in the loaded state over
    GF(2), so the 32 output bits and bit 4 of each component (set by the load) are
    solved for, with the free bits drawn at random"""
    columns = []
    for component in noise.COMPONENTS:
        columns += noise._jump_columns(component, pair + 1)
    rows = []
    for bit in range(32):
        row = sum(1 << k for k, column in enumerate(columns) if column >> bit & 1)
        rows.append((row, value >> bit & 1))
    for component in range(3):
        rows.append((1 << (32 * component + 4), 1))
    free = int(rng.integers(0, 1 << 62)) << 34 | int(rng.integers(0, 1 << 34))

    # reduced row echelon form, each pivot row free of the other pivots
    pivots = []
    for row, target in rows:
        for pivot, pivot_row, pivot_target in pivots:
            if row >> pivot & 1:
                row ^= pivot_row
                target ^= pivot_target
        if row == 0:
            if target:
                raise ValueError("planted output cannot be reached")
            continue
        pivot = row.bit_length() - 1
        pivots = [(p, r ^ row, t ^ target) if r >> pivot & 1 else (p, r, t) for p, r, t in pivots]
        pivots.append((pivot, row, target))

    state = free
    for pivot, row, target in pivots:
        state &= ~(1 << pivot)
    for pivot, row, target in pivots:
        parity = bin(row & ~(1 << pivot) & state).count("1") & 1
        state |= (target ^ parity) << pivot
    return [state >> (32 * k) & noise.MASK32 for k in range(3)]
