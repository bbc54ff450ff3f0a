# flow checks that stop a run: unconstrained endpoints, illegal macros, unconnected supplies

proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count] && $count > 0} {
    puts $text
    error "check: $count unconstrained endpoints"
  }
  puts "check: every endpoint constrained"
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    set orient [$inst getOrient]
    set symmetric [expr {[$master getSymmetryX] && [$master getSymmetryY]}]
    if {$orient ni {R0 MX MY R180} && ![$master getSymmetryR90]} {
      lappend faults "$name has orientation $orient, which its master doesn't allow"
    } elseif {$orient ne "R0" && !$symmetric && ![$master getSymmetryR90]} {
      lappend faults "$name has orientation $orient, which its master doesn't allow"
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $box]
  }
  if {[llength $faults]} {
    error "check: illegal macros\n[join $faults \n]"
  }
  puts "check: [llength $boxes] macros fixed, inside the core, on grid and apart"
}

proc check_supplies {{grid_args {}}} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "check: [llength $open] supply pins unconnected: [lrange $open 0 19]"
  }
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net {*}$grid_args]} {
      error "check: the $net grid is not connected"
    }
  }
  puts "check: every supply pin on its net, both grids connected"
}
