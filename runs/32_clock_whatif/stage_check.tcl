# session of run record 32, kept as run: a stage database (STAGE) of the top with its own extraction, at
# one corner (CORNER, slow or fast), func: clock arrivals along the collector's chain and the AXI4-Lite
# gate, the groups of check.tcl, setup and hold. Run from the project root with BLOCK=efe_top.
source flow/lib/common.tcl
source flow/$block/setup.tcl
set corner $::env(CORNER)
set corners [dict filter $corners key $corner]
set ::clock_tree_built 1
read_platform
read_db $out/$::env(STAGE).odb
set_layer_parasitics
read_mode_sdc func
source flow/$block/clock.tcl
set_propagated_clock [all_clocks]
read_spef $out/$::env(STAGE).spef
unset_case_analysis [get_ports bist_mode]
proc arr {pin} { expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0} }
foreach p {clock_collector_delay7842/A clock_collector_delay7842/Y clock_collector_root/A clock_collector_root/Y clock_gate_feed_u_clock_gen.u_axil_gate.u_icg_17828/A u_clock_gen.u_axil_gate.u_icg/CLK u_clock_gen.u_axil_gate.u_icg/GCLK} {
  set pin [get_pins -quiet $p]
  if {$pin ne ""} { puts [format "WC pin %s %.1f slew %.1f" $p [arr $pin] [get_property $pin slew_max_rise]] }
}
set groups {}
foreach ck [all_registers -clock_pins] {
  set n [get_full_name $ck]
  set a [get_property $ck arrival_max_rise]
  if {$a eq ""} continue
  set a [arr $ck]
  set master [get_property [get_cells -of_objects $ck] ref_name]
  if {$master eq "efe_partition"} { dict lappend groups pins $a; continue }
  if {[string match u_axil_slave* $n] || [string match u_clock_gen.u_reset_sync* $n]} { dict lappend groups axil $a; continue }
  dict lappend groups top $a
}
dict for {g v} $groups {
  puts [format "WC %s %s %d min %.1f mean %.1f max %.1f" $corner $g [llength $v] [tcl::mathfunc::min {*}$v] [expr {[tcl::mathop::+ {*}$v]/[llength $v]}] [tcl::mathfunc::max {*}$v]]
}
puts [format "WC %s setup %.1f hold %.1f" $corner [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 2 -format end
report_checks -path_delay min -group_path_count 2 -format end
