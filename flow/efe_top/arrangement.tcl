# figures of an arrangement at global route: setup into the top's registers from the partitions' pins,
# the trunk's insertion to the partitions' clock pins, and the signal wire
source flow/lib/common.tcl
source flow/lib/clock_tree.tcl
source flow/$block/setup.tcl

set ::clock_tree_built 1
load_stage 4_1_grt func
set_propagated_clock [all_clocks]
source flow/$block/clock.tcl
source flow/$block/route.tcl
route_globally

# PROMOTE=1 gives every routed segment M7's resistance and capacitance: an upper bound on what moving
# the long buses to M6 and M7 gains, with the repeaters where the M2 to M5 routes had them
if {[info exists ::env(PROMOTE)]} {
  foreach layer {M2 M3 M4 M5 M6} {
    set_layer_rc -layer $layer -resistance 1.25311E-02 -capacitance 1.47030E-01
  }
  estimate_parasitics -global_routing
  puts "arrangement: every signal layer at M7's resistance and capacitance"
}

set partition_outputs {}
dict for {index inst} [partition_instances] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend partition_outputs [get_full_name [sta::find_pin [$iterm getName]]]
    }
  }
}
set partition_outputs [get_pins $partition_outputs]
set top_registers [all_registers -data_pins]
unset_case_analysis [get_ports bist_mode]
foreach corner {slow fast} {
  report_checks -from $partition_outputs -to $top_registers -path_delay [expr {$corner eq "slow" ? "max" : "min"}] \
    -corner $corner -group_path_count 8 -endpoint_path_count 1 -format end -digits 1
}
report_checks -from $partition_outputs -to $top_registers -path_delay max -corner slow -fields {cap slew fanout} -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_clock_latency_spread

