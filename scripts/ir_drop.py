#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import hashlib
import os
import re
import subprocess
import sys
import time
import tomllib

import struct
import zlib

import numpy

LIMIT_PCT = 3.0
SHARES_PCT = {"efe_partition": 1.0, "efe_top": 1.4}
SUPPLY = 0.70
SECONDS = 3600
NETS = ("VDD", "VSS")


class CannotRun(Exception):
    pass


def stamp(path):
    """A database by its time and the head of its checksum, since a rebuild keeps the name."""
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    return time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(path))) + f", md5 {digest.hexdigest()[:8]}"


def macro_watts():
    """The specification's SRAM power at one access per cycle, added to each macro's own as sign-off adds it."""
    with open("signoff/efe_partition.limits.toml", "rb") as handle:
        figures = tomllib.load(handle)["power"]["macro_mw"]
    return {cell: milliwatts / 1000.0 for cell, milliwatts in figures.items()}


def instance_power(level):
    """Peak-window power of every instance from the level's sign-off run."""
    path = os.path.join("build/signoff", level, "power", "instances.tsv")
    if not os.path.exists(path):
        raise CannotRun(f"no {path}: the level's signoff run has not measured power")
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[row["instance"]] = (row["cell"], float(row["total_w"]))
    return rows, path


def power_file(rows, scale, partition_watts, target):
    """Each instance's power times the scale; SRAMs get the specification's figure on top of their own, and
    every partition its whole power."""
    cells = srams = blocks = 0.0
    added = macro_watts()
    with open(target, "w") as handle:
        for name, (cell, watts) in rows.items():
            if cell in added:
                watts += added[cell]
                srams += watts
            elif cell == "efe_partition":
                watts = partition_watts
                blocks += watts
            else:
                cells += watts
            if watts > 0:
                handle.write(f"{name}\t{watts * scale:.6e}\n")
    return cells, srams, blocks


