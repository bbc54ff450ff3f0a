# standard-cell power of one level, typical corner, under each SAIF window and scope given
# usage: DATABASE=... SDC=... SPEF=... EXTRA_LIBS=... RUNS="saif:scope ..." openroad -exit scripts/gate_power.tcl
source scripts/check_session.tcl
read_views TT
foreach lib [split [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}]] {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

foreach run [split $::env(RUNS)] {
  lassign [split $run ,] saif scope
  read_saif -scope $scope $saif
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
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
  puts "power $run [join $groups { }]"
  foreach line [split $annotation \n] {
    puts "annotation $run $line"
  }
}
