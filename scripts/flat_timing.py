#!/usr/bin/env python3
import argparse
import sys
from concurrent.futures import ThreadPoolExecutor

import flat

MODES = ("func", "shift", "bist")
CORNERS = ("SS", "FF")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--preview", nargs=2, metavar=("PARTITION", "TOP"),
                        help="netlists of unfinished levels, timed without parasitics; never a pass")
    parser.add_argument("--extra-sdc", default="", help="read after each mode's constraints")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--out", default=None)
    args = parser.parse_args()
    modes = args.modes.split(",")
    folder = args.out or ("build/checks/flat_preview" if args.preview else "build/checks/flat")

    try:
        design = flat.inputs(args.preview)
        with ThreadPoolExecutor(max_workers=2) as pool:
            jobs = {(mode, corner): pool.submit(flat.session, mode, corner, design, folder, args.extra_sdc)
                    for mode in modes for corner in CORNERS}
            prefixes = {key: job.result() for key, job in jobs.items()}
    except flat.CannotRun as error:
        print(f"flat_timing: FAIL, cannot run: {error}")
        sys.exit(1)

    figures = []
    negative = []
    for (mode, corner), prefix in prefixes.items():
        results = {}
        with open(prefix + ".timing.txt") as handle:
            for line in handle:
                name, worst, total, failing = line.split()
                results[name] = (float(worst), float(total), int(failing))
        print(f"{mode} {corner}: " + ", ".join(f"{name} worst {worst:.1f} ps, total {total:.1f} ps, "
                                               f"{failing} failing endpoints"
                                               for name, (worst, total, failing) in results.items()))
        figures.append(f"{mode} {corner} setup {results['setup'][0]:.0f}/{results['setup'][1]:.0f} "
                       f"hold {results['hold'][0]:.0f}/{results['hold'][1]:.0f}")
        for name, (worst, _, _) in results.items():
            if worst < 0:
                negative.append(f"{mode} {corner} {name}")

    text = "; ".join(figures) + " ps (worst/total)"
    if args.preview:
        what = f"preview of {args.preview[0]} and {args.preview[1]} without parasitics"
        if negative:
            print(f"flat_timing: FAIL, negative slack in {', '.join(negative)}; {what}; {text}")
        else:
            print(f"flat_timing: FAIL, {what}, not the final netlists; {text}")
        sys.exit(1)
    if negative:
        print(f"flat_timing: FAIL, negative slack in {', '.join(negative)}; {text}")
        sys.exit(1)
    print(f"flat_timing: PASS, both final netlists with their parasitics, one corner a session; {text}")


if __name__ == "__main__":
    main()
