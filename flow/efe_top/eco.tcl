# electrical repair keeps a margin on slew and capacitance for the wire that placement doesn't see, and
# buffers the long nets between partitions, whose Liberty pins carry no limits
set repair_design_args {-slew_margin 30 -cap_margin 20 -max_wire_length 150}

# a fanout bound of the flow's own: placement's repair left single buffers on the mode pins' trees that
# drove 36 to 69 pins each, over the slew limit once routed (run record 16)
set_max_fanout 16 [current_design]
# the synchronized reset's buffers from synthesis go, and repair_design buffers the net on the placed
# loads: placement put them at the centroid of their loads in the band, so the stream's output gates at
# the south edge, 130 um from the synchronizer, took the reset through the band and back (-512 ps at
# m_axis_tvalid, run record 23)
proc synthesis_buffers_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]] || ![regexp {^_\d+_$} [$inst getName]]} continue
        lappend found [$inst getName]
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    set nets $next
  }
  return $found
}
set chip [ord::get_db_block]
set sync [$chip findInst {u_clock_gen.u_reset_sync.stage_1$_DFF_PN0_}]
set buffers [synthesis_buffers_below [[$sync findITerm QN] getNet]]
puts "reset: [llength $buffers] synthesis buffers removed from the synchronized reset"
if {[llength $buffers]} { remove_buffers {*}$buffers }

# the synchronizer feeds the core's registered copies of the reset in the band as well as the AXI4-Lite
# slave and the stream's valid gate at the south edge; global placement put it at the south edge beside
# the slave, so the copies missed setup by 126 ps at the global route (run record 34). It stands at the
# foot of the band, and the legalizer finds its sites there
lassign [collector_region] band_left band_bottom band_right band_top
foreach inst [$chip getInsts] {
  if {![string match u_clock_gen.u_reset_sync.* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {$y / 1000.0 > $band_bottom - 20.0} continue
  $inst setLocation $x [expr {round(($band_bottom + 1.0) * 1000)}]
  puts [format "reset: %s moved %.1f um up to the foot of the band" [$inst getName] [expr {$band_bottom + 1.0 - $y / 1000.0}]]
}

# the stream's valid gate takes that reset and drives m_axis_tvalid at the south edge, where the
# synchronizer stands by the AXI4-Lite slave; global placement left it beside the stream's register in
# the band, so the reset ran up the band and back down to the port (-581 ps in func at SS at the global
# route, run record 34). It goes beside the port's buffer, and the legalizer finds it a site there
proc port_gate {port} {
  set chip [ord::get_db_block]
  set net [[$chip findBTerm $port] getNet]
  set buffer NULL
  while {1} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} { error "reset: $port has no driving gate" }
    set driver [$output getInst]
    if {![regexp {^BUF} [[$driver getMaster] getName]]} { break }
    set buffer $driver
    set net [[$driver findITerm A] getNet]
  }
  if {$buffer eq "NULL"} { error "reset: $port has no port buffer" }
  return [list $driver $buffer]
}
lassign [port_gate m_axis_tvalid] gate buffer
lassign [$buffer getLocation] buffer_x buffer_y
lassign [$gate getLocation] gate_x gate_y
set distance [expr {(abs($gate_x - $buffer_x) + abs($gate_y - $buffer_y)) / 1000.0}]
if {$distance > 20.0} {
  $gate setLocation $buffer_x [expr {$buffer_y + 2160}]
  puts [format "reset: %s moved %.1f um to m_axis_tvalid's buffer %s" [$gate getName] $distance [$buffer getName]]
}
