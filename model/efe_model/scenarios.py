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
}

PARTITIONS = 8


def scale(ebn0):
    sigma = noise.sigma_of(ebn0)
    offset, gain = noise.llr_scale(sigma, LLR_STEP)
    return sigma, offset, gain


def seeds(stream):
    """NOISE_SEED registers of all partitions, 6 per partition, distinct and nonzero"""
    rng = np.random.default_rng(stream)
    while True:
        values = [int(v) | 0x10 for v in rng.integers(0, 1 << 32, PARTITIONS * 6)]
        if len(set(values)) == len(values):
            return [values[6 * p:6 * p + 6] for p in range(PARTITIONS)]
