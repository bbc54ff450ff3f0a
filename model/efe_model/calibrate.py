import numpy as np

from . import checks, decoder, noise, scenarios, schedule

STEP_EBN0 = 3.5
STEPS = (0.2, 0.25, 0.3125, 0.375, 0.5)
THROUGHPUT_EBN0 = (3.32, 3.4, 3.5, 3.6)


def run(ebn0, frames, step=scenarios.LLR_STEP, limit=12):
    sigma = noise.sigma_of(ebn0)
    offset, gain = noise.llr_scale(sigma, step)
    llr = noise.llrs(scenarios.seeds(1)[0], offset, gain, frames)
    fields = [decoder.unpack_report(w) for w in decoder.decode_batch(llr, limit)]
    updates = np.array([f["updates"] for f in fields])
    failed = np.array([f["residual_errors"] > 0 for f in fields])
    clamped = np.mean(np.abs(llr) == 31)
    return sigma, offset, gain, updates, failed, clamped


def main(frames=2000):
    print(f"LLR step at Eb/N0 {STEP_EBN0} dB, {frames // 2} frames")
    print("step    LLR_OFFSET  LLR_GAIN  clamped  mean iterations  failed")
    for step in STEPS:
        _, offset, gain, updates, failed, clamped = run(STEP_EBN0, frames // 2, step)
        print(f"{step:<7} 0x{offset:04x}      0x{gain:04x}    {clamped:.3f}    "
              f"{updates.mean() / 4:5.2f}            {failed.mean():.3f}")

    print(f"\nscenarios, {frames} frames each at ITER_LIMIT 12 and LLR step {scenarios.LLR_STEP}")
    print("Eb/N0  sigma   mean iterations  failed  stopped by pass 1  scenario")
    for name, spec in scenarios.SCENARIOS.items():
        if spec["limit"] != 12 or "ebn0" not in spec:
            continue
        sigma, _, _, updates, failed, _ = run(spec["ebn0"], frames)
        print(f"{spec['ebn0']:<5}  {sigma:.4f}  {updates.mean() / 4:5.2f}            "
              f"{failed.mean():.3f}   {np.mean(updates <= 1):.3f}              {name}")

    print(f"\ncycles per frame at the noise source of one partition, {frames} frames, phase 0")
    print("Eb/N0  mean iterations  at the limit  frozen 30-cycle pass  forwarded 28-cycle pass")
    for ebn0 in THROUGHPUT_EBN0:
        point = checks.scenario_frames(ebn0, frames)
        rates = [schedule.Partition(point, 0, design).run().noise_rate() for design in schedule.DESIGNS]
        print(f"{ebn0:<5}  {((point[:, 0] - 1) / 4).mean():5.2f}            {np.mean(point[:, 0] == 49):.3f}         "
              f"{rates[0]:6.1f}                {rates[1]:6.1f}")
    return 0
