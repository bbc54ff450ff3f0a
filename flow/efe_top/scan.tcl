# the top's scan flops form the tail of each chain: the partitions pass the chain on in index order
# from scan_in[k], as the netlist already has it, and the last partition's scan_out[k] enters a
# serpentine through one upright strip of the collector from north to south, which ends on the flop
# nearest scan_out[k] that the reset defines. The partitions' scan pins keep the netlist's connections.
proc scan_stitch {chains row_height avoid_last} {
  global scan_reset_cycles
  set block [ord::get_db_block]
  set tail [lindex [dict values [partition_instances]] end]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  }
  set count [llength $flops]
  set flops [lsort -real -index 1 $flops]

  # A chain's last flop drives scan_out in every mode, so it is the flop nearest the port that the
  # reset defines, wherever it lies; else the output stays unknown after reset until that flop is
  # first loaded. A synchronizer's first stage never ends a chain.
  set defined [reset_defined_flops $scan_reset_cycles]
  set tails {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    set port_x [expr {([$port xMin] + [$port xMax]) / 2000.0}]
    set port_y [expr {([$port yMin] + [$port yMax]) / 2000.0}]
    set last ""
    foreach flop $flops {
      lassign $flop inst x y
      set name [$inst getName]
      if {![dict exists $defined $name] || [string match $avoid_last $name] || $inst in [dict values $tails]} continue
      set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
      if {$last eq "" || $distance < $nearest} {
        set last $inst
        set nearest $distance
      }
    }
    if {$last eq ""} {
      error "scan: no flop left that the reset defines for chain $chain"
    }
    dict set tails $chain $last
    puts [format "scan: chain %d ends on %s, QN %d in reset, %.1f um from scan_out\[%d\]" $chain [$last getName] \
      [dict get $defined [$last getName]] $nearest $chain]
  }

  set report {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set rows {}
    foreach flop $strip {
      if {[lindex $flop 0] in [dict values $tails]} continue
      dict lappend rows [expr {int(floor([lindex $flop 2] / $row_height))}] $flop
    }
    set order {}
    set turn 0
    foreach key [lsort -integer -decreasing [dict keys $rows]] {
      set row [lsort -real -index 1 [dict get $rows $key]]
      if {$turn} { set row [lreverse $row] }
      set turn [expr {!$turn}]
      lappend order {*}[lmap flop $row {lindex $flop 0}]
    }

    lappend order [dict get $tails $chain]

    # the segment hangs between the last partition's scan_out and the port's buffer; buffers that
    # placement's repair put on the old wire between them go, since the segment replaces that wire
    set tail_pin [$tail findITerm "scan_out\[$chain\]"]
    if {$tail_pin eq "NULL"} {
      error "scan: [$tail getName] has no scan_out\[$chain\]"
    }
    set previous [$tail_pin getNet]
    set end_pin [scan_single_load $previous]
    while {[string match *dbITerm $end_pin] && [llength [[[[$end_pin getInst] findITerm Y] getNet] getBTerms]] == 0} {
      set buffer [$end_pin getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} {
        error "scan: [$tail getName] scan_out\[$chain\] reaches [$buffer getName], not the port's buffer"
      }
      set output [[$buffer findITerm Y] getNet]
      set end_pin [scan_single_load $output]
      $end_pin disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      $end_pin connect $previous
    }
    $end_pin disconnect
    foreach inst $order {
      set iterm [$inst findITerm SI]
      $iterm disconnect
      $iterm connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $previous
      }
    }
    $end_pin connect $previous
    lappend report [list $chain [llength $order] [expr {[llength $order] % 2}] [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
  remove_unloaded_ties
  return $report
}

# the one input, or output port, on a net
proc scan_single_load {net} {
  set loads [concat [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] [$net getBTerms]]
  if {[llength $loads] != 1} {
    error "scan: [$net getName] has [llength $loads] loads, not one"
  }
  return [lindex $loads 0]
}

# Scan flops that the reset defines within the given number of core cycles, each with its QN value.
# With rst_n held low the synchronizer's stages are cleared at once; after each further edge, a scan
# flop whose clock runs and whose D input is constant is known, which takes in the reset's registered
# copies and what they clear. The case analysis is taken off afterwards.
proc reset_defined_flops {cycles} {
  set block [ord::get_db_block]
  set_case_analysis 0 [get_ports rst_n]
  set held {}
  foreach inst [$block getInsts] {
    if {[string match DFFASR* [[$inst getMaster] getName]] && [sta::pin_sim_logic_value [sta::find_pin [$inst getName]/RESETN]] eq "0"} {
      dict set held [$inst getName] 1
      set_case_analysis 1 [sta::find_pin [$inst getName]/QN]
    }
  }

  set defined {}
  for {set cycle 1} {$cycle <= $cycles} {incr cycle} {
    set found {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $defined $name]} continue
      set value [sta::pin_sim_logic_value [sta::find_pin $name/D]]
      if {$value in {0 1} && [scan_clock_runs $inst]} {
        dict set found $name [expr {!$value}]
      }
    }
    dict for {name value} $found {
      set_case_analysis $value [sta::find_pin $name/QN]
      dict set defined $name $value
    }
  }

  unset_case_analysis [get_ports rst_n]
  foreach name [concat [dict keys $held] [dict keys $defined]] {
    unset_case_analysis [sta::find_pin $name/QN]
  }
  return $defined
}

# whether a flop's clock runs in reset: every clock gate on the way back to the source must be enabled
proc scan_clock_runs {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set enable [sta::pin_sim_logic_value [sta::find_pin [$cell getName]/ENA]]
      set test [sta::pin_sim_logic_value [sta::find_pin [$cell getName]/SE]]
      if {$enable ne "1" && $test ne "1"} {
        return 0
      }
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  return 1
}
