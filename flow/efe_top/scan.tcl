# the top's scan flops form the tail of each chain: the partitions pass the chain on in index order
# from scan_in[k], as the netlist already has it, and the last partition's scan_out[k] enters a
# serpentine through one upright strip of the collector column from north to south, whose last flop
# drives scan_out[k] at the south edge. The partitions' scan pins then keep the netlist's connections.
proc scan_stitch {chains row_height avoid_last} {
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
  set report {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set rows {}
    foreach flop $strip {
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

    # the chain's last flop drives the scan output, so it must not be a synchronizer's first stage
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [string match $avoid_last [[lindex $order $end] getName]]} { incr end -1 }
    if {$end != [llength $order] - 1} {
      set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
    }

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
