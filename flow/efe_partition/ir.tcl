# static drop estimate on a database with its clock tree, at the typical corner (0.70 V), fed where the
# top's M7 straps cross the M6 pins. Before the tree a clock gate drives every register of its branch
# and takes the whole tree's power, so the estimate starts at 3_cts. The cells draw their power at one global activity, scaled so that
# they and the macros add up to the sign-off power of run record 15; the macros draw that run's own
# figures. Sign-off's ir check on the finished database is the real figure.
source flow/lib/common.tcl
source flow/$block/setup.tcl
set corners {typical TT}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_cts"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$out/$stage.odb"}]
read_platform
read_db $database
set_layer_parasitics
read_mode_sdc func
source flow/$block/clock.tcl
estimate_parasitics -placement

# a trial grid replaces the database's own
if {[info exists ::env(GRID)]} {
  pdngen -ripup
  source $::env(GRID)
}

# sheet resistance per square from the platform's resistance per micron at the layer's minimum width,
# and one cut's resistance, as sign-off sets them
set tech [ord::get_db_tech]
set ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2}
dict for {name value} $ohms {
  [$tech findLayer $name] setResistance $value
}

# power
set chip [ord::get_db_block]
set scene [sta::cmd_scene]
set macro_watts 0.0
foreach inst [$chip getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $ir_macro_mw $master]} {
    set watts [expr {[dict get $ir_macro_mw $master] / 1000.0}]
    psm::set_inst_power $inst $scene $watts
    set macro_watts [expr {$macro_watts + $watts}]
  }
}
set cell_target [expr {$ir_total_mw / 1000.0 - $macro_watts}]
set activity 0.1
for {set round 0} {$round < 3} {incr round} {
  set_power_activity -global -activity $activity
  set total [lindex [sta::design_power $scene] 3]
  set activity [expr {$activity * $cell_target / $total}]
}
set_power_activity -global -activity $activity
puts [format "ir: cells at activity %.3f, %.1f mW; macros %.1f mW" $activity \
  [expr {[lindex [sta::design_power $scene] 3] * 1e3}] [expr {$macro_watts * 1e3}]]

set_pdnsim_net_voltage -net VDD -voltage 0.70
set_pdnsim_net_voltage -net VSS -voltage 0

# sources: the sign-off list, each point a square of the M6 strap's width on its strap
set handle [open signoff/$block.sources.toml]
set text [read $handle]
close $handle
proc make_sources {net_name text} {
  set chip [ord::get_db_block]
  set tech [ord::get_db_tech]
  set net [$chip findNet $net_name]
  regexp "$net_name = \\\[(.*?)\\\]\n" $text -> body
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  set pin [odb::dbBPin_create $port]
  set m6 [$tech findLayer M6]
  set count 0
  foreach {- layer x y} [regexp -all -inline {\["(M\d)", ([0-9.]+), ([0-9.]+)\]} $body] {
    set xc [expr {round($x * 1000)}]
    set yc [expr {round($y * 1000)}]
    # the strap under the point gives the square's side
    set half 144
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m6} continue
        if {$xc >= [$box xMin] && $xc <= [$box xMax] && $yc >= [$box yMin] && $yc <= [$box yMax]} {
          set half [expr {[$box getDY] / 2}]
          set yc [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$xc - $half}] [expr {$yc - $half}] [expr {$xc + $half}] [expr {$yc + $half}]
    incr count
  }
  $pin setPlacementStatus FIRM
  return $count
}

proc worst_drop {file net_name} {
  set handle [open $file]
  gets $handle
  set worst {0 "" ""}
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] name terminal layer x y volts
    set drop [expr {$net_name eq "VDD" ? 0.70 - $volts : $volts}]
    if {$drop > [lindex $worst 0]} { set worst [list $drop [string trim $name] "$x $y"] }
  }
  close $handle
  return $worst
}

file mkdir $out/ir
set tag [expr {[info exists ::env(TAG)] ? $::env(TAG) : $stage}]
foreach net_name {VDD VSS} {
  puts "ir: $net_name fed at [make_sources $net_name $text] points"
  analyze_power_grid -net $net_name -voltage_file $out/ir/$tag.$net_name.voltage.csv
  lassign [worst_drop $out/ir/$tag.$net_name.voltage.csv $net_name] drop name where
  puts [format "ir %s %s: worst %.2f mV (%.3f%%) at %s (%s)" $tag $net_name [expr {$drop * 1e3}] [expr {$drop / 0.007}] $name $where]
}
