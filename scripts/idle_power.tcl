# standard-cell power of one level under each activity file given, typical corner
source scripts/check_session.tcl
read_views TT
foreach lib [split [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}]] {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $platform_dir/setRC.tcl
  # the clock tree is estimated on M5, as in both levels' flows
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

foreach activity [split $::env(ACTIVITIES)] {
  source $activity
  sta::redirect_string_begin
  report_power -digits 6
  set text [sta::redirect_string_end]
  set groups {}
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> total]} {
      error "no $group row in report_power"
    }
    lappend groups $total
  }
  puts "power $activity [join $groups { }]"
}
