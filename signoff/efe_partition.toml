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

# review cases of the decoder's schedule, run on the whole top as the main bench is
[[extra_bench]]
top = "efe_review_tb"
files = [
  "rtl/efe_top.v",
  "rtl/efe_axil_slave.v",
  "rtl/efe_bist_seq.v",
  "rtl/efe_clock_gen.v",
  "rtl/efe_collector.v",
  "rtl/efe_top_command.v",
  "rtl/efe_clock_mux.v",
  "rtl/efe_reset_sync.v",
  "rtl/efe_col_arbiter.v",
  "rtl/efe_col_counter.v",
  "rtl/efe_col_histogram.v",
  "rtl/efe_col_stamp_queue.v",
  "rtl/efe_error_log.v",
  "rtl/efe_stream_out.v",
  "rtl/efe_col_increment.v",
  "rtl/efe_col_older.v",
  "rtl/efe_col_less.v",
  "tb/efe_tb_pkg.sv",
  "tb/efe_review_tb.sv",
]
plusargs = ["+test=pause", "+test=restart", "+test=bist", "+test=limit"]
