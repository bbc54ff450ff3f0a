# signals on M2 to M7; the clock from M4 up, so that the trunk's wide rule has room
set clock_routing_layers {M4 M7}

# global route capacity left for the router's detours; M2 carries the cells' pins and the rails' vias
set layer_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.2 M7 0.2}

set route_iterations 64

# a global route with the stage's layers and adjustments, for a session that reads a database whose
# routes the timer no longer sees
proc route_globally {} {
  global signal_routing_layers clock_routing_layers layer_adjustments
  set_routing_layers -signal [lindex $signal_routing_layers 0]-[lindex $signal_routing_layers end] \
    -clock [lindex $clock_routing_layers 0]-[lindex $clock_routing_layers end]
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
}

# 10 ps more hold at the partitions' inputs than the flow's margin, through the uncertainty at their clock
# pins (the constraints give 8 ps): detailed routing and extraction took up to 21 ps of hold slack there
# from the global route (u_command.cfg_wr[5], run record 16)
proc partition_input_hold_margin {} {
  set pins {}
  dict for {index inst} [partition_instances] {
    lappend pins [get_full_name [sta::find_pin [[$inst findITerm clk] getName]]]
  }
  set_clock_uncertainty -hold 18 [get_pins $pins]
}
