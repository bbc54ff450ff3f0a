source flow/efe_top/eco.tcl
source flow/efe_top/groups.tcl

# the collector's own tree: the stock builder with SLVT buffers, gated subtrees levelled
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_leaf_sinks 12
set clock_leaf_diameter_um 30

# trunk: a root buffer at the clock mux, a riser to the channel and one branch a partition pair, each
# of the same number of SLVT buffers, spaced at most this far apart along the channel; the mux becomes
# a stronger SLVT gate of the same function. At the minimum width a 225 um segment put the far branch
# 196 ps behind the near ones on the global route's estimate, since a segment's wire delay grows with
# the square of its length
set trunk_buffer BUFx16f_ASAP7_75t_SL
set clock_mux_cell AO21x2_ASAP7_75t_SL

# a gate that makes a generated clock drives a whole subtree; the wrapper's ICGx1 took 198 ps at 406 ps
# of slew there at the slow corner
set generated_clock_gate ICGx4_ASAP7_75t_SL
set trunk_segment_um 125.0

# the trunk keeps the minimum width, at double spacing. The kit's extraction rules give each layer one
# width, so sign-off read the wider trunk of run record 26 at the minimum width's resistance, while the
# global route's estimate took the width's gain: the collector's registers were clocked 121 ps later at
# FF extracted than estimated, and the trunk's far branch 120 ps behind the near ones
# once the tree is built, clock wires are estimated at M5's minimum width with the capacitance that the
# double spacing gave in extraction (about 0.6 of the default)
set trunk_wire_rc {-resistance 0.0193 -capacitance 0.10}

# balancing at the slow corner: trunk leaves to each other, and the collector's registers to the
# partitions' registers, at the mean latency of the partition's own tree behind its clock pin, as the
# views that the top reads give it
set clock_balance_tolerance_ps 8
set clock_delay_cells {HB4xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL}
set clock_feed_segment_um 80.0

