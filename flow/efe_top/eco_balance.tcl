# balance: the AXI4-Lite registers evened on the routed database's extraction, at SS alone in func, before
# hold is repaired, on the database whose far leaves the clock step moved (flow/efe_top/eco_hold.tcl, step
# balance). Run record 31's
# sign-off read 137.1 ps of AXI4-Lite port skew at SS against 100 ps: the gate's band registers stood
# about 97 ps behind its output, and its registers at the pins on the south edge about 280 ps, behind a
# 230 um wire, the synthesis clock gates and the tree builder's delay buffers (delaybuf_*), which it had
# stacked on the south's ungated registers to meet the gated ones but set nowhere on the band. The step
#   1. takes out the builder's delay buffers behind the gate that stand stacked on their driver, and
#   2. delays each branch of the gate's output to the latest branch by delay cells ahead of it, as the
#      tree stage balances its groups (close_clock_gap, flow/efe_top/cts.tcl), and
#   3. moves the gate's feed up the collector's chain of delay cells, behind a buffer at the tap, so that
#      its registers stand by the collector's again; the hold steps then repair at SS as well as at FF;
#   4. delays the clock pin of each collector register or clock gate that still misses setup at SS
#      (useful skew), as far as the paths that it launches allow.
# The other groups of the tree stay as built: a trial that moved the feed ahead of all the collector's
# delay cells and also balanced the trunk and the collector at SS (run record 32) lost 40 ps of
# setup on the collector's paths into the AXI4-Lite registers to the shorter common clock path, and left
# the skew over both levels at 143 ps at FF, since delay cells speed up at FF by more than the wire-bound
# trunk and the partition's own tree do.
# With WHATIF set, the session reads the finished database and its extraction instead, writes the
# changed database to WHATIF and routes nothing (a trial, not part of the flow's results); step 3 is then
# left out where the gate's feed already stands behind its tap.
set balance_tolerance_ps 10.0
# the tap buffer's delay at SS, for the choice of the tap; the figures after the move are measured
set tap_ps 25.0
set whatif [expr {[info exists ::env(WHATIF)] ? $::env(WHATIF) : ""}]
set source_stage [expr {$whatif ne "" ? "final" : "4_3_eco_clk"}]

set corners [dict filter $corners key slow]
load_stage $source_stage func
source flow/$block/clock.tcl
source flow/$block/route.tcl
set_propagated_clock [all_clocks]
read_spef_strict $out/$source_stage.spef
# the tree stage's procedures; its file also sources the top's repair settings, which act on a loaded design
source flow/efe_top/cts.tcl
set clock_balance_tolerance_ps $balance_tolerance_ps
# strong SLVT buffers as the delay cells, not the tree stage's HB4xp67: the balance reads the changed nets
# before they are routed, and a run with HB4xp67 at the end of the south's 230 um wire read 186 ps there
# once routed against the 100 to 120 ps it was balanced with, which left twelve registers 170 ps late
set clock_delay_cells {BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
set chip [ord::get_db_block]
set statuses {}
foreach inst [$chip getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}
puts [format "eco_balance: start at SS setup %.1f ps" [sta::worst_slack -max]]
if {$whatif eq ""} { global_route -start_incremental }

# a sink's arrival at SS in ps: the mean of its early and late rising arrival, as make clock-insertion reads it
proc sink_arrival {name} {
  set pin [get_pins $name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} { error "eco_balance: $name has no clock arrival" }
  return [expr {($early + $late) / 2.0}]
}

proc pin_arrival {name} {
  set pin [get_pins $name]
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc mean_arrival {names} {
  if {![llength $names]} { error "eco_balance: a group with no sink" }
  set sum 0.0
  foreach name $names { set sum [expr {$sum + [sink_arrival $name]}] }
  return [expr {$sum / [llength $names]}]
}

proc range_arrival {names} {
  set values [lmap name $names {sink_arrival $name}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# register clock pins under an instance's output, through buffers and clock gates; partitions stop the walk
proc subtree_registers {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set next [$load getInst]
      set master [$next getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        if {[[$load getMTerm] getName] eq "CLK"} { lappend found [$next getName]/CLK }
        continue
      }
      lappend found {*}[subtree_registers $next]
    }
  }
  return $found
}

# buffers and gates under an instance's output, by name
proc subtree_registers_and_buffers {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set next [$load getInst]
      set master [$next getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} continue
      lappend found [$next getName] {*}[subtree_registers_and_buffers $next]
    }
  }
  return $found
}

