# what-if session of run record 31 on the top's final database of record 30, one corner (CORNER) and mode (MODE)
# a session: instance derates stand in for a change to the AXI4-Lite clock tree; run from the project root
# with BLOCK=efe_top. Kept as run; the database it read was replaced by record 31's.
source flow/lib/common.tcl
source flow/$block/setup.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set factor $::env(FACTOR)
set cells $::env(CELLS)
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
proc metric {} {
  set all {}
  foreach ck [all_registers -clock_pins -clock axil_clk] {
    dict set all [get_full_name $ck] [get_property $ck arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $all]] / [dict size $all]}]
  set regs {}
  foreach p [get_ports s_axil_*] {
    if {[get_property $p direction] eq "input"} {
      foreach pe [find_timing_paths -from $p -path_delay max -group_path_count 500 -endpoint_path_count 1] {
        dict set regs [get_full_name [get_cells -of_objects [$pe pin]]] 1
      }
    } else {
      foreach pe [find_timing_paths -to $p -path_delay max -group_path_count 50 -endpoint_path_count 50] {
        dict set regs [get_full_name [get_cells -of_objects [lindex [[$pe path] pins] 0]]] 1
      }
    }
  }
  set worst 0; set wn ""; set over 0
  foreach r [dict keys $regs] {
    set k $r/CLK
    if {![dict exists $all $k]} continue
    set d [expr {abs([dict get $all $k] - $mean)}]
    if {$d > 100} { incr over }
    if {$d > $worst} { set worst $d; set wn $r }
  }
  return [format "mean %.1f of %d, port regs %d, worst %.1f at %s, %d over 100" $mean [dict size $all] [dict size $regs] $worst $wn $over]
}
puts "WI before [metric]"
puts [format "WI before setup %.1f hold %.1f" [sta::worst_slack -max] [sta::worst_slack -min]]
foreach {c f} $cells { set_timing_derate -cell_delay -early $f [get_cells $c]; set_timing_derate -cell_delay -late $f [get_cells $c] }
puts "WI after [metric]"
puts [format "WI after setup %.1f hold %.1f" [sta::worst_slack -max] [sta::worst_slack -min]]
set n 0; set worst {}
foreach pe [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 5e-12] {
  incr n
  lappend worst [expr {int(ceil((5-[$pe slack]*1e12)/12.0))}]
}
set h {}; foreach w $worst { dict incr h $w }
puts "WI count $n histogram [lsort -stride 2 -integer $h]"
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 -format end
