#!/usr/bin/env python3
import argparse
import os
import re
import sys

from census import CannotRun, census, latest_database, netlist_census

LIMIT = 32.0


def share(slvt, cells):
    return 100.0 * slvt / cells if cells else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", default="build/efe_partition")
    parser.add_argument("--top", default="build/efe_top")
    args = parser.parse_args()
    figures = []
    over = []
    missing = []

    part = None
    try:
        database = latest_database(args.partition)
        part = census(database)
        part_share = share(part["slvt"], part["cells"])
        figures.append(f"partition {part_share:.1f}% ({part['slvt']:.0f} of {part['cells']:.0f}, "
                       f"{os.path.basename(database)})")
        if part_share > LIMIT:
            over.append("partition")
    except CannotRun as error:
        missing.append(str(error))

    top = None
    try:
        top_database = latest_database(args.top)
        top = census(top_database)
        top_share = share(top["slvt"], top["cells"])
        figures.append(f"top {top_share:.1f}% ({top['slvt']:.0f} of {top['cells']:.0f}, "
                       f"{os.path.basename(top_database)})")
        if top_share > LIMIT:
            over.append("top")
        if not top["partitions"]:
            missing.append(f"{top_database} places no efe_partition")
    except CannotRun as error:
        missing.append(str(error))

    if part and top and top["partitions"]:
        copies = int(top["partitions"])
        whole_slvt = top["slvt"] + copies * part["slvt"]
        whole_cells = top["cells"] + copies * part["cells"]
        whole = share(whole_slvt, whole_cells)
        figures.append(f"whole design with {copies} partitions {whole:.1f}% ({whole_slvt:.0f} of {whole_cells:.0f})")
        if whole > LIMIT:
            over.append("whole design")
    elif part and not top and os.path.exists(os.path.join(args.top, "synth.v")):
        netlist = os.path.join(args.top, "synth.v")
        with open(netlist) as handle:
            copies = len(re.findall(r"^\s+efe_partition\s", handle.read(), re.M))
        own = netlist_census(netlist)
        whole = share(own["slvt"] + copies * part["slvt"], own["cells"] + copies * part["cells"])
        figures.append(f"preview from the top's synthesis netlist: top {share(own['slvt'], own['cells']):.1f}% "
                       f"({own['slvt']} of {own['cells']}), whole design with {copies} partitions {whole:.1f}%")

    text = "; ".join(figures) + f"; limit {LIMIT:.0f}%"
    reasons = ([f"over the limit in {', '.join(over)}"] if over else []) + [f"cannot run: {m}" for m in missing]
    if reasons:
        print(f"slvt_share: FAIL, {'; '.join(reasons)}; {text}")
        sys.exit(1)
    print(f"slvt_share: PASS, {text}")


if __name__ == "__main__":
    main()
