import math
from dataclasses import dataclass, field

import numpy as np

from . import code

MASK32 = 0xFFFFFFFF
PAIRS_PER_WORD = 16
LLR_PER_WORD = 32
WORDS_PER_FRAME = code.BITS // LLR_PER_WORD

# taus88 components: left shift, right shift, mask, second left shift
COMPONENTS = ((13, 19, 0xFFFFFFFE, 12), (2, 25, 0xFFFFFFF8, 4), (3, 11, 0xFFFFFFF0, 17))


def _ln_table():
    return [round(2 ** 24 * math.log(1 + k / 64)) for k in range(65)]


def _sqrt_table():
    return [round(2 ** 21 * math.sqrt(k)) if k >= 16 else 0 for k in range(65)]


def _sine_table():
    return [round(2 ** 16 * math.sin(math.pi * k / 128)) for k in range(65)]


@dataclass
class Tables:
    ln: list = field(default_factory=_ln_table)
    sq: list = field(default_factory=_sqrt_table)
    sn: list = field(default_factory=_sine_table)

    def arrays(self):
        return (np.array(self.ln, dtype=np.int64), np.array(self.sq, dtype=np.int64),
                np.array(self.sn, dtype=np.int64))


TABLES = Tables()


# uniform generators

def load_seed(seeds):
    """working state from three NOISE_SEED registers"""
    return tuple((s | 0x10) & MASK32 for s in seeds)


def _step_component(s, left, right, mask, shift):
    t = (((s << left) & MASK32) ^ s) >> right
    return (((s & mask) << shift) & MASK32) ^ t


def step(state):
    return tuple(_step_component(s, *c) for s, c in zip(state, COMPONENTS))


def output(state):
    return state[0] ^ state[1] ^ state[2]


def _jump_columns(component, steps):
    """images of the 32 unit vectors after a number of steps of one component"""
    columns = [1 << i for i in range(32)]
    power = [_step_component(1 << i, *component) for i in range(32)]
    while steps:
        if steps & 1:
            columns = [_apply(power, x) for x in columns]
        power = [_apply(power, x) for x in power]
        steps >>= 1
    return columns


def _apply(columns, x):
    y = 0
    i = 0
    while x:
        if x & 1:
            y ^= columns[i]
        x >>= 1
        i += 1
    return y


