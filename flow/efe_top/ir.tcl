# static drop of each rail from the bump pads, at the typical corner (0.70 V), with every partition
# drawing its estimated peak power and the top's own cells at a default activity
source flow/lib/common.tcl
source flow/efe_top/setup.tcl
set corners {typical TT}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
read_platform
read_db $out/$stage.odb
set_layer_parasitics
read_mode_sdc func
source flow/efe_top/clock.tcl
set_propagated_clock [all_clocks]
if {$stage eq "final" && [file exists $out/final.spef]} {
  read_spef $out/final.spef
} else {
  estimate_parasitics -placement
}

source flow/efe_top/layers.tcl

set chip [ord::get_db_block]
set partitions [partition_instances]
dict for {index inst} $partitions {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_power_mw / 1000.0}]
}
# the top's own cells at a default activity on the finished top; before it, the timer's power is not a
# number on the placement estimate, so the cells share sign-off's figure for the top's own power evenly
if {$stage eq "final"} {
  set_power_activity -global -activity $ir_activity
} else {
  set cells {}
  foreach inst [$chip getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} { lappend cells [$inst getName] }
  }
  foreach name $cells {
    set_pdnsim_inst_power -inst $name -power [expr {$top_power_mw / 1000.0 / [llength $cells]}]
  }
}
set supply [expr {[info exists ir_supply] ? $ir_supply : 0.70}]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getResistance] > 0} {
    puts [format "ir: %s %.4f ohm%s" [$layer getName] [$layer getResistance] [expr {[$layer getType] eq "CUT" ? " a cut" : " a square"}]]
  }
}
file mkdir $out/ir
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $out/ir/$net.voltage.csv
  set handle [open $out/ir/$net.voltage.csv]
  set header [split [gets $handle] ,]
  set column [lsearch -regexp $header {Instance}]
  set volts [lsearch -regexp $header {Voltage}]
  set worst {0 ""}
  set partition_worst {0 ""}
  while {[gets $handle line] >= 0} {
    set row [split $line ,]
    set name [string trim [lindex $row $column]]
    if {$name eq ""} continue
    set drop [expr {abs([lindex $row $volts] - ($net eq "VDD" ? $supply : 0))}]
    if {$drop > [lindex $worst 0]} { set worst [list $drop $name] }
    if {[string match *gen_partition* $name] && $drop > [lindex $partition_worst 0]} { set partition_worst [list $drop $name] }
  }
  close $handle
  set report [format "ir %s: worst %.2f mV (%.2f%%) at %s; worst partition %.2f mV (%.2f%%) at %s" $net \
    [expr {[lindex $worst 0] * 1e3}] [expr {100 * [lindex $worst 0] / $supply}] [lindex $worst 1] \
    [expr {[lindex $partition_worst 0] * 1e3}] [expr {100 * [lindex $partition_worst 0] / $supply}] [lindex $partition_worst 1]]
  puts $report
  set handle [open $out/ir/$net.txt w]
  puts $handle $report
  close $handle
}
