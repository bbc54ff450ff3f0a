# session of run record 31 on the top's final database of record 30 at one corner (CORNER): the AXI4-Lite
# registers' clock arrivals and locations, or the registers on s_axil_* paths; run from the project root
# with BLOCK=efe_top. Kept as run; the database it read was replaced by record 31's.
source flow/lib/common.tcl
source flow/$block/setup.tcl
set mode func
set corner $::env(CORNER)
set corners [dict filter $corners key $corner]
set ::clock_tree_built 1
read_platform
read_db $out/final.odb
set_layer_parasitics
read_spef $out/final.spef
read_mode_sdc $mode
source flow/$block/clock.tcl
set_propagated_clock [all_clocks]
set units 1000
foreach inst [get_cells -hier u_axil_slave.*] {
  set ck [get_pins -quiet [get_full_name $inst]/CLK]
  if {$ck eq ""} continue
  set arr [get_property $ck arrival_max_rise]
  set slew [get_property $ck slew_max_rise]
  set net [get_nets -of_objects $ck]
  set drv [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
  set dinst [[sta::sta_to_db_pin $drv] getInst]
  set i [[sta::sta_to_db_pin $ck] getInst]
  lassign [$i getLocation] x y
  lassign [$dinst getLocation] dx dy
  puts [format "AX %s arr %.1f slew %.1f drv %s (%.1f %.1f) at (%.1f %.1f)" [get_full_name $inst] [expr {$arr*1e12}] [expr {$slew*1e12}] [$dinst getName] [expr $dx/1000.] [expr $dy/1000.] [expr $x/1000.] [expr $y/1000.]]
}