# the AXI4-Lite gate, its registers and the collector's registers (for the figures)
set gate [lindex [dict keys [generated_clock_gates]] 0]
set gate_inst [$chip findInst $gate]
set collector_root [$chip findInst clock_collector_root]
set gate_registers [subtree_registers $gate_inst]
set gated [dict create {*}[concat {*}[lmap name $gate_registers {list $name 1}]]]
set collector_registers {}
foreach name [subtree_registers $collector_root] {
  if {![dict exists $gated $name]} { lappend collector_registers $name }
}
set clock_changed {}
lassign [range_arrival $gate_registers] low high
puts [format "eco_balance: before, AXI4-Lite registers at %.1f ps (%.1f to %.1f), the collector's at %.1f" \
  [mean_arrival $gate_registers] $low $high [mean_arrival $collector_registers]]

# the tree builder's delay buffers behind the gate that stand stacked on their driver (within the stack
# distance) go: they balanced the south's ungated registers to the gated ones, which the branches below
# balance instead; one that stands apart from its driver repeats a long wire and stays
set stack_um 10.0
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set stacked 0
set found 1
while {$found} {
  set found 0
  foreach name [lmap pin [subtree_registers_and_buffers $gate_inst] {set pin}] {
    set inst [$chip findInst $name]
    if {$inst eq "NULL" || ![string match delaybuf_* $name]} continue
    set driver [net_driver [[$inst findITerm A] getNet]]
    if {$driver eq "NULL"} continue
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] dx dy
    if {(abs($x - $dx) + abs($y - $dy)) / double($units) > $stack_um} continue
    lappend clock_changed [[[$inst findITerm A] getNet] getName]
    remove_clock_buffer $inst
    incr stacked
    set found 1
    break
  }
}
puts "eco_balance: $stacked stacked delay buffers of the tree builder taken out behind the gate"
set branches {}
foreach iterm [[[$gate_inst findITerm GCLK] getNet] getITerms] {
  if {![$iterm isInputSignal]} continue
  set registers [subtree_registers [$iterm getInst]]
  if {[llength $registers]} {
    dict set branches [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $registers
  }
}
# A delay cell takes the branch root's place on the gate's net, and its input pin has no parasitics until
# the step routes and extracts it: the wire from the gate to the root drops out of the reading. A run that
# balanced on that reading left the twelve registers behind delaybuf_4_clk, at the end of the south's
# 230 um wire, 50 ps late once extracted. The measure adds back the drop at the head of the chain of delay
# cells from the root's input arrival before any change.
proc chain_head {pin} {
  set iterm [$::chip findITerm $pin]
  while {1} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL" || ![string match *_delay* [$driver getName]]} break
    set iterm [$driver findITerm A]
  }
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
proc gate_branch_gap {registers target pin before} {
  set lost [expr {max(0.0, $before - [pin_arrival [chain_head $pin]])}]
  return [expr {$target - [mean_arrival $registers] - $lost}]
}
set latest_branch [tcl::mathfunc::max {*}[lmap registers [dict values $branches] {mean_arrival $registers}]]
dict for {pin registers} $branches {
  puts [format "eco_balance: AXI4-Lite branch %s, %d registers at %.1f ps, %.1f ahead of the latest" $pin \
    [llength $registers] [mean_arrival $registers] [expr {$latest_branch - [mean_arrival $registers]}]]
  close_clock_gap clock_axil_branch [list $pin] [list gate_branch_gap $registers $latest_branch $pin [pin_arrival $pin]]
}

# 3. the gate's feed onto the net along the collector's delay cells (from its root back to the riser) that
# brings the gate's registers nearest the collector's, early or late: run record 31's
# gate stood behind all of them, and its registers after the steps above 133 ps behind the collector's at
# SS, which a trial read as 64 hold misses at SS of up to -104.9 ps on the collector's paths into them
if {[$chip findInst clock_axil_tap] ne "NULL"} {
  puts "eco_balance: the gate's feed already stands behind clock_axil_tap"
} else {
  set feed [$gate_inst findITerm CLK]
  while {1} {
    set driver [net_driver [$feed getNet]]
    if {$driver eq "NULL" || $driver eq $collector_root} break
    set feed [$driver findITerm A]
  }
  if {[net_driver [$feed getNet]] ne $collector_root} { error "eco_balance: the gate's feed does not start at clock_collector_root" }
  set gate_mean [mean_arrival $gate_registers]
  set collector_mean [mean_arrival $collector_registers]
  set here [pin_arrival clock_collector_root/Y]
  set net [$feed getNet]
  set driver $collector_root
  set best $net
  set best_mean $gate_mean
  while {1} {
    set net [[$driver findITerm A] getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL" || $driver eq $collector_root} break
    set output [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getMTerm] getName] : [continue]}}] 0]
    set predicted [expr {$gate_mean + [pin_arrival [$driver getName]/$output] - $here + $tap_ps}]
    puts [format "eco_balance: feed on %s would put the gate's registers at %.1f ps" [$net getName] $predicted]
    if {$predicted < $collector_mean - $balance_tolerance_ps} {
      # an early tap is taken when it stands nearer the collector's mean than the later one: with the
      # tolerance alone, run record 35 passed over a tap 11.6 ps early for one 90.0 ps late, and the hold
      # steps then put 261 buffers on paths into the late AXI4-Lite registers
      if {abs($predicted - $collector_mean) < abs($best_mean - $collector_mean)} {
        set best $net
        set best_mean $predicted
      }
      break
    }
    set best $net
    set best_mean $predicted
    if {![string match *_delay* [$driver getName]]} break
  }
  if {$best ne [$feed getNet]} {
    # a buffer at the tap drives the feed's wire: the first run hung that wire on the HB4xp67 delay cell
    # itself, whose delay at SS rose from 124 to 212 ps (slew 222 ps), which made the collector 120 ps later
    set tap_driver [net_driver $best]
    lassign [$tap_driver getLocation] tap_x tap_y
    set tap [odb::dbInst_create $chip [[ord::get_db] findMaster [lindex $clock_buffers 0]] clock_axil_tap]
    $tap setLocation $tap_x $tap_y
    $tap setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $chip clock_axil_tap_net]
    $tap_net setSigType CLOCK
    lappend clock_changed [[$feed getNet] getName] [$best getName] [$tap_net getName]
    [$tap findITerm A] connect $best
    [$tap findITerm Y] connect $tap_net
    $feed disconnect
    $feed connect $tap_net
    puts [format "eco_balance: the gate's feed %s moved behind clock_axil_tap on %s, registers expected at %.1f ps against the collector's %.1f" \
      [[$feed getInst] getName] [$best getName] $best_mean $collector_mean]
    # OpenSTA keeps a generated clock's source latency from its first search, so the constraints are read
    # again after a change ahead of the gate
    read_mode_sdc func
    source flow/$block/clock.tcl
    set_propagated_clock [all_clocks]
  }
}

