#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

import flat

LIMIT = 15.0
SHARED = "build/checks/power"
TREE_STAGES = ("final.odb", "3_cts.odb")
SECONDS = 3600
BENCH_SOURCES = ["tb/models/efe_sram_fault.sv", "tb/models/fakeram7_64x256.sv", "tb/models/fakeregfile_128x64.sv"]
WINDOWS = {"idle": ("idle_start_ns", "idle_end_ns"), "peak": ("peak_start_ns", "peak_end_ns")}
FLOP_OUTPUT = {"SDFH": "QN", "SDFL": "QN", "DFFHQN": "QN", "DFFLQN": "QN", "DFFASRHQN": "QN", "DFFHQx": "Q",
               "DFFLQx": "Q"}
MACRO_OUTPUTS = {"fakeram7_64x256": ("rd_out", 256), "fakeregfile_128x64": ("rdata_out", 64)}
PARTITION_OUTPUTS = {"rpt_start": 1, "rpt_valid": 1, "rpt_data": 64, "bist_done": 1, "bist_fail": 8, "scan_out": 4}


class CannotRun(Exception):
    pass


def build_bench(out):
    """The testbench under a wrapper that writes SAIF over one window, built with Verilator."""
    binary = os.path.join(out, "obj", "bench")
    models = os.path.join(out, "cells.v")
    rtl = sorted(os.path.join("rtl", name) for name in os.listdir("rtl") if name.endswith(".v"))
    sources = BENCH_SOURCES + rtl + ["tb/efe_tb_pkg.sv", "tb/efe_tb.sv", "tb/efe_power_tb.sv"]
    if os.path.exists(binary) and all(os.path.getmtime(binary) > os.path.getmtime(path) for path in sources):
        return binary
    # the clock gate's model, from the models of the shift simulation
    subprocess.run([sys.executable, "scripts/cell_models.py", models, "rtl/efe_clock_gate.v"], check=True)
    command = ["verilator", "--binary", "--timing", "--trace-saif", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "3",
               "--top-module", "efe_power_tb", "-Mdir", os.path.join(out, "obj"), "-o", "bench", models] + sources
    with open(os.path.join(out, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=SECONDS)
    if result.returncode:
        raise CannotRun(f"bench build failed, see {out}/build.log")
    return binary


def run_window(binary, test, out):
    """Find the test's window, then run it again writing SAIF over that window alone."""
    first = subprocess.run([binary, f"+test={test}"], capture_output=True, text=True, timeout=SECONDS)
    if "BENCH PASS" not in first.stdout:
        raise CannotRun(f"test={test} did not pass: {first.stdout.strip().splitlines()[-1:]}")
    figures = dict(re.findall(r"^FIGURE (\w+) ([\d.]+)", first.stdout, re.M))
    start, end = (float(figures[name]) for name in WINDOWS[test])
    saif = os.path.join(out, f"{test}.saif")
    second = subprocess.run([binary, f"+test={test}", f"+saif={saif}", f"+start_ns={start}", f"+end_ns={end}"],
                            capture_output=True, text=True, timeout=SECONDS)
    if "POWER WINDOW to" not in second.stdout or not os.path.exists(saif):
        raise CannotRun(f"test={test} wrote no activity")
    return saif, start, end


def read_saif(path, window_ps):
    """{scope tuple: {net: (transitions per ps, duty)}} under the bench's dut."""
    scopes = {}
    stack = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                stack.append(text[10:].replace("\\", ""))
            elif text.startswith("(NET"):
                stack.append(None)
            elif text == ")":
                if stack:
                    stack.pop()
            elif text.startswith("(") and stack and stack[-1] is None:
                match = re.match(r"\((\S+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)\)", text)
                if match:
                    scope = tuple(name for name in stack if name)
                    net = match.group(1).replace("\\", "")
                    scopes.setdefault(scope, {})[net] = (int(match.group(3)) / window_ps,
                                                         min(1.0, int(match.group(2)) / window_ps))
    return scopes


def netlist_instances(path, module):
    """Instances and input ports of one module of a netlist."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^module {module}\b.*?^endmodule", text, re.M | re.S)
    if not match:
        raise CannotRun(f"{path} has no module {module}")
    body = match.group(0)
    inputs = [(name, int(high) - int(low) + 1 if high else 1)
              for high, low, name in re.findall(r"^\s*input\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body, re.M)]
    cells = re.findall(r"^\s+(\w+)\s+(\\\S+|\S+)\s+\(", body, re.M)
    return cells, inputs


def label(copy):
    return re.sub(r"\W+", "_", copy).strip("_")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def annotation(netlist, inputs, scopes, root, target):
    """set_power_activity for register outputs, clock gate enables, macro outputs and input ports."""
    lines = []
    mapped = flops = 0
    for master, name in netlist:
        name = name.lstrip("\\")
        stem = master.split("_ASAP7")[0]
        output = next((pin for prefix, pin in FLOP_OUTPUT.items() if stem.startswith(prefix)), None)
        if output:
            flops += 1
            register = re.sub(r"\$.*$", "", name)
            parts = register.split(".")
            found = scopes.get(root + tuple(parts[:-1]), {}).get(parts[-1])
            if found:
                mapped += 1
                activity, duty = found
                if output == "QN":
                    duty = 1.0 - duty
                lines.append(f"set_power_activity -pins [get_pins {{{escaped(name)}/{output}}}] "
                             f"-density {activity:.4e} -duty {duty:.6f}")
        elif stem.startswith("ICG") and name.endswith(".u_icg"):
            gate = re.sub(r"^clone_\d+_", "", name[:-len(".u_icg")])
            found = scopes.get(root + tuple(gate.split(".")), {}).get("enable")
            if found:
                lines.append(f"set_power_activity -pins [get_pins {{{escaped(name)}/ENA}}] "
                             f"-density {found[0]:.4e} -duty {found[1]:.6f}")
        elif master in MACRO_OUTPUTS:
            port, width = MACRO_OUTPUTS[master]
            nets = scopes.get(root + tuple(name.split(".")), {})
            for bit in range(width):
                if f"{port}[{bit}]" in nets:
                    activity, duty = nets[f"{port}[{bit}]"]
                    lines.append(f"set_power_activity -pins [get_pins {{{escaped(name)}/{port}[{bit}]}}] "
                                 f"-density {activity:.4e} -duty {duty:.6f}")
        elif master == "efe_partition":
            nets = scopes.get(root + tuple(name.split(".")), {})
            for port, width in PARTITION_OUTPUTS.items():
                for bit in range(width):
                    key = port if width == 1 else f"{port}[{bit}]"
                    if key in nets:
                        pin = port if width == 1 else f"{port}[{bit}]"
                        lines.append(f"set_power_activity -pins [get_pins {{{escaped(name)}/{pin}}}] "
                                     f"-density {nets[key][0]:.4e} -duty {nets[key][1]:.6f}")

    # input ports of the level as the RTL sees them; clocks keep their own activity
    nets = scopes.get(root, {})
    for port, width in inputs:
        if port in ("clk", "scan_clk"):
            continue
        for bit in range(width):
            key = port if width == 1 else f"{port}[{bit}]"
            if key in nets:
                lines.append(f"set_power_activity -input_ports [get_ports {{{key}}}] "
                             f"-density {nets[key][0]:.4e} -duty {nets[key][1]:.6f}")
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return mapped, flops


def netlist_of(folder, out, level, database=None):
    """Power needs a clock tree: the final database, else the one after clock tree synthesis."""
    if not database:
        found = [os.path.join(folder, name) for name in TREE_STAGES if os.path.exists(os.path.join(folder, name))]
        if not found:
            raise CannotRun(f"no database with a clock tree in {folder} ({' or '.join(TREE_STAGES)})")
        database = found[0]
    final = os.path.join(folder, "final.v")
    if database.endswith("final.odb") and os.path.exists(final):
        return database, final
    netlist = os.path.join(out, f"{level}_{os.path.basename(database)[:-4]}.v")
    if not os.path.exists(netlist) or os.path.getmtime(netlist) < os.path.getmtime(database):
        subprocess.run(["openroad", "-threads", "3", "-exit", "-no_init", "scripts/write_netlist.tcl"],
                       env=dict(os.environ, DATABASE=database, NETLIST=netlist), capture_output=True, check=True)
    return database, netlist


def level_power(level, database, activities, out):
    environment = dict(os.environ, DATABASE=database, SDC=f"constraints/{level}_func.sdc", SPEF="",
                       EXTRA_LIBS="", ACTIVITIES=" ".join(activities))
    if database.endswith("final.odb"):
        environment["SPEF"] = flat.find_spef(level, "TT") or ""
    if level == "efe_top":
        environment["EXTRA_LIBS"] = "build/efe_partition/efe_partition_typical.lib"
    with open(os.path.join(out, f"{level}_power.log"), "w") as log:
        result = subprocess.run(["openroad", "-threads", "3", "-exit", "-no_init", "scripts/idle_power.tcl"],
                                env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=SECONDS)
    with open(os.path.join(out, f"{level}_power.log")) as log:
        text = log.read()
    rows = re.findall(r"^power (\S+) (.*)$", text, re.M)
    if result.returncode or len(rows) != len(activities):
        raise CannotRun(f"power of {database} failed, see {out}/{level}_power.log")
    if re.search(r"WARNING STA-036\d\].* not found", text):
        raise CannotRun(f"activity names that {database} lacks, see {out}/{level}_power.log")
    powers = {}
    for activity, values in rows:
        sequential, combinational, clock, macro, pad, total = (float(value) for value in values.split())
        powers[activity] = total - macro - pad
    return powers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", default="build/efe_partition")
    parser.add_argument("--top", default="build/efe_top")
    parser.add_argument("--out", default="build/checks/power")
    parser.add_argument("--idle-test", default="idle", help="the bench run whose window counts as idle")
    parser.add_argument("--partition-db", help="in place of final.odb or 3_cts.odb")
    parser.add_argument("--top-db")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    try:
        part_db, part_netlist = netlist_of(args.partition, SHARED, "efe_partition", args.partition_db)
        top_db, top_netlist = netlist_of(args.top, SHARED, "efe_top", args.top_db)
        binary = build_bench(SHARED)
        windows = {"idle": run_window(binary, args.idle_test, args.out), "peak": run_window(binary, "peak", args.out)}
        part_cells, part_inputs = netlist_instances(part_netlist, "efe_partition")
        top_cells, top_inputs = netlist_instances(top_netlist, "efe_top")
        copies = [name.lstrip("\\") for master, name in top_cells if master == "efe_partition"]
        if not copies:
            raise CannotRun(f"{top_netlist} places no efe_partition")

        part_files, top_files = [], []
        coverage = {}
        for test, (saif, start, end) in windows.items():
            scopes = read_saif(saif, (end - start) * 1000.0)
            root = ("efe_power_tb", "bench", "dut")
            target = os.path.join(args.out, f"efe_top_{test}.tcl")
            coverage["top"] = annotation(top_cells, top_inputs, scopes, root, target)
            top_files.append(target)
            for copy in copies:
                target = os.path.join(args.out, f"efe_partition_{label(copy)}_{test}.tcl")
                coverage["partition"] = annotation(part_cells, part_inputs, scopes, root + tuple(copy.split(".")),
                                                   target)
                part_files.append(target)
        part_power = level_power("efe_partition", part_db, part_files, args.out)
        top_power = level_power("efe_top", top_db, top_files, args.out)
    except (CannotRun, subprocess.CalledProcessError, subprocess.TimeoutExpired) as error:
        print(f"idle_power: FAIL, cannot run: {error}")
        sys.exit(1)

    chip = {}
    for test in WINDOWS:
        parts = [part_power[os.path.join(args.out, f"efe_partition_{label(copy)}_{test}.tcl")]
                 for copy in copies]
        top = top_power[os.path.join(args.out, f"efe_top_{test}.tcl")]
        chip[test] = top + sum(parts)
        print(f"{test}: top {top * 1e3:.2f} mW, partitions " + " ".join(f"{p * 1e3:.2f}" for p in parts)
              + f" mW, chip {chip[test] * 1e3:.2f} mW (standard cells, typical corner)")
    ratio = 100.0 * chip["idle"] / chip["peak"]
    mapped = ", ".join(f"{level} {m} of {n} registers" for level, (m, n) in coverage.items())
    text = (f"idle {chip['idle'] * 1e3:.1f} mW over peak {chip['peak'] * 1e3:.1f} mW = {ratio:.1f}% over the chip "
            f"(top and {len(copies)} partitions, {os.path.basename(part_db)} and {os.path.basename(top_db)}); limit "
            f"{LIMIT:.0f}%; estimate: RTL activity of test=idle and test=peak mapped by register name ({mapped}) "
            "and propagated through the logic by OpenSTA")
    if ratio > LIMIT:
        print(f"idle_power: FAIL, {text}")
        sys.exit(1)
    print(f"idle_power: PASS, {text}")


if __name__ == "__main__":
    main()
