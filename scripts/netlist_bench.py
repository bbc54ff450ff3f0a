#!/usr/bin/env python3
import hashlib
import os
import re
import shutil
import signal
import subprocess
import sys
import time

BUILD_SECONDS = 5400
RUN_SECONDS = 5400
PARTITION_NETLIST = "build/efe_partition/final.v"
TOP_NETLIST = "build/efe_top/final.v"
MACRO_MODELS = ["tb/models/efe_sram_fault.sv", "tb/models/fakeram7_64x256.sv", "tb/models/fakeregfile_128x64.sv"]
BENCH = ["tb/efe_tb_pkg.sv", "tb/efe_tb.sv", "tb/efe_power_tb.sv"]


class CannotRun(Exception):
    pass


def netlists():
    for path in (PARTITION_NETLIST, TOP_NETLIST):
        if not os.path.exists(path):
            raise CannotRun(f"no final netlist {path}")
    with open(TOP_NETLIST) as handle:
        copies = len(re.findall(r"^\s+efe_partition\s", handle.read(), re.M))
    if copies == 0:
        raise CannotRun(f"{TOP_NETLIST} places no efe_partition")
    return [PARTITION_NETLIST, TOP_NETLIST], copies


def stamp(path):
    """A file by its time and the head of its checksum, since a rebuild keeps the name."""
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    return time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(path))) + f", md5 {digest.hexdigest()[:8]}"


def describe():
    """The databases that a result rests on, by file and time."""
    return ", ".join(f"{path} ({stamp(path)})" for path in (PARTITION_NETLIST, TOP_NETLIST))


def build(out, hierarchical=True):
    """The bench on the final netlists of both levels, built once for every run. Verilator's SAIF writer
    stops on an assertion in a hierarchical model, so the build for activity inlines every partition copy."""
    sources, copies = netlists()
    binary = os.path.join(out, "obj", "bench")
    inputs = sources + MACRO_MODELS + BENCH + ["scripts/cell_models.py"]
    if os.path.exists(binary) and all(os.path.getmtime(binary) > os.path.getmtime(path) for path in inputs):
        return binary, copies
    os.makedirs(out, exist_ok=True)
    models = os.path.join(out, "cells.v")
    subprocess.run([sys.executable, "scripts/cell_models.py", models] + sources, check=True)

    command = ["verilator", "--binary", "--timing", "--trace-saif", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", "3", "--top-module", "efe_power_tb", "-Mdir", os.path.join(out, "obj"), "-o", "bench",
               models] + MACRO_MODELS + sources + BENCH
    # the partition is verilated once for its six copies, as the scan shift check does
    if hierarchical:
        control = os.path.join(out, "partition.vlt")
        with open(control, "w") as handle:
            handle.write('`verilator_config\nhier_block -module "efe_partition"\n')
        command[1:1] = ["--hierarchical", control]
    shutil.rmtree(os.path.join(out, "obj"), ignore_errors=True)
    started = time.time()
    with open(os.path.join(out, "build.log"), "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=BUILD_SECONDS)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CannotRun(f"verilator build still running after {BUILD_SECONDS} s")
    if process.returncode or not os.path.exists(binary):
        raise CannotRun(f"verilator build failed, see {out}/build.log")
    print(f"netlist bench built in {time.time() - started:.0f} s ({binary})")
    return binary, copies


def run(binary, arguments, log):
    """One run of the bench; the log keeps its output, and the text is returned."""
    command = [binary] + arguments
    started = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CannotRun(f"{' '.join(arguments)} still running after {RUN_SECONDS} s, see {log}")
    with open(log) as handle:
        text = handle.read()
    return text, time.time() - started


if __name__ == "__main__":
    try:
        built, count = build(sys.argv[1], hierarchical=sys.argv[2:] != ["flat"])
    except (CannotRun, subprocess.CalledProcessError) as error:
        sys.exit(f"netlist_bench: cannot run: {error}")
    print(f"netlist_bench: {built}, {count} partitions, {describe()}")
