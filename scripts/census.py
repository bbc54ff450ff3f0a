import os
import re
import subprocess

STAGES = ("final", "2_place")


class CannotRun(Exception):
    pass


def latest_database(folder):
    for stage in STAGES:
        path = os.path.join(folder, f"{stage}.odb")
        if os.path.exists(path):
            return path
    raise CannotRun(f"no database in {folder} ({' or '.join(s + '.odb' for s in STAGES)})")


def census(database):
    result = subprocess.run(["openroad", "-threads", "3", "-exit", "-no_init", "scripts/db_census.tcl"],
                            env=dict(os.environ, DATABASE=database), capture_output=True, text=True, timeout=1200)
    line = re.search(r"^census (.*)$", result.stdout, re.M)
    if result.returncode or not line:
        raise CannotRun(f"no census of {database}: {(result.stdout + result.stderr)[-500:]}")
    words = line.group(1).split()
    figures = dict(zip(words[0::2], words[1::2]))
    return {key: (value if key == "design" else float(value)) for key, value in figures.items()}


def netlist_census(path):
    """Standard cells of a synthesized netlist by flavour, for a preview where no database exists."""
    with open(path) as handle:
        masters = re.findall(r"^\s+(\w+_ASAP7_75t_(L|R|SL))\s", handle.read(), re.M)
    cells = [master for master in masters if not master[0].startswith(("TAPCELL", "FILLER", "DECAP"))]
    return {"cells": len(cells), "slvt": sum(1 for master in cells if master[1] == "SL")}
