import itertools

import numpy as np

LAYERS = 4
COLUMNS = 24
Z = 64
BITS = COLUMNS * Z
CHECKS = LAYERS * Z

SHIFTS = (
    (0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0),
    (61, 24, 5, 39, 36, 3, 63, 13, 43, 8, 53, 11, 2, 54, 29, 57, 10, 58, 46, 50, 6, 4, 26, 17),
    (63, 3, 31, 49, 42, 6, 18, 60, 48, 24, 2, 19, 17, 20, 30, 47, 45, 22, 38, 41, 59, 26, 62, 50),
    (15, 59, 42, 29, 32, 2, 21, 28, 41, 1, 22, 56, 3, 48, 6, 13, 50, 30, 63, 11, 14, 9, 12, 8),
)

NATURAL = (0,) * COLUMNS


def rule_violations(shifts):
    """layer pairs whose shift differences repeat or vanish"""
    found = []
    for a, b in itertools.combinations(range(LAYERS), 2):
        seen = {}
        for column in range(COLUMNS):
            d = (shifts[a][column] - shifts[b][column]) % Z
            if d == 0:
                found.append((a, b, column, "zero difference"))
            elif d in seen:
                found.append((a, b, column, f"difference {d} repeats column {seen[d]}"))
            else:
                seen[d] = column
    return found


def six_cycles(shifts):
    count = 0
    for a, b, c in itertools.permutations(range(LAYERS), 3):
        if a != min(a, b, c):
            continue
        for x, y, w in itertools.permutations(range(COLUMNS), 3):
            if x != min(x, y, w):
                continue
            total = (shifts[a][x] - shifts[b][x] + shifts[b][y] - shifts[c][y]
                     + shifts[c][w] - shifts[a][w]) % Z
            if total == 0:
                count += 1
    return count


def lane_bits(shifts):
    """bit index held by each (column, lane) in a lane order"""
    lanes = np.arange(Z)
    return np.array([64 * c + (lanes + shifts[c]) % Z for c in range(COLUMNS)])


def rotation(source, target):
    """lane r of the result takes lane (r + s(c) - s'(c)) mod 64 of the input"""
    lanes = np.arange(Z)
    return np.array([(lanes + target[c] - source[c]) % Z for c in range(COLUMNS)])


def check_bits(shifts=SHIFTS):
    """(layer, row, column) -> bit index, the bits that each check sees"""
    return np.stack([lane_bits(shifts[layer]).T for layer in range(LAYERS)])


def parity_matrix(shifts=SHIFTS):
    h = np.zeros((CHECKS, BITS), dtype=np.uint8)
    bits = check_bits(shifts)
    for layer in range(LAYERS):
        for row in range(Z):
            h[Z * layer + row, bits[layer, row]] = 1
    return h
