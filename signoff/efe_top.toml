include = "signoff/efe_top.limits.toml"
design = "designs/efe_top.json"

[files]
synth = "build/efe_top/synth.v"
odb = "build/efe_top/final.odb"
gds = "build/efe_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/efe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/efe_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/efe_top_bist.sdc"]

[[macro]]
name = "efe_partition"
lef = "build/efe_partition/efe_partition.lef"
gds = "build/efe_partition/final.gds"
lib = { slow = "build/efe_partition/efe_partition_slow.lib", typical = "build/efe_partition/efe_partition_typical.lib", fast = "build/efe_partition/efe_partition_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv", "tb/models/efe_sram_fault.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv", "tb/models/efe_sram_fault.sv"]

# power window of the peak run, printed by the bench
[power]
workload = "test=peak"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
