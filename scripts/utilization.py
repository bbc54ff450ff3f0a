#!/usr/bin/env python3
import argparse
import os
import re
import sys

from census import CannotRun, census, latest_database

RULE = 47.0
LIMIT = 70.0


def synthesis_area(folder):
    """Cell and macro area of the first synthesis, by Liberty, as yosys reported it."""
    path = os.path.join(folder, "synth_stat.txt")
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        match = re.search(r"Chip area for module '\\?\w+': ([\d.]+)", handle.read())
    return float(match.group(1)) if match else None


def level(folder, name):
    database = latest_database(folder)
    figures = census(database)
    core = figures["core_area"]
    used = figures["cell_area"] + figures["tap_area"] + figures["macro_area"]
    signoff = 100.0 * used / core
    cells_only = 100.0 * figures["cell_area"] / (core - figures["macro_area"])
    text = (f"{name} {signoff:.1f}% ({os.path.basename(database)}: cells {figures['cell_area']:.0f}, "
            f"taps {figures['tap_area']:.0f} and macros {figures['macro_area']:.0f} um2 over the core of {core:.0f} um2), "
            f"standard cells alone {cells_only:.1f}% of the core less the macros")
    return signoff, text, core


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", default="build/efe_partition")
    parser.add_argument("--top", default="build/efe_top")
    args = parser.parse_args()
    figures = []
    reasons = []

    try:
        signoff, text, core = level(args.partition, "partition")
        figures.append(text)
        area = synthesis_area(args.partition)
        if area:
            figures.append(f"floorplan rule {RULE:.0f}% at the first synthesis: its cells and macros "
                           f"({area:.0f} um2 by Liberty) fill {100.0 * area / core:.1f}% of this core after the "
                           "outline was rounded up (estimate from synthesis)")
        if signoff > LIMIT:
            reasons.append(f"partition {signoff:.1f}% over {LIMIT:.0f}%")
    except CannotRun as error:
        reasons.append(f"cannot run: {error}")

    try:
        signoff, text, core = level(args.top, "top")
        figures.append(text)
    except CannotRun as error:
        reasons.append(f"cannot run: {error}")

    text = "; ".join(figures) + f"; partition limit {LIMIT:.0f}% (cells, taps and macros over the core)"
    if reasons:
        print(f"utilization: FAIL, {'; '.join(reasons)}; {text}")
        sys.exit(1)
    print(f"utilization: PASS, {text}")


if __name__ == "__main__":
    main()
