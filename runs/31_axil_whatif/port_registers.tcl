# session of run record 31 on the top's final database of record 30 at one corner (CORNER): the AXI4-Lite
# registers' clock arrivals and locations, or the registers on s_axil_* paths; run from the project root
# with BLOCK=efe_top. Kept as run; the database it read was replaced by record 31's.
source flow/lib/common.tcl
source flow/$block/setup.tcl
set corner $::env(CORNER)
set corners [dict filter $corners key $corner]
set ::clock_tree_built 1
read_platform
read_db $out/final.odb
set_layer_parasitics
read_spef $out/final.spef
read_mode_sdc func
source flow/$block/clock.tcl
set_propagated_clock [all_clocks]
foreach p [get_ports s_axil_*] {
  set dir [get_property $p direction]
  set regs {}
  if {$dir eq "input"} {
    foreach pe [find_timing_paths -from $p -path_delay max -group_path_count 500 -endpoint_path_count 1] {
      lappend regs [get_cells -of_objects [$pe pin]]
    }
  } else {
    foreach pe [find_timing_paths -to $p -path_delay max -group_path_count 50 -endpoint_path_count 50] {
      set path [$pe path]
      lappend regs [get_cells -of_objects [lindex [$path pins] 0]]
    }
  }
  foreach r $regs {
    set ck [get_pins -quiet [get_full_name $r]/CLK]
    if {$ck eq ""} continue
    set i [[sta::sta_to_db_pin $ck] getInst]
    lassign [$i getLocation] x y
    puts [format "PR %s %s %.1f %.1f %.1f" [get_full_name $p] [get_full_name $r] [get_property $ck arrival_max_rise] [expr $x/1000.] [expr $y/1000.]]
  }
}
report_checks -path_delay max -to [get_pins u_axil_slave.rvalid_q\$_SDFF_PP0_/D] -format full_clock_expanded -digits 1
report_checks -path_delay max -to [get_pins {u_axil_slave.command_data[7]$_SDFFE_PN0P_/D}] -format full_clock_expanded -digits 1
report_checks -path_delay max -to [get_pins {u_axil_slave.write_data[26]$_DFFE_PP_/D}] -format full_clock_expanded -digits 1