proc build_clock_tree {} {
  global clock_buffers clock_root_buffer trunk_buffer trunk_segment_um clock_mux_cell generated_clock_gate
  set chip [ord::get_db_block]

  # the collector's logic leaves placement up to 700 ps short on ideal clocks (chains of AO21x1 across
  # the column, 13 fF a stage), and the balancing below delays its registers by some 300 ps more; setup
  # is repaired here first, so that the repair after the tree starts near closure
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_gate_cloning
  split_gates_by_groups
  detailed_placement
  set partitions [partition_instances]

  # the partitions' clock pins stay off the register tree while it is built
  set partition_pins [dict map {index inst} $partitions {$inst findITerm clk}]
  set source [[lindex [dict values $partition_pins] 0] getNet]
  dict for {index iterm} $partition_pins { $iterm disconnect }

  # the clock mux stands at the clk pin
  set mux ""
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} { set mux [$iterm getInst] }
  }
  set clock_pin [lindex [[$chip findBTerm clk] getBPins] 0]
  set pin_box [lindex [$clock_pin getBoxes] 0]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  $mux swapMaster [[ord::get_db] findMaster $clock_mux_cell]

  # the builder balances its macro sinks (the clock gates, with their subtrees) against the registers, and
  # the AXI4-Lite gate's registers reach down to the pins: it put 23 and 25 delay buffers (about 450 ps at
  # SS) ahead of the collector's gate and register trees for a gate that gets a branch of its own below,
  # and the trunk was then delayed as much to meet the collector (run record 23). The stage balances the
  # collector itself, so the builder inserts none (a derate of 0).
  foreach gate [dict keys [generated_clock_gates]] {
    [$chip findInst $gate] swapMaster [[ord::get_db] findMaster $generated_clock_gate]
  }

  # the forwarded clock shares axil_clk's net, which stops the builder (CTS-0114); the stage reads the
  # constraints again once the tree is built
  if {[llength [get_clocks -quiet axil_clk_out]]} {
    delete_generated_clock [get_clocks axil_clk_out]
  }
  # leaf clusters smaller than the builder's default (20 sinks over 50 um): record 16's leaves left the
  # collector's clock pins at up to 68 ps of slew where its registers spread out
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $::clock_leaf_sinks -sink_clustering_max_diameter $::clock_leaf_diameter_um \
    -apply_ndr none -delay_buffer_derate 0
  merge_gate_clones
  merge_mux_clones $mux
  set removed [restore_port_net $mux clk]
  puts "clock: $removed buffers removed between the clk port and the mux"
  set removed [remove_delay_chains [[$mux findITerm [mux_output $mux]] getNet]]
  puts "clock: $removed delay buffers of the builder removed from the mux's output"

  # and all the others: the builder's chains between the buffers of its gate tree (up to 13 ahead of a
  # gate tree's leaf) left the gated register groups between 910 and 1,075 ps at SS on the placement's
  # estimate, and the ungated registers at 827 ps (the trial of run record 34). The stage balances the
  # groups itself (balance_register_groups).
  set removed 0
  foreach inst [$chip getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
      remove_clock_buffer $inst
      incr removed
    }
  }
  puts "clock: $removed delay buffers of the builder removed inside the collector's tree"

  # the builder moves the mux, a gate on the clock path, to its sinks' centroid (122 um up the column in
  # the trial), so the clock ran up to it and back down to the root buffer at the pin: it is put back at
  # the pin once the tree is built
  $mux setLocation $pin_x 1080
  $mux setPlacementStatus PLACED
  puts "clock: mux [$mux getName] at the clk pin, driving [$source getName]"

  # root buffer behind the mux; the register tree and the trunk both hang on its net
  insert_buffer -buffer_cell $clock_root_buffer -net [$source getName] -location [list [expr {$pin_x / 1000.0}] 2.0] \
    -buffer_name clock_root -net_name clock_root
  set mux_net [[$mux findITerm [mux_output $mux]] getNet]
  foreach iterm [$mux_net getITerms] {
    if {[$iterm isInputSignal]} { set root [$iterm getInst] }
  }
  set root_net [[$root findITerm Y] getNet]
  $mux_net setSigType CLOCK
  $root_net setSigType CLOCK
  buffer_root_registers $root_net

  # the collector's subtrees and the gates hang on a buffer of their own at the top of the riser, so that
  # the root drives the riser alone: with them on its net it took 130 fF and 123 ps of slew, and the trunk
  # heads 127 ps (run record 23)
  lassign [channel_rows] channel_low channel_high
  set centre_x [expr {$pin_x / 1000.0}]
  set channel_y [expr {($channel_low + $channel_high) / 2}]
  set collector_root [odb::dbInst_create $chip [[ord::get_db] findMaster $clock_root_buffer] clock_collector_root]
  $collector_root setLocation [expr {round($centre_x * 1000)}] [expr {round(($channel_y - 2.0) * 1000)}]
  $collector_root setPlacementStatus PLACED
  set collector_net [odb::dbNet_create $chip clock_collector_root]
  $collector_net setSigType CLOCK
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $collector_net
  }
  [$collector_root findITerm A] connect $root_net
  [$collector_root findITerm Y] connect $collector_net

  # trunk: the root buffer's riser runs from the clk pin up to the channel between the rows, to the
  # heads of the branches, one a column of partitions; every branch has the same number of repeaters,
  # and its last segment ends at two leaves, one beside each partition's clock pin. The leaves' few
  # microns to the pins stay on the default rule, since the wide rule found no access to a pin inside
  # the block's obstruction (DRT-0073)
  set trunk_nets [list $root_net $collector_net]

  set per_row [expr {[dict size $partitions] / 2}]
  set pairs {}
  for {set slot 0} {$slot < $per_row} {incr slot} {
    set pins [list [dict get $partition_pins $slot] [dict get $partition_pins [expr {$slot + $per_row}]]]
    set x 0.0
    foreach iterm $pins {
      set box [$iterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 4000.0}]
    }
    dict set pairs $slot [list $x $pins]
  }
  set segments 1
  dict for {slot pair} $pairs {
    set segments [expr {max($segments, int(ceil(abs([lindex $pair 0] - $centre_x) / $trunk_segment_um - 0.01)))}]
  }
  dict for {slot pair} $pairs {
    lassign $pair leaf_x pins
    set net $root_net
    for {set stage 0} {$stage < $segments} {incr stage} {
      set x [expr {$centre_x + ($leaf_x - $centre_x) * $stage / double($segments)}]
      set net [trunk_buffer_at clock_trunk_${slot}_$stage $x $channel_y $net]
      lappend trunk_nets $net
    }
    foreach iterm $pins {
      set side [expr {[[$iterm getInst] getOrient] eq "R0" ? "north" : "south"}]
      set pin_box [$iterm getBBox]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]
      set leaf [trunk_buffer_at clock_trunk_${slot}_$side $leaf_x [expr {($pin_y + $channel_y) / 2}] $net]
      $iterm connect $leaf
    }
    puts [format "clock: trunk branch %d to x %.1f um, %d repeaters and a leaf a partition" $slot $leaf_x $segments]
  }

  create_ndr -name clock_trunk -spacing {M2:M7 *2}
  foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  puts "clock: [llength $trunk_nets] trunk nets on the clock_trunk rule"
  set_wire_rc -clock {*}$::trunk_wire_rc
}

