import math
import os
import time

import numpy as np

from . import accuracy, code, decoder, noise, reference, scenarios, schedule

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

TAIL_SIGMAS = range(1, 8)
TAIL_TOLERANCE = 0.02
LARGEST_SIGMA = 8.16
INTERPOLATION_LIMITS = (3.1e-5, 1.2e-4, 1.0e-4)
SIX_CYCLES = 484
FRAME_GOAL = 768
MOMENT_SEEDS = (0x0BADC0DE, 0x31415926, 0x27182818, 0x14142135, 0x17320508, 0x22360679)


class Result:
    def __init__(self, name):
        self.name = name
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)

    def say(self, text):
        print(f"  {text}")


# noise against the gaussian

def check_noise(result, tables=noise.TABLES, quick=False,
                parts=("match", "tables", "moments", "tail")):
    if "match" in parts:
        seeds = (0x12345678, 0x9ABCDEF0, 0x0FEDCBA9, 0x87654321, 0x13579BDF, 0x2468ACE0)
        fast = noise.llrs(seeds, 0x400, 0x600, 2, tables).ravel()
        slow = np.array(reference.noise_llrs(seeds, 0x400, 0x600, 2 * code.BITS, tables))
        result.say(f"scalar and vector noise agree on {fast.size} LLRs: {bool((fast == slow).all())}")
        result.expect((fast == slow).all(), "scalar and vector noise differ")
        path = os.path.join(ROOT, "tests", "cases", "noise_seed1.hex")
        if os.path.exists(path):
            with open(path) as f:
                lines = [line.strip() for line in f if not line.startswith("//")]
            words = noise.words(seeds, 0x400, 0x600, len(lines), tables)
            same = [int(line, 16) for line in lines] == words
            result.say(f"noise_seed1.hex matches the model over {len(lines)} words: {same}")
            result.expect(same, "noise_seed1.hex differs from the model")
        else:
            result.expect(False, "tests/cases/noise_seed1.hex is missing")

    if "moments" in parts:
        pairs = 1 << (20 if quick else 24)
        mean, variance, peak, count = accuracy.moments(MOMENT_SEEDS, pairs, tables)
        mean_limit = 5 / math.sqrt(count)
        variance_limit = 5 * math.sqrt(2 / count)
        result.say(f"{count} samples: mean {mean:+.6f} (limit {mean_limit:.6f}), "
                   f"variance {variance:.6f} (limit 1 +- {variance_limit:.6f}), "
                   f"largest |X| {peak:.3f} sigma")
        result.expect(abs(mean) < mean_limit, f"mean {mean:.6f} beyond {mean_limit:.6f}")
        result.expect(abs(variance - 1) < variance_limit,
                      f"variance {variance:.6f} beyond 1 +- {variance_limit:.6f}")

    if "tables" in parts:
        errors = accuracy.interpolation_errors(tables)
        names = ("logarithm", "square root (relative)", "sine")
        for name, error, limit in zip(names, errors, INTERPOLATION_LIMITS):
            result.say(f"{name} interpolation error {error:.3e} (limit {limit:.1e})")
            result.expect(error < limit, f"{name} interpolation error {error:.3e} above {limit:.1e}")

    if "tail" in parts:
        histogram = accuracy.radius_histogram(tables)
        result.expect(int(histogram.sum()) == accuracy.U0_VALUES, "u0 enumeration incomplete")
        cosine, sine = accuracy.cosine_magnitudes(tables)
        result.expect((cosine == sine).all(), "X0 and X1 magnitudes differ in distribution")
        result.say("sigma  P(|X| > t) exact      gaussian              ratio")
        for t in TAIL_SIGMAS:
            exact = accuracy.tail(histogram, cosine, t)
            ideal = accuracy.gaussian_tail(t)
            ratio = exact / ideal
            result.say(f"{t:5d}  {exact:.6e}  {ideal:.6e}  {ratio:.5f}")
            result.expect(abs(ratio - 1) <= TAIL_TOLERANCE,
                          f"tail ratio {ratio:.4f} at {t} sigma outside 1 +- {TAIL_TOLERANCE}")
        top = accuracy.largest(histogram, cosine) / accuracy.ONE
        result.say(f"largest sample {top:.4f} sigma (u0 = 1)")
        result.expect(abs(top - LARGEST_SIGMA) < 0.005, f"largest sample {top:.4f} sigma, not {LARGEST_SIGMA}")


