# hold ECO on the top's routed database, one step a session (STEP):
#   extract     the routed database with its nets renamed (flow/efe_top/net_names.tcl), and its parasitics
#   clock       at TT: clock leaves split where their registers stand apart, leaf buffers far from their
#               registers moved to them, routed and extracted
#   balance     at SS: the AXI4-Lite registers evened, the gate's feed moved and the core clock's setup
#               misses met by delaying their registers' clocks (flow/efe_top/eco_balance.tcl), routed and
#               extracted
#   hold_func   at FF alone in func (bist free), the endpoints that miss hold and the delay buffers each needs
#   hold_shift  the same in shift
#   hold_func_slow, hold_shift_slow  the same at SS: the balance step moves the AXI4-Lite registers
#               against the core clock's, and sign-off checks hold at every corner
#   fix         at SS alone in func (bist free): the buffers go in where setup keeps its margin, the new
#               cells are legalized, and the block is routed again on the kept guides
#   check_func, check_shift  hold at FF alone on the ECO's database and its extraction, for the log, or
#               on the finished database (CHECK_STAGE=final) after the threshold swap
# One corner a session, since a session with both mistimes the AXI4-Lite clocks (flow/efe_top/cts.tcl);
# the partition's ECO (flow/stages/eco_hold.tcl) loads both corners and serves the partition alone. Run
# record 30 routed the top clean and read hold -40.1 ps at FF on extracted wire
# (u_command.cfg_wr[2] into partition 2) and about -6 ps at five AXI4-Lite and partition inputs, where
# the global route's last FF session had +10.0 ps.
source flow/lib/common.tcl
source flow/$block/setup.tcl
source flow/efe_top/net_names.tcl
source flow/efe_top/groups.tcl

set step $::env(STEP)
# ECO_ROUND=2 repeats the hold steps and the fix on the first round's database (4_3_eco), for the hold
# misses that the first round's estimate left once routed: run record 36's first round read
# u_axil_slave.write_data[7]/SI at -41.9 ps at FF, gave it the four buffers that its probes asked for, and
# left it at -10.8 ps on the new extraction. The second round writes 4_4_eco.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_source [expr {$eco_round == 2 ? "4_3_eco" : "4_3_eco_bal"}]
set eco_target [expr {$eco_round == 2 ? "4_4_eco" : "4_3_eco"}]
set hold_target_ps 5.0
# a partition's input pin gets more: flat timing over both final netlists read hold 12.0 ps worse at
# u_command.cfg_wr[2] into partition 2 (-6.8 ps) than this session did on the partition's timing view
# (+5.2 ps), run record 30; the margin covers that gap with 3 ps to spare
set partition_hold_target_ps 20.0
set setup_keep_ps 15.0
set first_buffer_ps 30.0
set delay_cell BUFx2_ASAP7_75t_R
set max_buffers_per_pin 6
set leaf_distance_um 40.0
set leaf_radius_um 50.0
set repeat_um 100.0
set ::clock_tree_built 1

if {$step eq "extract"} {
  read_platform
  read_db $out/4_2_route.odb
  puts "eco_hold: [rename_instance_nets] nets renamed that shared a name with an instance"
  # the database goes out before extraction, which drops the router's patches from it
  write_db $out/4_3_eco_in.odb
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/4_3_eco_in.spef
  puts "eco_hold: 4_3_eco_in.odb and 4_3_eco_in.spef written"
  exit
}

# balance: the AXI4-Lite registers evened on the clock step's extraction (flow/efe_top/eco_balance.tcl)
if {$step eq "balance"} {
  source flow/efe_top/eco_balance.tcl
  exit
}

