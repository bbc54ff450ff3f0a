#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

import flat
import netlist_bench

LIMIT = 15.0
SECONDS = 5400
WINDOWS = {"idle": ("idle_start_ns", "idle_end_ns"), "peak": ("peak_start_ns", "peak_end_ns")}
BENCH_ROOT = "efe_power_tb/bench/dut"


class CannotRun(Exception):
    pass


def window(binary, test, figures_of, out, reuse=False):
    """The test's window from a first run, then a second run that writes SAIF over that window alone."""
    saif = os.path.join(out, f"{figures_of}.saif")
    first = os.path.join(out, f"{figures_of}.log")
    if reuse and all(os.path.exists(path) and os.path.getmtime(path) > os.path.getmtime(binary) for path in (first, saif)):
        with open(first) as handle:
            figures = dict(re.findall(r"^FIGURE (\w+) ([\d.]+)", handle.read(), re.M))
        start, end = (float(figures[name]) for name in WINDOWS[figures_of])
        window_duration(saif, start, end)
        return saif, start, end
    text, seconds = netlist_bench.run(binary, [f"+test={test}"], first)
    if "BENCH PASS" not in text:
        raise CannotRun(f"test={test} did not pass on the netlists, see {out}/{figures_of}.log")
    figures = dict(re.findall(r"^FIGURE (\w+) ([\d.]+)", text, re.M))
    names = WINDOWS[figures_of if figures_of in WINDOWS else test]
    if not all(name in figures for name in names):
        raise CannotRun(f"test={test} printed no {' or '.join(names)}")
    start, end = (float(figures[name]) for name in names)
    text, more = netlist_bench.run(binary, [f"+test={test}", f"+saif={saif}", f"+start_ns={start}", f"+end_ns={end}"],
                                   os.path.join(out, f"{figures_of}_saif.log"))
    if "POWER WINDOW to" not in text or not os.path.exists(saif) or os.path.getsize(saif) == 0:
        raise CannotRun(f"test={test} wrote no activity, see {out}/{figures_of}_saif.log")
    window_duration(saif, start, end)
    print(f"{figures_of}: test={test} from {start:.0f} to {end:.0f} ns, {seconds + more:.0f} s of simulation")
    return saif, start, end


def window_duration(saif, start, end):
    """Verilator counts toggles and high time from the dump's start but gives the run's whole time as the
    duration, so the duration is set to the window's, or every density would come out too low. Nets named
    after RTL functions (a '$', ':' or '/' in the name) stop OpenSTA's reader; they are dropped, since every
    cell pin has its own entry in the cell's scope."""
    with open(saif) as handle:
        lines = handle.readlines()
    window = round((end - start) * 1000)
    kept = []
    found = False
    for line in lines:
        if line.startswith("(DURATION"):
            line = f"(DURATION {window})\n"
            found = True
        elif line.lstrip().startswith("(") and re.search(r"[$:/]", line.split(" (T0")[0]):
            continue
        kept.append(line)
    if not found:
        raise CannotRun(f"{saif} has no DURATION")

    # OpenSTA's reader wants a scope's nets ahead of its instances, and Verilator writes some after them
    head = []
    root = {"nets": [], "children": [], "line": None}
    stack = []
    in_nets = False
    for line in kept:
        text = line.strip()
        if text.startswith("(INSTANCE"):
            node = {"nets": [], "children": [], "line": line}
            (stack[-1]["children"] if stack else root["children"]).append(node)
            stack.append(node)
        elif text == "(NET":
            in_nets = True
        elif text == ")":
            if in_nets:
                in_nets = False
            elif stack:
                stack.pop()
            else:
                head.append(line)
        elif in_nets:
            stack[-1]["nets"].append(line)
        elif not stack:
            head.append(line)

    def write(node, handle):
        handle.write(node["line"])
        if node["nets"]:
            handle.write("(NET\n")
            handle.writelines(node["nets"])
            handle.write(")\n")
        for child in node["children"]:
            write(child, handle)
        handle.write(")\n")

    with open(saif, "w") as handle:
        handle.writelines(line for line in head if line.strip() != ")")
        for child in root["children"]:
            write(child, handle)
        handle.write(")\n")


def copies_of(netlist):
    with open(netlist) as handle:
        return [name.lstrip("\\") for name in re.findall(r"^\s+efe_partition\s+(\S+)\s", handle.read(), re.M)]


