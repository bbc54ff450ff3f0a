source flow/lib/common.tcl
source flow/lib/clock_tree.tcl
source flow/$block/setup.tcl

# one corner a session: with several loaded, the fast view gets the slow clock-to-output
set corner $::env(CORNER)
set stage $::env(STAGE)
set corners [dict create $corner [dict get {slow SS typical TT fast FF} $corner]]
set ::env(EFE_VIEWS) 1

read_platform
read_db $out/$stage.odb
set_layer_parasitics
set spef $out/$stage.$corner.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  puts "views: no $spef, parasitics estimated from placement"
  estimate_parasitics -placement
}
if {$stage ni {2_1_global 2_2_repair 2_place}} {
  set ::clock_tree_built 1
}
read_mode_sdc func
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

set view $out/${design}_$corner.lib
write_timing_model -scene $corner -library_name ${design}_$corner $view

# the tree's measured insertion at this corner, each register's early and late arrival averaged: the
# model's clock tree paths count the early derate and the macros' pins, so they take the registers'
# earliest and latest arrival instead, the comment gives the mean as well, and a file beside the view
# gives all three to the top
if {[info exists ::clock_tree_built]} {
  lassign [clock_sink_latencies] registers macros
  # the top's registers on the AXI4-Lite and scan clocks alone have no clk arrival
  set times {}
  foreach row $registers {
    if {[dict exists [lindex $row 1] clk $corner]} {
      lappend times [expr {[dict get [lindex $row 1] clk $corner] * 1e12}]
    }
  }
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set macro_times {}
  foreach row $macros {
    if {[dict exists [lindex $row 1] clk $corner]} {
      lappend macro_times [expr {[dict get [lindex $row 1] clk $corner] * 1e12}]
    }
  }
  set handle [open $view]
  set text [read $handle]
  close $handle
  set start [string first {pin("clk")} $text]
  set end [string first {pin(} $text [expr {$start + 1}]]
  set clock_pin [string range $text $start [expr {$end - 1}]]
  foreach kind {min max} value [list $earliest $latest] {
    set pattern [format {(%s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[0-9.]+} $kind]
    regsub $pattern $clock_pin "\\1[format %.5f $value]" clock_pin
    set pattern [format {(%s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("[0-9.]+"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[0-9.]+} $kind]
    regsub $pattern $clock_pin "\\1[format %.5f $value]" clock_pin
  }
  set summary [format "clock insertion at clk, %d registers: mean %.1f ps, earliest %.1f ps, latest %.1f ps; %d macro clock pins %.1f to %.1f ps" \
    [llength $times] $mean $earliest $latest [llength $macro_times] [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
  set text "[string range $text 0 [expr {$start - 1}]]$clock_pin[string range $text $end end]"
  regsub {comment\s*: "[^"]*";} $text [format {comment : "%s";} $summary] text
  set handle [open $view w]
  puts -nonewline $handle $text
  close $handle
  set handle [open $out/${design}_${corner}_clock.csv w]
  puts $handle "corner,mean_ps,earliest_ps,latest_ps"
  puts $handle [format "%s,%.1f,%.1f,%.1f" $corner $mean $earliest $latest]
  close $handle
  puts "views: $summary"
}
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
puts "views: $corner written from $stage"
