#!/usr/bin/env python3
import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from efe_model import noise  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

NOISE_SEEDS = (0x12345678, 0x9ABCDEF0, 0x0FEDCBA9, 0x87654321, 0x13579BDF, 0x2468ACE0)
NOISE_OFFSET = 0x0400
NOISE_GAIN = 0x0600
NOISE_WORDS = 4096
# Eb/N0 at which 2,000 frames average the workload window's mean plus two standard deviations
WINDOW_EBN0 = 3.24


def write_noise(args):
    path = os.path.join(CASES, "noise_seed1.hex")
    lines = ["// python3 model/run.py noise"]
    lines += [f"{w:064x}" for w in noise.words(NOISE_SEEDS, NOISE_OFFSET, NOISE_GAIN, NOISE_WORDS)]
    with open(path, "w") as f:
        f.write("\n".join(lines) + "\n")
    print(f"wrote {path}")
    return 0


def run_checks(args):
    from efe_model import checks
    return checks.main(self_test=args.self_test, quick=args.quick)


def write_cases(args):
    from efe_model import cases
    return cases.main(CASES)


def calibrate(args):
    from efe_model import calibrate
    return calibrate.main()


def schedule_figures(args):
    import numpy as np
    from efe_model import checks, scenarios, schedule
    workload = scenarios.SCENARIOS["workload"]
    frames = checks.workload_passes(args.frames)
    iterations = (frames[:, 0] - 1) / 4
    # the bench's window is one partition's workload frames
    target = iterations.mean() + 2 * iterations.std() / np.sqrt(workload["frames"])
    points = [(f"workload, Eb/N0 {workload['ebn0']} dB", frames),
              (f"mean + 2 sigma of a {workload['frames']}-frame window ({target:.2f} iterations), "
               f"Eb/N0 {WINDOW_EBN0} dB", checks.scenario_frames(WINDOW_EBN0, args.frames))]
    designs = [schedule.NAMED[args.design]] if args.design else schedule.DESIGNS + schedule.PROPOSALS
    failed = False
    for name, point in points:
        result = checks.Result(name)
        print(f"{name}: {len(point)} frames, mean iterations {((point[:, 0] - 1) / 4).mean():.2f}, "
              f"at the limit {np.mean(point[:, 0] == 49):.3f}")
        for design in designs:
            checks.schedule_table(result, point, design)
        failed = failed or bool(result.failures)
        for failure in result.failures:
            print(f"  FAIL {failure}")
    return 1 if failed else 0


def schedule_names():
    from efe_model import schedule
    return schedule.NAMED


def trace(args):
    import numpy as np
    from efe_model import decoder, scenarios
    spec = scenarios.SCENARIOS[args.scenario]
    _, offset, gain = scenarios.registers(spec)
    seeds = scenarios.seeds(spec["stream"])[args.partition]
    llr = noise.llrs(seeds, offset, gain, args.frame + 1)[args.frame]
    print(f"// {args.scenario} partition {args.partition} frame {args.frame}, "
          f"report {decoder.decode(llr, spec['limit']):016x}")
    for state in decoder.decode_passes(llr, spec["limit"]):
        print(f"pass {state['pass']:2d}  layer {state['layer']}  bit errors {state['bit_errors']:4d}  "
              f"syndrome weight {state['syndrome_weight']:3d}{'  stop' if state['stop'] else ''}")
        if args.words and not state["stop"]:
            for column, word in enumerate(state["written"]):
                value = int.from_bytes(np.asarray(word, dtype=np.int8).tobytes(), "little")
                print(f"  column {column:2d}  {value:0128x}")
    return 0


def main():
    parser = argparse.ArgumentParser(prog="model/run.py")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("noise", help="write tests/cases/noise_seed1.hex").set_defaults(action=write_noise)
    check = commands.add_parser("check", help="run the model checks")
    check.add_argument("--self-test", action="store_true",
                       help="also show that every check fails on a wrong input")
    check.add_argument("--quick", action="store_true", help="smaller samples")
    check.set_defaults(action=run_checks)
    commands.add_parser("cases", help="write the testbench case files").set_defaults(action=write_cases)
    trace_parser = commands.add_parser("trace", help="passes of one frame of a scenario")
    trace_parser.add_argument("scenario")
    trace_parser.add_argument("partition", type=int)
    trace_parser.add_argument("frame", type=int)
    trace_parser.add_argument("--words", action="store_true",
                              help="also the words each pass writes, lane 0 in bits 7:0")
    trace_parser.set_defaults(action=trace)
    figures = commands.add_parser("schedule", help="noise-source rate of the decoder schedules at every word phase")
    figures.add_argument("--frames", type=int, default=2000)
    figures.add_argument("--design", choices=sorted(schedule_names()), help="one schedule only")
    figures.set_defaults(action=schedule_figures)
    commands.add_parser("calibrate", help="LLR step, scenario SNRs and cycles per frame").set_defaults(
        action=calibrate)
    args = parser.parse_args()
    return args.action(args)


if __name__ == "__main__":
    sys.exit(main())
