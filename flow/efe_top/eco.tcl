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