# 4. useful skew at the core clock's setup misses: a register or synthesized clock gate of the collector
# that misses setup at SS on this extraction gets delay cells ahead of its clock pin, up to the target
# slack and as far as the paths that it launches keep their margin. Run record 35's tree stage balanced the
# collector's register groups on the placement's estimate, but its sign-off read them from 588 to 648 ps
# at SS, and the error log's release_select registers, 45 ps ahead of the collector's mean, took
# m_axis_tready 119 ps after the port's reference register (setup -29.6 ps at SS, the port's wire and
# its four repeaters 300 um long). A delayed register's capture side then loses hold margin, which the
# hold steps that follow repair at FF and SS.
set skew_target_ps 10.0
set skew_keep_ps 25.0
set skew_paths 200
set skew_tolerance_ps 4.0
# the database's names escape their brackets already, as the timer's patterns want them.
# a delay cell ahead of a clock pin takes that pin's place on the leaf's net, whose extracted wire then no
# longer reaches it: the measure adds back what the head of the chain lost against the pin's arrival
# before the change, as the branches above do
proc skew_chain_head {iterm} {
  while {1} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL" || ![string match clock_eco_skew_delay* [$driver getName]]} break
    set iterm [$driver findITerm A]
  }
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
proc skew_gap {iterm pin wanted before} {
  set lost [expr {max(0.0, $before - [pin_arrival [skew_chain_head $iterm]])}]
  return [expr {$wanted - ([pin_arrival $pin] + $lost)}]
}
# the worst setup slack of the paths that a register launches, or that the registers behind a gate launch
proc launch_slack {inst} {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    set registers [lmap pin [subtree_registers $inst] {file dirname $pin}]
  } else {
    set registers [list [$inst getName]]
  }
  set worst 1e9
  foreach name $registers {
    foreach iterm [[$::chip findInst $name] getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set slack [get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_max]
      if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}
set skewed {}
# the endpoints are read before any change, since a change frees the timer's paths
set misses {}
foreach path [find_timing_paths -path_group clk -sort_by_slack -group_path_count $skew_paths -endpoint_path_count 1 \
    -slack_max 0.0] {
  lappend misses [get_property $path endpoint] [get_property $path slack]
}
foreach {endpoint slack} $misses {
  set iterm [sta::sta_to_db_pin $endpoint]
  if {$iterm eq "NULL"} continue
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [dict exists $gated [$inst getName]/CLK] || [dict exists $skewed [$inst getName]]} continue
  set room [expr {[launch_slack $inst] - $skew_keep_ps}]
  set shift [expr {min($skew_target_ps - $slack, $room)}]
  set name [$inst getName]/CLK
  if {$shift < 3.0} {
    puts [format "eco_balance: skew, %s at %.1f ps of setup, no room (%.1f ps on the paths that it launches)" \
      [sta::get_full_name $endpoint] $slack [expr {$room + $skew_keep_ps}]]
    continue
  }
  set before [pin_arrival $name]
  set wanted [expr {$before + $shift}]
  lassign [$inst getLocation] x y
  # the finest delay cell, one at a time, until the gap is within the tolerance; none is taken out again,
  # so the clock may end up to one cell (about 17 ps at SS) later than wanted, which the margin kept on
  # the launched paths covers. A trial that stopped within half a cell read release_select[1] at -3.4 ps
  # before routing.
  set cell [lindex $clock_delay_cells end]
  set added 0
  set gap [skew_gap $clock_pin $name $wanted $before]
  while {$gap > $skew_tolerance_ps && $added < 8} {
    lappend clock_changed [[$clock_pin getNet] getName]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -buffer_name clock_eco_skew_delay \
      -net_name clock_eco_skew_delay -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
    lappend clock_changed [[$clock_pin getNet] getName]
    set gap [skew_gap $clock_pin $name $wanted $before]
    incr added
  }
  dict set skewed [$inst getName] $added
  puts [format "eco_balance: skew, %s at %.1f ps of setup, its clock wanted %.1f ps later, %d delay cells, %.1f ps left" \
    [sta::get_full_name $endpoint] $slack $shift $added $gap]
}
puts [format "eco_balance: skew, %d endpoints missed setup at SS, %d clock pins delayed" [expr {[llength $misses] / 2}] [dict size $skewed]]

