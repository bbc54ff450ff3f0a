# repair on the global route's parasitics after the stage, one mode a session: the stage repairs timing
# in func alone and no slew, so slew and ties come first, then hold in shift, then func as in the stage.
# The later steps load one corner, for the AXI4-Lite paths that the sessions with both leave out
# (flow/efe_top/cts.tcl): setup at SS and hold at FF in func, then hold in shift at SS and FF, where
# the AXI4-Lite inputs missed by 98.8 ps at sign-off with no step of one corner in shift (run record 26)
source flow/lib/common.tcl
source flow/lib/clock_tree.tcl
source flow/$block/setup.tcl

set step $::env(STEP)
set mode [expr {[string match shift* $step] ? "shift" : "func"}]
if {[string match *_fast $step]} {
  set corners [dict filter $corners key fast]
} elseif {[string match *_slow $step]} {
  set corners [dict filter $corners key slow]
}
set ::clock_tree_built 1
load_stage 4_1_grt $mode
set_propagated_clock [all_clocks]
source flow/$block/clock.tcl
source flow/$block/cts.tcl
source flow/$block/route.tcl
set_dont_use $dont_use_cells

# the synchronized reset's branch to the stream's valid gate at the south edge (flow/efe_top/eco.tcl) is
# buffered again along its route: the foot of the band, the channel between the south partitions
# nearest the gate, and the south edge. The earlier stages' repairs had taken it from the channel at
# x 595 um back to 467 um and on to the gate at 528 um, and it missed m_axis_tvalid by 80 ps at SS after
# the global route's repair steps (run record 35), where every other load of the synchronizer kept 480 ps
set reset_repeater_um 75.0
set reset_repeater_cell BUFx12f_ASAP7_75t_SL

proc south_channel_x {x} {
  set chip [ord::get_db_block]
  set spans {}
  foreach inst [$chip getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] / 1000.0 > 50.0} continue
    lappend spans [list [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}]]
  }
  set spans [lsort -real -index 0 $spans]
  set best ""
  for {set k 1} {$k < [llength $spans]} {incr k} {
    set centre [expr {([lindex $spans $k-1 1] + [lindex $spans $k 0]) / 2}]
    if {$best eq "" || abs($centre - $x) < abs($best - $x)} { set best $centre }
  }
  if {$best eq ""} { error "reset: no channel between the south partitions" }
  return $best
}

# the point at a distance along a polyline of {x y} points, in um
proc polyline_at {points distance} {
  for {set k 1} {$k < [llength $points]} {incr k} {
    lassign [lindex $points $k-1] x0 y0
    lassign [lindex $points $k] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length || $k == [llength $points] - 1} {
      set share [expr {$length > 0 ? min(1.0, $distance / $length) : 0.0}]
      return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    }
    set distance [expr {$distance - $length}]
  }
}

proc straighten_reset_branch {} {
  global reset_repeater_um reset_repeater_cell
  set chip [ord::get_db_block]
  lassign [port_gate m_axis_tvalid] gate buffer
  set sync [$chip findInst {u_clock_gen.u_reset_sync.stage_1$_DFF_PN0_}]
  set source [[$sync findITerm QN] getNet]
  set load NULL
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set chain {}
    set net [$iterm getNet]
    while {$net ne $source} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
      if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
        error "reset: [$net getName] on the branch to [$gate getName] has other loads"
      }
      lappend chain [$driver getName]
      set net [[$driver findITerm A] getNet]
    }
    if {$net eq $source} {
      set load $iterm
      break
    }
  }
  if {$load eq "NULL"} { error "reset: no branch of buffers from the synchronizer to [$gate getName]" }
  if {[llength $chain]} { remove_buffers {*}$chain }

  lassign [$sync getLocation] sync_x sync_y
  lassign [$gate getLocation] gate_x gate_y
  set points [list [list [expr {$sync_x / 1000.0}] [expr {$sync_y / 1000.0}]]]
  set channel [south_channel_x [expr {$gate_x / 1000.0}]]
  lappend points [list $channel [expr {$sync_y / 1000.0}]] [list $channel [expr {$gate_y / 1000.0}]] \
    [list [expr {$gate_x / 1000.0}] [expr {$gate_y / 1000.0}]]
  set length 0.0
  for {set k 1} {$k < [llength $points]} {incr k} {
    lassign [lindex $points $k-1] x0 y0
    lassign [lindex $points $k] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  # repeaters evenly along the route, nearest the gate first, and one beside the synchronizer, which
  # keeps the branch off the band's loads of the same net
  set repeaters [expr {int(floor($length / $reset_repeater_um))}]
  estimate_parasitics -placement
  for {set k $repeaters} {$k >= 0} {incr k -1} {
    set distance [expr {$k == 0 ? 2.0 : $length * $k / double($repeaters + 1)}]
    lassign [polyline_at $points $distance] x y
    set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    insert_buffer -buffer_cell $reset_repeater_cell -load_pins $pin -buffer_name reset_port_repeat_$k \
      -net_name reset_port_repeat_$k -location [list $x $y]
    set load [[net_driver [$load getNet]] findITerm A]
  }
  puts [format "reset: branch to %s rebuffered, %d buffers removed, %d repeaters over %.1f um by the channel at x %.1f um" \
    [$gate getName] [llength $chain] [expr {$repeaters + 1}] $length $channel]
}

# one tie cell beside each load, ahead of the global route, since the tie nets would have no route on
# it (EST-0104): synthesis maps every constant of the design to a single tie cell. The legalizer is set up
# first: without it the tie repair stopped on a floating point exception in dpl::Opendp::pointOffMacro,
# placing the first new tie cell (run record 20). The ties are legalized before the route: the repair
# put those of the north partitions' tied inputs 2 um from the pins, inside the blocks' edge, and their
# nets left 15 overflows there that 50 iterations did not clear (GRT-0116, run record 26)
if {$step eq "slew"} {
  straighten_reset_branch
  detailed_placement
  foreach tie [list $tie_low $tie_high] {
    lassign $tie cell port
    repair_tie_fanout -separation $tie_separation [get_lib_pins */$cell/$port]
  }
  detailed_placement
}
route_globally

if {$step eq "slew"} {
  unset_case_analysis [get_ports {test_mode scan_en bist_mode}]
  repair_design {*}$repair_design_args
  set_case_analysis 0 [get_ports {test_mode scan_en bist_mode}]
} elseif {$step eq "hold_fast"} {
  partition_input_hold_margin
  repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 30
} elseif {$step eq "setup_slow"} {
  unset_case_analysis [get_ports bist_mode]
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
  set_case_analysis 0 [get_ports bist_mode]
} elseif {[string match shift* $step]} {
  # in shift the AXI4-Lite inputs count from the scan clock's mean arrival, while their registers sit
  # behind the AXI4-Lite gate; no other stage repairs hold against these constraints
  repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 30
} else {
  unset_case_analysis [get_ports bist_mode]
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
  set_case_analysis 0 [get_ports bist_mode]
  partition_input_hold_margin
  repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 30
}

detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
global_connect
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_latency_spread
report_stage 4_1_grt_$step
save_stage 4_1_grt
