source flow/lib/platform.tcl

set block $::env(BLOCK)
set out $build_root/$block
file mkdir $out
# thread count from make, as at the top
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

proc read_platform {} {
  global tech_lef cell_lefs macro_lefs macro_libs corners platform_dir
  source $platform_dir/liberty_suppressions.tcl
  # the FF views of a few RVT gates lack arcs that their SS views have, a fault of the kit's files
  suppress_message STA 1111
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  # hardened blocks: setup.tcl names their LEF and one Liberty file a corner
  if {[info exists ::block_views]} {
    dict for {name view} $::block_views {
      read_lef [dict get $view lef]
    }
  }
  define_corners {*}[dict keys $corners]
  dict for {name corner} $corners {
    foreach lib [concat [cell_libs $corner] $macro_libs] {
      read_liberty -corner $name $lib
    }
    if {[info exists ::block_views]} {
      dict for {block view} $::block_views {
        read_liberty -corner $name [dict get $view $name]
      }
    }
  }
}

proc set_layer_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# a constraint that matches nothing stops the flow
proc read_mode_sdc {mode {file ""}} {
  global design
  if {$file eq ""} { set file constraints/${design}_$mode.sdc }
  utl::teeStringBegin
  read_sdc $file
  set log [utl::teeStringEnd]
  set unmatched [regexp -all -line -inline {^\[WARNING STA-\d+\].*not found.*$} $log]
  if {[llength $unmatched]} {
    error "$file: [llength $unmatched] names match nothing\n[join $unmatched \n]"
  }
}

proc load_stage {stage {mode func}} {
  global out
  read_platform
  read_db $out/$stage.odb
  set_layer_parasitics
  read_mode_sdc $mode
}

proc save_stage {stage} {
  global out
  write_db $out/$stage.odb
  puts "wrote $out/$stage.odb"
}

proc count_cells {} {
  set cells 0
  set area 0.0
  set macros 0
  set flops 0
  set slvt 0
  set taps 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
      continue
    }
    if {[$master isFiller]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[string match *_SL [$master getName]]} { incr slvt }
    if {[$master isSequential] && ![string match ICG* [$master getName]]} { incr flops }
  }
  return [dict create cells $cells area $area macros $macros flops $flops slvt $slvt taps $taps]
}

proc utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
}

# one line for runs/runs.csv: stage, wns, tns, hold, overflow, drc, area, cells
proc report_stage {stage {overflow ""} {drc ""}} {
  global out
  set counts [count_cells]
  set wns [format %.1f [sta::worst_slack -max]]
  set tns [format %.1f [sta::total_negative_slack -max]]
  set hold [format %.1f [sta::worst_slack -min]]
  set line [join [list $stage $wns $tns $hold $overflow $drc [format %.1f [dict get $counts area]] [dict get $counts cells]] ,]
  set handle [open $out/$stage.csv w]
  puts $handle $line
  close $handle
  puts "stage $stage: wns $wns ps, tns $tns ps, hold $hold ps, cells [dict get $counts cells], area [format %.1f [dict get $counts area]] um2, flops [dict get $counts flops], slvt [dict get $counts slvt], utilization [format %.1f [utilization]]%"
}


# setup, hold and electrical figures of every mode on the session's parasitics, after the stage is saved
proc report_modes {stage} {
  global out block
  file mkdir $out/reports
  foreach mode {func shift bist} {
    set ::clock_tree_built 1
    read_mode_sdc $mode
    if {[file exists flow/$block/clock.tcl]} { source flow/$block/clock.tcl }
    set_propagated_clock [all_clocks]
    set wns [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    puts [format "timing %s %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
      $stage $mode $wns $hold $slews $caps]
    sta::redirect_file_begin $out/reports/$stage.$mode.txt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
    report_check_types -max_slew -max_capacitance -violators
    sta::redirect_file_end
  }
}
