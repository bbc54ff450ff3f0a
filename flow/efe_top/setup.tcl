set design efe_top
set rtl_files [lsort [glob rtl/*.v]]

# abc maps for the logic's share of the 1000 ps period, less clock to output (80), setup (30),
# uncertainty (30), the 5% derate (50) and placed wire (60); given the whole period it leaves
# the critical paths in RVT
set logic_budget_ps 750

# the partition is hardened on its own and placed as a macro
set black_boxes {efe_partition}

# enable groups smaller than this stay as feedback muxes
set clock_gate_min_flops 8
