add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bumps from scripts/bumps.py, which must cover this die
source scripts/bumps.tcl
set chip [ord::get_db_block]
set die [$chip getDieArea]
if {abs([$die dx] / 1000.0 - [lindex $bump_die 0]) > 1e-3 || abs([$die dy] / 1000.0 - [lindex $bump_die 1]) > 1e-3} {
  error "pdn: scripts/bumps.tcl is for a die of [join $bump_die { x }] um; run scripts/bumps.py for [expr {[$die dx] / 1000.0}] x [expr {[$die dy] / 1000.0}]"
}

# M7 pairs, VDD on every partition's centre line and VSS half a pitch east, so that the north (R0) and
# south (R180) copies see the same crossings on their M6 pins
set core [$chip getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set first [dict get [partition_instances] 0]
set partition_centre [expr {([[$first getBBox] xMin] + [[$first getBBox] xMax]) / 2000.0}]
set m7_offset [expr {fmod($partition_centre - $core_left, $m7_pitch)}]

# M8 pairs a quarter pitch either side of every bump row, so each pad spans three straps of its net
set bump_row [lindex [lindex $bumps 0] 4]
set m8_offset [expr {fmod($bump_row - $m8_pitch / 4 - $core_bottom + 10 * $m8_pitch, $m8_pitch)}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch \
  -offset $m7_offset -starts_with POWER -extend_to_core_ring
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] -pitch $m8_pitch \
  -offset $m8_offset -starts_with POWER -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
# the deck wants wider cut spacing above M6 than pdngen's default arrays give (V6 cuts of 32 nm stood
# 34 nm apart in the M2 to M7 stacks, against 45)
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}

# over the partitions M7 pairs stand every 2.5 um, VDD on the centre line again, in place of the core's.
# The partitions' current then spreads along their M6 pins for half the distance between crossings
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells efe_partition -grid_over_pg_pins
add_pdn_stripe -grid partitions -layer M7 -width $m7_width -spacing [expr {$partition_m7_pitch / 2 - $m7_width}] \
  -pitch $partition_m7_pitch -offset [expr {fmod($partition_centre - [[$first getBBox] xMin] / 1000.0, $partition_m7_pitch)}] \
  -starts_with POWER
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch {0.078 0.078}

pdngen

# bump pads: M9 strips, which are also the supply pins, run on past the pad towards the next bump of
# the column, with V8 arrays onto every M8 strap of their own net that runs fully under them. A pad alone
# fed three M8 straps, which carried its whole current sideways (M8 held 1.5 of the 1.8% on VDD)
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set v8 [$tech findLayer V8]

set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$chip findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8} {
        dict lappend straps $net_name [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      }
    }
  }
}

# one via for every crossing of a strip with an M8 strap: 40 nm cuts at a 120 nm pitch, 60 nm inside both
proc pad_via {chip width height} {
  global m8 m9 v8
  set name pad_v8_${width}_${height}
  set via [$chip findVia $name]
  if {$via ne "NULL"} { return $via }
  set via [odb::dbVia_create $chip $name]
  set half_x [expr {$width / 2}]
  set half_y [expr {$height / 2}]
  odb::dbBox_create $via $m8 -$half_x -$half_y $half_x $half_y
  odb::dbBox_create $via $m9 -$half_x -$half_y $half_x $half_y
  set columns [expr {($width - 120 - 40) / 120 + 1}]
  set rows [expr {($height - 120 - 40) / 120 + 1}]
  set x0 [expr {-(($columns - 1) * 120 + 40) / 2}]
  set y0 [expr {-(($rows - 1) * 120 + 40) / 2}]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set x [expr {$x0 + 120 * $i}]
      set y [expr {$y0 + 120 * $j}]
      odb::dbBox_create $via $v8 $x $y [expr {$x + 40}] [expr {$y + 40}]
    }
  }
  return $via
}

