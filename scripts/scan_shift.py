#!/usr/bin/env python3
import argparse
import csv
import os
import re
import shutil
import signal
import subprocess
import sys

import numpy

CHAINS = 4
MARGIN = 256
BUILD_SECONDS = 3600
RUN_SECONDS = 1800


class CannotRun(Exception):
    pass


def read_chains(path):
    if not os.path.exists(path):
        raise CannotRun(f"no chain list {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    chains = {}
    for row in rows:
        chains[int(row["chain"])] = (int(row["length"]), int(row["inverting"]))
    if sorted(chains) != list(range(CHAINS)):
        raise CannotRun(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def module_text(path, name):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^module {name}\b.*?^endmodule", text, re.M | re.S)
    if not match:
        raise CannotRun(f"{path} has no module {name}")
    return match.group(0)


def scan_flops(text):
    return len(re.findall(r"^\s+SDF[HL]x\d+_ASAP7_75t_\w+\s", text, re.M))


def expected_chains(args):
    """Length and inversion of each chain from the chain lists, held to the netlists' own flop counts."""
    for path in [args.netlist] + ([args.top_netlist] if args.top_netlist else []):
        if not os.path.exists(path):
            raise CannotRun(f"no netlist {path}")
    partition = read_chains(args.chains)
    flops = scan_flops(module_text(args.netlist, "efe_partition"))
    listed = sum(length for length, _ in partition.values())
    if flops != listed:
        raise CannotRun(f"{args.netlist} has {flops} scan flops, {args.chains} lists {listed}")
    if not args.top_netlist:
        return partition, f"partition, {flops} scan flops"

    top = module_text(args.top_netlist, "efe_top")
    copies = len(re.findall(r"^\s+efe_partition\s", top, re.M))
    own = scan_flops(top)
    if os.path.exists(args.top_chains):
        top_chains = read_chains(args.top_chains)
    elif own == 0:
        top_chains = {chain: (0, 0) for chain in range(CHAINS)}
    else:
        raise CannotRun(f"the top has {own} scan flops of its own and no chain list {args.top_chains}")
    if sum(length for length, _ in top_chains.values()) != own:
        raise CannotRun(f"the top has {own} scan flops of its own, {args.top_chains} lists another count")
    chains = {}
    for chain in range(CHAINS):
        length, inverting = partition[chain]
        top_length, top_inverting = top_chains[chain]
        chains[chain] = (copies * length + top_length, (copies * inverting + top_inverting) % 2)
    return chains, f"top, {copies} partitions of {flops} scan flops and {own} of its own"


def simulate(args, cycles, pattern):
    out = args.out
    os.makedirs(out, exist_ok=True)
    netlists = [args.netlist] + ([args.top_netlist] if args.top_netlist else [])
    models = os.path.join(out, "cells.v")
    subprocess.run([sys.executable, "scripts/cell_models.py", models] + netlists, check=True)

    bench = "efe_scan_top_tb" if args.top_netlist else "efe_scan_partition_tb"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "3",
               "--top-module", bench, "-Mdir", os.path.join(out, "obj"), "-o", "shift", models,
               "tb/models/efe_sram_fault.sv", "tb/models/fakeram7_64x256.sv", "tb/models/fakeregfile_128x64.sv",
               *netlists, f"tb/{bench}.sv"]
    # the partition is built once, as a block of its own, for all its copies: inlined six times it
    # took verilator 35 minutes, this way six
    if args.top_netlist:
        control = os.path.join(out, "partition.vlt")
        with open(control, "w") as handle:
            handle.write('`verilator_config\nhier_block -module "efe_partition"\n')
        command[1:1] = ["--hierarchical", control]
    # an object folder left by an earlier build made Verilator's hierarchical build call itself without
    # end, so every build starts from an empty one, in a process group of its own that a time-out ends whole
    shutil.rmtree(os.path.join(out, "obj"), ignore_errors=True)
    with open(os.path.join(out, "build.log"), "w") as log:
        build = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            build.wait(timeout=BUILD_SECONDS)
        except subprocess.TimeoutExpired:
            os.killpg(build.pid, signal.SIGKILL)
            build.wait()
            raise CannotRun(f"verilator build still running after {BUILD_SECONDS} s")
    if build.returncode:
        raise CannotRun(f"verilator build failed, see {out}/build.log")

    pattern_file = os.path.join(out, "pattern.hex")
    sample_file = os.path.join(out, "samples.hex")
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("%x\n" % sum(int(pattern[chain][cycle]) << chain for chain in range(CHAINS)))
    if os.path.exists(sample_file):
        os.remove(sample_file)
    try:
        run = subprocess.run([os.path.join(out, "obj", "shift"), f"+pattern={pattern_file}",
                              f"+samples={sample_file}", f"+cycles={cycles}"],
                             capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"simulation still running after {RUN_SECONDS} s")
    if "SHIFT DONE" not in run.stdout:
        raise CannotRun(f"simulation ended early: {run.stdout[-500:]}")
    with open(sample_file) as handle:
        lines = handle.read().split()
    if len(lines) != cycles:
        raise CannotRun(f"{len(lines)} samples for {cycles} cycles")
    samples = numpy.full((CHAINS, cycles), -1, dtype=numpy.int8)
    for cycle, line in enumerate(lines):
        if re.fullmatch(r"[0-9a-f]", line):
            value = int(line, 16)
            for chain in range(CHAINS):
                samples[chain, cycle] = (value >> chain) & 1
    return samples


def measure(sent, seen, least):
    """Every (delay, inversion) under which the samples repeat the pattern from the delay on."""
    found = []
    cycles = len(sent)
    for delay in range(1, cycles - least + 1):
        tail = seen[delay:]
        head = sent[:cycles - delay]
        if (tail < 0).any():
            continue
        if (tail == head).all():
            found.append((delay, 0))
        elif (tail == 1 - head).all():
            found.append((delay, 1))
    return found


def bad_netlist(source, target, chains_file):
    """A copy of the netlist whose chain 0 skips its first flop: the flop that follows it takes its scan
    input from the net that fed the first one. Buffers (hold buffers included) between them are followed."""
    with open(source) as handle:
        text = handle.read()
    with open(chains_file) as handle:
        first_name = next(row for row in csv.DictReader(handle) if row["chain"] == "0")["first"]
    first_name = first_name.replace("\\[", "[").replace("\\]", "]")
    instances = {}
    loads = {}
    for match in re.finditer(r"^\s+(\w+)\s+(\\\S+|\S+)\s*\(((?:(?!;).)*)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name] = (cell, pins, match)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    if first_name not in instances:
        raise SystemExit(f"bad netlist: chain 0's first flop {first_name} is not in {source}")
    _, first_pins, _ = instances[first_name]
    # every buffer from the first flop's output onwards, to the one scan input that they reach
    frontier = [first_pins["QN"]]
    seen = set(frontier)
    scan_loads = []
    while frontier:
        net = frontier.pop()
        for name, pin in loads.get(net, []):
            if pin == "SI":
                scan_loads.append((name, pin))
            elif pin == "A" and re.match(r"(BUF|HB)", instances[name][0]):
                output = instances[name][1].get("Y")
                if output and output not in seen:
                    seen.add(output)
                    frontier.append(output)
    if len(scan_loads) != 1:
        raise SystemExit(f"bad netlist: {len(scan_loads)} scan inputs follow {first_name}, not one")
    second, _ = scan_loads[0]
    _, second_pins, match = instances[second]
    body = match.group(0)
    patched = re.sub(rf"\.SI\({re.escape(second_pins['SI'])}\s*\)", f".SI({first_pins['SI']})", body, count=1)
    text = text[:match.start()] + patched + text[match.end():]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"bad netlist {target}: chain 0 skips its first flop {first_name}; {second} takes {first_pins['SI']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-chains", default="build/efe_top/scan_chains.csv")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bad-netlist", help="write a netlist copy with a shortened chain 0 here and stop")
    args = parser.parse_args()
    level = "top" if args.top_netlist else "partition"
    if args.bad_netlist:
        bad_netlist(args.netlist, args.bad_netlist, args.chains)
        return

    try:
        chains, what = expected_chains(args)
        cycles = max(length for length, _ in chains.values()) + MARGIN
        pattern = numpy.random.default_rng(7).integers(0, 2, size=(CHAINS, cycles), dtype=numpy.int8)
        samples = simulate(args, cycles, pattern)
    except (CannotRun, subprocess.CalledProcessError) as error:
        print(f"scan_shift {level}: FAIL, cannot run: {error}")
        sys.exit(1)

    failures = []
    figures = []
    for chain in range(CHAINS):
        length, inverting = chains[chain]
        found = measure(pattern[chain], samples[chain], MARGIN // 2)
        unknown = int((samples[chain, length:] < 0).sum())
        print(f"chain {chain}: expected length {length}, inverting {inverting}; measured {found or 'no match'}"
              + (f", {unknown} unknown samples" if unknown else ""))
        figures.append(f"{length}{'i' if inverting else ''}")
        if found != [(length, inverting)]:
            failures.append(f"chain {chain} gives {found or 'no copy of the pattern'}, expected {[(length, inverting)]}")
    if failures:
        print(f"scan_shift {level}: FAIL ({what}): {'; '.join(failures)}")
        sys.exit(1)
    print(f"scan_shift {level}: PASS, {what}: chains of {' '.join(figures)} flops (i: inverting) "
          f"shift a {cycles}-bit pattern out after exactly their length")


if __name__ == "__main__":
    main()
