# Kept as run: the first form of flow/efe_top/eco_balance.tcl, run in run record 32 only as a trial (WHATIF
# set, STEP=balance through flow/efe_top/eco_hold.tcl) on record 31's finished database and extraction, with
# nothing routed. It balanced every group of the top's clock at SS; its figures are in the record. The flow
# keeps only the AXI4-Lite part, with the feed moved behind a buffer at a nearer tap.
# balance: the clock's groups evened on the routed database's extraction, at SS alone in func, before the
# leaves are moved and hold is repaired (flow/efe_top/eco_hold.tcl, step balance). The tree stage balances
# on its global route's estimate, which read the far trunk branch 140 ps later than extraction did; run
# record 31's database, read on its sign-off extraction at SS (late arrivals, ps):
#   trunk      the far branch's partition pins at 316, the two near ones at 381 and 383, behind five delay
#              cells each (only 4 ps apart at FF, since the RVT delay cells slow down more at SS than
#              the wire-bound far branch)
#   collector  its root at 337 behind five delay cells, and u_command.cfg_wr[2] on a branch of the root
#              of its own that skips the four delay buffers of the collector's main branch
#   AXI4-Lite  the gate fed from the collector's root at 496, its band registers about 650, its
#              registers at the pins on the south edge up to 857
# The flat check over both levels read 800 ps of insertion at SS and 395 ps of skew (make clock-insertion),
# and sign-off 137.1 ps of AXI4-Lite port skew. Each group is brought to its target by delay cells added or
# taken out ahead of its root, as the tree stage does (close_clock_gap, flow/efe_top/cts.tcl):
#   1. each trunk branch to the earliest branch, by taking out its delay cells
#   2. the collector's registers to the partitions' registers (pins plus the mean of the partition's own
#      tree from its views)
#   3. any other branch of the collector's root to the collector's mean, if it stands more than the
#      outlier margin early
#   4. the AXI4-Lite gate's feed onto the riser's net ahead of the collector's delay cells, each branch
#      behind the gate to the latest of them, and then the whole gate to the collector's mean
# With WHATIF set, the session reads the finished database and its extraction instead, writes the
# changed database to WHATIF and routes nothing (a trial, not part of the flow's results).
set balance_tolerance_ps 10.0
set balance_outlier_ps 30.0
set whatif [expr {[info exists ::env(WHATIF)] ? $::env(WHATIF) : ""}]
set source_stage [expr {$whatif ne "" ? "final" : "4_3_eco_in"}]

set corners [dict filter $corners key slow]
load_stage $source_stage func
source flow/$block/clock.tcl
source flow/$block/route.tcl
set_propagated_clock [all_clocks]
read_spef_strict $out/$source_stage.spef
# the tree stage's procedures; its file also sources the top's repair settings, which act on a loaded design
source flow/efe_top/cts.tcl
set clock_balance_tolerance_ps $balance_tolerance_ps
set chip [ord::get_db_block]
set statuses {}
foreach inst [$chip getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}
set before_insts [dict keys $statuses]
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

# the net ahead of a chain of delay cells that ends at this pin
proc net_ahead_of_delays {pin} {
  set net [[$::chip findITerm $pin] getNet]
  set driver [net_driver $net]
  while {$driver ne "NULL" && [string match *_delay* [$driver getName]]} {
    set net [[$driver findITerm A] getNet]
    set driver [net_driver $net]
  }
  return $net
}

# 1. trunk branches: each partition pair's pins, by the pair's slot
set per_row 0
set slot_pins {}
foreach inst [$chip getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  regexp {gen_partition\\?\[(\d+)\\?\]} [$inst getName] -> index
  dict lappend slot_pins $index [$inst getName]/clk
  incr per_row
}
set per_row [expr {$per_row / 2}]
set slots {}
dict for {index pins} $slot_pins {
  dict lappend slots [expr {$index % $per_row}] {*}$pins
}
proc slot_gap {slot target} {
  return [expr {$target - [mean_arrival [dict get $::slots $slot]]}]
}
set slot_arrivals [dict map {slot pins} $slots {mean_arrival $pins}]
set earliest [tcl::mathfunc::min {*}[dict values $slot_arrivals]]
dict for {slot arrival} $slot_arrivals {
  puts [format "eco_balance: trunk branch %d at %.1f ps, %.1f after the earliest" $slot $arrival [expr {$arrival - $earliest}]]
}
set clock_changed {}
dict for {slot arrival} $slot_arrivals {
  close_clock_gap clock_trunk_$slot [list clock_trunk_${slot}_0/A] [list slot_gap $slot $earliest]
}

