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
THREADS = os.environ.get("THREADS", "3")
# the pins whose activity OpenSTA cannot derive: flop and clock gate outputs, SRAM read data
STATE_PINS = ("QN", "Q", "GCLK", "rd_out", "rdata_out")


class CannotRun(Exception):
    pass


def window(binary, test, figures_of, out, reuse=False):
    """The test's window from a first run, then a second run that writes SAIF over that window alone."""
    saif = os.path.join(out, f"{figures_of}.saif")
    first = os.path.join(out, f"{figures_of}.log")
    names = WINDOWS[test]
    if reuse and all(os.path.exists(path) and os.path.getmtime(path) > os.path.getmtime(binary) for path in (first, saif)):
        with open(first) as handle:
            figures = dict(re.findall(r"^FIGURE (\w+) ([\d.]+)", handle.read(), re.M))
        return saif, *(float(figures[name]) for name in names)
    text, seconds = netlist_bench.run(binary, [f"+test={test}"], first)
    if "BENCH PASS" not in text:
        raise CannotRun(f"test={test} did not pass on the netlists, see {out}/{figures_of}.log")
    figures = dict(re.findall(r"^FIGURE (\w+) ([\d.]+)", text, re.M))
    if not all(name in figures for name in names):
        raise CannotRun(f"test={test} printed no {' or '.join(names)}")
    start, end = (float(figures[name]) for name in names)
    text, more = netlist_bench.run(binary, [f"+test={test}", f"+saif={saif}", f"+start_ns={start}", f"+end_ns={end}"],
                                   os.path.join(out, f"{figures_of}_saif.log"))
    if "POWER WINDOW to" not in text or not os.path.exists(saif) or os.path.getsize(saif) == 0:
        raise CannotRun(f"test={test} wrote no activity, see {out}/{figures_of}_saif.log")
    print(f"{figures_of}: test={test} from {start:.0f} to {end:.0f} ns, {seconds + more:.0f} s of simulation")
    return saif, start, end


def scope_nets(saif, scopes):
    """{scope: {net: (T1, TC)}} for the scopes asked and the cells right below them, names without
    escapes. Verilator traces no name that begins with an underscore, so Yosys's own nets and cells
    (_012345_) are missing: their pins are left to OpenSTA, which propagates activity through them."""
    found = {scope: {} for scope in scopes}
    stack = []
    entry = re.compile(r"\((\S+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)\)")
    with open(saif) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                stack.append(text[10:].replace("\\", ""))
            elif text == "(NET":
                stack.append(None)
            elif text == ")":
                if stack:
                    stack.pop()
            elif stack and stack[-1] is None:
                scope = tuple(stack[:-1])
                if scope in scopes or scope[:-1] in scopes:
                    match = entry.match(text)
                    if match:
                        found.setdefault(scope, {})[match.group(1).replace("\\", "")] = (int(match.group(2)),
                                                                                           int(match.group(3)))
    return found


def netlist_cells(path, module):
    """Ports and [(instance, {pin: net})] of one module, bus pins split into bits, names without escapes."""
    with open(path) as handle:
        body = re.search(rf"^module {module}\b.*?^endmodule", handle.read(), re.M | re.S)
    if not body:
        raise CannotRun(f"{path} has no module {module}")
    body = body.group(0)
    ports = set()
    for high, low, name in re.findall(r"^\s*(?:input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body, re.M):
        ports.update([name] if not high else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)])
    cells = []
    for name, connections in re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections):
            nets = [part.strip().replace("\\", "").replace(" ", "") for part in net.strip(" {}\n").split(",")]
            for bit, part in enumerate(reversed(nets)):
                if part and "'" not in part:
                    pins[pin if len(nets) == 1 and "{" not in net else f"{pin}[{bit}]"] = part
        cells.append((name.lstrip("\\"), pins))
    return ports, cells