# figures after the changes
lassign [range_arrival $gate_registers] low high
puts [format "eco_balance: after, AXI4-Lite registers at %.1f ps (%.1f to %.1f), the collector's at %.1f" \
  [mean_arrival $gate_registers] $low $high [mean_arrival $collector_registers]]
puts [format "eco_balance: after, setup %.1f ps at SS" [sta::worst_slack -max]]

set added {}
foreach inst [$chip getInsts] {
  if {![dict exists $statuses [$inst getName]]} { lappend added [$inst getName] }
}
puts "eco_balance: [llength $added] delay cells added, [expr {[dict size $statuses] + [llength $added] - [llength [$chip getInsts]]}] taken out"
puts "eco_balance: [rename_instance_nets] nets renamed that shared a name with an instance"
if {$whatif ne ""} {
  write_db $whatif
  exit
}

# the new cells are legalized with every other cell locked, and the changed nets routed again
foreach inst [$chip getInsts] {
  if {[dict exists $statuses [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
dict for {name status} $statuses {
  set inst [$chip findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus $status }
}
check_placement -verbose
foreach name [lsort -unique $clock_changed] {
  set net [$chip findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach name $added {
  foreach iterm [[$chip findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
global_route -end_incremental -congestion_report_file $out/4_3_balance_congestion.rpt
set_routing_layers -signal [lindex $signal_routing_layers 0]-[lindex $signal_routing_layers end] \
  -clock [lindex $clock_routing_layers 0]-[lindex $clock_routing_layers end]
detailed_route -output_drc $out/4_3_balance_drc.rpt -droute_end_iter $route_iterations -verbose 1
set markers [drt::detailed_route_num_drvs]
write_db $out/4_3_eco_bal.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/4_3_eco_bal.spef
read_spef_strict $out/4_3_eco_bal.spef
lassign [range_arrival $gate_registers] low high
puts [format "eco_balance: extracted, AXI4-Lite registers at %.1f ps (%.1f to %.1f), the collector's at %.1f" \
  [mean_arrival $gate_registers] $low $high [mean_arrival $collector_registers]]
puts [format "eco_balance: balance, %d cells added, %d router markers, setup %.1f ps at SS" [llength $added] $markers \
  [sta::worst_slack -max]]
