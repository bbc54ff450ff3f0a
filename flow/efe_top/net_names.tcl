# the top's clock stage names a trunk buffer and its output net alike (clock_trunk_0_0, and the delay cells
# that insert_buffer numbers, clock_collector_delay5747). A Verilog reader rejects a cell and a net of one
# name (Yosys: "Cannot add cell ... a signal with the same name"), and a SPEF reader takes such a net's
# internal nodes (clock_trunk_1_3:32) for pins of the instance: OpenSTA dropped them with STA-1652 and
# timed the trunk on broken parasitics, so the finishing sessions of run record 30 read hold -247.6 ps
# where a session on the renamed database read -40.1 ps. Each such net takes the suffix _net.
proc rename_instance_nets {} {
  set chip [ord::get_db_block]
  set instances {}
  foreach inst [$chip getInsts] {
    dict set instances [$inst getName] 1
  }
  set renamed 0
  foreach net [$chip getNets] {
    set name [$net getName]
    if {[dict exists $instances $name]} {
      if {[$chip findNet ${name}_net] ne "NULL"} {
        error "names: ${name}_net exists already"
      }
      $net rename ${name}_net
      incr renamed
    }
  }
  return $renamed
}

# a SPEF read that names a pin that the design lacks is a broken read, not a warning
proc read_spef_strict {args} {
  utl::teeStringBegin
  read_spef {*}$args
  set log [utl::teeStringEnd]
  set missing [regexp -all -line -inline {^\[WARNING STA-1652\].*$} $log]
  if {[llength $missing]} {
    error "read_spef $args: [llength $missing] pins not found, first: [lindex $missing 0]"
  }
}
