# threshold-swap ECO on the finished database: cells on the paths that miss the setup target move to the
# SLVT flavour of the same cell. The flavours share one footprint and pin geometry, so no wire moves and
# the extracted parasitics stay valid; the database, DEF and netlist are written again, and the GDS and
# views follow from them. A round that worsens hold at any corner below its start is undone.
source flow/lib/common.tcl
source flow/$block/setup.tcl

# a block whose sessions mistime a clock with both corners loaded swaps at one corner (SWAP_CORNER): at
# the top such a session read the AXI4-Lite paths at -200 ps of setup and -279 ps of hold that a session
# of one corner does not see, and swapped 165 cells for them (run record 30)
if {[info exists ::env(SWAP_CORNER)]} {
  set corners [dict filter $corners key $::env(SWAP_CORNER)]
}
set ::clock_tree_built 1
read_platform
read_db $out/final.odb
read_mode_sdc func
set_propagated_clock [all_clocks]
foreach corner [dict keys $corners] {
  read_spef -corner $corner $out/final.$corner.spef
}

# func and bist together, as the global route's repair saw them
if {[llength [get_ports -quiet bist_mode]]} {
  unset_case_analysis [get_ports bist_mode]
}

set target_ps [expr {[info exists eco_setup_target_ps] ? $eco_setup_target_ps : 10.0}]
set max_rounds 30
set paths_per_round 400
set chip [ord::get_db_block]

proc slvt_master {master} {
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} { return "" }
  if {[string match {SDF*} $name] || [string match {ICG*} $name] || [string match {DFF*} $name]} { return "" }
  set faster [[ord::get_db] findMaster ${stem}SL]
  if {$faster eq "NULL"} { return "" }
  return $faster
}

# a cell that drives a clock net stays as it is: the search's paths include the launch clock's, and on the
# top's first routed database of run record 30 the swap moved four of the collector's balancing delay cells
# to SLVT, which clocked its registers up to 40 ps early against the partitions (hold -40.1 ps at FF)
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc slacks {} {
  return [list [sta::worst_slack -max] [sta::worst_slack -min]]
}

lassign [slacks] setup_start hold_start
puts [format "eco: start setup %.1f ps, hold %.1f ps, target %.1f ps" $setup_start $hold_start $target_ps]
set swapped_total 0
for {set round 0} {$round < $max_rounds} {incr round} {
  set wns [sta::worst_slack -max]
  if {$wns >= $target_ps} break
  set swaps {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $paths_per_round -endpoint_path_count 1 \
                      -slack_max $target_ps -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      if {![$pin is_driver] || [$pin is_top_level_port]} continue
      set inst [$chip findInst [get_full_name [$pin instance]]]
      if {$inst eq "NULL" || [dict exists $swaps [$inst getName]] || [drives_clock $inst]} continue
      set faster [slvt_master [$inst getMaster]]
      if {$faster eq ""} continue
      dict set swaps [$inst getName] [list $inst [$inst getMaster]]
      $inst swapMaster $faster
    }
  }
  if {![dict size $swaps]} {
    puts "eco: round $round found no cell left to swap"
    break
  }
  lassign [slacks] setup hold
  if {$hold < min($hold_start, 0.0)} {
    dict for {name entry} $swaps {
      lassign $entry inst master
      $inst swapMaster $master
    }
    lassign [slacks] setup hold
    puts [format "eco: round %d undone, hold would fall below its start; setup %.1f ps, hold %.1f ps" $round $setup $hold]
    break
  }
  incr swapped_total [dict size $swaps]
  puts [format "eco: round %d swapped %d cells to SLVT, setup %.1f ps, hold %.1f ps" $round [dict size $swaps] $setup $hold]
}

lassign [slacks] setup hold
puts [format "eco: end setup %.1f ps, hold %.1f ps, %d cells swapped" $setup $hold $swapped_total]

# the database, DEF and netlist as finish.tcl writes them, with the swapped masters
write_db $out/final.odb
write_def $out/final.def
set physical_only {}
foreach inst [$chip getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    lappend physical_only [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] $out/final.v
report_stage final_eco
