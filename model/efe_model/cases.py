import os

import numpy as np

from . import decoder, noise, scenarios

COMMAND = "python3 model/run.py cases"


def reports(seeds, offset, gain, limit, frames):
    llr = noise.llrs(seeds, offset, gain, frames)
    return decoder.decode_batch(llr, limit)


def scenario(name):
    spec = scenarios.SCENARIOS[name]
    sigma, offset, gain = scenarios.registers(spec)
    seeds = scenarios.seeds(spec["stream"])
    words = [reports(s, offset, gain, spec["limit"], spec["frames"]) for s in seeds]
    return spec, sigma, offset, gain, seeds, words


def write(directory, name):
    spec, sigma, offset, gain, seeds, words = scenario(name)
    n = spec["frames"]
    config = [v for partition in seeds for v in partition] + [offset, gain, spec["limit"], n]
    channel = f"Eb/N0 {spec['ebn0']} dB, sigma {sigma:.4f}" if sigma else "registers as given"
    with open(os.path.join(directory, f"{name}.cfg.hex"), "w") as f:
        f.write(f"// {COMMAND} ({name}: {channel})\n")
        f.writelines(f"{v:08x}\n" for v in config)
    with open(os.path.join(directory, f"{name}.reports.hex"), "w") as f:
        f.write(f"// {COMMAND} ({name}: line p N + k is partition p, frame k)\n")
        f.writelines(f"{w:016x}\n" for partition in words for w in partition)

    fields = [decoder.unpack_report(w) for partition in words for w in partition]
    updates = np.array([r["updates"] for r in fields])
    failed = np.array([r["residual_errors"] > 0 for r in fields])
    early = np.mean(updates <= 1)
    channel = f"Eb/N0 {spec['ebn0']:5.2f} dB  sigma {sigma:.4f}" if sigma else f"{'registers as given':30s}"
    print(f"{name:9s} {channel}  LLR_OFFSET 0x{offset:04x}  "
          f"LLR_GAIN 0x{gain:04x}  ITER_LIMIT {spec['limit']:2d}  N {n:2d}  "
          f"mean iterations {updates.mean() / 4:5.2f}  failed {failed.mean():.3f}  "
          f"stopped in pass 0 or 1 {early:.3f}")
    return updates, failed


def planted_samples(spec):
    """whether each planted (u0, u1) comes out of the generators where it was planted"""
    seeds = scenarios.seeds(spec["stream"])
    found = []
    for partition, pair, u0, u1 in scenarios.PLANTED.get(spec["stream"], []):
        a = noise.Generator(seeds[partition][0:3]).outputs(pair + 1)[-1:]
        b = noise.Generator(seeds[partition][3:6]).outputs(pair + 1)[-1:]
        got = noise.uniforms(a, b)
        found.append((int(got[0][0]), int(got[1][0])) == (u0, u1))
    return found


def main(directory):
    os.makedirs(directory, exist_ok=True)
    for name, spec in scenarios.SCENARIOS.items():
        updates, failed = write(directory, name)
        if name == "peak" and not ((updates == 48).all() and failed.all()):
            print("peak: not every frame ran to the limit and failed")
            return 1
        planted = planted_samples(spec)
        if planted and not (all(planted) and failed.all()):
            print(f"{name}: a planted sample is missing or a frame converged")
            return 1
    return 0
