source flow/lib/common.tcl
source flow/$block/setup.tcl

# ECO on the routed database, before fill: each endpoint that misses hold on the extracted wire gets a
# delay buffer in front of its pin, placed beside it, and only the touched nets are routed again. The
# global route's repair sees estimated wire, and record 22 lost up to 18 ps of hold between the two
set ::clock_tree_built 1
load_stage 4_2_route func
set_propagated_clock [all_clocks]
source flow/$block/clock.tcl
source flow/$block/route.tcl

# every mode's paths at once: with the mode pins free, the shift and bist paths are timed beside func
unset_case_analysis [get_ports {test_mode scan_en bist_mode}]

# the routed database's parasitics come from a session of their own, since extraction drops the router's
# patches from the database that it reads; one extraction serves every corner
foreach corner [dict keys $corners] {
  read_spef -corner $corner $out/4_2_route.spef
}

set hold_target_ps 5.0
set setup_keep_ps 20.0
set delay_cell BUFx2_ASAP7_75t_R
set max_buffers_per_pin 4
set chip [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]

set hold_start [sta::worst_slack -min]
set setup_start [sta::worst_slack -max]
puts [format "eco_hold: start hold %.1f ps, setup %.1f ps, target %.1f ps" $hold_start $setup_start $hold_target_ps]

# existing cells stay where they are; only the new buffers are legalized
set statuses {}
set touched {}
foreach inst [$chip getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}

# the router's own checker on the routed database before any edit; its markers there are the baseline
proc marker_nets {file} {
  set markers {}
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach {- type sources box layer} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*) on Layer (\S+)} $text] {
    set nets [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]
    dict set markers "$type $layer $box" $nets
  }
  return $markers
}
drt::check_drc -output_file $out/4_3_eco_before.rpt
set markers_before [marker_nets $out/4_3_eco_before.rpt]

global_route -start_incremental

# a clock net on the wide rule that reaches a macro's pin goes back to the stock rule and is routed again:
# the wide wire at a frame buffer's M4 clock pin broke the macro's spacing (record 25)
set stock_rule 0
foreach net [$chip getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  set macro_pin 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set macro_pin 1 }
  }
  if {!$macro_pin} continue
  $net setNonDefaultRule NULL
  dict set touched [$net getName] 1
  incr stock_rule
}
puts "eco_hold: $stock_rule clock nets at a macro pin back to the stock rule"

set inserted 0
set skipped {}
for {set round 0} {$round < $max_buffers_per_pin} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
              -slack_max $hold_target_ps -sort_by_slack]
  if {![llength $ends]} break
  # pins and slacks first: an inserted buffer frees the search's path ends
  set misses {}
  foreach path_end $ends {
    set pin [$path_end pin]
    if {[$pin is_top_level_port]} continue
    lappend misses $pin [$path_end slack]
  }
  set count 0
  foreach {pin slack} $misses {
    set name [get_full_name $pin]
    if {[dict exists $skipped $name]} continue
    set setup [get_property $pin slack_max]
    if {$setup ne "INF" && $setup < $setup_keep_ps} {
      dict set skipped $name $setup
      puts [format "eco_hold: %s hold %.1f ps left, setup %.1f ps leaves no room" $name $slack $setup]
      continue
    }
    # beside the pin itself, which on a macro is far from the instance's origin
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set touched [get_full_name [get_nets -of_objects $pin]] 1
    incr inserted
    insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
    dict set touched [get_full_name [get_nets -of_objects $pin]] 1
    incr count
  }
  puts [format "eco_hold: round %d, %d buffers, hold %.1f ps" $round $count [sta::worst_slack -min]]
  if {!$count} break
}

if {$inserted} {
  foreach inst [$chip getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $statuses {
    [$chip findInst $name] setPlacementStatus $status
  }
  check_placement -verbose
}

# the nets whose pins or rule changed lose their wire and take a new global and detailed route
foreach name [dict keys $touched] {
  set net [$chip findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out/4_3_congestion.rpt
global_connect

# then every signal and clock net loses its wire and the detailed router routes the whole block again on
# the kept guides. Routing the touched nets alone let the router move untouched neighbours, and twice
# left an open and spacing and minimum-area markers on the decoder tree's wide-rule nets in the saved
# database, which the router's checker in the same session did not see (record 25)
if {[dict size $touched]} {
  set cleared 0
  foreach net [$chip getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "eco_hold: $cleared nets cleared for a full detailed route on the kept guides"
}

if {[dict size $touched]} {
  set_routing_layers -signal [lindex $signal_routing_layers 0]-[lindex $signal_routing_layers end] \
    -clock [lindex $clock_routing_layers 0]-[lindex $clock_routing_layers end]
  detailed_route -output_drc $out/4_3_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
}
set markers [expr {[dict size $touched] ? [drt::detailed_route_num_drvs] : ""}]

# nets on a marker that the routed database did not have are routed once more: the first route of this
# ECO left an open and two M4 minimum-area markers on a tree net that its own count missed (record 25)
drt::check_drc -output_file $out/4_3_eco_after.rpt
set rerouted {}
dict for {key nets} [marker_nets $out/4_3_eco_after.rpt] {
  if {[dict exists $markers_before $key]} continue
  foreach name $nets {
    set net [$chip findNet $name]
    if {$net eq "NULL"} { set net [$chip findNet [string map {\\ {}} $name]] }
    if {$net ne "NULL" && ![$net isSpecial]} { dict set rerouted [$net getName] $net }
  }
}
puts "eco_hold: [dict size $rerouted] nets on new markers of the router's checker: [dict keys $rerouted]"
if {[dict size $rerouted]} {
  global_route -start_incremental
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $out/4_3_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
  set markers [drt::detailed_route_num_drvs]
  drt::check_drc -output_file $out/4_3_eco_final.rpt
  set left 0
  dict for {key nets} [marker_nets $out/4_3_eco_final.rpt] {
    if {![dict exists $markers_before $key]} { incr left }
  }
  puts "eco_hold: $left new markers of the router's checker left"
}

set_case_analysis 0 [get_ports {test_mode scan_en bist_mode}]
save_stage 4_3_eco

# figures on the new wire, after the database is written
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/4_3_eco.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $out/4_3_eco.spef
}
unset_case_analysis [get_ports {test_mode scan_en bist_mode}]
puts [format "eco_hold: end hold %.1f ps, setup %.1f ps, %d buffers on %d nets, %d pins left for setup, %s markers" \
  [sta::worst_slack -min] [sta::worst_slack -max] $inserted [dict size $touched] [dict size $skipped] $markers]
set_case_analysis 0 [get_ports {test_mode scan_en bist_mode}]
report_stage 4_3_eco "" $markers
