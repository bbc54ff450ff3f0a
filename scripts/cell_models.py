#!/usr/bin/env python3
import os
import re
import subprocess
import sys

ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""


def liberty_files():
    library = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for name in (f"AO_{vt}_SS_nldm_211120", f"INVBUF_{vt}_SS_nldm_220122", f"OA_{vt}_SS_nldm_211120",
                     f"SIMPLE_{vt}_SS_nldm_211120", f"SEQ_{vt}_SS_nldm_220123"):
            path = os.path.join(library, f"asap7sc7p5t_{name}.lib")
            files.append(path + ".gz" if os.path.exists(path + ".gz") else path)
    return files


def main():
    output = sys.argv[1]
    netlists = sys.argv[2:]
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in liberty_files())
    script += f"write_verilog -noattr {output}.tmp\n"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode:
        sys.exit(f"cell_models: yosys failed\n{result.stderr[-2000:]}")
    with open(output + ".tmp") as handle:
        text = handle.read()
    os.remove(output + ".tmp")
    modelled = set(re.findall(r"^module (\S+?)\(", text, re.M))

    # yosys leaves out integrated clock gates, and physical cells have no function
    used = {}
    for path in netlists:
        with open(path) as handle:
            for match in re.finditer(r"^\s+(\w+_ASAP7_75t_\w+)\s+(\S+)\s+\((.?)", handle.read(), re.M):
                master, empty = match.group(1), match.group(3) == ")"
                used[master] = used.get(master, True) and empty
    extra = []
    missing = []
    for master, empty in sorted(used.items()):
        if master in modelled:
            continue
        if master.startswith("ICG"):
            extra.append(ICG_MODEL.format(name=master))
        elif empty:
            extra.append(f"module {master} ();\nendmodule\n")
        else:
            missing.append(master)
    if missing:
        sys.exit(f"cell_models: no model for {' '.join(missing)}")
    with open(output, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        handle.write(text)
        handle.write("\n".join(extra))
    print(f"cell_models: {len(modelled)} cells from Liberty, {len(extra)} written here, {len(used)} used")


if __name__ == "__main__":
    main()
