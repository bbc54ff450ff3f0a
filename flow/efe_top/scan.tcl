# the top's scan flops form the head of each chain: scan_in[k], then a serpentine through one upright
# strip of the collector column from south to north, then partition 0's scan_in[k]; the partitions pass
# the chain on in index order to scan_out[k], as the netlist already has it
proc scan_stitch {chains row_height avoid_last} {
  set block [ord::get_db_block]
  set head [dict get [partition_instances] 0]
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
    foreach key [lsort -integer [dict keys $rows]] {
      set row [lsort -real -index 1 [dict get $rows $key]]
      if {$turn} { set row [lreverse $row] }
      set turn [expr {!$turn}]
      lappend order {*}[lmap flop $row {lindex $flop 0}]
    }

    # the segment's last flop feeds partition 0, so it must not be a synchronizer's first stage either
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [string match $avoid_last [[lindex $order $end] getName]]} { incr end -1 }
    if {$end != [llength $order] - 1} {
      set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
    }

    set head_pin [$head findITerm "scan_in\[$chain\]"]
    if {$head_pin eq "NULL"} {
      error "scan: [$head getName] has no scan_in\[$chain\]"
    }
    $head_pin disconnect
    set previous [scan_net "scan_in\[$chain\]"]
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
    $head_pin connect $previous
    lappend report [list $chain [llength $order] [expr {[llength $order] % 2}] [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
  remove_unloaded_ties
  return $report
}
