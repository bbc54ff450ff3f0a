include = "signoff/efe_partition.limits.toml"
design = "designs/efe_partition.json"

[files]
synth = "build/efe_partition/synth.v"
odb = "build/efe_partition/final.odb"
gds = "build/efe_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/efe_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/efe_partition_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/efe_partition_bist.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv", "tb/models/efe_sram_fault.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv", "tb/models/efe_sram_fault.sv"]

# power window of the peak run, printed by the top's bench
[power]
workload = "test=peak"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
