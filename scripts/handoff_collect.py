#!/usr/bin/env python3
import argparse
import hashlib
import os
import shutil
import sys
import time

LEVELS = ("efe_partition", "efe_top")
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift", "bist")


def digest(path):
    value = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            value.update(block)
    return value.hexdigest()


def views(level, build, folder):
    """Every hand-off file of a level: (file in the folder, file to copy it from, or None if written there)."""
    source = os.path.join(build, level)
    files = [(f"{level}.gds", os.path.join(source, "final.gds")),
             (f"{level}.lef", os.path.join(source, f"{level}.lef")),
             (f"{level}.v", None),
             (f"{level}_physical.v", None)]
    files += [(f"{level}_{corner}.lib", os.path.join(source, f"{level}_{corner}.lib")) for corner in CORNERS]
    files += [(f"{level}_{corner}.spef", os.path.join(source, f"final.{corner}.spef")) for corner in CORNERS]
    files += [(f"{level}_{mode}.sdc", None) for mode in MODES]
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/handoff")
    args = parser.parse_args()

    missing = []
    lines = []
    for level in LEVELS:
        folder = os.path.join(args.out, level)
        os.makedirs(folder, exist_ok=True)
        database = os.path.join(args.build, level, "final.odb")
        if not os.path.exists(database):
            missing.append(database)
            continue
        made = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(database)))
        lines.append(f"{level}: from {database} ({made}, md5 {digest(database)[:8]})")
        for name, origin in views(level, args.build, folder):
            target = os.path.join(folder, name)
            if origin:
                if not os.path.exists(origin) or os.path.getsize(origin) == 0:
                    missing.append(origin)
                    continue
                if not os.path.exists(target) or os.path.getmtime(target) < os.path.getmtime(origin):
                    shutil.copyfile(origin, target)
            if not os.path.exists(target) or os.path.getsize(target) == 0:
                missing.append(target)
                continue
            lines.append(f"  {name:<32}{os.path.getsize(target):>12}  {digest(target)}")
    if missing:
        print(f"handoff: FAIL, missing or empty: {' '.join(missing)}")
        sys.exit(1)

    with open(os.path.join(args.out, "MANIFEST.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    count = sum(1 for line in lines if line.startswith("  "))
    print(f"handoff: PASS, {count} views of {len(LEVELS)} levels in {args.out} (MANIFEST.txt lists them)")


if __name__ == "__main__":
    main()