# a synthesized clock gate of the collector whose registers' extent is pulled away from most of them by a
# few registers apart is split before the builder runs. The builder puts a gate at the middle of its
# registers' extent: the AXI4-Lite slave's _30897_ drives 28 registers near y = 198 um and five at y = 20
# to 79 um (placed database), so it stood at y = 110 um on the AXI4-Lite gate's south branch, and its
# clock ran from that gate at y = 218 um down to 57 um and back up to its registers (run record 36: those
# registers at 673 to 710 ps at SS, the slave's other registers at the pins at 555 ps, and write_data[7]
# at 729 ps, the flat insertion's latest sink). Where the middle of the extent stands over gate_radius_um
# from the median of the registers' positions, the registers over gate_radius_um from that median go, in
# groups by position, to copies of the gate on the same clock, enable and scan enable nets, each at its
# group's centroid; the gate keeps the rest. A gate whose registers spread evenly keeps them all.
set gate_radius_um 50.0
proc split_gates_by_groups {} {
  set chip [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set radius [expr {$::gate_radius_um * $units}]
  set generated [generated_clock_gates]
  set split 0
  foreach inst [$chip getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]] || [dict exists $generated [$inst getName]]} continue
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set points {}
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set kind [[$load getInst] getMaster]
      if {![$kind isSequential] || [$kind isBlock] || [string match ICG* [$kind getName]]} continue
      lappend points [list $load [[$load getInst] getLocation]]
    }
    if {[llength $points] < 2} continue
    set xs [lsort -integer [lmap point $points {lindex $point 1 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1 1}]]
    set middle [expr {[llength $points] / 2}]
    set mx [lindex $xs $middle]
    set my [lindex $ys $middle]
    set ex [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
    set ey [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}]
    if {abs($ex - $mx) + abs($ey - $my) <= $radius} continue
    set far {}
    foreach point $points {
      lassign [lindex $point 1] x y
      if {abs($x - $mx) + abs($y - $my) > $radius} { lappend far $point }
    }
    foreach group [leaf_groups $far $radius] {
      set name clock_gate_split_[incr split]
      set copy [odb::dbInst_create $chip $master $name]
      lassign [leaf_centroid $group] gx gy
      $copy setLocation [expr {round($gx)}] [expr {round($gy)}]
      $copy setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
      set net [odb::dbNet_create $chip ${name}_net]
      [$copy findITerm GCLK] connect $net
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
      }
      puts [format "clock: gate %s split, a copy %s at (%.1f, %.1f) um for %d of its %d registers" [$inst getName] $name \
        [expr {$gx / $units}] [expr {$gy / $units}] [llength $group] [llength $points]]
    }
  }
  puts "clock: $split copies of synthesized clock gates for registers apart"
}

proc mux_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getMTerm] getName] }
  }
}

