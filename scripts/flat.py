import os
import subprocess

CORNER_ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}
SECONDS = 5400


class CannotRun(Exception):
    pass


def find_spef(level, corner):
    """Parasitics of a level's final layout: a signoff run's, else the flow's own extraction."""
    role = CORNER_ROLES[corner]
    for path in (os.path.join("build/signoff", level, "parasitics", f"{corner}.spef"),
                 os.path.join("build/signoff", level, "parasitics", f"{role}.spef"),
                 os.path.join("build", level, f"final.{role}.spef")):
        if os.path.exists(path):
            return path
    return None


def signoff_spef(level, corner):
    """Parasitics found as above, else extracted here from the routed database."""
    found = find_spef(level, corner)
    if found:
        return found
    database = os.path.join("build", level, "final.odb")
    if not os.path.exists(database):
        raise CannotRun(f"no parasitics of {level} at {corner} and no {database}")
    target = os.path.join("build/checks/spef", f"{level}_{corner}.spef")
    if not os.path.exists(target) or os.path.getmtime(target) < os.path.getmtime(database):
        os.makedirs(os.path.dirname(target), exist_ok=True)
        result = subprocess.run(["openroad", "-threads", "3", "-exit", "-no_init", "scripts/extract_spef.tcl"],
                                env=dict(os.environ, DATABASE=database, CORNER=corner, OUTPUT=target),
                                capture_output=True, text=True, timeout=SECONDS)
        if result.returncode or not os.path.exists(target):
            raise CannotRun(f"extraction of {database} failed: {(result.stdout + result.stderr)[-400:]}")
    return target


def inputs(preview=None):
    """Netlists and parasitics: the final ones, or given netlists for a preview without parasitics."""
    if preview:
        partition, top = preview
        for path in (partition, top):
            if not os.path.exists(path):
                raise CannotRun(f"no netlist {path}")
        return {"partition": partition, "top": top, "spef": False}
    partition = "build/efe_partition/final.v"
    top = "build/efe_top/final.v"
    for path in (partition, top):
        if not os.path.exists(path):
            raise CannotRun(f"no final netlist {path}")
    return {"partition": partition, "top": top, "spef": True}


def session(mode, corner, design, folder, extra_sdc=""):
    """Run one flat session unless its results are newer than its inputs; returns the output prefix."""
    os.makedirs(folder, exist_ok=True)
    prefix = os.path.join(folder, f"{mode}_{corner}")
    partition_spef = top_spef = ""
    if design["spef"]:
        partition_spef = signoff_spef("efe_partition", corner)
        top_spef = signoff_spef("efe_top", corner)
    sources = [design["partition"], design["top"], f"constraints/efe_top_{mode}.sdc", "scripts/flat_session.tcl",
               "scripts/clock_arrivals.tcl"] + [path for path in (partition_spef, top_spef, extra_sdc) if path]
    done = prefix + ".timing.txt"
    # an empty result is what a session stopped part-way leaves, and never counts as done
    if os.path.exists(done) and os.path.getsize(done) > 0 \
            and all(os.path.getmtime(done) > os.path.getmtime(path) for path in sources):
        return prefix
    if os.path.exists(done):
        os.remove(done)
    environment = dict(os.environ, MODE=mode, CORNER=corner, OUTPUT=prefix, PARTITION_NETLIST=design["partition"],
                       TOP_NETLIST=design["top"], PARTITION_SPEF=partition_spef, TOP_SPEF=top_spef,
                       EXTRA_SDC=extra_sdc)
    with open(prefix + ".log", "w") as log:
        try:
            result = subprocess.run(["sta", "-threads", "3", "-exit", "-no_init", "scripts/flat_session.tcl"],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=SECONDS)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"flat session {mode} {corner} still running after {SECONDS} s")
    if result.returncode or not os.path.exists(done):
        raise CannotRun(f"flat session {mode} {corner} failed, see {prefix}.log")
    return prefix
