# signals on M2 to M7; the clock from M4 up, so that the trunk's wide rule has room
set clock_routing_layers {M4 M7}

# global route capacity left for the router's detours; M2 carries the cells' pins and the rails' vias
set layer_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.2 M7 0.2}

set route_iterations 64

# a global route with the stage's layers and adjustments, for a session that reads a database whose
# routes the timer no longer sees
proc route_globally {} {
  global signal_routing_layers clock_routing_layers layer_adjustments
  set_routing_layers -signal [lindex $signal_routing_layers 0]-[lindex $signal_routing_layers end] \
    -clock [lindex $clock_routing_layers 0]-[lindex $clock_routing_layers end]
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
}

# 10 ps more hold at the partitions' inputs than the flow's margin, through the uncertainty at their clock
# pins (the constraints give 8 ps): detailed routing and extraction took up to 21 ps of hold slack there
# from the global route (u_command.cfg_wr[5], run record 16)
proc partition_input_hold_margin {} {
  set pins {}
  dict for {index inst} [partition_instances] {
    lappend pins [get_full_name [sta::find_pin [[$inst findITerm clk] getName]]]
  }
  set_clock_uncertainty -hold 18 [get_pins $pins]
}

# every mode and corner in a session of its own, as sign-off reads them. The library's report reads the
# modes one after another in the stage's session, where the shift constraints stop on the scan and
# AXI4-Lite ports: their functional input delays have reference pins, which OpenSTA can neither replace
# nor unset, and the functional exceptions would stay in force in the later modes. One corner a session
# also times the AXI4-Lite clocks, which a session with both corners mistimes (flow/efe_top/cts.tcl)
proc report_modes {stage} {
  global out block corners
  file mkdir $out/reports
  estimate_parasitics -global_routing -spef_file $out/reports/$stage.spef
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
  foreach mode {func shift bist} {
    foreach corner [dict keys $corners] {
      set log $out/reports/$stage.$mode.$corner.log
      exec env STAGE=$stage MODE=$mode CORNER=$corner openroad -threads $threads -exit -no_init \
        flow/$block/report_mode.tcl > $log 2>@1
      set handle [open $log]
      set line [regexp -line -inline {^timing .*$} [read $handle]]
      close $handle
      if {$line eq ""} { error "$log: no timing line for $mode at $corner" }
      puts [lindex $line 0]
    }
  }
}

# A supply via stack beside which the detailed route left a marker with a signal wire is removed, from the
# rail up to the strap: its vias and the small patches between them, found at the stack's centre. The
# router does not clear such a marker by routing the signal net again. A stack stays where it is the only
# one on its rail. The router's own count and checker still hold the removed shapes, so only a later
# session's check reads the result. Returns the number of stacks removed.
proc remove_marked_supply_stacks {report} {
  set chip [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set small [expr {2 * $units}]
  set handle [open $report]
  set text [read $handle]
  close $handle
  set removed 0
  foreach {all sources x1 y1 x2 y2 layer} [regexp -all -inline -line \
      {srcs:(.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    set supply ""
    set signal 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$chip findNet $name]
      if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} { set supply $net } else { incr signal }
    }
    if {$supply eq "" || !$signal} continue

    # the stack: a small via of the supply under the marker, and every small shape at its centre
    set bx1 [expr {round(($x1 - 0.1) * $units)}]
    set by1 [expr {round(($y1 - 0.1) * $units)}]
    set bx2 [expr {round(($x2 + 0.1) * $units)}]
    set by2 [expr {round(($y2 + 0.1) * $units)}]
    set centre ""
    foreach swire [$supply getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] || [$shape getDX] > $small || [$shape getDY] > $small} continue
        if {[$shape xMax] < $bx1 || [$shape xMin] > $bx2 || [$shape yMax] < $by1 || [$shape yMin] > $by2} continue
        set centre [$shape getViaXY]
        break
      }
      if {$centre ne ""} break
    }
    if {$centre eq ""} {
      puts "route: $layer marker at ($x1, $y1) um beside [$supply getName] has no via stack under it"
      continue
    }
    lassign $centre cx cy
    set doomed {}
    foreach swire [$supply getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape getDX] > $small || [$shape getDY] > $small} continue
        if {[$shape isVia]} {
          if {[$shape getViaXY] ne $centre} continue
        } elseif {$cx < [$shape xMin] || $cx > [$shape xMax] || $cy < [$shape yMin] || $cy > [$shape yMax]} {
          continue
        }
        lappend doomed $shape
      }
    }

    # the rail under the stack must keep another stack
    set bottom ""
    foreach shape $doomed {
      if {![$shape isVia]} continue
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getBlockVia] }
      set layer_below [$via getBottomLayer]
      if {$bottom eq "" || [$layer_below getRoutingLevel] < [$bottom getRoutingLevel]} { set bottom $layer_below }
    }
    set rails {}
    set landings {}
    foreach swire [$supply getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          if {[$shape getTechLayer] ne $bottom} continue
          if {$cx < [$shape xMin] || $cx > [$shape xMax] || $cy < [$shape yMin] || $cy > [$shape yMax]} continue
          lappend rails [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        } elseif {[$shape getDX] <= $small && [$shape getDY] <= $small && [$shape getViaXY] ne $centre} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getBlockVia] }
          if {[$via getBottomLayer] eq $bottom} { lappend landings [$shape getViaXY] }
        }
      }
    }
    set others 0
    foreach landing $landings {
      lassign $landing vx vy
      foreach rail $rails {
        lassign $rail rx1 ry1 rx2 ry2
        if {$vx >= $rx1 && $vx <= $rx2 && $vy >= $ry1 && $vy <= $ry2} { incr others; break }
      }
    }
    if {!$others} {
      puts "route: $layer marker at ($x1, $y1) um beside [$supply getName] kept, its stack the only one on its rail"
      continue
    }
    foreach shape $doomed {
      odb::dbSBox_destroy $shape
    }
    incr removed
    puts [format "route: %s marker at (%s, %s) um beside %s, its stack at (%.3f, %.3f) um removed, %d shapes, %d stacks left on its rail" \
      $layer $x1 $y1 [$supply getName] [expr {$cx / double($units)}] [expr {$cy / double($units)}] [llength $doomed] $others]
  }
  return $removed
}
