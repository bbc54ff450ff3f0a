source flow/lib/common.tcl
source flow/$block/setup.tcl

set ::clock_tree_built 1
load_stage 4_1_grt func
set_propagated_clock [all_clocks]
source flow/$block/route.tcl

set_routing_layers -signal [lindex $signal_routing_layers 0]-[lindex $signal_routing_layers end] \
  -clock [lindex $clock_routing_layers 0]-[lindex $clock_routing_layers end]
detailed_route -output_drc $out/4_2_route_drc.rpt -output_maze $out/4_2_maze.log \
  -droute_end_iter $route_iterations -save_guide_updates -verbose 1

set markers [drt::detailed_route_num_drvs]
estimate_parasitics -global_routing
report_stage 4_2_route "" $markers
save_stage 4_2_route