proc trunk_buffer_at {name x y input} {
  global trunk_buffer
  set chip [ord::get_db_block]
  set inst [odb::dbInst_create $chip [[ord::get_db] findMaster $trunk_buffer] $name]
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $chip $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# the builder and the repair clone the AXI4-Lite gate, and a clone carries none of the generated clock
# that the constraints define on the gate: in run record 17 the clone drove the forwarded clock's port,
# so the AXI4-Lite inputs were timed from a clock of no latency (hold -837 ps, 12,442 hold buffers).
# The repair is told not to clone, and the builder, which has no such option, has each clone's loads
# moved back onto the gate's own net.
proc merge_gate_clones {} {
  set chip [ord::get_db_block]
  foreach gate [dict keys [generated_clock_gates]] {
    set output [[$chip findInst $gate] findITerm GCLK]
    foreach clone [get_cells -quiet clone_*_$gate] {
      set name [get_full_name $clone]
      set inst [$chip findInst $name]
      set clock_input [[$inst findITerm CLK] getNet]
      set clone_net [[$inst findITerm GCLK] getNet]
      foreach iterm [$clone_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect [$output getNet]
      }
      foreach bterm [$clone_net getBTerms] {
        $bterm disconnect
        $bterm connect [$output getNet]
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $clone_net
      set removed [remove_unloaded_clock_buffers $clock_input]
      puts "clock: $name merged into $gate, $removed unloaded buffers removed"
    }
  }
}

# the builder also clones the clock mux where its sinks stand in two clusters (the collector, and a single
# cfg_wr register by partition 2's pins in run record 23) and buffers the port's net out to both copies in
# the band; the mux goes back to the pin, so the port then ran some 250 um up to those buffers and back. A
# clone becomes a buffer fed by the mux where it stood
proc merge_mux_clones {mux} {
  global clock_buffers
  set chip [ord::get_db_block]
  set output [[$mux findITerm [mux_output $mux]] getNet]
  foreach clone [get_cells -quiet clone_*_[$mux getName]] {
    set name [get_full_name $clone]
    set inst [$chip findInst $name]
    set clone_net [[$inst findITerm [mux_output $inst]] getNet]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    lassign [$inst getLocation] x y
    odb::dbInst_destroy $inst
    set buffer [odb::dbInst_create $chip [[ord::get_db] findMaster [lindex $clock_buffers 0]] clock_${name}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $output
    [$buffer findITerm Y] connect $clone_net
    $output setSigType CLOCK
    set removed 0
    foreach net $inputs { incr removed [remove_unloaded_clock_buffers $net] }
    puts "clock: $name replaced by a buffer on [$mux getName]'s output, $removed unloaded buffers removed"
  }
}

# registers that the builder left on the mux itself get a leaf buffer beside them, since a register on the
# root net takes the net off the clock wire estimate
proc buffer_root_registers {net} {
  global clock_buffers
  set chip [ord::get_db_block]
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    lassign [[$iterm getInst] getLocation] x y
    set buffer [odb::dbInst_create $chip [[ord::get_db] findMaster [lindex $clock_buffers 0]] clock_root_leaf_$count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $chip clock_root_leaf_$count]
    $leaf setSigType CLOCK
    $iterm disconnect
    $iterm connect $leaf
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    incr count
  }
  puts "clock: $count registers on the root net moved behind leaf buffers"
}

# the builder's own latency balancing hangs chains of delay buffers on the mux's output (45 ahead of a
# single register in run record 23); the stage balances the collector and the trunk itself
proc remove_delay_chains {net} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match delaybuf_* [[$iterm getInst] getName]]} continue
      remove_clock_buffer [$iterm getInst]
      incr removed
      set found 1
    }
  }
  return $removed
}

# the mux's input takes the port's own net again, and the buffers that the builder put between them go
proc restore_port_net {inst port} {
  set chip [ord::get_db_block]
  set port_net [[$chip findBTerm $port] getNet]
  set removed 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq $port_net} continue
    set driver [net_driver $net]
    while {$driver ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]]} {
      set upstream [[$driver findITerm A] getNet]
      if {$upstream eq $port_net} {
        $iterm disconnect
        $iterm connect $port_net
        incr removed [remove_unloaded_clock_buffers $net]
        break
      }
      set driver [net_driver $upstream]
    }
  }
  return $removed
}

# gates that make a generated clock, by the clock they make
proc generated_clock_gates {} {
  set chip [ord::get_db_block]
  set gates {}
  foreach clock [all_clocks] {
    if {![$clock is_generated]} continue
    foreach origin [$clock sources] {
      set inst [$chip findInst [get_full_name [$origin instance]]]
      if {$inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} {
        dict set gates [$inst getName] [get_name $clock]
      }
    }
  }
  return $gates
}

# the partition's tree behind its clock pin at one corner, {mean earliest latest} in ps, from the file
# that flow/stages/views.tcl writes beside the Liberty views
proc partition_clock_insertion {corner} {
  set view [dict get $::block_views efe_partition $corner]
  set name [file join [file dirname $view] efe_partition_${corner}_clock.csv]
  if {![file exists $name]} {
    error "clock: $name is missing; the top balances to the insertion that the partition's views come with"
  }
  set handle [open $name]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set header [split [lindex $lines 0] ,]
  foreach line [lrange $lines 1 end] {
    set row [split $line ,]
    if {[lindex $row 0] ne $corner} continue
    foreach key $header value $row { dict set fields $key $value }
  }
  foreach key {mean_ps earliest_ps latest_ps} {
    if {![info exists fields] || ![dict exists $fields $key] || ![string is double -strict [dict get $fields $key]]} {
      error "clock: $name gives no $key for the $corner corner"
    }
  }
  return [list [dict get $fields mean_ps] [dict get $fields earliest_ps] [dict get $fields latest_ps]]
}

proc partition_clock_latency {} {
  lassign [partition_clock_insertion slow] mean earliest latest
  puts [format "clock: partition's tree at SS from its views: mean %.1f ps, earliest %.1f, latest %.1f" $mean $earliest $latest]
  return $mean
}