set pads {VDD 0 VSS 0}
set crossings 0
foreach net_name {VDD VSS} {
  set net [$chip findNet $net_name]
  set bterm [$chip findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  set swire [odb::dbSWire_create $net ROUTED]
  foreach bump $bumps {
    lassign $bump i j owner x y strips
    if {$owner ne $net_name} continue
    set pin [odb::dbBPin_create $bterm]
    foreach strip $strips {
      lassign [lmap value $strip {microns $value}] left bottom right top
      odb::dbBox_create $pin $m9 $left $bottom $right $top
      set bottom [expr {max($bottom - [microns $pad_extension], [$core yMin])}]
      set top [expr {min($top + [microns $pad_extension], [$core yMax])}]
      odb::dbSBox_create $swire $m9 $left $bottom $right $top STRIPE
      foreach strap [dict get $straps $net_name] {
        lassign $strap low high
        if {$low < $bottom || $high > $top} continue
        set via [pad_via $chip [expr {$right - $left}] [expr {$high - $low}]]
        odb::dbSBox_create $swire $via [expr {($left + $right) / 2}] [expr {($low + $high) / 2}] STRIPE
        incr crossings
      }
    }
    $pin setPlacementStatus FIRM
    dict incr pads $net_name
  }
}
puts "pdn: [dict get $pads VDD] VDD and [dict get $pads VSS] VSS bump pads on M9, $crossings strap crossings under them"

# M9 straps over the core's height in the gaps between the bump columns, VDD and VSS in turn, each on
# V8 arrays at every M8 strap of its net: with M8 alone the current spread across the rows through M7
set columns [lsort -real -unique [lmap bump $bumps {lindex $bump 3}]]
set pad_half [expr {([lindex [lindex [lindex $bumps 0] 5] end 2] - [lindex [lindex [lindex $bumps 0] 5] 0 0]) / 2}]
set edges [list [expr {[$core xMin] / 1000.0}]]
foreach x $columns {
  lappend edges [expr {$x - $pad_half - $m9_clearance}] [expr {$x + $pad_half + $m9_clearance}]
}
lappend edges [expr {[$core xMax] / 1000.0}]
set m9_straps {VDD 0 VSS 0}
set m9_crossings 0
set swires [dict create VDD [odb::dbSWire_create [$chip findNet VDD] ROUTED] VSS [odb::dbSWire_create [$chip findNet VSS] ROUTED]]
foreach {left right} $edges {
  set pairs [expr {int(floor(($right - $left + $m9_spacing) / $m9_pitch))}]
  set start [expr {($left + $right) / 2 - ($pairs * $m9_pitch - $m9_spacing) / 2}]
  for {set k 0} {$k < 2 * $pairs} {incr k} {
    set net_name [expr {$k % 2 ? "VSS" : "VDD"}]
    set strap_left [microns [expr {$start + $k * $m9_pitch / 2}]]
    set strap_right [expr {$strap_left + [microns $m9_width]}]
    set bottom [$core yMin]
    set top [$core yMax]
    set swire [dict get $swires $net_name]
    set under [lmap strap [dict get $straps $net_name] {
      lassign $strap low high west east
      expr {$west <= $strap_left && $east >= $strap_right ? $strap : [continue]}
    }]
    # a strap beyond the M8 straps' ends would hang unconnected
    if {![llength $under]} continue
    odb::dbSBox_create $swire $m9 $strap_left $bottom $strap_right $top STRIPE
    foreach strap $under {
      lassign $strap low high
      set via [pad_via $chip [expr {$strap_right - $strap_left}] [expr {$high - $low}]]
      odb::dbSBox_create $swire $via [expr {($strap_left + $strap_right) / 2}] [expr {($low + $high) / 2}] STRIPE
      incr m9_crossings
    }
    dict incr m9_straps $net_name
  }
}
puts "pdn: [dict get $m9_straps VDD] VDD and [dict get $m9_straps VSS] VSS straps on M9, $m9_crossings crossings with M8"
puts [format "pdn: M7 VDD straps at %.3f + %.1f k um, VSS %.1f um east; in partition coordinates VDD at %.3f + %.1f k" \
  [expr {$core_left + $m7_offset}] $m7_pitch [expr {$m7_pitch / 2}] \
  [expr {fmod($partition_centre - ([[$first getBBox] xMin] / 1000.0), $m7_pitch)}] $m7_pitch]
