# both levels flat in one sta session, one mode and one corner: slack, and clock arrivals in func
source scripts/check_session.tcl
source scripts/clock_arrivals.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set output $::env(OUTPUT)
read_views $corner

read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design efe_top

# the top's parasitics, then each partition copy's under its instance
set copies [get_cells -hierarchical -filter "ref_name==efe_partition" *]
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $::env(PARTITION_SPEF)
  }
  puts "parasitics: $::env(TOP_SPEF), $::env(PARTITION_SPEF) in [llength $copies] copies"
} else {
  puts "parasitics: none"
}

set ::clock_tree_built 1
read_sdc constraints/efe_top_$mode.sdc
if {$::env(EXTRA_SDC) ne ""} {
  read_sdc $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]

set handle [open $output.timing.txt w]
foreach side {max min} name {setup hold} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set failing 0
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    incr failing
  }
  puts $handle "$name $worst $total $failing"
  puts [format "%s %s %s: worst %.1f ps, total %.1f ps, %d failing endpoints" $mode $corner $name $worst $total $failing]
}
close $handle
report_checks -path_delay max -digits 1 > $output.setup.rpt
report_checks -path_delay min -digits 1 > $output.hold.rpt
puts "copies [llength $copies]"

if {$mode eq "func"} {
  write_clock_arrivals $output.clock.txt
}
puts "flat session done"