# mean latency in ps at the slow corner of the core clock's registers, of the registers behind each gate
# that makes a generated clock, and of each partition pair's clock pins. With both corners loaded a
# generated clock's source latency is wrong, so the registers behind a gate are timed as the core clock
# at the gate, the gate's own delay and the generated clock's latency from the gate on.
proc clock_groups {} {
  global clock_gates
  lassign [clock_sink_latencies] registers macros
  set sums {}
  foreach row $registers {
    dict for {clock corners} [lindex $row 1] {
      dict lappend sums $clock [expr {[dict get $corners slow] * 1e12}]
    }
  }
  set means {}
  dict for {clock values} $sums {
    dict set means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  dict for {gate clock} $clock_gates {
    set input [expr {[dict get [pin_clock_arrival $gate/CLK] clk] * 1e12}]
    set output [expr {[dict get [pin_clock_arrival $gate/GCLK] $clock] * 1e12}]
    dict set means $gate [expr {$input + [gate_delay $gate] + [dict get $means $clock] - $output}]
  }
  set per_row [expr {[llength $macros] / 2}]
  foreach row $macros {
    regexp {gen_partition\[(\d+)\]} [lindex $row 0] -> index
    dict lappend means slot_[expr {$index % $per_row}] [expr {[dict get [lindex $row 1] clk slow] * 1e12}]
  }
  return [dict map {group value} $means {expr {[tcl::mathop::+ {*}$value] / [llength $value]}}]
}

# the placement estimate misses the trunk's wide wires, so each group's latency is taken once from a
# better reference (a global route, or the extracted routing) and the placement estimate then follows
# only the changes; the delay cells stand beside their loads, where the estimate is close
proc clock_reference {how} {
  global clock_offsets platform_dir out
  if {$how eq "extraction"} {
    # the timer sees extracted parasitics only through a SPEF
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/clock_reference.spef
    read_spef $out/clock_reference.spef
  } else {
    global_route
    estimate_parasitics -global_routing
  }
  set exact [clock_groups]
  estimate_parasitics -placement
  set estimate [clock_groups]
  set clock_offsets [dict map {group value} $exact {expr {$value - [dict get $estimate $group]}}]
  dict for {group value} $exact {
    puts [format "clock: %s at %.1f ps by %s, %.1f over the placement estimate" $group $value $how [dict get $clock_offsets $group]]
  }
}

proc clock_arrivals {} {
  global clock_offsets
  estimate_parasitics -placement
  set means [dict map {group value} [clock_groups] {expr {$value + [dict get $clock_offsets $group]}}]
  set pairs {}
  dict for {group value} $means {
    if {[regexp {^slot_(\d+)$} $group -> slot]} { dict set pairs $slot $value }
  }
  return [list $means $pairs]
}

# {clock seconds} at the slow corner, rising edge
proc pin_clock_arrival {name} {
  set times {}
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise] {
    dict set times $clock [dict get $corners slow]
  }
  return $times
}

# the gate's rising clock delay at the slow corner, in ps
proc gate_delay {gate} {
  sta::redirect_string_begin
  report_dcalc -from [get_pins $gate/CLK] -to [get_pins $gate/GCLK] -corner slow -digits 2
  set text [sta::redirect_string_end]
  set text [string range $text [string first "CLK ^ -> GCLK ^" $text] end]
  regexp {Delay = ([0-9.]+)} $text -> delay
  return $delay
}

