# static drop of one supply net with every instance's power given in a file
# usage: DATABASE=... NET=VDD|VSS POWER=... SOURCES=pins|FILE OUTPUT=prefix openroad -exit scripts/ir_scaled.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $::env(NET)]
if {$net eq "NULL" || $net eq ""} {
  error "ir_scaled: no net $::env(NET) in $::env(DATABASE)"
}

# the kit leaves M8, M9, the pad layer and V9 without resistance; they take the nearest layer's below
foreach {name below} {M8 M7 M9 M7 Pad M7 V9 V8} {
  set layer [$tech findLayer $name]
  if {$layer ne "NULL" && [$layer getResistance] == 0} {
    $layer setResistance [[$tech findLayer $below] getResistance]
    puts "ir_scaled: $name takes the resistance of $below, [$layer getResistance]"
  }
}

set supply 0.70
foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $supply }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}

# instance power, one "name watts" line each, by the name without the database's escapes
set names [dict create]
foreach inst [$block getInsts] {
  dict set names [string map {\\ {}} [$inst getName]] [$inst getName]
}
set handle [open $::env(POWER)]
set given 0
set missing 0
set total 0.0
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name watts
  if {![dict exists $names $name]} {
    incr missing
    continue
  }
  set_pdnsim_inst_power -inst [dict get $names $name] -power $watts
  incr given
  set total [expr {$total + $watts}]
}
close $handle
if {$missing} {
  error "ir_scaled: $missing instances of $::env(POWER) are not in $::env(DATABASE)"
}
puts [format "ir_scaled: %d instances given %.3f mW" $given [expr {$total * 1e3}]]

# a block is fed at points on its pins: each pin shape stays as a strap and a new pin holds
# one square of strap width at every point, since the solver feeds a net over the whole of its pins
if {$::env(SOURCES) ne "pins"} {
  set strap [odb::dbSWire_create $net ROUTED]
  set shapes {}
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        odb::dbSBox_create $strap $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  set pin [odb::dbBPin_create $port]
  set handle [open $::env(SOURCES)]
  set points 0
  while {[gets $handle line] >= 0} {
    lassign $line layer x y
    set x [expr {round($x * 1000)}]
    set y [expr {round($y * 1000)}]
    set found 0
    foreach shape $shapes {
      lassign $shape name x0 y0 x1 y1
      if {$name ne $layer || $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
      set half [expr {min($x1 - $x0, $y1 - $y0) / 2}]
      odb::dbBox_create $pin [$tech findLayer $layer] [expr {max($x0, $x - $half)}] [expr {max($y0, $y - $half)}] \
        [expr {min($x1, $x + $half)}] [expr {min($y1, $y + $half)}]
      set found 1
      break
    }
    if {!$found} {
      error "ir_scaled: source $line lies on no pin of $::env(NET)"
    }
    incr points
  }
  close $handle
  $pin setPlacementStatus FIRM
  puts "ir_scaled: $::env(NET) fed at $points points"
} else {
  set boxes 0
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      incr boxes [llength [$pin getBoxes]]
    }
  }
  puts "ir_scaled: $::env(NET) fed at its $boxes pin shapes"
}

analyze_power_grid -net $::env(NET) -voltage_file $::env(OUTPUT).voltage.csv
puts "ir_scaled: done"
