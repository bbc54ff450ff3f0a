# what-if session of run record 31 on the top's final database of record 30, one corner (CORNER) and mode (MODE)
# a session: instance derates stand in for a change to the AXI4-Lite clock tree; run from the project root
# with BLOCK=efe_top. Kept as run; the database it read was replaced by record 31's.
source flow/lib/common.tcl
source flow/$block/setup.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set delta $::env(DELTA)
set corners [dict filter $corners key $corner]
set ::clock_tree_built 1
read_platform
read_db $out/final.odb
set_layer_parasitics
read_spef $out/final.spef
read_mode_sdc $mode
source flow/$block/clock.tcl
set_propagated_clock [all_clocks]
if {$mode eq "func"} { unset_case_analysis [get_ports bist_mode] }
puts [format "WI before setup %.1f hold %.1f" [sta::worst_slack -max] [sta::worst_slack -min]]
set pin [get_pins clkbuf_0_net78_regs/Y]
set d [expr {[get_property [get_pins clkbuf_0_net78_regs/Y] arrival_max_rise] - [get_property [get_pins clkbuf_0_net78_regs/A] arrival_max_rise]}]
puts "WI arc $d"
set f [expr {($d + $delta) / $d}]; set_timing_derate -cell_delay -early $f [get_cells clkbuf_0_net78_regs]; set_timing_derate -cell_delay -late [expr {$f*1.05}] [get_cells clkbuf_0_net78_regs]; puts "WI factor $f"
puts [format "WI after setup %.1f hold %.1f" [sta::worst_slack -max] [sta::worst_slack -min]]
set n 0; set nsi 0; set worst {}
foreach pe [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 5e-12] {
  incr n
  if {[string match */SI [get_full_name [$pe pin]]]} { incr nsi }
  set s [expr {[$pe slack]*1e12}]
  lappend worst [expr {int(ceil((5-$s)/12.0))}]
}
set h {}; foreach w $worst { dict incr h $w }
puts "WI count $n SI $nsi buffers-at-12ps histogram [lsort -stride 2 -integer $h]"
