# share of each level of the top's grid in the static drop at the partitions' pins: the grid above M6 is
# built again on the floorplan without the cells, their rails and the rails' via stacks, every partition
# draws sign-off's power for it, and each level in turn is made ideal. The drop that a level removes is
# its share. The top's own cells (under 1% of the current) are left out.
source flow/lib/common.tcl
source flow/efe_top/setup.tcl
read_db $out/1_floorplan.odb
set chip [ord::get_db_block]
set tech [ord::get_db_tech]

foreach inst [$chip getInsts] {
  if {![[$inst getMaster] isBlock]} { odb::dbInst_destroy $inst }
}
foreach net_name {VDD VSS} {
  set net [$chip findNet $net_name]
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
  }
}

# the same grid script, with the rails and their stacks skipped
rename add_pdn_stripe grid_stripe
rename add_pdn_connect grid_connect
proc add_pdn_stripe {args} {
  if {"-followpins" in $args} return
  grid_stripe {*}$args
}
proc add_pdn_connect {args} {
  set layers [lindex $args [expr {[lsearch $args -layers] + 1}]]
  if {[lindex $layers 0] in {M1 M2}} return
  grid_connect {*}$args
}
source flow/efe_top/pdn.tcl

# sign-off's resistances, and its figure for each partition's power at the peak window
set ohms {M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
set partition_watts [expr {[info exists ::env(PARTITION_WATTS)] ? $::env(PARTITION_WATTS) : 0.10648}]
set supply 0.70
foreach inst [$chip getInsts] {
  set_pdnsim_inst_power -inst [$inst getName] -power $partition_watts
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

proc worst_drop {net} {
  global out supply
  set file $out/ir/levels.$net.csv
  analyze_power_grid -net $net -voltage_file $file
  set handle [open $file]
  gets $handle
  set worst 0
  while {[gets $handle line] >= 0} {
    set volts [lindex [split $line ,] 5]
    if {![string is double -strict $volts]} { error "ir_levels: unread line in $file: $line" }
    set worst [expr {max($worst, abs($volts - ($net eq "VDD" ? $supply : 0)))}]
  }
  close $handle
  if {$worst == 0} { error "ir_levels: no drop read from $file" }
  return [expr {100 * $worst / $supply}]
}

file mkdir $out/ir
set levels {M9 "bump pads and M9" V8 "V8" M8 "M8" V7 "V7" M7 "M7" V6 "V6" M6 "partition pins (M6)"}
set report [open $out/ir/levels.txt w]
foreach net {VDD VSS} {
  dict for {layer value} $ohms { [$tech findLayer $layer] setResistance $value }
  set base [worst_drop $net]
  puts $report [format "%s: %.3f%% at the partitions' pins, %.1f mW a partition" $net $base [expr {$partition_watts * 1e3}]]
  foreach {layer name} $levels {
    dict for {other value} $ohms { [$tech findLayer $other] setResistance $value }
    [$tech findLayer $layer] setResistance 1e-6
    set ideal [worst_drop $net]
    puts $report [format "  %-22s %.3f%% (%.3f%% with it ideal)" $name [expr {$base - $ideal}] $ideal]
  }
  flush $report
}
close $report
puts [exec cat $out/ir/levels.txt]
