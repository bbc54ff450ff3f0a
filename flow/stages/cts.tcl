source flow/lib/common.tcl
source flow/lib/clock_tree.tcl
source flow/$block/setup.tcl

load_stage 2_place func
source flow/$block/clock.tcl
source flow/$block/cts.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [lindex $signal_routing_layers 0]-[lindex $signal_routing_layers end]
estimate_parasitics -placement

build_clock_tree
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_clock_latency_spread
report_stage 3_1_tree
save_stage 3_1_tree

# port budgets follow the tree, so the constraints are read again with the tree built
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# macro clock branches get their lead over the registers before any repair
if {[info procs balance_macro_clocks] ne ""} {
  balance_macro_clocks
  detailed_placement
  estimate_parasitics -placement
  report_clock_latency_spread
}

# slew and capacitance with the mode pins free, so that their nets are repaired too
unset_case_analysis [get_ports {test_mode scan_en bist_mode}]
repair_design {*}$repair_design_args
set_case_analysis 0 [get_ports {test_mode scan_en bist_mode}]
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100

# hold at both corners, with the mode pins free so that shift and bist paths are repaired too
unset_case_analysis [get_ports {test_mode scan_en bist_mode}]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 30
set_case_analysis 0 [get_ports {test_mode scan_en bist_mode}]

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_clock_latency_spread
report_stage 3_cts
save_stage 3_cts