# decoding to the all-zero codeword

def check_decoding(result, quick=False, rnew_after_shift=False):
    violations = code.rule_violations(code.SHIFTS)
    result.expect(not violations, "shift table breaks the base matrix rules")
    ebn0 = 4.0
    frames = 100 if quick else 400
    sigma, offset, gain = scenarios.scale(ebn0)
    llr = noise.llrs(scenarios.seeds(10)[0], offset, gain, frames)
    reports = [decoder.unpack_report(w)
               for w in decoder.decode_batch(llr, 12, rnew_after_shift=rnew_after_shift)]
    channel = np.array([r["channel_errors"] for r in reports])
    residual = np.array([r["residual_errors"] for r in reports])
    converged = np.array([r["converged"] for r in reports])
    updates = np.array([r["updates"] for r in reports])
    good = np.mean((residual == 0) & (converged == 1))
    result.say(f"Eb/N0 {ebn0} dB: {frames} frames, channel errors mean {channel.mean():.1f}, "
               f"decoded to zero {good:.4f}, mean iterations {updates.mean() / 4:.2f}")
    result.expect(channel.mean() > 5, "frames are not noisy")
    result.expect(good >= 0.99, f"only {good:.4f} of the frames decoded to the all-zero codeword")

    # the vector decoder against the scalar one, with failing frames and odd limits
    rng = np.random.default_rng(7)
    cases = []
    for ebn0_case, limit in ((2.0, 12), (3.1, 3), (3.3, 0), (3.3, 15), (4.0, 1)):
        _, off, g = scenarios.scale(ebn0_case)
        frame = noise.llrs([int(v) | 0x10 for v in rng.integers(0, 1 << 32, 6)], off, g, 1)[0]
        cases.append((frame, limit))
    cases.append((rng.integers(-31, 32, code.BITS), 12))
    same = 0
    for frame, limit in cases:
        fast = decoder.decode_batch(frame[None, :], limit, rnew_after_shift=rnew_after_shift)[0]
        slow = reference.decode(frame, limit)
        same += fast == slow
    result.say(f"scalar and vector decoders agree on {same} of {len(cases)} frames")
    result.expect(same == len(cases), "scalar and vector decoders differ")

    # processor time, so that a loaded machine does not fail the check
    frame = cases[0][0]
    start = time.process_time()
    words = decoder.decode(frame, 12)
    elapsed = time.process_time() - start
    result.say(f"one frame to the limit of 12 iterations ({decoder.unpack_report(words)['updates']} "
               f"updates) takes {elapsed * 1000:.1f} ms")
    result.expect(elapsed < 0.1, f"one frame takes {elapsed:.3f} s")


# case files against the model

def check_cases(result, directory=os.path.join(ROOT, "tests", "cases"), scalar_frames=None):
    from . import cases
    for name in scenarios.SCENARIOS:
        spec, sigma, offset, gain, seeds, words = cases.scenario(name)
        try:
            with open(os.path.join(directory, f"{name}.reports.hex")) as f:
                lines = [int(line, 16) for line in f if not line.startswith("//")]
            with open(os.path.join(directory, f"{name}.cfg.hex")) as f:
                config = [int(line, 16) for line in f if not line.startswith("//")]
        except OSError as error:
            result.expect(False, f"{name}: {error}")
            continue
        expected = [w for partition in words for w in partition]
        result.expect(lines == expected, f"{name}.reports.hex differs from the model")
        result.expect(config[48:] == [offset, gain, spec["limit"], spec["frames"]]
                      and config[:48] == [v for partition in seeds for v in partition],
                      f"{name}.cfg.hex differs from the model")
        frames = spec["frames"] if scalar_frames is None else min(scalar_frames, spec["frames"])
        agree = 0
        for partition, partition_seeds in enumerate(seeds):
            llr = noise.llrs(partition_seeds, offset, gain, frames)
            for k in range(frames):
                agree += reference.decode(llr[k], spec["limit"]) == words[partition][k]
        total = frames * len(seeds)
        result.expect(agree == total, f"{name}: scalar decoder disagrees on {total - agree} frames")
        result.say(f"{name}: {len(lines)} reports match the model, scalar decoder agrees on "
                   f"{agree} of {total}")