# delay cells ahead of the given pins, coarse ones first, until the gap that the measure returns is
# within the tolerance; a cell that overshoots is taken out again and a finer one tried. A negative gap
# takes out delay cells that an earlier balancing left ahead of the pins.
proc close_clock_gap {name pins measure} {
  global clock_delay_cells clock_balance_tolerance_ps clock_changed
  set chip [ord::get_db_block]
  set load [$chip findITerm [lindex $pins 0]]
  set box [[$load getInst] getBBox]
  set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  set added 0
  set removed 0
  set gap [{*}$measure]
  while {$gap < -$clock_balance_tolerance_ps} {
    set driver [net_driver [$load getNet]]
    if {$driver eq "NULL" || ![string match *_delay* [$driver getName]]} break
    lappend clock_changed [[[$driver findITerm A] getNet] getName]
    remove_clock_buffer $driver
    set after [{*}$measure]
    if {$after > $clock_balance_tolerance_ps} {
      set gap $after
      break
    }
    set gap $after
    incr removed
  }
  foreach cell $clock_delay_cells {
    while {$gap > $clock_balance_tolerance_ps && $added < 40} {
      lappend clock_changed [[$load getNet] getName]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -buffer_name ${name}_delay -net_name ${name}_delay \
        -location $location
      set after [{*}$measure]
      if {$after < -$clock_balance_tolerance_ps} {
        remove_clock_buffer [net_driver [$load getNet]]
        set gap [{*}$measure]
        break
      }
      set gap $after
      lappend clock_changed [[$load getNet] getName]
      incr added
    }
  }
  puts [format "clock: %s %d delay cells added, %d removed, %.1f ps left" $name $added $removed $gap]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc remove_clock_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# called by the tree stage once the constraints are read again: the branches to the nearer partitions
# are delayed to the farthest, then the collector's tree to the partitions' registers
# called by the tree stage once the constraints are read again, with a global route as the reference;
# the routed database is balanced again on its extraction (flow/efe_top/final_repair.tcl)
proc balance_macro_clocks {} {
  global signal_routing_layers clock_routing_layers layer_adjustments
  foreach gate [dict keys [generated_clock_gates]] {
    if {[llength [get_cells -quiet clone_*_$gate]]} {
      error "clock: $gate has a clone, which carries none of the generated clock"
    }
  }
  source flow/efe_top/route.tcl
  set_routing_layers -signal [lindex $signal_routing_layers 0]-[lindex $signal_routing_layers end] \
    -clock [lindex $clock_routing_layers 0]-[lindex $clock_routing_layers end]
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  balance_clock_groups global_route
}

# the branches to the nearer partitions are delayed to the farthest, then the collector's tree to the
# partitions' registers, then each gate's registers to the collector's
proc balance_clock_groups {reference} {
  global clock_gates clock_changed
  set chip [ord::get_db_block]
  set clock_changed {}

  set clock_gates [generated_clock_gates]

  # delay cells of an earlier balancing ahead of the branch heads go first, so a branch can also speed up
  foreach head [$chip getInsts] {
    if {![regexp {^clock_trunk_\d+_0$} [$head getName]]} continue
    set driver [net_driver [[$head findITerm A] getNet]]
    while {$driver ne "NULL" && [string match clock_trunk_*_delay* [$driver getName]]} {
      lappend clock_changed [[[$driver findITerm A] getNet] getName]
      remove_clock_buffer $driver
      set driver [net_driver [[$head findITerm A] getNet]]
    }
  }

  # each gate gets its own branch from the collector's root: the stock builder takes the gate for a sink of the
  # core clock and delays it to the registers (about 350 ps of delay buffers ahead of it), which
  # leaves the generated clock's registers that much late. The branch is repeated, since the AXI4-Lite
  # gate stood 230 um from the root and its clock pin saw 416.7 ps of slew on the bare wire (run record 26).
  # This comes ahead of the reference route, so that the gate's latency is measured on the new branch.
  set collector_net [[[$chip findInst clock_collector_root] findITerm Y] getNet]
  foreach gate [dict keys $clock_gates] {
    set inst [$chip findInst $gate]
    set clock_pin [$inst findITerm CLK]
    set driver [net_driver [$clock_pin getNet]]
    if {$driver eq "NULL" || [string match clock_gate_* [$driver getName]] || [$clock_pin getNet] eq $collector_net} continue
    set old_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $collector_net
    lappend clock_changed [$collector_net getName]
    set removed [remove_unloaded_clock_buffers $old_net]
    set repeaters [feed_gate_clock $inst]
    puts "clock: $gate moved onto the collector's root behind $repeaters repeaters, $removed unloaded buffers removed"
  }

  clock_reference $reference
  balance_register_groups
  set internal [partition_clock_latency]
  lassign [clock_arrivals] means pairs
  set latest [tcl::mathfunc::max {*}[dict values $pairs]]
  dict for {slot arrival} $pairs {
    close_clock_gap clock_trunk_$slot [list clock_trunk_${slot}_0/A] [list trunk_gap $slot $latest]
  }

  # the collector's tree and the gates hang on the collector's root at the top of the riser
  lassign [clock_arrivals] means pairs
  set target [expr {[tcl::mathop::+ {*}[dict values $pairs]] / [dict size $pairs] + $internal}]
  puts [format "clock: collector registers at %.1f ps, partition registers at %.1f ps (pins plus %.1f)" [dict get $means clk] $target $internal]
  set root_net [net_driver_output [$chip findInst clock_trunk_0_0]]
  set collector_net [[[$chip findInst clock_collector_root] findITerm Y] getNet]
  set trunk_roots {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [string match clock_trunk_* [[$iterm getInst] getName]]} {
      lappend trunk_roots [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  # the collector's subtrees are delayed together, ahead of their root buffer: with only the last one
  # delayed a trial left 1,371 registers at 310 ps and 3,725 at 620 ps, which hold repair could not close
  # (-247 ps), and delay cells ahead of all of them stood by the first, 300 um from the others. The gates
  # follow below.
  close_clock_gap clock_collector [list clock_collector_root/A] [list collector_gap $internal]
  if {[collector_gap $internal] < -$::clock_balance_tolerance_ps} {
    close_clock_gap clock_trunk $trunk_roots [list trunk_lag $internal]
  }

  # the gates' registers to the collector's
  foreach gate [dict keys $clock_gates] {
    close_clock_gap clock_gate [list $gate/CLK] [list gated_gap $gate]
  }

  lassign [clock_arrivals] means pairs
  lassign [partition_clock_insertion slow] mean earliest latest
  dict for {slot arrival} $pairs {
    puts [format "clock: balanced, partitions in slot %d at %.1f ps, their registers at %.1f, the latest at %.1f" $slot $arrival \
      [expr {$arrival + $internal}] [expr {$arrival + $latest}]]
  }
  puts [format "clock: balanced, collector registers at %.1f ps" [dict get $means clk]]
  foreach gate [dict keys $clock_gates] {
    puts [format "clock: balanced, registers behind %s at %.1f ps" $gate [dict get $means $gate]]
  }
}

# the collector's registers of the core clock by the head of their subtree: a synthesized clock gate's
# clock pin for the registers behind it, else the input of the buffer on the collector's root net whose
# subtree holds them. {head {registers mean_ps}} at the slow corner on the placement's estimate.
proc register_groups {} {
  set chip [ord::get_db_block]
  set collector_net [[[$chip findInst clock_collector_root] findITerm Y] getNet]
  set generated [generated_clock_gates]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set blocks [::clock_arrival::macros]
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $blocks} continue
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set arrival [::clock_arrival::at_vertex $vertex $edge]
    if {![dict exists $arrival clk]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set head ""
    set net [$iterm getNet]
    while {$net ne "NULL" && $head eq ""} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} break
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        if {![dict exists $generated [$driver getName]]} { set head [$driver getName]/CLK }
        break
      }
      set input [$driver findITerm A]
      if {$input eq "NULL"} break
      if {[$input getNet] eq $collector_net} {
        set head [$driver getName]/A
        break
      }
      set net [$input getNet]
    }
    if {$head eq ""} continue
    dict lappend times $head [expr {[dict get $arrival clk slow] * 1e12}]
  }
  return [dict map {head values} $times {list [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]}]
}

