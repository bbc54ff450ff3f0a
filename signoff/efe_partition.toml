include = ["signoff/efe_partition.limits.toml", "signoff/efe_partition.sources.toml"]
design = "designs/efe_partition.json"
# the final netlists of six partitions and the top simulate slowly, so every tool gets three times its time
patience = 3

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

# every functional port has 600 ps outside, the rest of the cycle is the top's
[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into four chains after floorplan; the RTL ties scan_out low"

# the report's top bits are zero in the interface's layout
[[allow]]
what = "constant_output"
names = ["rpt_data[38]", "rpt_data[39]", "rpt_data[40]", "rpt_data[41]", "rpt_data[42]", "rpt_data[43]", "rpt_data[44]", "rpt_data[45]", "rpt_data[46]", "rpt_data[47]", "rpt_data[48]", "rpt_data[49]", "rpt_data[50]", "rpt_data[51]", "rpt_data[52]", "rpt_data[53]", "rpt_data[54]", "rpt_data[55]", "rpt_data[56]", "rpt_data[57]", "rpt_data[58]", "rpt_data[59]", "rpt_data[60]", "rpt_data[61]", "rpt_data[62]", "rpt_data[63]"]
reason = "bits 63:38 of a report are defined as zero"