# base matrix rules

def check_base_matrix(result, shifts=code.SHIFTS):
    violations = code.rule_violations(shifts)
    cycles = code.six_cycles(shifts)
    result.say(f"layer pairs with repeated or zero shift differences: {len(violations)}, "
               f"cycles of length 6: {cycles}")
    for v in violations[:4]:
        result.say(f"layers {v[0]} and {v[1]}, column {v[2]}: {v[3]}")
    result.expect(not violations, "base matrix rules broken")
    result.expect(cycles == SIX_CYCLES, f"{cycles} cycles of length 6, not {SIX_CYCLES}")
    h = code.parity_matrix(shifts)
    result.expect((h.sum(axis=0) == code.LAYERS).all() and (h.sum(axis=1) == code.COLUMNS).all(),
                  "parity matrix degrees wrong")


# frame slots, queue and banks

def scenario_frames(ebn0, frames, limit=12, stream=1):
    """(passes, converged) of partition 0's first frames of a stream at one Eb/N0"""
    _, offset, gain = scenarios.scale(ebn0)
    llr = noise.llrs(scenarios.seeds(stream)[0], offset, gain, frames)
    fields = [decoder.unpack_report(w) for w in decoder.decode_batch(llr, limit)]
    return np.array([[f["updates"] + 1, f["converged"]] for f in fields])


def workload_passes(frames):
    spec = scenarios.SCENARIOS["workload"]
    return scenario_frames(spec["ebn0"], frames, spec["limit"], spec["stream"])


def schedule_table(result, frames, design, buffer_words=3):
    """noise-source rate and stalls by cause at every word phase"""
    rows = []
    for error in schedule.dependency_errors(design):
        result.expect(False, f"{design.name}: {error}")
    for phase in range(schedule.WORD_CYCLES):
        run = schedule.Partition(frames, phase, design, buffer_words=buffer_words).run()
        result.expect(not run.errors, f"{design.name} phase {phase}: {run.errors[:1]}")
        if run.errors:
            continue
        stalls = run.stalls_in_window()
        first, last = run.window()
        rows.append((phase, run.noise_rate(), stalls["slot"] / (last - first),
                     stalls["port"] / (last - first), run.buffer_peak, run.queue_peak, run.port_stalls_alone))
    result.say(f"{design.name}: {design.pass_cycles}-cycle pass, columns forwarded: {design.forward}, "
               f"slots: {len(design.slot_banks)}{', waiting frames packed' if design.packed else ''}")
    result.say("phase  cycles/frame at the noise  slot stalls/frame  port stalls/frame  "
               "port stalls outside a slot wait  buffer peak  queue peak")
    for row in rows:
        result.say(f"{row[0]:5d}  {row[1]:25.1f}  {row[2]:17.2f}  {row[3]:17.2f}  "
                   f"{row[6]:31d}  {row[4]:11d}  {row[5]:10d}")
    return rows


def check_schedule(result, quick=False, buffer_words=3, updates=None, design=schedule.FORWARDED):
    frames = updates if updates is not None else workload_passes(300 if quick else 2000)
    iterations = (frames[:, 0] - 1) / 4
    result.say(f"workload frames {len(frames)}, mean iterations {iterations.mean():.3f}, "
               f"at the limit {np.mean(iterations == 12):.3f}")
    rows = schedule_table(result, frames, design, buffer_words)
    for phase, _, _, _, buffer_peak, _, _ in rows:
        result.expect(buffer_peak <= 3, f"phase {phase}: write buffer holds {buffer_peak} words")
    for phase, alone in ((row[0], row[6]) for row in rows):
        result.expect(alone == 0, f"phase {phase}: {alone} noise stall cycles from a bank port outside a slot wait")
    worst = max((row[1] for row in rows), default=float("inf"))
    result.say(f"cycles per frame at the noise source: worst phase {worst:.1f}, goal {FRAME_GOAL} "
               f"({'met' if worst <= FRAME_GOAL else 'missed'})")
    return frames


def _run(name, function, **kwargs):
    print(f"check {name}")
    result = Result(name)
    function(result, **kwargs)
    for failure in result.failures:
        print(f"  FAIL {failure}")
    print(f"  {'PASS' if not result.failures else 'FAIL'} {name}")
    return result