# each head's clock arrival at SS in ps on the placement's estimate, after one timing update
proc head_arrivals {heads} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set times {}
  foreach head $heads {
    dict set times $head [expr {[dict get [pin_clock_arrival [string map {[ \\[ ] \\]} $head]] clk] * 1e12}]
  }
  return $times
}

# the collector's register groups to the latest of them, with delay cells ahead of each group's head,
# every group a round and one timing update a round: a cell a group, the coarsest that the group's gap
# takes by the delays seen so far, and a cell that overshoots is taken out and a finer one tried. The
# groups' means stood from 520 to 811 ps at SS on record 34's global route, the registers on the
# builder's register tree earliest; the stage then balanced the collector's mean to the partitions'
# registers, which left those 180 ps early on the stream's ready input and the scan chain's hops into them
proc balance_register_groups {} {
  global clock_delay_cells clock_balance_tolerance_ps clock_changed
  set chip [ord::get_db_block]
  set groups [register_groups]
  set heads [dict keys $groups]
  set arrivals [head_arrivals $heads]
  set target 0.0
  set earliest 1e9
  dict for {head group} $groups {
    lassign $group count mean
    dict set subtree $head [expr {$mean - [dict get $arrivals $head]}]
    set target [expr {max($target, $mean)}]
    set earliest [expr {min($earliest, $mean)}]
  }
  puts [format "clock: %d register groups of the collector from %.1f to %.1f ps at SS on the placement's estimate" \
    [dict size $groups] $earliest $target]
  set delays {}
  set finest [dict create]
  set added 0
  for {set round 0} {$round < 40} {incr round} {
    set inserted {}
    dict for {head arrival} $arrivals {
      set gap [expr {$target - $arrival - [dict get $subtree $head]}]
      if {$gap <= $clock_balance_tolerance_ps} continue
      set choice ""
      set index 0
      foreach cell $clock_delay_cells {
        if {![dict exists $finest $head] || $index >= [dict get $finest $head]} {
          if {![dict exists $delays $cell] || [dict get $delays $cell] <= $gap + $clock_balance_tolerance_ps} {
            set choice $cell
            break
          }
        }
        incr index
      }
      if {$choice eq ""} continue
      set load [$chip findITerm $head]
      set box [[$load getInst] getBBox]
      lappend clock_changed [[$load getNet] getName]
      insert_buffer -buffer_cell $choice -load_pins [get_pins [string map {[ \\[ ] \\]} $head]] \
        -buffer_name clock_group_delay -net_name clock_group_delay -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
      lappend clock_changed [[$load getNet] getName]
      lappend inserted $head $choice $gap
    }
    if {![llength $inserted]} break
    set arrivals [head_arrivals $heads]
    foreach {head cell before} $inserted {
      set gap [expr {$target - [dict get $arrivals $head] - [dict get $subtree $head]}]
      dict lappend seen $cell [expr {$before - $gap}]
      if {$gap < -$clock_balance_tolerance_ps} {
        set load [$chip findITerm $head]
        remove_clock_buffer [net_driver [$load getNet]]
        dict set finest $head [expr {[lsearch $clock_delay_cells $cell] + 1}]
      } else {
        incr added
      }
    }
    dict for {cell values} $seen {
      dict set delays $cell [lindex [lsort -real $values] [expr {[llength $values] / 2}]]
    }
    set arrivals [head_arrivals $heads]
  }
  set groups [register_groups]
  set values [lmap group [dict values $groups] {lindex $group 1}]
  puts [format "clock: balanced, %d register groups of the collector from %.1f to %.1f ps, %d delay cells in %d rounds" \
    [dict size $groups] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $added $round]
}