def sources_file(target, sparse=1):
    path = "signoff/efe_partition.sources.toml"
    if not os.path.exists(path):
        raise CannotRun(f"no {path}")
    with open(path, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    files = {}
    for net in NETS:
        files[net] = f"{target}.{net}.txt"
        with open(files[net], "w") as handle:
            for layer, x, y in sources[net][::sparse]:
                handle.write(f"{layer} {x} {y}\n")
    return files


def analyse(level, database, net, power, sources, out, reuse=False):
    prefix = os.path.join(out, f"{level}.{net}")
    if reuse and os.path.exists(prefix + ".voltage.csv") and os.path.getmtime(prefix + ".voltage.csv") > max(
            os.path.getmtime(path) for path in (database, os.path.join("build/signoff", level, "power", "instances.tsv"))):
        return read_voltages(prefix + ".voltage.csv", net)
    environment = dict(os.environ, DATABASE=database, NET=net, POWER=power, SOURCES=sources, OUTPUT=prefix)
    with open(prefix + ".log", "w") as log:
        result = subprocess.run(["openroad", "-threads", "1", "-exit", "-no_init", "scripts/ir_scaled.tcl"],
                                env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=SECONDS)
    with open(prefix + ".log") as log:
        text = log.read()
    if result.returncode or "ir_scaled: done" not in text or not os.path.exists(prefix + ".voltage.csv"):
        raise CannotRun(f"{level} {net} analysis failed, see {prefix}.log")
    return read_voltages(prefix + ".voltage.csv", net)


def read_voltages(path, net):
    """Drop at every pin node: (x, y, drop in volts) rows and the worst node's instance."""
    points = []
    worst = (0.0, "")
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = SUPPLY - volts if net == "VDD" else volts
            points.append((float(row["X location"]), float(row["Y location"]), drop))
            if drop > worst[0]:
                worst = (drop, row["Instance"].strip())
    if not points:
        raise CannotRun(f"{path} holds no node")
    return numpy.array(points), worst


def write_png(path, values, highest):
    """Drop on a black-to-red-to-yellow-to-white ramp; cells without a node stay dark blue."""
    level = numpy.clip(values / highest, 0.0, 1.0) if highest > 0 else numpy.zeros_like(values)
    red = numpy.clip(3 * level, 0, 1)
    green = numpy.clip(3 * level - 1, 0, 1)
    blue = numpy.clip(3 * level - 2, 0, 1)
    rgb = (numpy.stack([red, green, blue], axis=-1) * 255).astype(numpy.uint8)
    rgb[values < 0] = (20, 24, 60)
    height, width = values.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def drop_map(levels, net, target, scale):
    """Heat maps of one net at both levels, side by side at one scale of um to pixels, each panel from 0 to
    its own worst drop."""
    pixels_per_um = 0.6
    panels = []
    ranges = []
    for level, (points, die) in levels.items():
        width = int(die[0] * pixels_per_um) + 1
        height = int(die[1] * pixels_per_um) + 1
        image = numpy.full((height, width), -1.0)
        columns = numpy.clip((points[:, 0] * pixels_per_um).astype(int), 0, width - 1)
        rows = numpy.clip(height - 1 - (points[:, 1] * pixels_per_um).astype(int), 0, height - 1)
        highest = points[:, 2].max()
        numpy.maximum.at(image, (rows, columns), points[:, 2] / highest)
        panels.append(image)
        ranges.append(f"{level} 0 to {highest * 1e3:.1f} mV")
    gap = 12
    height = max(panel.shape[0] for panel in panels)
    width = sum(panel.shape[1] for panel in panels) + gap * (len(panels) - 1)
    canvas = numpy.full((height, width), -1.0)
    left = 0
    for panel in panels:
        canvas[:panel.shape[0], left:left + panel.shape[1]] = panel
        left += panel.shape[1] + gap
    write_png(target, canvas, 1.0)
    print(f"{target}: {net} at {scale} x peak, {width} x {height} pixels, black to white over "
          f"{', '.join(ranges)}; the top on the left, the partition at the same scale on the right")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--out", default="build/checks/ir")
    parser.add_argument("--image", help="drop map of the worst net, both levels")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--reuse", action="store_true", help="read the voltage files of an earlier run")
    parser.add_argument("--only", choices=sorted(SHARES_PCT), help="one level, against its share alone")
    parser.add_argument("--sparse", type=int, default=1, help="feed the partition at every Nth source point")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    databases = {level: os.path.join("build", level, "final.odb") for level in SHARES_PCT}
    try:
        for database in databases.values():
            if not os.path.exists(database):
                raise CannotRun(f"no {database}")
        part_rows, part_source = instance_power("efe_partition")
        top_rows, top_source = instance_power("efe_top")
        part_file = os.path.join(args.out, "efe_partition.power.tsv")
        cells, srams, _ = power_file(part_rows, args.scale, 0.0, part_file)
        partition_watts = cells + srams
        top_file = os.path.join(args.out, "efe_top.power.tsv")
        top_cells, _, blocks = power_file(top_rows, args.scale, partition_watts, top_file)
        copies = round(blocks / partition_watts) if partition_watts else 0
        if copies == 0:
            raise CannotRun(f"{top_source} lists no efe_partition")
        print(f"power at 1.0 x peak: partition {cells * 1e3:.2f} mW of standard cells and {srams * 1e3:.2f} mW of "
              f"SRAMs ({part_source}); top {top_cells * 1e3:.2f} mW of its own cells and {copies} partitions "
              f"({top_source}); chip {(top_cells + blocks) * 1e3:.1f} mW; every figure times {args.scale}")
        sources = sources_file(os.path.join(args.out, "efe_partition.sources"), args.sparse)
        jobs = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for net in NETS:
                if args.only in (None, "efe_partition"):
                    jobs[("efe_partition", net)] = pool.submit(analyse, "efe_partition", databases["efe_partition"],
                                                               net, part_file, sources[net], args.out, args.reuse)
                if args.only in (None, "efe_top"):
                    jobs[("efe_top", net)] = pool.submit(analyse, "efe_top", databases["efe_top"], net, top_file,
                                                         "pins", args.out, args.reuse)
            results = {key: job.result() for key, job in jobs.items()}
    except (CannotRun, subprocess.TimeoutExpired, OSError, KeyError) as error:
        print(f"ir_drop: FAIL, cannot run: {error}")
        sys.exit(1)

    failures = []
    sums = {}
    print(f"{'level':<15}{'net':<5}{'drop mV':>9}{'% of 0.70 V':>13}{'share %':>9}  worst node")
    for (level, net), (points, (drop, where)) in sorted(results.items()):
        share = SHARES_PCT[level] * args.scale
        percent = 100.0 * drop / SUPPLY
        sums[net] = sums.get(net, 0.0) + percent
        print(f"{level:<15}{net:<5}{drop * 1e3:>9.2f}{percent:>13.2f}{share:>9.2f}  {where}")
        if percent > share:
            failures.append(f"{level} {net} {percent:.2f}% over its share of {share:.2f}%")
    for net in NETS if not args.only else ():
        print(f"{'both levels':<15}{net:<5}{'':>9}{sums[net]:>13.2f}{LIMIT_PCT:>9.2f}")
        if sums[net] > LIMIT_PCT:
            failures.append(f"{net} {sums[net]:.2f}% over {LIMIT_PCT:.1f}% in all")

    if args.image and not args.only:
        worst = max(NETS, key=lambda net: sums[net])
        dies = {"efe_top": (1000.0, 400.0), "efe_partition": (288.0, 188.0)}
        for level in dies:
            points = results[(level, worst)][0]
            dies[level] = (max(dies[level][0], points[:, 0].max()), max(dies[level][1], points[:, 1].max()))
        drop_map({level: (results[(level, worst)][0], dies[level]) for level in ("efe_top", "efe_partition")},
                 worst, args.image, args.scale)

    basis = (f"at {args.scale} x the peak window's power of each level's sign-off run, SRAMs at their Liberty "
             f"power and the specification's 4 and 2 mW (estimate); {databases['efe_partition']} ("
             f"{stamp(databases['efe_partition'])}), {databases['efe_top']} ({stamp(databases['efe_top'])})")
    figures = ", ".join(f"{net} {sums[net]:.2f}%" for net in NETS)
    figures = f"{args.only} alone {figures}" if args.only else f"{figures} over both levels"
    if args.sparse > 1:
        basis += f", the partition fed at every {args.sparse}th source point"
    if failures:
        print(f"ir_drop: FAIL, {figures} {basis}: {'; '.join(failures)}")
        sys.exit(1)
    print(f"ir_drop: PASS, {figures} {basis}")


if __name__ == "__main__":
    main()
