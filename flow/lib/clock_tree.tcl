# clock arrival at register and macro clock pins, through the arrival helper that the constraints source

proc clock_sink_latencies {} {
  sta::worst_slack_cmd max
  set registers {}
  set macros {}
  set blocks [::clock_arrival::macros]
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set times [::clock_arrival::at_vertex $vertex $edge]
    if {![dict size $times]} continue
    if {[[[$pin instance] cell] name] in $blocks} {
      lappend macros [list [sta::get_full_name $pin] $times]
    } else {
      lappend registers [list [sta::get_full_name $pin] $times]
    }
  }
  return [list $registers $macros]
}

# latency range at each corner, and the macros' lead over the registers' mean
proc report_clock_latency_spread {} {
  lassign [clock_sink_latencies] registers macros
  set summary {}
  foreach group {registers macros} {
    foreach row [set $group] {
      dict for {clock corners} [lindex $row 1] {
        dict for {corner seconds} $corners {
          dict lappend summary [list $group $clock $corner] [expr {$seconds * 1e12}]
        }
      }
    }
  }
  dict for {key values} $summary {
    lassign $key group clock corner
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $group $clock $corner $mean
    puts [format "clock %s %s %s: %d pins, latency %.1f to %.1f ps, mean %.1f, spread %.1f" $clock $corner $group \
      [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
  if {[info exists means] && [dict exists $means macros]} {
    dict for {clock corners} [dict get $means macros] {
      dict for {corner mean} $corners {
        if {[dict exists $means registers $clock $corner]} {
          puts [format "clock %s %s: macros lead the registers' mean by %.1f ps" $clock $corner \
            [expr {[dict get $means registers $clock $corner] - $mean}]]
        }
      }
    }
  }
}