def pin_saif(raw, start, end, copies, target):
    """A SAIF that OpenSTA reads: every cell pin of both levels under its own instance, with its net's
    high time and toggles over the window; the window's duration in place of the run's."""
    window = round((end - start) * 1000)
    root = tuple(BENCH_ROOT.split("/"))
    nets = scope_nets(raw, [root] + [root + (copy,) for copy in copies])
    top_ports, top_cells = netlist_cells(netlist_bench.TOP_NETLIST, "efe_top")
    part_ports, part_cells = netlist_cells(netlist_bench.PARTITION_NETLIST, "efe_partition")
    counts = {level: {"all": [0, 0], "state": [0, 0]} for level in ("efe_top", "efe_partition")}

    def entry(name, values):
        high, toggles = values
        pin = name.replace("[", "\\[").replace("]", "\\]")
        return f"({pin} (T0 {window - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))\n"

    def level(handle, ports, cells, scope, name, kind):
        # a net that Verilator left out is still seen on the pins of any traced cell that it reaches
        for cell, pins in cells:
            own = nets.get(scope + (cell,), {})
            for pin, net in pins.items():
                if pin in own:
                    nets[scope].setdefault(net, own[pin])
        handle.write(f"(INSTANCE {name}\n(NET\n")
        handle.writelines(entry(port, nets[scope][port]) for port in sorted(ports) if port in nets[scope])
        handle.write(")\n")
        for cell, pins in cells:
            if cell in copies:
                continue
            known = {pin: nets[scope][net] for pin, net in pins.items() if net in nets[scope]}
            # a cell's own scope names its pins; a flop's QN is its state IQN
            own = nets.get(scope + (cell,), {})
            known.update({pin: own.get(pin, own.get("IQN")) for pin in pins if pin in own or pin == "QN" and "IQN" in own})
            counts[kind]["all"][0] += len(known)
            counts[kind]["all"][1] += len(pins)
            state = [pin for pin in pins if pin.split("[")[0] in STATE_PINS]
            counts[kind]["state"][0] += sum(pin in known for pin in state)
            counts[kind]["state"][1] += len(state)
            if known:
                handle.write(f"(INSTANCE {cell}\n(NET\n" + "".join(entry(pin, value) for pin, value in known.items())
                             + ")\n)\n")

    with open(target, "w") as handle:
        handle.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(TIMESCALE 1ps)\n(DURATION {window})\n')
        for name in root[:-1]:
            handle.write(f"(INSTANCE {name}\n")
        level(handle, top_ports, top_cells, root, root[-1], "efe_top")
        for copy in copies:
            level(handle, part_ports, part_cells, root + (copy,), copy, "efe_partition")
            handle.write(")\n")
        handle.write(")\n" * len(root) + ")\n")
    return {(level, group): known / every for level, groups in counts.items() for group, (known, every) in groups.items()}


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
        result = subprocess.run(["openroad", "-threads", THREADS, "-exit", "-no_init", "scripts/gate_power.tcl"],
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
    parser.add_argument("--bench", help="a bench already built on the same netlists, in place of a new build")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    try:
        if args.bench:
            binary = args.bench
        else:
            binary, _ = netlist_bench.build("build/checks/netlist_flat", hierarchical=False)
        windows = {name: window(binary, args.idle_test if name == "idle" else "peak", name, args.out, args.reuse)
                   for name in WINDOWS}
        copies = copies_of(netlist_bench.TOP_NETLIST)
        saifs = {}
        state = {}
        for name, (raw, start, end) in windows.items():
            saif = os.path.join(args.out, f"{name}_pins.saif")
            shares = pin_saif(raw, start, end, copies, saif)
            saifs[name] = (saif, start, end)
            state[name] = min(share for (level, group), share in shares.items() if group == "state")
            print(f"{name}: {saif}, " + ", ".join(f"{level} {100 * shares[level, 'all']:.1f}% of cell pins and "
                                                  f"{100 * shares[level, 'state']:.1f}% of register outputs"
                                                  for level in ("efe_top", "efe_partition"))
                  + " from the SAIF, the rest propagated by OpenSTA")
        part_runs = [(saifs[name][0], f"{BENCH_ROOT}/{copy}") for name in WINDOWS for copy in copies]
        top_runs = [(saifs[name][0], BENCH_ROOT) for name in WINDOWS]
        part_power, part_db = level_power("efe_partition", part_runs, args.out)
        top_power, top_db = level_power("efe_top", top_runs, args.out)
    except (CannotRun, netlist_bench.CannotRun, subprocess.CalledProcessError, subprocess.TimeoutExpired) as error:
        print(f"gate_power: FAIL, cannot run: {error}")
        sys.exit(1)

    chip = {}
    for name in WINDOWS:
        saif = saifs[name][0]
        parts = [part_power[f"{saif},{BENCH_ROOT}/{copy}"][0] for copy in copies]
        top = top_power[f"{saif},{BENCH_ROOT}"][0]
        chip[name] = top + sum(parts)
        print(f"{name}: top {top * 1e3:.2f} mW, partitions " + " ".join(f"{power * 1e3:.2f}" for power in parts)
              + f" mW, chip {chip[name] * 1e3:.2f} mW of standard cells at the typical corner")
    ratio = 100.0 * chip["idle"] / chip["peak"]
    least = min(state.values())
    spefs = ", ".join(f"{level} {flat.find_spef(level, 'TT')}" for level in ("efe_partition", "efe_top"))
    text = (f"idle {chip['idle'] * 1e3:.1f} mW over peak {chip['peak'] * 1e3:.1f} mW = {ratio:.1f}% over the chip "
            f"(top and {len(copies)} partitions, macros left out); limit {LIMIT:.0f}%; gate-level activity of "
            f"test={args.idle_test} ({saifs['idle'][1]:.0f} to {saifs['idle'][2]:.0f} ns) and test=peak "
            f"({saifs['peak'][1]:.0f} to {saifs['peak'][2]:.0f} ns) on {netlist_bench.describe()}, bench {binary}; "
            f"{100 * least:.1f}% of register outputs at least from the SAIF; {part_db} and {top_db} with the "
            f"parasitics {spefs}; estimate: the SRAMs' read data come from their behavioural models")
    if least < 0.99:
        print(f"gate_power: FAIL, only {100 * least:.1f}% of register outputs annotated; {text}")
        sys.exit(1)
    if ratio > LIMIT:
        print(f"gate_power: FAIL, {text}")
        sys.exit(1)
    print(f"gate_power: PASS, {text}")


if __name__ == "__main__":
    main()
