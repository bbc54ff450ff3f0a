#!/usr/bin/env python3
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from efe_model.code import COLUMNS, LAYERS, SHIFTS, Z, rule_violations, six_cycles  # noqa: E402


def build(rng):
    """Add columns one at a time, each drawn until every shift difference stays new and nonzero."""
    shifts = [[] for _ in range(LAYERS)]
    pairs = [(a, b) for a in range(LAYERS) for b in range(a + 1, LAYERS)]
    used = {pair: set() for pair in pairs}
    for _ in range(COLUMNS):
        for _ in range(2000):
            candidate = [0] + [rng.randrange(Z) for _ in range(LAYERS - 1)]
            differences = {(a, b): (candidate[a] - candidate[b]) % Z for a, b in pairs}
            if all(d != 0 and d not in used[pair] for pair, d in differences.items()):
                break
        else:
            return None
        for pair, d in differences.items():
            used[pair].add(d)
        for layer in range(LAYERS):
            shifts[layer].append(candidate[layer])
    return shifts


def search(seed=2026, tables=40):
    rng = random.Random(seed)
    best = None
    found = 0
    while found < tables:
        shifts = build(rng)
        if shifts is None or rule_violations(shifts):
            continue
        found += 1
        score = six_cycles(shifts)
        if best is None or score < best[0]:
            best = (score, shifts)
    return best


def main():
    score, shifts = search()
    print(f"# model/base_matrix.py, cycles of length 6: {score}")
    for row in shifts:
        print(" ".join(f"{value:2d}" for value in row))
    if [tuple(row) for row in shifts] != [tuple(row) for row in SHIFTS]:
        print("the search no longer gives the table in efe_model/code.py")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
