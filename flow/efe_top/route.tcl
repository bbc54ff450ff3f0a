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

# every mode and corner in a session of its own, as sign-off reads them. The library's report reads the
# modes one after another in the stage's session, where the shift constraints stop on the scan and
# AXI4-Lite ports: their functional input delays have reference pins, which OpenSTA can neither replace
# nor unset, and the functional exceptions would stay in force in the later modes. One corner a session
# also times the AXI4-Lite clocks, which a session with both corners mistimes (flow/efe_top/cts.tcl)
proc report_modes {stage} {
  global out block corners
  file mkdir $out/reports
  estimate_parasitics -global_routing -spef_file $out/reports/$stage.spef
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
  foreach mode {func shift bist} {
    foreach corner [dict keys $corners] {
      set log $out/reports/$stage.$mode.$corner.log
      exec env STAGE=$stage MODE=$mode CORNER=$corner openroad -threads $threads -exit -no_init \
        flow/$block/report_mode.tcl > $log 2>@1
      set handle [open $log]
      set line [regexp -line -inline {^timing .*$} [read $handle]]
      close $handle
      if {$line eq ""} { error "$log: no timing line for $mode at $corner" }
      puts [lindex $line 0]
    }
  }
}
