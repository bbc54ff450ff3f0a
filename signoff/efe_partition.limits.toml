kind = "block"
kit = "asap7"
cells = 144000

[limits]
ir_drop_pct = 1.0

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M5"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeregfile_128x64 = 2.0

[[goal]]
figure = "bench_frame_cycles"
max = 768

[[goal]]
figure = "bench_mean_iterations"
min = 6.0

[[goal]]
figure = "die_area_um2"
max = 54144