def _wrong_cases():
    source = os.path.join(ROOT, "tests", "cases")
    target = os.path.join(ROOT, "build", "model", "wrong_cases")
    os.makedirs(target, exist_ok=True)
    for name in os.listdir(source):
        with open(os.path.join(source, name)) as f:
            lines = f.readlines()
        if name == "waterfall.reports.hex":
            lines[5] = f"{int(lines[5], 16) ^ (1 << 31):016x}\n"
        with open(os.path.join(target, name), "w") as f:
            f.writelines(lines)
    return target


def wrong_inputs(quick, updates):
    """every check run once more on a wrong input, where it must fail"""
    print("self-test: each check on a wrong input must fail")
    wrong = []

    tail_tables = noise.Tables()
    tail_tables.sq[49] ^= 1 << 16
    wrong.append(("noise tail, SQ[49] bit 16 flipped", check_noise,
                  {"tables": tail_tables, "quick": quick, "parts": ("tail",)}))
    moment_tables = noise.Tables()
    moment_tables.sn[32] ^= 1 << 14
    wrong.append(("noise moments, SN[32] bit 14 flipped", check_noise,
                  {"tables": moment_tables, "quick": quick, "parts": ("moments",)}))
    match_tables = noise.Tables()
    match_tables.ln[20] ^= 1 << 20
    wrong.append(("noise file, LN[20] bit 20 flipped", check_noise,
                  {"tables": match_tables, "parts": ("match",)}))
    sine_tables = noise.Tables()
    sine_tables.sn[10] ^= 1 << 3
    wrong.append(("noise tables, SN[10] bit 3 flipped", check_noise,
                  {"tables": sine_tables, "parts": ("tables",)}))
    wrong.append(("case files, one report bit flipped", check_cases,
                  {"directory": _wrong_cases(), "scalar_frames": 1}))
    wrong.append(("decoding, Rnew added after the shifter", check_decoding,
                  {"quick": quick, "rnew_after_shift": True}))
    shifts = [list(row) for row in code.SHIFTS]
    shifts[2][5] = shifts[1][5]
    wrong.append(("base matrix, shift (2, 5) equal to (1, 5)", check_base_matrix, {"shifts": shifts}))
    wrong.append(("schedule, two-word write buffer", check_schedule,
                  {"buffer_words": 2, "updates": updates}))
    wrong.append(("schedule, 28-cycle pass without the forwarded column", check_schedule,
                  {"design": schedule.UNFORWARDED, "updates": updates}))
    wrong.append(("schedule, 27-cycle pass with one forwarded column", check_schedule,
                  {"design": schedule.ONE_FORWARDED_27, "updates": updates}))
    wrong.append(("schedule, 27-cycle pass with two forwarded columns and no merge", check_schedule,
                  {"design": schedule.UNMERGED_27, "updates": updates}))
    wrong.append(("schedule, 26-cycle pass with three forwarded columns", check_schedule,
                  {"design": schedule.THREE_FORWARDED_26, "updates": updates}))

    missed = []
    for name, function, kwargs in wrong:
        result = _run(f"{name} (must fail)", function, **kwargs)
        if not result.failures:
            missed.append(name)
    return missed


def main(self_test=False, quick=False):
    results = [
        _run("noise", check_noise, quick=quick),
        _run("decoding", check_decoding, quick=quick),
        _run("base matrix", check_base_matrix),
        _run("case files", check_cases, scalar_frames=1 if quick else None),
    ]
    schedule_result = Result("schedule")
    print("check schedule")
    updates = check_schedule(schedule_result, quick=quick)
    for design in schedule.PROPOSALS:
        check_schedule(schedule_result, updates=updates, design=design)
    for failure in schedule_result.failures:
        print(f"  FAIL {failure}")
    print(f"  {'PASS' if not schedule_result.failures else 'FAIL'} schedule")
    results.append(schedule_result)

    failed = [r.name for r in results if r.failures]
    if self_test:
        for name in wrong_inputs(quick, updates[:600]):
            print(f"self-test FAIL: the check passed on a wrong input ({name})")
            failed.append(f"self-test {name}")
    print("checks failed: " + ", ".join(failed) if failed else "all checks passed")
    return 1 if failed else 0