# repeaters along the straight line from the collector's root to a gate's clock pin, nearest the gate first
proc feed_gate_clock {inst} {
  global clock_buffers clock_changed
  set chip [ord::get_db_block]
  lassign [[$chip findInst clock_collector_root] getLocation] root_x root_y
  lassign [$inst getLocation] gate_x gate_y
  set length [expr {(abs($gate_x - $root_x) + abs($gate_y - $root_y)) / 1000.0}]
  set repeaters [expr {int(floor($length / $::clock_feed_segment_um))}]
  set load [$inst findITerm CLK]
  estimate_parasitics -placement
  for {set k $repeaters} {$k >= 1} {incr k -1} {
    set share [expr {$k / double($repeaters + 1)}]
    set x [expr {($root_x + ($gate_x - $root_x) * $share) / 1000.0}]
    set y [expr {($root_y + ($gate_y - $root_y) * $share) / 1000.0}]
    set name clock_gate_feed_[$inst getName]_$k
    insert_buffer -buffer_cell [lindex $clock_buffers 1] -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] \
      -buffer_name $name -net_name $name -location [list $x $y]
    lappend clock_changed [[$load getNet] getName]
    set load [[net_driver [$load getNet]] findITerm A]
  }
  return $repeaters
}

# the net that feeds the trunk: the root buffer's output, ahead of any delay cells before the first head
proc net_driver_output {head} {
  set net [[$head findITerm A] getNet]
  set driver [net_driver $net]
  while {[string match *_delay* [$driver getName]]} {
    set net [[$driver findITerm A] getNet]
    set driver [net_driver $net]
  }
  return $net
}

# the pin at the far end of a chain of delay cells that starts at this input
proc chain_end {iterm} {
  while {[string match *_delay* [[$iterm getInst] getName]]} {
    set next {}
    foreach load [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} { lappend next $load }
    }
    if {[llength $next] != 1} break
    set iterm [lindex $next 0]
  }
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# buffers left driving nothing, from the net up
proc remove_unloaded_clock_buffers {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
    incr removed
  }
  return $removed
}

proc trunk_gap {slot latest} {
  lassign [clock_arrivals] means pairs
  return [expr {$latest - [dict get $pairs $slot]}]
}

proc collector_gap {internal} {
  lassign [clock_arrivals] means pairs
  return [expr {[tcl::mathop::+ {*}[dict values $pairs]] / [dict size $pairs] + $internal - [dict get $means clk]}]
}

proc trunk_lag {internal} {
  return [expr {-[collector_gap $internal]}]
}

proc gated_gap {gate} {
  lassign [clock_arrivals] means pairs
  return [expr {[dict get $means clk] - [dict get $means $gate]}]
}

# with both corners in one session, OpenSTA gives the generated AXI4-Lite clocks one corner's latency up
# to their gate at the other corner too: on the tree stage's database such a session read hold -207.5 ps
# at FF and setup -177.8 ps at SS on these paths, where a session with one corner read -24.6 and -2.1 ps.
# Their paths are therefore set false in the sessions of the tree and global route stages, and repaired
# in sessions with one corner (grt_repair.tcl, steps hold_fast and setup_slow)
if {[dict size $::corners] > 1 && [llength [get_clocks -quiet axil_clk]]} {
  set_false_path -from [get_clocks axil_clk]
  set_false_path -to [get_clocks axil_clk]
  puts "clock: paths of axil_clk left to the sessions with one corner"
}
