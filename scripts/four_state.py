#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

SECONDS = 600
NETLIST_SECONDS = 5400

# a register left without its reset, for the check to catch
BAD_FILE = "efe_stream_out.v"
BAD_FROM = "      full <= 1'b0;\n      second <= 1'b0;\n    end else if (load)"
BAD_TO = "      full <= 1'b0;\n    end else if (load)"


def fail(text):
    print(f"four_state: FAIL, {text}")
    sys.exit(1)


def netlists(args):
    """The same bench on the top's netlist with the partition's netlist in every copy."""
    for path in args.netlists:
        if not os.path.exists(path):
            fail(f"cannot run: no netlist {path}")
    models = os.path.join(args.out, "cells.v")
    made = subprocess.run([sys.executable, "scripts/cell_models.py", models] + args.netlists,
                          capture_output=True, text=True)
    if made.returncode:
        fail(f"cannot run: {made.stdout[-300:]}{made.stderr[-300:]}")
    sources = ["tb/efe_four_state_outputs_tb.sv", "tb/efe_four_state_tb.sv", models] \
        + sorted(glob.glob("tb/models/*.sv")) + args.netlists

    # the divider's flop, whose state the bench sets to each power-up value
    with open(args.netlists[1]) as handle:
        flops = re.findall(r"^\s*(\w+_ASAP7\w*)\s+\\(u_clock_gen\.axil_divider\$\S*)\s", handle.read(), re.M)
    if len(flops) != 1:
        fail(f"cannot run: {len(flops)} divider flops (u_clock_gen.axil_divider) in {args.netlists[1]}, not one")
    with open(models) as handle:
        model = re.search(rf"^module {flops[0][0]}\b.*?^endmodule", handle.read(), re.M | re.S)
        if not model or not re.search(r"^\s*reg IQN;", model.group(0), re.M):
            fail(f"cannot run: the model of {flops[0][0]} has no state IQN")
    state = f"dut.\\{flops[0][1]} .IQN"

    image = os.path.join(args.out, "netlists.vvp")
    compiled = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "efe_four_state_outputs_tb",
                               f"-DDIVIDER_QN={state}"] + sources, capture_output=True, text=True,
                              timeout=NETLIST_SECONDS)
    if compiled.returncode:
        fail("cannot run: iverilog stopped\n" + compiled.stderr[-2000:])
    results = []
    failures = []
    for start in (0, 1):
        try:
            run = subprocess.run(["vvp", "-n", image, f"+divider={start}"], capture_output=True, text=True,
                                 timeout=NETLIST_SECONDS)
        except subprocess.TimeoutExpired:
            fail(f"cannot run: the simulation still ran after {NETLIST_SECONDS} s")
        with open(os.path.join(args.out, f"netlists_divider_{start}.log"), "w") as handle:
            handle.write(run.stdout)
        verdict = re.search(r"^FOUR STATE (PASS|FAIL) (.*)$", run.stdout, re.M)
        if not verdict:
            fail("cannot run: no verdict from the bench\n" + run.stdout[-1000:])
        outputs = re.findall(r"^OUTPUT (\S+) unknown (\d+) last ([\d.]+)$", run.stdout, re.M)
        unknown = [f"{name} in {count} samples, last at {last} ns" for name, count, last in outputs if int(count)]
        if verdict.group(1) == "FAIL":
            failures.append(f"{verdict.group(2)}; unknown: {'; '.join(unknown) or 'none'}")
        else:
            results.append(verdict.group(2))
    if failures:
        fail(f"netlists {' and '.join(args.netlists)}: {' | '.join(failures)}")
    print(f"four_state: PASS, netlists {' and '.join(args.netlists)} in Icarus (every partition copy its "
          f"netlist, cells from their Liberty functions, divider flop {flops[0][1]}), {'; '.join(results)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/checks/four_state")
    parser.add_argument("--bad", action="store_true", help="run on a copy of the RTL with one reset removed")
    parser.add_argument("--netlists", nargs=2, metavar=("PARTITION", "TOP"),
                        help="the final netlists of both levels in place of the RTL")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    if args.netlists:
        netlists(args)
        return

    rtl = "rtl"
    if args.bad:
        rtl = os.path.join(args.out, "bad_rtl")
        shutil.rmtree(rtl, ignore_errors=True)
        shutil.copytree("rtl", rtl)
        path = os.path.join(rtl, BAD_FILE)
        with open(path) as handle:
            text = handle.read()
        if text.count(BAD_FROM) != 1:
            fail(f"cannot run: the reset to remove is not in {path}")
        with open(path, "w") as handle:
            handle.write(text.replace(BAD_FROM, BAD_TO))
        print(f"bad input: {path} with the register 'second' left without reset")

    # the clock gate's kit model is four-state, with its latch
    cells = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
    sources = ["tb/efe_four_state_tb.sv"] + sorted(glob.glob(os.path.join(rtl, "*.v"))) \
        + sorted(glob.glob("tb/models/*.sv")) + [cells]
    image = os.path.join(args.out, "bad.vvp" if args.bad else "sim.vvp")
    compiled = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "efe_four_state_tb"] + sources,
                              capture_output=True, text=True)
    messages = [line for line in compiled.stderr.splitlines() if "sorry: ifnone" not in line]
    if compiled.returncode:
        fail("cannot run: iverilog stopped\n" + "\n".join(messages[-20:]))

    # the divider powers up at either value, and both must pass
    results = []
    for start in (0, 1):
        try:
            run = subprocess.run(["vvp", "-n", image, f"+divider={start}"], capture_output=True, text=True,
                                 timeout=SECONDS)
        except subprocess.TimeoutExpired:
            fail(f"cannot run: the simulation still ran after {SECONDS} s")
        verdict = re.search(r"^FOUR STATE (PASS|FAIL) (.*)$", run.stdout, re.M)
        if not verdict:
            fail("cannot run: no verdict from the bench\n" + run.stdout[-1000:])
        if verdict.group(1) == "FAIL":
            fail(verdict.group(2))
        results.append(verdict.group(2))
    print(f"four_state: PASS, efe_top RTL (NUM_PARTITIONS default) in Icarus, {'; '.join(results)} "
          "(AXI4-Lite ready, valid and response, s_axil_phase, axil_clk_out, m_axis_tvalid and tlast, "
          "bist_done, bist_fail, scan_out; read data and stream data where valid)")


if __name__ == "__main__":
    main()
