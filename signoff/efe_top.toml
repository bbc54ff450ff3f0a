include = "signoff/efe_top.limits.toml"
design = "designs/efe_top.json"
# the final netlists of six partitions and the top simulate slowly, so every tool gets three times its time
patience = 3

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

# test pins and the reset have no budget of their own in the limits; they get
# the stream's, the tighter of the two
# the forwarded AXI4-Lite clock, which the AXI4-Lite port budgets count from, has the AXI4-Lite clock's limits
[[timing.clock]]
name = "axil_clk_out"
modes = ["func", "bist"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

# in shift the gate is open and the forwarded clock is the scan clock, against which the AXI4-Lite ports are timed
[[timing.clock]]
name = "axil_clk_out"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the core reset pin is asynchronous and enters only the reset synchronizer. Its output falls at once and rises on an axil_clk edge, and it lasts at least two axil_clk edges, so every register that takes it as a synchronous reset is reset at the edge after any one at which it resolves either way. It gates m_axis_tvalid, which falls with rst_n, and reaches the AXI4-Lite ports only through two further axil_clk registers fed from the synchronizer's second stage"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan shift the reset pin is held inactive by the tester"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func", "bist"]
reason = "scan_in carries no data outside shift: scan_en is 0 by case analysis, so every scan flop takes D and the value at partition 0's SI pins is never taken, and the tester changes scan_in only in shift"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's own scan chains are stitched after floorplan"

# constant outputs and unread inputs of the top, each as the interface defines it
[[allow]]
what = "constant_output"
names = ["bist_fail[6]", "bist_fail[7]"]
reason = "one bit per partition, and the bits of absent partitions are 0 (Interface, Top-level ports), and NUM_PARTITIONS is 6"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp"]
reason = "RRESP is always OKAY and BRESP is OKAY or SLVERR, 2'b10 (Interface, AXI4-Lite slave)"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "bits 1:0 of both addresses are ignored (Interface, AXI4-Lite slave)"

# review cases of the decoder's schedule: pauses across a frame's start and end, restarts
# and a core reset in mid-frame and with the log full, BIST in mid-frame, ITER_LIMIT above 12
[[extra_bench]]
top = "efe_review_tb"
files = ["tb/efe_tb_pkg.sv", "tb/efe_review_tb.sv"]
plusargs = ["+test=pause", "+test=restart", "+test=bist", "+test=limit"]
