# one level alone, one corner: clock arrivals of the functional mode from its database
source scripts/check_session.tcl
source scripts/clock_arrivals.tcl
set corner $::env(CORNER)
read_views $corner
foreach lib [split [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}]] {
  read_liberty $lib
}
read_db $::env(DATABASE)

# signoff's extracted parasitics where a run left them, else an estimate from placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "parasitics: $::env(SPEF)"
} else {
  source $platform_dir/setRC.tcl
  # the clock tree is estimated on M5, as in both levels' flows
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}
write_clock_arrivals $::env(OUTPUT)
puts "wrote $::env(OUTPUT)"
