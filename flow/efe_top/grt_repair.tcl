# repair on the global route's parasitics after the stage, one mode a session: the stage repairs timing
# in func alone and no slew, so slew and ties come first, then hold in shift, then func as in the stage.
# The later steps load one corner, for the AXI4-Lite paths that the sessions with both leave out
# (flow/efe_top/cts.tcl): setup at SS and hold at FF in func, then hold in shift at SS and FF, where
# the AXI4-Lite inputs missed by 98.8 ps at sign-off with no step of one corner in shift (run record 26)
source flow/lib/common.tcl
source flow/lib/clock_tree.tcl
source flow/$block/setup.tcl

set step $::env(STEP)
set mode [expr {[string match shift* $step] ? "shift" : "func"}]
if {[string match *_fast $step]} {
  set corners [dict filter $corners key fast]
} elseif {[string match *_slow $step]} {
  set corners [dict filter $corners key slow]
}
set ::clock_tree_built 1
load_stage 4_1_grt $mode
set_propagated_clock [all_clocks]
source flow/$block/clock.tcl
source flow/$block/cts.tcl
source flow/$block/route.tcl
set_dont_use $dont_use_cells

# one tie cell beside each load, ahead of the global route, since the tie nets would have no route on
# it (EST-0104): synthesis maps every constant of the design to a single tie cell. The legalizer is set up
# first: without it the tie repair stopped on a floating point exception in dpl::Opendp::pointOffMacro,
# placing the first new tie cell (run record 20). The ties are legalized before the route: the repair
# put those of the north partitions' tied inputs 2 um from the pins, inside the blocks' edge, and their
# nets left 15 overflows there that 50 iterations did not clear (GRT-0116, run record 26)
if {$step eq "slew"} {
  detailed_placement
  foreach tie [list $tie_low $tie_high] {
    lassign $tie cell port
    repair_tie_fanout -separation $tie_separation [get_lib_pins */$cell/$port]
  }
  detailed_placement
}
route_globally

if {$step eq "slew"} {
  unset_case_analysis [get_ports {test_mode scan_en bist_mode}]
  repair_design {*}$repair_design_args
  set_case_analysis 0 [get_ports {test_mode scan_en bist_mode}]
} elseif {$step eq "hold_fast"} {
  partition_input_hold_margin
  repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 30
} elseif {$step eq "setup_slow"} {
  unset_case_analysis [get_ports bist_mode]
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
  set_case_analysis 0 [get_ports bist_mode]
} elseif {[string match shift* $step]} {
  # in shift the AXI4-Lite inputs count from the scan clock's mean arrival, while their registers sit
  # behind the AXI4-Lite gate; no other stage repairs hold against these constraints
  repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 30
} else {
  unset_case_analysis [get_ports bist_mode]
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
  set_case_analysis 0 [get_ports bist_mode]
  partition_input_hold_margin
  repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 30
}

detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
global_connect
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_latency_spread
report_stage 4_1_grt_$step
save_stage 4_1_grt
