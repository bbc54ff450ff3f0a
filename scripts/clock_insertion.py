#!/usr/bin/env python3
import argparse
import os
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import flat

INSERTION = 600.0
SKEW = 100.0
CORNERS = ("SS", "TT", "FF")
SECONDS = 3600


class CannotRun(Exception):
    pass


def level_session(level, database, corner, folder):
    output = os.path.join(folder, f"{level}_{corner}.txt")
    environment = dict(os.environ, DATABASE=database, CORNER=corner, OUTPUT=output,
                       SDC=f"constraints/{level}_func.sdc", SPEF="", EXTRA_LIBS="")
    if database.endswith("final.odb"):
        environment["SPEF"] = flat.find_spef(level, corner) or ""
    if level == "efe_top":
        view = f"build/efe_partition/efe_partition_{flat.CORNER_ROLES[corner]}.lib"
        if not os.path.exists(view):
            raise CannotRun(f"no timing view {view} of the partition")
        environment["EXTRA_LIBS"] = view
    if os.path.exists(output):
        os.remove(output)
    with open(output.replace(".txt", ".log"), "w") as log:
        result = subprocess.run(["openroad", "-threads", "3", "-exit", "-no_init", "scripts/clock_level.tcl"],
                                env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=SECONDS)
    if result.returncode or not os.path.exists(output):
        raise CannotRun(f"clock session of {database} at {corner} failed, see {output.replace('.txt', '.log')}")
    return output


def analyse(path):
    sinks = {}
    drivers = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "sink":
                pin, kind, early, late = words[1:5]
                sinks[pin] = (kind, None if early == "none" else (float(early) + float(late)) / 2)
            elif words[0] == "driver":
                drivers.setdefault(words[1], []).append(words[2])
    unclocked = [pin for pin, (_, time) in sinks.items() if time is None]
    timed = {pin: time for pin, (kind, time) in sinks.items() if time is not None and kind in ("register", "sram")}
    if not timed:
        raise CannotRun(f"{path} has no clocked register")
    latest = max(timed, key=timed.get)
    earliest = min(timed, key=timed.get)
    offsets = []
    for sram, registers in drivers.items():
        launch = [timed[pin] for pin in registers if pin in timed]
        if sram in timed and launch:
            offsets.append(timed[sram] - statistics.fmean(launch))
    return {"insertion": timed[latest], "latest": latest, "skew": timed[latest] - timed[earliest],
            "earliest": earliest, "sinks": len(timed), "srams": sum(1 for pin, (kind, _) in sinks.items()
                                                                    if kind == "sram"),
            "unclocked": unclocked, "offsets": offsets}


def judge(name, results, failures):
    """Insertion at SS, skew at every corner, and the SRAMs' offset from their launching registers."""
    slow = results["SS"]
    print(f"{name}: {slow['sinks']} clock pins ({slow['srams']} SRAM), insertion {slow['insertion']:.0f} ps at SS "
          f"({slow['latest']}), skew " + ", ".join(f"{results[c]['skew']:.0f} ps at {c}" for c in CORNERS))
    for corner in CORNERS:
        result = results[corner]
        if result["offsets"]:
            print(f"{name} {corner}: SRAM clock minus mean of its launching registers from "
                  f"{min(result['offsets']):.0f} to {max(result['offsets']):.0f} ps "
                  f"(mean {statistics.fmean(result['offsets']):.0f}, plan about -50)")
        if result["unclocked"]:
            failures.append(f"{name}: {len(result['unclocked'])} clock pins without a clock at {corner}, "
                            f"first {result['unclocked'][0]}")
        if result["skew"] > SKEW:
            failures.append(f"{name}: skew {result['skew']:.0f} ps at {corner} over {SKEW:.0f} "
                            f"(latest {result['latest']}, earliest {result['earliest']})")
    if slow["insertion"] > INSERTION:
        failures.append(f"{name}: insertion {slow['insertion']:.0f} ps at SS over {INSERTION:.0f} "
                        f"(latest {slow['latest']})")
    return f"{name} {slow['insertion']:.0f} ps / " + "/".join(f"{results[c]['skew']:.0f}" for c in CORNERS) + " ps"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-db", default="build/efe_partition/final.odb")
    parser.add_argument("--top-db", default="build/efe_top/final.odb")
    parser.add_argument("--levels-only", action="store_true", help="leave out the flat sessions")
    parser.add_argument("--out", default="build/checks/clock")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    failures = []
    missing = []
    figures = []

    jobs = {}
    with ThreadPoolExecutor(max_workers=3) as pool:
        for level, database in (("efe_partition", args.partition_db), ("efe_top", args.top_db)):
            if not os.path.exists(database):
                missing.append(f"no database {database}")
                continue
            for corner in CORNERS:
                jobs[level, corner] = pool.submit(level_session, level, database, corner, args.out)
        for level in ("efe_partition", "efe_top"):
            if (level, "SS") not in jobs:
                continue
            try:
                results = {corner: analyse(jobs[level, corner].result()) for corner in CORNERS}
                figures.append(judge(level, results, failures))
            except (CannotRun, subprocess.TimeoutExpired) as error:
                missing.append(str(error))

    if not args.levels_only:
        try:
            design = flat.inputs(None)
            results = {corner: analyse(flat.session("func", corner, design, "build/checks/flat") + ".clock.txt")
                       for corner in CORNERS}
            figures.append(judge("flat", results, failures))
        except (flat.CannotRun, CannotRun) as error:
            missing.append(f"flat: {error}")

    text = "; ".join(figures + [f"insertion at SS / skew at {'/'.join(CORNERS)} against {INSERTION:.0f} / {SKEW:.0f} ps"])
    reasons = failures + [f"cannot run: {item}" for item in missing]
    if reasons:
        print(f"clock_insertion: FAIL, {'; '.join(reasons)}; {text}")
        sys.exit(1)
    print(f"clock_insertion: PASS, {text}")


if __name__ == "__main__":
    main()