class Generator:
    """one taus88 generator, producing blocks of outputs in numpy

    The block is cut into lanes of LANE steps.  Each lane starts from a state
    reached by a jump (the step is linear over GF(2)) and all lanes step
    together.
    """

    LANE = 1024

    def __init__(self, seeds):
        self.state = load_seed(seeds)
        self.jump = [_jump_columns(c, self.LANE) for c in COMPONENTS]

    def outputs(self, count):
        lanes = -(-count // self.LANE)
        starts = []
        state = self.state
        for _ in range(lanes):
            starts.append(state)
            state = tuple(_apply(j, s) for j, s in zip(self.jump, state))
        s = [np.array([st[k] for st in starts], dtype=np.uint32) for k in range(3)]
        result = np.empty((lanes, self.LANE), dtype=np.uint32)
        for n in range(self.LANE):
            for k, (left, right, mask, shift) in enumerate(COMPONENTS):
                t = ((s[k] << np.uint32(left)) ^ s[k]) >> np.uint32(right)
                s[k] = ((s[k] & np.uint32(mask)) << np.uint32(shift)) ^ t
            result[:, n] = s[0] ^ s[1] ^ s[2]
        result = result.ravel()[:count]
        state = self.state
        full, rest = divmod(count, self.LANE)
        for _ in range(full):
            state = tuple(_apply(j, s) for j, s in zip(self.jump, state))
        for _ in range(rest):
            state = step(state)
        self.state = state
        return result


# box-muller steps

def uniforms(a, b):
    a = a.astype(np.int64)
    b = b.astype(np.int64)
    u0 = (a << 16) | ((b >> 17) << 1) | 1
    u1 = b & 0xFFFF
    return u0, u1


def bit_length(values):
    """exact for values below 2^53"""
    return np.frexp(values.astype(np.float64))[1].astype(np.int64)


def logarithm(u0, tables=TABLES):
    ln = tables.arrays()[0]
    lz = 48 - bit_length(u0)
    n = (u0 << lz) & ((1 << 48) - 1)
    x = (n >> 24) & ((1 << 23) - 1)
    i = x >> 17
    d = x & ((1 << 17) - 1)
    lnm = ln[i] + (((ln[i + 1] - ln[i]) * d) >> 17)
    return 2 * ((lz + 1) * ln[64] - lnm)


def square_root(e, tables=TABLES):
    sq = tables.arrays()[1]
    z = 32 - bit_length(e)
    s = z >> 1
    w = (e << (2 * s)) & MASK32
    j = w >> 26
    t = (w >> 10) & 0xFFFF
    root = sq[j] + (((sq[j + 1] - sq[j]) * t) >> 16)
    return root >> (4 + s)


def sine(v, tables=TABLES):
    sn = tables.arrays()[2]
    k = v >> 9
    o = v & 0x1FF
    return sn[k] + (((sn[k + 1] - sn[k]) * o) >> 9)


def sine_cosine(u1, tables=TABLES):
    """|cos a|, cos a negative, |sin a|, sin a negative"""
    q = u1 >> 14
    phi = ((u1 & 0x3FFF) << 1) | 1
    psi = (1 << 15) - phi
    sv = sine(phi, tables)
    cv = sine(psi, tables)
    even = (q & 1) == 0
    cos_magnitude = np.where(even, cv, sv)
    sin_magnitude = np.where(even, sv, cv)
    cos_negative = (q == 1) | (q == 2)
    sin_negative = q >= 2
    return cos_magnitude, cos_negative, sin_magnitude, sin_negative


def samples(a, b, tables=TABLES):
    """X0 and X1 with 16 fraction bits from the generator outputs a and b"""
    u0, u1 = uniforms(a, b)
    f = square_root(logarithm(u0, tables), tables)
    cos_magnitude, cos_negative, sin_magnitude, sin_negative = sine_cosine(u1, tables)
    x0 = (f * cos_magnitude) >> 16
    x1 = (f * sin_magnitude) >> 16
    return np.where(cos_negative, -x0, x0), np.where(sin_negative, -x1, x1)


def scale(x, offset, gain):
    y = offset * (1 << 16) + gain * x
    return np.clip((y + (1 << 23)) >> 24, -31, 31)


class Source:
    """the noise source of one partition after a restart"""

    def __init__(self, seeds, offset, gain, tables=TABLES):
        self.a = Generator(seeds[0:3])
        self.b = Generator(seeds[3:6])
        self.offset = offset & 0xFFFF
        self.gain = gain & 0xFFFF
        self.tables = tables

    def samples(self, pairs):
        x0, x1 = samples(self.a.outputs(pairs), self.b.outputs(pairs), self.tables)
        return np.stack([x0, x1], axis=1).ravel()

    def llrs(self, count):
        """the next count channel LLRs (count even)"""
        return scale(self.samples(count // 2), self.offset, self.gain).astype(np.int8)


def llrs(seeds, offset, gain, frames, tables=TABLES):
    """frames x 1536 channel LLRs, bit i of frame m being LLR 1536 m + i"""
    source = Source(seeds, offset, gain, tables)
    return source.llrs(frames * code.BITS).reshape(frames, code.BITS)


def words(seeds, offset, gain, count, tables=TABLES):
    """256-bit words as ints, 32 LLRs each, the first in bits 7:0"""
    source = Source(seeds, offset, gain, tables)
    data = source.llrs(count * LLR_PER_WORD).view(np.uint8).reshape(count, LLR_PER_WORD)
    return [int.from_bytes(row.tobytes(), "little") for row in data]


def llr_scale(sigma, step):
    """LLR_OFFSET and LLR_GAIN for noise sigma and an LLR step, 8 fraction bits"""
    return round(256 * 2 / sigma ** 2 / step), round(256 * 2 / sigma / step)


def sigma_of(ebn0_db, rate=20 / 24):
    return math.sqrt(1 / (2 * rate * 10 ** (ebn0_db / 10)))