# clock: leaf buffers that stand far from the registers that they drive go to those registers' centroid.
# Run record 30's tree left clkbuf_2_1__f__17485_ at y = 153 um driving six AXI4-Lite registers at the
# pins on the south edge, 136 um away, whose clock pins saw 180.5 ps of slew at TT against 60 ps.
# A leaf whose registers stand in groups apart is split first, so that no register stands over
# leaf_radius_um from its buffer: the buffer goes to the largest group and a copy of it, on the same input
# net, to each other group. A centroid between groups apart leaves the far group on a long wire, whose
# clock slew breaks the 60 ps limit at TT.
# The moved buffers' nets are routed again, and the database is extracted for the hold steps.
if {$step eq "clock"} {
  set corners [dict create typical TT]
  load_stage 4_3_eco_in func
  source flow/$block/clock.tcl
  source flow/$block/route.tcl
  set_propagated_clock [all_clocks]
  read_spef_strict $out/4_3_eco_in.spef
  set chip [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set statuses {}
  foreach inst [$chip getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
  }
  global_route -start_incremental
  set moved {}
  set touched {}
  set split 0
  foreach net [$chip getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
      lappend sinks $iterm
    }
    if {$driver eq "" || ![llength $sinks]} continue
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    # a leaf: every load is a register's clock pin, or a dummy load of the tree builder (clkload*),
    # which goes along with the buffer
    set leaf 1
    set points {}
    set dummies {}
    foreach iterm $sinks {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match clkload* [$inst getName]]} { lappend dummies $inst; continue }
      if {[[$iterm getMTerm] getName] ne "CLK" || [$master isBlock] || [string match ICG* [$master getName]]} { set leaf 0; break }
      lappend points [list $iterm [$inst getLocation]]
    }
    if {!$leaf || ![llength $points]} continue

    # groups apart: the largest stays with the buffer, each other gets a copy of it
    set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} \
      [leaf_groups $points [expr {$leaf_radius_um * $units}]]]
    foreach group [lrange $groups 1 end] {
      set name clock_leaf_split_[incr split]
      set copy [odb::dbInst_create $chip [$driver getMaster] $name]
      lassign [leaf_centroid $group] gx gy
      $copy setLocation [expr {round($gx)}] [expr {round($gy)}]
      $copy setPlacementStatus PLACED
      set output [odb::dbNet_create $chip ${name}_net]
      $output setSigType CLOCK
      [$copy findITerm A] connect [[$driver findITerm A] getNet]
      [$copy findITerm Y] connect $output
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $output
      }
      lappend moved $name
      dict set touched [$output getName] 1
      dict set touched [$net getName] 1
      dict set touched [[[$driver findITerm A] getNet] getName] 1
      puts [format "eco_hold: clock leaf %s split, a copy %s at (%.1f, %.1f) um for %d of its registers" \
        [$driver getName] $name [expr {$gx / $units}] [expr {$gy / $units}] [llength $group]]
    }
    set registers [llength [lindex $groups 0]]
    lassign [leaf_centroid [lindex $groups 0]] cx cy
    lassign [$driver getLocation] dx dy
    set distance [expr {(abs($cx - $dx) + abs($cy - $dy)) / double($units)}]
    if {$distance <= $leaf_distance_um} continue
    foreach inst [concat [list $driver] $dummies] {
      $inst setLocation [expr {round($cx)}] [expr {round($cy)}]
      $inst setPlacementStatus PLACED
      lappend moved [$inst getName]
    }
    foreach inst $dummies {
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL" && ![$other isSpecial]} { dict set touched [$other getName] 1 }
      }
    }
    dict set touched [$net getName] 1
    dict set touched [[[$driver findITerm A] getNet] getName] 1
    puts [format "eco_hold: clock leaf %s moved %.1f um to its %d registers, with %d dummy loads" [$driver getName] $distance \
      $registers [llength $dummies]]
  }
  # the loads of a generated clock's gate that stand over repeat_um from it share a repeater half way to
  # their centroid: run record 32's first routed balance rerouted the AXI4-Lite gate's bare 230 um wire to
  # the south edge, and two clock pins at its end read 0.47 ns of slew against 0.32 ns in sign-off
  source flow/efe_top/cts.tcl
  set repeated 0
  foreach gate [dict keys [generated_clock_gates]] {
    set inst [$chip findInst $gate]
    set net [[$inst findITerm GCLK] getNet]
    lassign [$inst getLocation] gx gy
    set far {}
    set fx 0.0
    set fy 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      if {(abs($x - $gx) + abs($y - $gy)) / double($units) <= $repeat_um} continue
      lappend far $iterm
      set fx [expr {$fx + $x}]
      set fy [expr {$fy + $y}]
    }
    if {![llength $far]} continue
    set rx [expr {round(($gx + $fx / [llength $far]) / 2.0)}]
    set ry [expr {round(($gy + $fy / [llength $far]) / 2.0)}]
    set name clock_gate_repeat_[incr repeated]
    set repeater [odb::dbInst_create $chip [[ord::get_db] findMaster [lindex $clock_buffers 2]] $name]
    $repeater setLocation $rx $ry
    $repeater setPlacementStatus PLACED
    set output [odb::dbNet_create $chip ${name}_net]
    $output setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $output
    }
    lappend moved $name
    dict set touched [$net getName] 1
    dict set touched [$output getName] 1
    puts [format "eco_hold: clock repeater %s at (%.1f, %.1f) um for %d loads of %s over %.0f um from it" $name \
      [expr {$rx / double($units)}] [expr {$ry / double($units)}] [llength $far] $gate $repeat_um]
  }
  if {[llength $moved]} {
    foreach inst [$chip getInsts] {
      if {[lsearch -exact $moved [$inst getName]] < 0} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    dict for {name status} $statuses {
      [$chip findInst $name] setPlacementStatus $status
    }
    check_placement -verbose
    foreach name [dict keys $touched] {
      set net [$chip findNet $name]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  global_route -end_incremental -congestion_report_file $out/4_3_clock_congestion.rpt
  if {[llength $moved]} {
    set_routing_layers -signal [lindex $signal_routing_layers 0]-[lindex $signal_routing_layers end] \
      -clock [lindex $clock_routing_layers 0]-[lindex $clock_routing_layers end]
    detailed_route -output_drc $out/4_3_clock_drc.rpt -droute_end_iter $route_iterations -verbose 1
  }
  set handle [open $out/4_3_eco_clock.txt w]
  puts $handle [join $moved \n]
  close $handle
  write_db $out/4_3_eco_clk.odb
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/4_3_eco_clk.spef
  read_spef_strict $out/4_3_eco_clk.spef
  set worst 0.0
  foreach ck [all_registers -clock_pins] {
    set slew [get_property $ck slew_max_rise]
    if {$slew > $worst} { set worst $slew; set where [get_full_name $ck] }
  }
  puts [format "eco_hold: clock, %d cells moved, %d router markers, worst register clock slew %.1f ps at TT (%s)" \
    [llength $moved] [expr {[llength $moved] ? [drt::detailed_route_num_drvs] : 0}] $worst $where]
  exit
}

set corner [expr {$step eq "fix" || [string match *_slow $step] ? "slow" : "fast"}]
set mode [expr {[string match *_shift* $step] ? "shift" : "func"}]
set stage [expr {[string match check_* $step] ? ([info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : $eco_target) : $eco_source}]
set corners [dict filter $corners key $corner]
load_stage $stage $mode
source flow/$block/clock.tcl
source flow/$block/route.tcl
set_propagated_clock [all_clocks]
read_spef_strict $out/$stage.spef
if {$mode eq "func"} {
  unset_case_analysis [get_ports bist_mode]
}
set chip [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "eco_hold: %s %s at %s, start setup %.1f ps, hold %.1f ps" $step $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

if {[string match check_* $step]} {
  report_checks -path_delay min -group_path_count 5 -digits 1
  puts [format "eco_hold: %s on %s at FF, setup %.1f ps, hold %.1f ps" $step $stage \
    [sta::worst_slack -max] [sta::worst_slack -min]]
  exit
}

# a pin of a hardened partition (an instance whose master is a block)
proc is_partition_pin {pin} {
  return [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
}

proc insert_at {pin name} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
  set net [get_full_name [get_nets -of_objects $pin]]
  insert_buffer -buffer_cell $::delay_cell -load_pins [list $pin] -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  return $net
}

if {[string match hold_* $step]} {
  # rounds as in the partition's ECO: each round buffers every endpoint still short of the target once;
  # the session is thrown away, and only the counts go on to the fix step
  set counts {}
  set finals {}
  for {set round 0} {$round < $max_buffers_per_pin} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                -slack_max [expr {max($hold_target_ps, $partition_hold_target_ps)}] -sort_by_slack]
    set misses {}
    foreach path_end $ends {
      set pin [$path_end pin]
      if {[$pin is_top_level_port]} {
        if {[$path_end slack] * 1e12 < $hold_target_ps} {
          puts [format "eco_hold: output %s hold %.1f ps, not buffered here" [get_full_name $pin] [expr {[$path_end slack] * 1e12}]]
        }
        continue
      }
      set target [expr {[is_partition_pin $pin] ? $partition_hold_target_ps : $hold_target_ps}]
      if {[$path_end slack] * 1e12 >= $target} continue
      # the path end gives its slack in seconds
      lappend misses $pin [expr {[$path_end slack] * 1e12}]
    }
    if {![llength $misses]} break
    foreach {pin slack} $misses {
      set name [get_full_name $pin]
      if {![dict exists $counts $name]} { puts [format "eco_hold: %s hold %.1f ps" $name $slack] }
      dict incr counts $name
      insert_at $pin eco_probe_[dict size $counts]_$round
    }
    puts [format "eco_hold: round %d, %d buffers, hold %.1f ps" $round [expr {[llength $misses] / 2}] [sta::worst_slack -min]]
  }
  set handle [open $out/${eco_target}_$step.txt w]
  dict for {name count} $counts {
    puts $handle "$name $count"
  }
  close $handle
  puts [format "eco_hold: %s, %d endpoints, %d buffers, hold %.1f ps after them" $step [dict size $counts] \
    [tcl::mathop::+ 0 {*}[dict values $counts]] [sta::worst_slack -min]]
  exit
}

# fix: the counts of both modes, the larger for a pin that both name
set counts {}
foreach list {hold_func hold_shift hold_func_slow hold_shift_slow} {
  set handle [open $out/${eco_target}_$list.txt]
  foreach line [split [string trim [read $handle]] \n] {
    if {$line eq ""} continue
    lassign $line name count
    if {![dict exists $counts $name] || [dict get $counts $name] < $count} {
      dict set counts $name $count
    }
  }
  close $handle
}

set statuses {}
foreach inst [$chip getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}
drt::check_drc -output_file $out/${eco_target}_before.rpt

global_route -start_incremental
set inserted 0
set short 0
set touched {}
dict for {name count} $counts {
  set pin [get_pins $name]
  set before [get_property $pin slack_max]
  # the first buffer's cost at SS is assumed, each later one is the one before it measured
  set cost $first_buffer_ps
  set placed 0
  while {$placed < $count} {
    set setup [get_property $pin slack_max]
    if {$setup ne "INF" && $setup - $cost < $setup_keep_ps} break
    incr inserted
    dict set touched [insert_at $pin eco_hold_$inserted] 1
    incr placed
    set after [get_property $pin slack_max]
    if {$setup ne "INF" && $after ne "INF"} { set cost [expr {max($setup - $after, 1.0)}] }
  }
  if {$placed < $count} {
    incr short
    puts [format "eco_hold: %s %d of %d buffers, setup %s ps left at SS" $name $placed $count [get_property $pin slack_max]]
  }
}
puts [format "eco_hold: %d buffers on %d endpoints, %d short of their count for setup; setup %.1f ps at SS" \
  $inserted [dict size $counts] $short [sta::worst_slack -max]]

if {$inserted} {
  foreach inst [$chip getInsts] {
    if {[dict exists $statuses [$inst getName]]} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  dict for {name status} $statuses {
    [$chip findInst $name] setPlacementStatus $status
  }
  check_placement -verbose
}

# the touched nets lose their wire and take a new global route; then every signal and clock net is
# routed again on the kept guides, as in the partition's ECO (routing the touched nets alone let the
# router move untouched neighbours and leave markers, run record 25)
foreach name [dict keys $touched] {
  set net [$chip findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $out/4_3_congestion.rpt
global_connect
# the clock step's moved leaves were routed alone: the full route clears what that may have left
if {$eco_round == 2} {
  set moved ""
} else {
  set handle [open $out/4_3_eco_clock.txt]
  set moved [string trim [read $handle]]
  close $handle
}
if {$inserted || $moved ne ""} {
  set cleared 0
  foreach net [$chip getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "eco_hold: $cleared nets cleared for a full detailed route on the kept guides"
  set_routing_layers -signal [lindex $signal_routing_layers 0]-[lindex $signal_routing_layers end] \
    -clock [lindex $clock_routing_layers 0]-[lindex $clock_routing_layers end]
  detailed_route -output_drc $out/${eco_target}_drc.rpt -droute_end_iter $route_iterations -verbose 1
}
set markers [expr {$inserted || $moved ne "" ? [drt::detailed_route_num_drvs] : 0}]
drt::check_drc -output_file $out/${eco_target}_after.rpt
set stacks [expr {$markers ? [remove_marked_supply_stacks $out/${eco_target}_drc.rpt] : 0}]

if {[llength [get_ports -quiet bist_mode]]} { set_case_analysis 0 [get_ports bist_mode] }
save_stage $eco_target

# figures on the new wire, after the database is written
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$eco_target.spef
read_spef_strict $out/$eco_target.spef
unset_case_analysis [get_ports bist_mode]
puts [format "eco_hold: end at SS setup %.1f ps, hold %.1f ps, %d buffers, %d router markers, %d supply via stacks removed beside them" \
  [sta::worst_slack -max] [sta::worst_slack -min] $inserted $markers $stacks]
report_stage $eco_target "" $markers
