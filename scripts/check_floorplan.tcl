source flow/lib/platform.tcl
source flow/$::env(BLOCK)/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(DATABASE)

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}
proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

# outline: both sides plus the channel on whole pairs of bump pitches
foreach {side length} [list width [um [$die dx]] height [um [$die dy]]] {
  set span [expr {$length + 12.0}]
  if {abs($span / 100.0 - round($span / 100.0)) > 1e-6} {
    fail "outline $side $length um plus 12 um is not a multiple of 100 um"
  }
}

# utilization: cells, taps and macros over the core
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
puts [format "utilization %.1f%% (ceiling %.0f%%)" $utilization $utilization_ceiling]
if {$utilization > $utilization_ceiling} {
  fail [format "utilization %.1f%% over %.0f%%" $utilization $utilization_ceiling]
}

# macros: frame buffers flush with the west and east core edges, pins facing the centre
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set columns {west 0 east 0}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  set pins_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    lappend pins_x [[$iterm getBBox] xMin]
  }
  set pin_x [expr {([tcl::mathfunc::min {*}$pins_x] + [tcl::mathfunc::max {*}$pins_x]) / 2}]
  set box_centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$box_centre < $centre} {
    set side west
    set flush [expr {[$box xMin] == [$core xMin]}]
    set facing [expr {$pin_x > $box_centre}]
    set orient MY
  } else {
    set side east
    set flush [expr {[$box xMax] == [$core xMax]}]
    set facing [expr {$pin_x < $box_centre}]
    set orient R0
  }
  if {$master eq "fakeram7_64x256"} {
    dict incr columns $side
    if {!$flush} { fail "$name is not flush with the $side core edge" }
  }
  if {!$facing} { fail "$name has its pins away from the centre" }
  if {[$inst getOrient] ne $orient} { fail "$name is [$inst getOrient], $orient expected in the $side column" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "$name is not fixed" }
}
if {[dict get $columns west] != 3 || [dict get $columns east] != 3} {
  fail "frame-buffer columns hold [dict get $columns west] and [dict get $columns east] macros, 3 and 3 expected"
}

# keep-outs: no cell within the halo of a macro; before legalization the buffers of global placement's
# own repair may still stand there, so a global placement is not judged on them
set legal [expr {![info exists ::env(UNLEGALIZED)]}]
set halo [expr {round($macro_halo * 1000) - 1}]
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {$legal && [$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
      if {[incr intruders] <= 10} { fail "[$cell getName] inside the halo of [$inst getName]" }
    }
  }
}
if {$intruders > 10} { fail "$intruders cells inside macro halos in all" }
if {!$legal} { puts "keep-outs not judged before legalization" }

# pins: signals on the south edge around its centre and on M5 or below, supply pins on M6
set span [expr {round($pin_span * 1000) / 2}]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
set signal_layers {M1 M2 M3 M4 M5}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [[$bterm getNet] getSigType]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$type in {POWER GROUND}} {
        if {$layer ne $supply_pin_layer} { fail "supply pin $name on $layer" }
        continue
      }
      if {$layer ni $signal_layers} { fail "pin $name on $layer, above M5" }
      if {[$box yMin] != [$die yMin]} { fail "pin $name not on the south edge" }
      if {abs(([$box xMin] + [$box xMax]) / 2 - $die_centre) > $span} { fail "pin $name outside the centre of the south edge" }
    }
  }
}

# routing layers in the flow's settings
if {[lindex $signal_routing_layers end] ne "M5"} { fail "signals routed up to [lindex $signal_routing_layers end], M5 expected" }
if {$supply_pin_layer ne "M6"} { fail "supply pins on $supply_pin_layer, M6 expected" }
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} { fail "[$net getName] has a wire on [$layer getName]" }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} continue
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > 5} {
        fail "[$net getName] routed on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}

# scan: every scan flop on exactly one chain from scan_in to scan_out, chains balanced,
# none ending on a synchronizer's first stage, every enable and clock-gate test pin connected
# the nets of a port's buffer tree that carry it upright
proc tree_of {port} {
  set upright {}
  set pending [list [list [[[ord::get_db_block] findBTerm $port] getNet] 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net parity
    if {!$parity} { dict set upright [$net getName] 1 }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} $master]} continue
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend pending [list [$term getNet] [expr {[string match INV* $master] ? !$parity : $parity}]]
        }
      }
    }
  }
  return $upright
}
set enable_tree [tree_of scan_en]
set test_tree [tree_of test_mode]

set scan_flops {}
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || ![dict exists $enable_tree [$enable getName]]} { fail "[$inst getName] scan enable not on scan_en" }
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set test [[$inst findITerm SE] getNet]
    if {$test eq "NULL" || ![dict exists $test_tree [$test getName]]} { fail "clock gate [$inst getName] not opened by test_mode" }
  }
}
# repair may buffer a scan connection, so a chain is followed through buffers and inverters
proc scan_loads {net} {
  set found {}
  set inverted 0
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net parity
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        lappend found $inst
        set inverted $parity
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
        set output [[lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [expr {[string match INV* $master] ? !$parity : $parity}]]
        }
      }
    }
  }
  return [list $found $inverted]
}

proc scan_port_reached {net port} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend pending [$term getNet] }
        }
      }
    }
  }
  return 0
}

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inversions 0
  set last ""
  while {1} {
    lassign [scan_loads $net] next inverted
    if {[llength $next] > 1} { fail "scan net [$net getName] feeds [llength $next] scan inputs" }
    if {![llength $next]} break
    set next [lindex $next 0]
    set name [$next getName]
    if {[dict get $scan_flops $name]} { fail "$name is on two chains"; break }
    dict set scan_flops $name [expr {$chain + 1}]
    incr length
    set inversions [expr {$inversions + 1 + $inverted}]
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {![scan_port_reached $net "scan_out\[$chain\]"]} { fail "chain $chain does not end at scan_out\[$chain\]" }
  if {$last ne "" && [string match $synchronizer_first_stage [$last getName]]} { fail "chain $chain ends on a synchronizer's first stage" }
  puts "chain $chain: $length flops[expr {$inversions % 2 ? ", inverting" : ""}]"
  lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained} { fail "$unchained scan flops on no chain" }
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chains unbalanced: $lengths"
}

if {[llength $failures]} {
  puts "check_floorplan: FAIL, [llength $failures] faults"
  exit 1
}
puts "check_floorplan: PASS"