def level_power(level, runs, out):
    """Standard-cell power and annotated share of pins for each (saif, scope) run of one level."""
    database = os.path.join("build", level, "final.odb")
    if not os.path.exists(database):
        raise CannotRun(f"no {database}")
    spef = flat.find_spef(level, "TT")
    if not spef:
        raise CannotRun(f"no typical parasitics of {level}")
    environment = dict(os.environ, DATABASE=database, SDC=f"constraints/{level}_func.sdc", SPEF=spef,
                       EXTRA_LIBS="build/efe_partition/efe_partition_typical.lib" if level == "efe_top" else "",
                       RUNS=" ".join(f"{saif},{scope}" for saif, scope in runs))
    log = os.path.join(out, f"{level}_power.log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-threads", "3", "-exit", "-no_init", "scripts/gate_power.tcl"],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=SECONDS)
    with open(log) as handle:
        text = handle.read()
    rows = re.findall(r"^power (\S+) (.*)$", text, re.M)
    if result.returncode or len(rows) != len(runs):
        raise CannotRun(f"power of {database} failed, see {log}")
    results = {}
    for run, values in rows:
        sequential, combinational, clock, macro, pad, total = (float(value) for value in values.split())
        counts = re.findall(rf"^annotation {re.escape(run)}\s+(\w+)\s+(\d+)\s*$", text, re.M)
        if not counts:
            raise CannotRun(f"no activity annotation for {run}, see {log}")
        every = sum(int(count) for _, count in counts)
        hit = sum(int(count) for source, count in counts if source != "unannotated")
        results[run] = (total - macro - pad, hit / every if every else 0.0)
    return results, database


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/checks/gate_power")
    parser.add_argument("--idle-test", default="idle", help="the bench run whose window counts as idle")
    parser.add_argument("--reuse", action="store_true", help="take the windows' SAIF of an earlier run")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    try:
        binary, _ = netlist_bench.build("build/checks/netlist_flat", hierarchical=False)
        saifs = {name: window(binary, args.idle_test if name == "idle" else "peak", name, args.out, args.reuse)
                 for name in WINDOWS}
        copies = copies_of(netlist_bench.TOP_NETLIST)
        part_runs = [(saifs[name][0], f"{BENCH_ROOT}/{copy}") for name in WINDOWS for copy in copies]
        top_runs = [(saifs[name][0], BENCH_ROOT) for name in WINDOWS]
        part_power, part_db = level_power("efe_partition", part_runs, args.out)
        top_power, top_db = level_power("efe_top", top_runs, args.out)
    except (CannotRun, netlist_bench.CannotRun, subprocess.CalledProcessError, subprocess.TimeoutExpired) as error:
        print(f"gate_power: FAIL, cannot run: {error}")
        sys.exit(1)

    chip = {}
    least = 1.0
    for name in WINDOWS:
        saif = saifs[name][0]
        parts = [part_power[f"{saif},{BENCH_ROOT}/{copy}"] for copy in copies]
        top = top_power[f"{saif},{BENCH_ROOT}"]
        chip[name] = top[0] + sum(power for power, _ in parts)
        least = min([least, top[1]] + [share for _, share in parts])
        print(f"{name}: top {top[0] * 1e3:.2f} mW ({100 * top[1]:.1f}% of pins annotated), partitions "
              + " ".join(f"{power * 1e3:.2f}" for power, _ in parts)
              + f" mW ({100 * min(share for _, share in parts):.1f}% of pins annotated at least), "
              f"chip {chip[name] * 1e3:.2f} mW of standard cells at the typical corner")
    ratio = 100.0 * chip["idle"] / chip["peak"]
    text = (f"idle {chip['idle'] * 1e3:.1f} mW over peak {chip['peak'] * 1e3:.1f} mW = {ratio:.1f}% over the chip "
            f"(top and {len(copies)} partitions, macros left out); limit {LIMIT:.0f}%; gate-level activity of "
            f"test={args.idle_test} and test=peak on {netlist_bench.describe()}, SAIF from Verilator over each "
            f"window, at least {100 * least:.1f}% of pins annotated; {os.path.basename(part_db)} and "
            f"{os.path.basename(top_db)} with their typical parasitics; estimate: the SRAMs' read data come from "
            "their behavioural models")
    if least < 0.95:
        print(f"gate_power: FAIL, only {100 * least:.1f}% of pins annotated; {text}")
        sys.exit(1)
    if ratio > LIMIT:
        print(f"gate_power: FAIL, {text}")
        sys.exit(1)
    print(f"gate_power: PASS, {text}")


if __name__ == "__main__":
    main()