# 2. the collector's registers to the partitions' registers
set gate [lindex [dict keys [generated_clock_gates]] 0]
set collector_root [$chip findInst clock_collector_root]
set gate_registers [subtree_registers [$chip findInst $gate]]
set collector_registers {}
set gated [dict create {*}[concat {*}[lmap name $gate_registers {list $name 1}]]]
foreach name [subtree_registers $collector_root] {
  if {![dict exists $gated $name]} { lappend collector_registers $name }
}
set all_pins [concat {*}[dict values $slots]]
set internal [partition_clock_latency]
proc collector_target {} {
  return [expr {[mean_arrival $::all_pins] + $::internal}]
}
proc collector_balance_gap {} {
  return [expr {[collector_target] - [mean_arrival $::collector_registers]}]
}
puts [format "eco_balance: collector's %d registers at %.1f ps, partitions' registers at %.1f" \
  [llength $collector_registers] [mean_arrival $collector_registers] [collector_target]]
close_clock_gap clock_collector [list clock_collector_root/A] collector_balance_gap

# 3. other branches of the collector's root that stand early
set collector_net [[$collector_root findITerm Y] getNet]
proc branch_gap {registers} {
  return [expr {[mean_arrival $::collector_registers] - [mean_arrival $registers]}]
}
foreach iterm [$collector_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[string match clock_gate_feed_* [$inst getName]] || [$inst getName] eq $gate} continue
  set registers [subtree_registers $inst]
  if {![llength $registers]} continue
  set gap [branch_gap $registers]
  puts [format "eco_balance: collector branch %s, %d registers, %.1f ps ahead of the collector's mean" [$inst getName] \
    [llength $registers] $gap]
  if {$gap > $balance_outlier_ps} {
    close_clock_gap clock_branch [list [$inst getName]/[[$iterm getMTerm] getName]] [list branch_gap $registers]
  }
}

# 4. the AXI4-Lite gate: its feed onto the riser's net, its branches to the latest, the whole to the collector
set gate_inst [$chip findInst $gate]
set feed [$gate_inst findITerm CLK]
while {1} {
  set driver [net_driver [$feed getNet]]
  if {$driver eq "NULL" || $driver eq $collector_root} break
  set feed [$driver findITerm A]
}
set riser [net_ahead_of_delays clock_collector_root/A]
set feed_pin [[$feed getInst] getName]/[[$feed getMTerm] getName]
if {[$feed getNet] ne $riser} {
  lappend clock_changed [[$feed getNet] getName] [$riser getName]
  $feed disconnect
  $feed connect $riser
  puts "eco_balance: $feed_pin moved onto [$riser getName], ahead of the collector's delay cells"
}
# OpenSTA keeps a generated clock's source latency from its first search, and a change ahead of the gate
# leaves it stale (a trial read the gate's registers 227 ps late after the move): the constraints are read
# again after each such change
proc refresh_generated_clocks {} {
  read_mode_sdc func
  source flow/$::block/clock.tcl
  set_propagated_clock [all_clocks]
}
refresh_generated_clocks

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
proc gate_branch_gap {registers target} {
  return [expr {$target - [mean_arrival $registers]}]
}
set latest_branch [tcl::mathfunc::max {*}[lmap registers [dict values $branches] {mean_arrival $registers}]]
dict for {pin registers} $branches {
  puts [format "eco_balance: AXI4-Lite branch %s, %d registers at %.1f ps, %.1f ahead of the latest" $pin \
    [llength $registers] [mean_arrival $registers] [expr {$latest_branch - [mean_arrival $registers]}]]
  close_clock_gap clock_axil_branch [list $pin] [list gate_branch_gap $registers $latest_branch]
}
proc gate_gap {} {
  refresh_generated_clocks
  return [expr {[mean_arrival $::collector_registers] - [mean_arrival $::gate_registers]}]
}
close_clock_gap clock_axil_gate [list $feed_pin] gate_gap

# figures after the changes
set partition_registers [expr {[mean_arrival $all_pins] + $internal}]
dict for {slot pins} $slots {
  puts [format "eco_balance: after, trunk branch %d at %.1f ps" $slot [mean_arrival $pins]]
}
lassign [range_arrival $collector_registers] low high
puts [format "eco_balance: after, partitions' registers at %.1f ps, collector's at %.1f (%.1f to %.1f)" \
  $partition_registers [mean_arrival $collector_registers] $low $high]
lassign [range_arrival $gate_registers] low high
puts [format "eco_balance: after, AXI4-Lite registers at %.1f ps (%.1f to %.1f)" [mean_arrival $gate_registers] $low $high]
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
dict for {slot pins} $slots {
  puts [format "eco_balance: extracted, trunk branch %d at %.1f ps" $slot [mean_arrival $pins]]
}
puts [format "eco_balance: extracted, partitions' registers at %.1f ps, collector's at %.1f, AXI4-Lite's at %.1f" \
  [expr {[mean_arrival $all_pins] + $internal}] [mean_arrival $collector_registers] [mean_arrival $gate_registers]]
puts [format "eco_balance: balance, %d cells added, %d router markers, setup %.1f ps at SS" [llength $added] $markers \
  [sta::worst_slack -max]]
