#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

import netlist_bench

MACROS = ["u_ram_b0w", "u_ram_b0e", "u_ram_b1w", "u_ram_b1e", "u_ram_b2w", "u_ram_b2e", "u_rf_sign", "u_rf_min"]
BACKGROUNDS = ["0xf", "0x1", "0x2", "0x4", "0x8"]


def bist_run(binary, arguments, log, expected):
    """One test=bist run: the bench must pass, at 1 ns, with every background run and BIST_FAIL as expected."""
    text, seconds = netlist_bench.run(binary, ["+test=bist", "+period_ns=1"] + arguments, log)
    problems = []
    if "BENCH PASS" not in text:
        problems.append("the bench did not pass")
    if "clk period 1.000 ns" not in text:
        problems.append("the core clock is not 1.0 ns")
    seen = dict(re.findall(r"^BIST backgrounds (0x[0-9a-f]+): .* BIST_FAIL (0x[0-9a-f]+)$", text, re.M))
    for background in BACKGROUNDS:
        if background not in seen:
            problems.append(f"no run with backgrounds {background}")
        elif int(seen[background], 16) != expected:
            problems.append(f"backgrounds {background} gave BIST_FAIL {seen[background]}, expected 0x{expected:016x}")
    return problems, seconds, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/checks/bist_netlist")
    parser.add_argument("--partition", type=int, default=2)
    parser.add_argument("--macro", default="u_rf_sign")
    parser.add_argument("--expect-bit", type=int, help="the BIST_FAIL bit that the fault must set, if not its own")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    index = MACROS.index(args.macro)
    bit = 8 * args.partition + index if args.expect_bit is None else args.expect_bit
    fault = ["+sram_fault=sa0", f"+sram_fault_at=gen_partition[{args.partition}]", f"+sram_fault_at2={args.macro}",
             "+sram_fault_addr=37", "+sram_fault_bit=41", f"+bist_part={bit // 8}", f"+bist_macro={bit % 8}"]
    try:
        binary, copies = netlist_bench.build("build/checks/netlist_bench")
        clean, clean_seconds, _ = bist_run(binary, [], os.path.join(args.out, "clean.log"), 0)
        faulty, fault_seconds, text = bist_run(binary, fault, os.path.join(args.out, "fault.log"), 1 << bit)
    except (netlist_bench.CannotRun, subprocess.CalledProcessError) as error:
        print(f"bist_netlist: FAIL, cannot run: {error}")
        sys.exit(1)

    placed = re.search(r"^sram fault sa0 at (\S+)", text, re.M)
    if not placed:
        faulty.append("no macro model took the fault")
    elif ".efe_partition." not in placed.group(1):
        faulty.append(f"the fault sits in {placed.group(1)}, outside the partition's netlist")
    where = placed.group(1) if placed else "nowhere"
    basis = f"{copies} partitions, {netlist_bench.describe()}"
    print(f"clean: {clean_seconds:.0f} s, {'; '.join(clean) or 'passed'}")
    print(f"fault at {where}: {fault_seconds:.0f} s, {'; '.join(faulty) or 'passed'}")
    if clean or faulty:
        print(f"bist_netlist: FAIL ({basis}): {'; '.join(clean + faulty)}")
        sys.exit(1)
    print(f"bist_netlist: PASS, March C- with all four backgrounds together and each alone at 1.0 GHz on the top's "
          f"and every partition's final netlist finds no fault, and a stuck-at-0 in {args.macro} of partition "
          f"{args.partition} sets BIST_FAIL bit {bit} alone ({basis})")


if __name__ == "__main__":
    main()
