source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/$block/setup.tcl

load_stage 1_floorplan func
source flow/$block/clock.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [lindex $signal_routing_layers 0]-[lindex $signal_routing_layers end]

# a block may keep none of the timing-driven step's resizing
set place_args {}
if {[info exists place_keep_resize_below_overflow]} {
  lappend place_args -keep_resize_below_overflow $place_keep_resize_below_overflow
}
global_placement -timing_driven -timing_driven_net_reweight_overflow $place_reweight_overflow \
  -density $place_density -pad_left $place_padding -pad_right $place_padding {*}$place_args

# chains follow the placed flops
set chains [scan_stitch $scan_chains $scan_row_height $synchronizer_first_stage]
write_scan_chains $chains $out/scan_chains.csv
foreach chain $chains {
  puts "scan chain [lindex $chain 0]: [lindex $chain 1] flops, from [lindex $chain 3] to [lindex $chain 4]"
}
global_connect

estimate_parasitics -placement
check_constrained
check_macros
# cells are not on their rails before legalization, so the grid is checked as drawn
check_supplies -floorplanning

report_stage 2_1_global
save_stage 2_1_global
